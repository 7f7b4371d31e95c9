Placed slack
============

Placement of main, run ``place-479-7139a10``, missed core_clk by 71.9 ps
(TNS -4.6 ns) against the -34 ps that placement must reach. We read the worst
path of each failing unit and found four causes.

Causes and fixes
----------------

Fabric port gating
   The credit, ``fab_tx_ready`` and ``fab_rx_valid`` outputs are gated by the
   synchronized core reset. The synchronizer's last stage drives the unit
   reset registers all over the die, so the placer keeps it far from the west
   edge, and the reset reached the pins through eleven rebuffer stages. The
   outputs have only 318 ps after the edge (340 ps of output delay), and
   missed by up to 72 ps:

   .. code-block:: text

      69.6   69.6 v u_core_reset_sync.stage_1$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_L)
      23.8   93.4 ^ rebuffer27734/Y (INVx4_ASAP7_75t_L)
       ...   (nine more inverters and a buffer)
      46.1  387.3 ^ remap45660/Y (NOR2x1_ASAP7_75t_L)
       2.5  389.8 ^ fab_tx_credit_prb[2] (out)
                  -71.9   slack (VIOLATED)

   The core synchronizer is now ``reset_sync_copies``, which loads three
   copies of the last stage from the first stage, one each for the credits,
   the transmit ready and the receive valid (with the drain's output
   handshake). Each copy equals the last stage in every cycle. In run
   ``place-479-d3d436b`` the copies sit within 10 um of the west edge, while
   the last stage itself stands at (352, 36) um, and the ports have 52 ps of
   slack or more.

Transmit credit flag
   ``credits_waiting`` was picked by the header take, which comes from the
   pipeline advance, a net of wide fanout that settles at about 370 ps.
   Synthesis moved that pick into the middle of the flag's sums, leaving
   about 320 ps of gates behind it (-67.8 ps). The flag is now registered for
   both outcomes, and the registered take (``returned``) picks one after the
   registers. We proved the unit equal to the one on main with Yosys
   (``equiv_make``, ``equiv_simple``, ``equiv_induct``), outside the
   project's checks.

Receive drain
   The next round robin ran through the class limits, the sums of the
   classes ahead and the first-class search (-66.8 ps), and the same chain
   gave the read enable that each queue registers as ``read_held``
   (-35.4 ps). A class takes a slot exactly when it has a slot and a credit,
   so the first class and the first valid bit now come from those two flags.
   The second and third valid bits are the sum of the four limits against 2
   and 3, since the takes add up to that sum capped at three in any order.
   Both drain changes were proved equal to the drain on main in the same way.

Packer queued flags
   The queued flags added the arrival count, which comes from the ingress
   registers at the west edge, to the 9-bit count before the twelve level
   compares (``data_queued_ok``, -40.6 ps). The flags now compare the count
   alone and are shifted by the 2-bit arrival count. The same Yosys proof
   did not finish on the packer within 15 minutes, so this change rests on
   the equivalence of the netlist with the RTL and on the bench.

No latency changed, and the bench gave the same figures after each change.

Results
-------

Setup at SS with ideal clocks, 5% OCV and the uncertainty, on the
479.52 x 239.76 um floorplan. A unit is shown by its worst endpoint in ps,
and "met" means that it has no failing endpoint.

.. list-table::
   :header-rows: 1

   * - Unit (worst ps)
     - place-479-7139a10
     - place-479-c0ebb06
     - place-479-acbf9bb
     - place-479-d3d436b
   * - block WNS / TNS
     - -71.9 / -4.6 ns
     - -9.9 / -0.10 ns
     - -21.0 / -0.53 ns
     - -20.3 / -0.36 ns
   * - fabric credit / ready / rx valid ports
     - -71.9 / -70.8 / -61.5
     - met
     - met
     - +51.9 / +94.8 / +137.7
   * - tx_crc
     - -67.8
     - met
     - met
     - -2.1
   * - rx_drain
     - -66.8
     - met
     - -21.0
     - +0.1
   * - replay
     - -47.1
     - met
     - -5.4
     - +23.1
   * - rx_queue data
     - -45.2
     - -8.2
     - -10.3
     - -20.3
   * - tx_pack
     - -40.6
     - -2.7
     - -20.6
     - -2.3
   * - rx_queue response / request / probe
     - -35.4 / -35.4 / -35.3
     - met / -6.7 / met
     - -7.1 / -16.3 / -8.0
     - -12.5 / +2.7 / -11.7
   * - rx_unpack
     - -23.4
     - -9.8
     - -6.3
     - +2.2
   * - tx_queue data
     - -14.6
     - -8.3
     - met
     - +27.4
   * - failing endpoints
     - 262
     - 19
     - 73
     - 83

