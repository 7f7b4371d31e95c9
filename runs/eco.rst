ECO stage and extracted timing
==============================

Two findings of this round changed what the flow's timing figures mean, and
a scripted ECO stage (``make eco``, ``flow/isl_link/eco.tcl``) now takes the
routed and filled layout to the one that sign-off reads.

Extraction reached no timer
---------------------------

The place-and-route tool hands its extraction to the timer only through a
SPEF file or its own option for that (``tools/README.rst``). The routing and
final stages extracted without it, so their summaries said ``extracted 1``
while the routing stage had timed on global-route estimates and the final
stage on no wire parasitics at all. That was the unexplained gap between the
routing stage (-248.8 ps) and the final stage (-3.8 ps) of run
``route-479-a4ff16f``.

The stages now pass the extraction to the timer, and the cut layers take the
via resistance that the platform's ``setRC.tcl`` gives the estimates (the
technology LEF gives them none). On the same layout, with fill taken off,
the flow then reads:

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup WNS at SS
     - Hold WNS at FF
   * - final stage before (no wire parasitics)
     - -3.8 ps
     - -40.8 ps
   * - ECO stage's start report (extracted, vias included)
     - -144.6 ps
     - +3.8 ps
   * - sign-off timing, ``--only slack,electrical -D layout=5_final``
       (func mode, SS; ended after SS and TT)
     - -134.6 ps
     - not reached

The flow and sign-off now agree within 10 ps on setup, both worst at the
enable of a clock gate in the transmit response queue
(``u_tx_queue_response.slot_register[3].u_staging_gate.u_icg/ENA``).

ECO stage
---------

On the final layout, with fill taken off, the stage

1. gives each port that meets logic directly a buffer of its own: an input
   whose net reaches anything but buffers and inverters, an output not
   driven by one (65 ports: core_rst_n, tx_rst_n, the 16 rx_rst_n, 12
   rx_valid, 11 tx_active, the fabric valid, ready and credit handshakes and
   8 reg_addr bits); an output's buffer drives the port alone, and the
   buffers are kept from later repair;
2. routes them, then runs rounds of repair on extracted wires (setup at SS,
   hold at FF with the flow's 10 ps margin, slew and capacitance, the nets of
   ports under case analysis included, so the scan enable tree is buffered
   too), each round routed and extracted again and taken back if it loses;
3. routes once more, lays fill and reports.

