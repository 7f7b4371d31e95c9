First synthesis
===============

The full-size RTL (16 lanes, 20 SRAMs) was synthesized flat at the real
677.9 ps core clock on the SS libraries, LVT and RVT, with registers kept as
written. Run ``synth-d894600`` gave 111,429 cells, and the same flow on commit
``0f6cdd2`` (80 scan chains) gave:

.. code-block:: text

   total        109553
   flops        36413
   clock_gates  460
   macros       20
   LVT          8666 (7.9%)
   RVT          100867 (92.1%)
   estimate     [FLOW-040] 109553 cells, 36413 of them registers, area 48716.1;
                the clock of 678 ps is missed by 362 ps

Lane count
----------

Sign-off fits about 110,000 synthesized cells in one level on ASAP7, and the
lane count may go below 16 only if synthesis gives more. At 109,553 cells the
block fits, so ``LANES`` stays at 16, the planned value.

A third of the cells are flops. Most of them are the 64 x 448-bit head and
staging registers of the eight queues and the 512-bit frame registers, which
the throughput needs.

Outline
-------

Cells and macros take 52,352 um^2 at the floorplan. The *Design plan*
(Floorplan) sizes W from W = sqrt(12 A / (5 x 0.62)). The floorplan stage
reports the width for 62% as 450.2 um, so W is rounded up to the next multiple
of 12.96 um, 453.6 um, with H = 226.8 um.

Cells by unit
-------------

The netlist of the current RTL (run ``synth-453c693``, RTL of commit
``453c693``, ``build/isl_link/synth/isl_link.v``, sha256 ``823ab8289ed3``)
has 135,456 cells. ``make unit-cells`` counts them by RTL unit. Registers,
clock gates and macros carry their hierarchy path in their names, but
synthesis gives the logic bare names such as ``_134551_``, so only 44,838
cells are found by name. Each of the others takes the unit of the cells that
its output feeds, by majority and over repeated passes (89,547 cells), and
the 1,071 whose loads never get a unit take the unit of their drivers. No cell
is left without a unit. Lane units are summed over the 16 lanes, and the
area is the Liberty area of the logic, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clock gates
     - Logic area (um^2)
   * - ``u_tx_path.u_tx_crc``
     - 12,323
     - 2,330
     - 2
     - 1,972.2
   * - ``u_rx_path.lane[*].u_rx_deskew``
     - 9,759
     - 4,704
     - 128
     - 1,919.4
   * - ``u_rx_path.u_rx_frame``
     - 9,525
     - 2,049
     - 18
     - 1,539.3
   * - ``u_rx_path.u_rx_queue_data``
     - 9,447
     - 2,682
     - 12
     - 1,646.8
   * - ``u_tx_path.lane[*].u_tx_lane_fifo``
     - 8,516
     - 3,360
     - 80
     - 1,479.9
   * - ``u_tx_path.u_tx_queue_data``
     - 8,094
     - 2,337
     - 20
     - 1,234.6
   * - ``u_tx_path.u_tx_queue_response``, ``_request``, ``_probe`` (each)
     - 7,889 to 7,928
     - 2,337
     - 20
     - 1,220.8 to 1,225.1
   * - ``u_rx_path.u_rx_queue_response``, ``_request``, ``_probe`` (each)
     - 7,514 to 7,586
     - 2,636
     - 12
     - 1,377.8 to 1,383.5
   * - ``u_rx_path.lane[*].u_rx_lane``
     - 7,051
     - 5,232
     - 128
     - 1,690.7
   * - ``u_rx_path.u_rx_drain``
     - 4,543
     - 1,172
     - 3
     - 621.8
   * - ``u_rx_path.lane[*].u_rx_eb``
     - 4,193
     - 976
     - 16
     - 684.3
   * - ``u_rx_path.u_rx_unpack``
     - 3,890
     - 1,514
     - 9
     - 676.5
   * - ``u_csr``
     - 3,219
     - 766
     - 0
     - 448.9
   * - ``u_tx_path.u_tx_pack``
     - 2,773
     - 350
     - 0
     - 341.7
   * - ``u_tx_path.u_tx_stripe``
     - 1,569
     - 589
     - 1
     - 268.5
   * - ``u_tx_path.u_tx_ingress``
     - 1,430
     - 790
     - 0
     - 275.5
   * - ``u_tx_path.u_replay`` (4 SRAMs)
     - 1,107
     - 85
     - 0
     - 97.5
   * - ``u_rx_path.u_rx_align``
     - 736
     - 220
     - 0
     - 110.2
   * - ten smaller units (``u_reg_port``, ``u_link_ctrl``, synchronizers, ``u_tx_path``'s own)
     - 885
     - 230
     - 0
     - 130.4
   * - Total
     - 135,456
     - 44,305
     - 513
     - 22,946.6

The eight queues hold 63,937 cells, 47% of the block, and 19,938 of the
registers. A transmit queue keeps five 448-bit slot words (two head entries,
the staging entry and two spares) and a receive queue three 456-bit head
entries, two staging slots and its channel read words, and each queue then
selects slots out of these words for four channels. The transmit CRC stage
carries the 448-bit payload through three stages beside the 512-bit frame and
the partial remainders. Why this is far above the plan's estimate is in the
*Design plan* (Budgets).
