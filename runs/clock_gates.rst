Clock gates with critical enables, the Gray pointer bound and port registers
============================================================================

Three misses of the layout of commit ``4a13d43`` were taken up in the flow
alone, with the RTL unchanged: setup at the enables of the receive drain's
clock gates, the bit-to-bit skew of one Gray pointer bus, and the core_clk
port registers that sign-off holds near the mean clock arrival.

Clock gates with critical enables
---------------------------------

Sign-off read setup at SS -62.3 ps on the ECO layout of ``4a13d43``, from
``fab_rx_ready[1]`` to the enable of a copy of the receive drain's spare word
gate. The input budget counts from the mean clock arrival at the registers
(512.5 ps at the reference register), the gate took the clock at 369.3 ps,
143 ps ahead, and the gate's own setup time is 52 ps. With 340 ps of input
delay and 20 ps of uncertainty, that leaves the path from the pin 122 ps,
against the 185 ps that it took through the port buffer and six gates. The gate is early because the tree
below it is deep: each copy drove up to 192 of the 348 word registers.

The clock tree stage now reads each gate's enable slack at SS with ideal
clocks before any tree is built. A gate with less than 200 ps of enable
slack is split into copies of at most 16 registers within 25 um (width plus
height), each an ``ICGx4`` that drives its registers with no tree below; the
other gates are split as before. On the placement of this round, 151 gates
qualified, 279 gates were split into 1,362 more copies, and 729 gates drive
their registers directly. The worst gate enable then read -13.6 ps after the
clock tree, against -51.9 ps on run cts-479-4a13d43.

SRAM clock taps
---------------

The first run with the gate copies (on the placement of ``4a13d43``) left
two transmit queue SRAMs 51 ps ahead of the registers' mean, since each tap
takes the level closest to the planned 30 ps and the levels there lie 13
and 51 ps ahead; core_clk skew over all sinks rose to 72.3 ps. A tap now
takes no level more than 45 ps ahead while one within that exists, and the
choice is made again after setup repair. After the clock tree stage of this
record's run the SRAM pins lie from 13.9 ps behind to 42.5 ps ahead of the
mean, and after the ECO stage from 7.3 ps behind to 55.2 ps ahead: where
the levels open to a pin lie more than 45 ps ahead or behind the mean, the
rule takes the one behind, and the routing and ECO stages move the tree
again. Hold at FF passes at the SRAM inputs in the flow.

Gray pointer bound
------------------

The Gray pointer report had found 169.3 ps of bit-to-bit skew on the write
pointer of lane 12: one bit reached its synchronizer some 170 ps before
another, while the constraints bound each crossing path only at 500 ps. The
flow now holds each pointer bit's path, from the pointer register to the
first stage of its synchronizer, to 180 ps for its own timing (256 paths);
sign-off reads the constraints as committed. At placement the bits ran 125
to 134 ps: a bound of 130 ps failed every bit by about 40 ps and took
placement to -44.6 ps, while 180 ps was met. After the clock tree the worst
bus has 25.9 ps of skew and 146.9 ps of delay (Gray report on run
cts-479-834e520), against 100 ps and 500 ps.

Port registers
--------------

Sign-off holds the clock of each register on a port path within a twentieth
of the period (33.9 ps) of the mean arrival at its clock's registers. The
flow now reports these registers' offsets at the clock tree, routing and ECO
stages (``clock_arrivals.txt``; 876 for core_clk, against the 877 that
sign-off counts). Two ways of moving the late ones were tried on the
placement of this round and left out:

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - core_clk insertion, skew
     - port registers over 33.9 ps
     - setup WNS
   * - no moves
     - 491.0 ps, 80.8 ps
     - 29 (at most +37.4 ps)
     - -13.6 ps
   * - each late register hung on the net above its buffer, 4 rounds
     - 550.0 ps, 175.3 ps
     - 10 (-78.4 to +37.6 ps)
     - -61.5 ps
   * - the buffer above each late register sized up, 4 rounds
     - 505.5 ps, 97.3 ps
     - 33 (at most +52.6 ps)
     - -13.6 ps