Run ``eco-479-9736c80`` (the flow of commit 9736c80 on the layout of the current
RTL, 8 threads, 7 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (start report)
     - After
   * - setup WNS / TNS at SS
     - -144.6 ps / -70.8 ns
     - -144.7 ps / -71.8 ns
   * - hold WNS at FF
     - +3.8 ps
     - +9.0 ps
   * - pins over slew or capacitance limits (flow's reading)
     - 2 after the port buffers
     - 0
   * - router DRC violations / unrouted nets / wiring faults
     -
     - 0 / 0 / 0
   * - cells without fill, utilization over the L
     - 204,089, 66.28%
     - 204,172, 66.28%

The repair rounds mended hold and the limits but did not move setup: the
tool reported that the second round's repairs changed nothing. The worst
units are the transmit response and data queues (321 and 663 endpoints),
the transmit CRC stage gate copies and the receive frame, all between -100
and -145 ps. These paths lost their slack at the clock tree stage (placement
read -23.3 ps), so their cure lies in the clock tree, not in an ECO.

A first try aimed the session's timing at the tool's own foretelling of
sign-off and buffered every output not driven by a buffer (992 ports). Its
reading of coupled neighbours put setup at -899 ps after the port buffers
were routed, and no round recovered it; the stage now times as sign-off
does, by tables on extracted wires, and buffers only the ports above.

Scan enable tree and port buffers (eco-479-7f2b403)
---------------------------------------------------

The sign-off run of eco-479-9736c80 (*Sign-off run*) still read slew up to
0.337 ns against 0.32 ns at 21 pins of the scan enable tree, and 103.1 ps
of output setup at tx_active. The functional constraints hold scan_en at 0,
so the flow's timer gave that tree no slew and the repair saw nothing to
mend. The stage now lifts the case analysis on scan_en for one slew repair,
with a tenth of the limit kept in hand, and sets it again; lifted without the
margin (a try of the same stage), the flow read only 7 pins over the limit,
so the margin stays. Port buffers are now BUFx4f of the low threshold in place
of BUFx2 of the regular one.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-479-9736c80
     - eco-479-7f2b403
   * - scan enable pins repaired for slew (flow's reading, lifted)
     - none seen
     - 28
   * - sign-off slew at SS, both modes
     - 21 pins over, worst 0.337 ns
     - pass
   * - sign-off port buffers
     - pass
     - pass
   * - sign-off setup at SS / output setup / hold at FF
     - -134.5 / -103.1 / -5.3 ps
     - -135.0 / -82.4 / -5.1 ps
   * - flow: setup / hold, cells, router DRC
     - -144.7 / +9.0 ps, 204,172, 0
     - -145.2 / +9.0 ps, 204,194, 0

The sign-off figures of eco-479-7f2b403 come from ``signoff run --only
slack,electrical -D layout=...`` on that layout; its layout checks are in
*Sign-off run*.

What follows
------------

- The core_clk tree: clock gate copies at the leaves take the clock ahead of
  the registers that launch their enables. Setup can be met only once the
  gates' clock arrives with their launching registers' (useful skew on the
  gate branches) or the enables are registered a stage earlier.
- The tx_active outputs: after the ECO the worst (tx_active[14]) misses by
  103.7 ps at SS. The path starts at a leaf of the tx_clk tree 331 ps after
  the clock pin, runs from the core alive synchronizer through an OR gate
  and six inverters across the lane band to a NOR gate, and ends in the new
  port buffer (BUFx2, 54.4 ps). Without the buffer it would miss by about
  50 ps; a stronger port buffer and one synchronizer copy a lane group
  would cut it.

Every gaining round routed
--------------------------

With the estimates that follow extraction, the routing stage of ``5ab045d``
buffers the ports and repairs the scan enable tree ahead of detailed
routing, so the ECO stage no longer routes the whole layout for them, and its
router calls are bounded (30 minutes for the rounds, 10 for the last call).
On final-479-5ab045d the repair kept its first round (hold and 26 pins at
their limits, setup still at -69.1 ps and TNS -9.0 ns) and took back the
second and third, which had gained too little.

A round had to close timing, mend hold or limits, or gain over 0.2% in
period and area. The repair now routes every round that gains and adds its
extra rounds (``repair_on_extracted_wires`` in ``tools/``). On the same
final stage (run eco-479-0befdcd), setup after the kept rounds 1, 2, 8 and 9
read -56.9, -26.0, -1.3 and -1.0 ps (TNS -8.6 ns, -2.4 ns, -2.4 ps and
-1.0 ps), with hold at +4.4 ps throughout.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-479-5ab045d
     - eco-479-0befdcd
   * - setup WNS / TNS at SS (ps)
     - -71.6 / -8,212
     - -1.0 / -1.0
   * - hold WNS at FF (ps)
     - +10.0
     - +10.0
   * - cells, router violations
     - 201,232, 0
     - 201,719, 0
   * - time of the stage
     - 6 minutes
     - 17 minutes

The one end left is a Gray pointer bit under the flow's own 180 ps bound
(``u_rx_path.lane[11].u_rx_eb.write_sync[2].u_sync.stage_0``), which the
constraints do not hold. Every path of the constraints meets at SS in the
flow's reading. The clock figures did not change (core_clk 448.5 ps and
81.4 ps).

Sign-off read the same layout with ``--only slack,electrical,clocks`` (run
signoff-479-0befdcd; the clock check was stopped after 100 minutes):

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 3177 s
           fail setup/func/SS: -0.003222 ns (at least 0), fab_tx_data[70] to u_tx_path.u_tx_ingress.port_word[0][70]$_DFF_P_/D; 5 of 99483 endpoints miss, by 0.007165 ns in all
   FAIL  electrical   11 of 13 items passed, 3173 s
           fail slew/func/SS: 1 pins over; worst load_slew80235/A 0.3209 ns (at most 0.32)

Hold passed at every corner, the worst at FF in the functional mode by
6.5 ps. The last kept rounds had gained 1 ps on one Gray pointer bit under
the flow's own 180 ps bound, which the constraints do not hold, so the ECO
stage now leaves that bound out (``e7820f8``). The Gray report's reading of
123.4 ps on lane 13 of this layout was a fault of the report
(`gray_buses.rst`_).

Without the flow's Gray bound
-----------------------------

The same netlist and flow, with the ECO stage leaving out the flow's own
bound on the Gray pointer bits (runs of ``a52be82``, whose placement, clock
tree and routing stages read as those of ``5ab045d``). Seven rounds were
kept and one taken back, and the stage took about 9 minutes. Setup after
rounds 1, 4 and 7 read -57.4, -5.8 and +0.6 ps (TNS -8.7 ns, -16.9 ps and 0),
with hold at +4.4 ps.

After the last call of the router, fill and extraction, the stage reads
setup at -1.2 ps (TNS -2.4 ps) at three endpoints in the transmit CRC stage
and the probe queue, hold at +10.0 ps, 201,419 cells and no router
violation (eco-479-a52be82). core_clk reads 447.8 ps and 81.1 ps.

.. _gray_buses.rst: gray_buses.rst