Run ``place-479-c0ebb06`` holds the port copies, the credit flag and the
round robin. ``place-479-acbf9bb`` adds the drain's valid bits, and
``place-479-d3d436b`` the packer flags. Synthesis of the last gave 136,118
cells (44,184 flops), against 136,797, and placement 172,595 cells at 61.8%
of the L.

Per-unit slack moves by 10 to 45 ps between placements of nearly equal
netlists, and the replay unit shows it most clearly: its read pointer was
not changed, yet it went from -47.1 to a met check. Two trials on top of
``c0ebb06`` that were not kept show the same effect:

- The receive queue read selects registered from the next head state, so
  that the wide read mux starts from flops, gave -96.9 ps. The next-state
  logic of the selects is longer than the decode that it replaced.
- The replay read offset kept as a register (read_seq - oldest_seq) moved
  the replay unit to -5.5 ps, but the placement left the drain's
  ``select_valid[2]`` at -43.9 ps and the block at -43.9 ps. That path led
  to the drain's valid-bit change above.

The remaining misses are small. ``take_held`` of the data queue (-20.3 ps)
is the drain's take after the limit and ahead logic, plus about 140 ps of
buffered wire across to the queue in the north arm. The queues' ``channel_read``
words (-12 to -20 ps) read the head positions through the wide select, and
``staging_start`` (-12.5 ps) comes after the head total compares.

Checks
------

After each kept change the bench passed all runs with the same figures
(receive and transmit 448 Gb/s, ``nak_replay_cycles`` 10, credit round trip
31.8 cycles), and the synthesized netlist was proved equal to the RTL. The
four-state reset simulation passes on ``c0ebb06`` and ``d3d436b``, and the
three copies stay out of the scan chains with the other 38 reset synchronizer
flops. The stage gate after placement passes on ``d3d436b`` in both modes,
with the functional setup miss listed as open. The clock tree stage, the
early sign-off run, the floorplan and scan check, the scan shift simulation
and the mutants were not run on these commits.

Second round
------------

With each TX lane FIFO held in its slice, placement of main (run
``place-479-e547b36``) missed core_clk by 47.8 ps (TNS -1.46 ns). The four
worst endpoints are the drain's takes and first channels as the data and
response queues register them (``take_held``, ``start_held``), the request
queue's ``sram_count`` and the drain's ``rx_slots_freed``.

The take paths all start at the drain's ``added_held``. The drain adds the
slots that a queue added last cycle to its head count, takes the minimum with
the credit limit, sums the limits of the classes ahead and forms the take,
twelve cells in all, and the take then crosses about 180 ps of buffered wire
to the queue in the north arm:

.. code-block:: text

    61.1   61.1 ^ u_rx_path.u_rx_drain.added_held[1][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...   (twelve cells: head sum, class limit, sums ahead, take)
    23.6  484.6 ^ rebuffer27975/Y (INVx4_ASAP7_75t_L)
    58.6  543.2 ^ _223205_/Y (OA211x2_ASAP7_75t_L)
    28.3  571.5 v _223206_/Y (INVx4_ASAP7_75t_L)
    51.8  623.3 ^ rebuffer29777/Y (INVx3_ASAP7_75t_L)
    20.8  644.1 ^ u_rx_path.u_rx_queue_data.take_held[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                -47.8   slack (VIOLATED)

The added slots themselves reach the drain early (``added_held`` has 63 to
171 ps of slack), so the sum can move ahead of the register. The drain now
keeps the class limit, min(head slots, credit, 3), in a register of its own
(``take_limit``, with ``take_limit_copy`` for the takes sent to the queues).
Its next value is formed from the counts after the take for each count of
added slots (none, one, two, three or more), and the queue's added slots pick
one last. The credit limit and the big-head flag registers are no longer
needed and were removed. The loop takes, the sent takes, the first class and
the valid bits all start at the limit register, so the head sum and the
limit, about 200 ps of main's path, are off each of them. We proved
the new drain equal to the one on main with Yosys (``equiv_simple``,
``equiv_induct``), outside the project's checks, with the clock gates taken
as plain clocks in both.

The request queue's ``sram_count`` miss (-42.9 ps) is the unpacker's count
and drop flag, which cross 300 ps of buffered wire and then pass six cells of
the staging and SRAM read decision. In ``place-479-d793ec3`` the path has
4.2 ps of slack, and the trial below on this path was not kept.

No latency changed, and the bench gave the same figures.

.. list-table::
   :header-rows: 1

   * - Unit (worst ps)
     - place-479-e547b36
     - place-479-d793ec3
   * - block WNS / TNS
     - -47.8 / -1.46 ns
     - -14.8 / -0.06 ns
   * - rx_queue data / request / response / probe
     - -47.8 / -42.9 / -42.3 / -18.2
     - -4.2 / met / met / met
   * - rx_drain
     - -34.4
     - -14.1
   * - rx_unpack
     - -25.3
     - -4.0
   * - replay
     - -18.1
     - met
   * - tx_pack
     - -17.1
     - -14.8
   * - tx_queue data / response
     - -16.9 / -5.4
     - met
   * - failing core_clk endpoints
     - 124
     - 9

Synthesis of ``d793ec3`` gives 136,099 cells (44,176 flops) and placement
171,931 cells at 61.7% of the L. A second placement of the same commit gave
the same figures. The rx_clk to core_clk deskew paths, which are a separate
path group, moved from 7.4 ps of slack to -12.7 ps for lane 9.

Three trials on top of ``d793ec3`` were not kept, because each placed worse:

- The receive queue's SRAM count and flush picked by the unpacker's count
  last, with both SRAM counts formed for every take (-89.7 ps, TNS -2.63 ns).
  Synthesis added 740 cells, and the misses spread to the transmit side,
  which the change does not touch.
- The drain's next limit formed for every take before the take picks it
  (-52.4 ps), and the same with the limit read off flags of the head and
  credit sums (-45.2 ps). In both the longest path was the queue's added
  slots or the head sum through the limit selects.

The worst endpoints left are the packer's freed data count
(``slots_freed[9]``, -14.8 ps, the allocation chain and then a long wire to
the register) and the drain's ``take_limit_copy`` (-14.1 ps, from the credit
return through the credit sum and the limit selects). The bench, equivalence
of the synthesized netlist and the four-state reset simulation pass on
``d793ec3``. The stage gate after placement passes in the functional mode with
``place_setup_wns`` listed. In the scan shift mode it failed on lane 9's
deskew crossing (-12.6 ps), which is now listed as ``place_shift_setup_wns``.
The clock tree stage, the early sign-off run, the scan checks and the mutants
were not run in this round.

Deskew crossing
---------------

Placement of main (run ``place-479-b7ec9e0``) missed the 500 ps bound on the
rx_clk to core_clk crossing into the deskew control's ``ready_target`` by
38.1 ps on lane 9 and 4.1 ps on lane 10. In ``place-479-e547b36`` the same
paths had +7.4 and -12.7 ps, so the margin was small to begin with and moved
with every placement:

.. code-block:: text

    u_rx_path.lane[9].u_rx_deskew.ready_target$_DFF_P_/D   457.91  496.05  -38.14 (VIOLATED)
    u_rx_path.lane[10].u_rx_deskew.ready_target$_DFF_P_/D  457.40  461.48   -4.08 (VIOLATED)

The path started at an elastic buffer entry and ran through the alignment
marker decode (marker bit and a zero frame count and word position), the
read select, the deskew's next-head choice and a long wire before the first
core register, ten cells in all. The decode was done in every entry ahead of
the select, but it still sat on the crossing.

The lane side now decodes the alignment marker as it writes an entry and
stores the flag as bit 33 of the entry, beside the marker bit. The core side
takes the flag through the read select, so the crossing path is the select
and the few gates of the next-head choice. No core-cycle latency changed,
and the deskew and its flags are as before. The worst path in the group now
reads:

.. code-block:: text

    94.8   94.8 v u_rx_path.lane[9].u_rx_lane.storage_entry[2].stored[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    63.2  158.0 v _159515_/Y (OA222x2_ASAP7_75t_R)
    56.6  214.6 v _191025_/Y (AND3x1_ASAP7_75t_R)
     ...  (two inverters, OA33, OAI21)
     0.2  403.4 ^ u_rx_path.lane[9].u_rx_deskew.ready_target$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 53.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-479-b7ec9e0
     - place-479-b314230
   * - block WNS / TNS
     - -38.1 / -617.3 ps
     - -23.3 / -219.7 ps
   * - deskew crossing, lane 9 / lane 10
     - -38.1 / -4.1 ps
     - +53.8 ps or more on every lane
   * - core_clk WNS
     - -32.6 ps (rx_drain)
     - -23.3 ps (rx_drain)
   * - failing core_clk endpoints
     - 52
     - 34
   * - cells after placement
     - 172,857
     - 172,077

The change adds 128 flops (one per entry in each of 16 lanes) and touches no
core_clk path, so the core_clk figures moved by placement noise alone. The
transmit packer, stripe and the unpacker meet in this run, and the drain's
``take_limit_copy`` is the worst endpoint. Synthesis gives 135,887 cells
(44,304 flops).

The bench passes with the same figures as before (``nak_replay_cycles`` 10,
credit round trip 31.8 cycles, 448 Gb/s each way). The synthesized netlist is
proved equal to the RTL, and the four-state reset simulation passes. The
stage gate after placement passes in the functional mode with
``place_setup_wns`` listed. In the scan shift mode the worst setup slack is
now +53.8 ps, so ``place_shift_setup_wns`` was taken off the open-item list.
The clock tree stage, the early sign-off run, the scan checks, the mutants
and the stage gate's bad cases were not run on this commit.
