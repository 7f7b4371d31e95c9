Pipelining for the core clock
=============================

The first placements missed core_clk by about 330 ps (see the record of the
first placements).
The RTL was then pipelined unit by unit, each change judged at placement.

Causes and fixes
----------------

Receive queues and drain
   The drain chose slots across four classes and three channels and read the
   head entries in the same cycle, and the queues updated their head state
   with wide adds and compares behind the take. The choice is now a registered
   select, each class reads its slots into a word register beside its queue,
   and the class words merge into the ``fab_rx`` registers a cycle later. The
   queue head state is kept as running sums, with every take value worked out
   ahead. A slot reaches ``fab_rx`` two cycles later than before, and credits
   are still freed at the take.

Frame assembly and deskew
   The deskew release is a register, decided from per-lane flags registered a
   cycle ahead and gathered in groups of four lanes. The receive CRC runs over
   two stages of kept XOR trees, which synthesis had built from full adders.
   This uses the spare cycle of the nak-to-replay budget, so the bench's
   ``nak_replay_cycles`` is now 12, the limit.

Transmit packer, queues and CRC
   The packer's count compares are flags computed a cycle ahead and its slot
   counts are one-hot. The queues drive their SRAM pins from registers only.
   The transmit CRC is computed as eight partial CRCs in T2 that T3 adds. The
   replay window test uses two compares against the pointers in place of a
   subtract and compare.

Resets
   Each unit registers the synchronized core reset once. The port handshakes
   still follow the synchronized reset directly, so what the ports show in and
   after a reset is unchanged.

Figures
-------

Run ``place-453-7aa97c8`` is the merged RTL on the 453.6 x 226.8 um outline
(setup at SS, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Figure
     - place-450-0f6cdd2
     - place-453-7aa97c8
   * - Setup WNS (ps)
     - -331.2
     - -171.5
   * - Setup TNS (ns)
     - -543.2
     - -33.8
   * - Hold WNS at FF (ps)
     - -8.5
     - -8.3
   * - Cells at synthesis
     - 109,553
     - 134,096
   * - Flops
     - 36,413
     - 44,116
   * - Cells after placement
     - 149,555
     - 170,267
   * - Utilization over the L, at placement
     - 65.0%
     - 68.7%

Failing endpoints by unit after the change (worst ps, count):

.. code-block:: text

   u_rx_path.u_rx_drain                                 -171.5         54
   u_tx_path.u_tx_crc                                   -136.8        188
   u_tx_path.u_tx_queue_probe                           -119.9         23
   u_rx_path.u_rx_queue_data                            -118.6         33
   u_tx_path.u_tx_pack                                  -117.0        172
   u_rx_path.u_rx_queue_response                         -96.7         32
   u_rx_path.u_rx_queue_probe                            -95.9         21
   u_tx_path.u_tx_queue_data                             -91.2         25
   u_rx_path.u_rx_unpack                                 -82.9          7
   u_csr                                                 -71.2          8

Most units moved by up to 100 ps between placements of nearly the same RTL,
because synthesis relaxes the whole clock while any path misses it far
(its note FLOW-042), so single-unit figures were judged over two runs.

Cost
----

The cells at synthesis grew from 109,553 to 134,096. About 3,600 flops are
the two spare entry registers of each transmit queue, which keep a data
message's next entry at hand so that the packer never sends an idle frame
while payload waits. Cells and macros now fill 66.3% of the L at the
floorplan, above the 62% start, and the count is above the 110,000 cells
that one sign-off run of this kit fits on this machine. Both stand open.