Hanging a register one level higher loaded the upper nets, which made every
register below them later; sizing a leaf buffer up loaded its parent alike.
The late port registers sit on six leaf buffers of the north-west branch,
where the transmit ingress port words lie beside the fabric edge, at +34 to
+39 ps.

Results
-------

Runs of commit ``834e520`` (``make eco``, 6 threads) against those of
``4a13d43``. The runs were made with the flow files of that commit before
two of its comments were settled and before the checks' switch
``::flow_bounds`` was added, which the flow leaves unset, so the flow ran
the same steps. Setup at SS and hold at FF in ps; the flow's figures of this
commit include the Gray pointer bound. The stage gate, which now times the
committed constraints alone where it computes slack itself, read the scan
shift mode at the routing stage at +18.8 ps setup; with the bound it had
read -9.3 ps, all of it on Gray pointer bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``4a13d43``
     - ``834e520``
   * - placement: WNS, TNS
     - -30.0, -240.9
     - -14.5, -66.2 (-6.6 without the Gray pointer bound)
   * - clock trees: WNS, TNS, hold
     - -57.3, -2,660.3, +5.5
     - -13.6, -426.5, +10.0
   * - core_clk insertion, skew (clock tree stage)
     - 476.7, 56.5
     - 491.0, 80.8
   * - Gray pointer skew, worst bus (clock tree stage)
     - 169.3 (rx_write lane 12)
     - 25.9 (rx_write lane 6)
   * - routing, extracted: WNS, TNS, hold
     - -49.6, -2,144.0, -2.2
     - -58.5, -2,847.5, -6.9
   * - ECO, extracted: WNS, TNS, hold
     - -65.6, -2,770.2, +10.2
     - -48.4, -4,198.1, +10.1
   * - core_clk insertion, skew, port registers over (ECO stage)
     - not reported
     - 544.8, 90.9, 17 (-24.4 to +35.7)
   * - cells, area, utilization after the ECO stage
     - 206,013, 63,267 um^2, 66.0%
     - 208,821, 63,468 um^2, 66.2%
   * - SLVT share at placement, after the ECO stage
     - 7.9%, 14.4%
     - 9.7%, 13.2%
   * - sign-off setup WNS, TNS, endpoints (SS, functional mode)
     - -62.3, -1,702, 92
     - -49.8, -3,308, 253
   * - overflow, router DRC, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

After the ECO stage the worst paths of this commit are the receive drain's
valid registers from ``fab_rx_ready`` (-48.4 ps, 15 endpoints, behind hold
buffers that the short paths from the other ready bits need) and the copies
of its spare word gate (-27 to -33 ps, 124 copies, which is most of the
TNS); the transmit data queue and CRC stage follow at -26.4 and -23.3 ps.
At the routing stage the transmit CRC stage and data queue read -58.5 and
-46.2 ps, where after the clock tree they met: their wires come out longer
than the estimates.

Sign-off
--------

``signoff run signoff/isl_link.toml --only slack,clocks,electrical`` ran on
the ECO layout of this commit with its own output folder (run
signoff-479-834e520, ``signoff_run.rst``). Electrical passed 13 of 13 items
and slack 34 of 36: setup at SS -49.8 ps at 253 endpoints (TNS 3.31 ns),
against -62.3 ps at 92 endpoints (TNS 1.70 ns) on the layout before, and
output setup -12.9 ps at ``tx_active[10]``, against -7.0 ps. Hold passes in
both modes (+8.8 ps at FF). Of the 253 endpoints, 140 are in the receive
drain from ``fab_rx_ready`` and 84 are transmit ingress port registers from
``fab_tx_data`` (at most -25.5 ps); the other 29, most in the transmit
queues and CRC stage, are within 20 ps. The clock check had not finished when this
record was written.

What follows
------------

- The fabric inputs: the receive drain's valid registers and gate enables
  take ``fab_rx_ready`` through five levels in the cycle, and hold repair
  for the shortest ready bit delays the others; this needs the RTL. The
  transmit ingress port registers from ``fab_tx_data`` follow.
- core_clk skew (80.8 ps after the clock tree, 60 ps allowed) and the port
  registers of the north-west branch.
- The transmit CRC stage and data queue between the clock tree and routing.
