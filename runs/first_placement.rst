First placements
================

Outline
-------

Run ``place-400-d971eca`` placed the netlist on the first-estimate outline of
400 x 200 um. The floorplan held 78% of the L before any repair, far over the
62% start of the specification, so the outline was widened to 450 x 225 um
(62.05% at the floorplan) for run ``place-450-0f6cdd2``.

Timing
------

Both runs miss core_clk by about a half of the period. Run
``place-450-0f6cdd2`` (setup at SS, ideal clocks):

.. code-block:: text

   setup_wns_ps -331.2
   setup_tns_ps -543166.0
   hold_wns_ps -8.5
   cells 149555
   utilization_pct 64.95

Failing endpoints by unit (``setup_units.txt``, worst first):

.. code-block:: text

   unit                                       worst_ps  endpoints
   u_rx_path.u_rx_queue_data                    -331.2         56
   u_rx_path.u_rx_queue_response                -327.0        359
   u_rx_path.u_rx_drain                         -320.8        757
   u_rx_path.u_rx_queue_request                 -316.1        843
   u_rx_path.u_rx_queue_probe                   -313.8        787
   u_rx_path.u_rx_unpack                        -310.7         51
   u_tx_path.u_tx_pack                          -289.1        148
   u_tx_path.u_tx_crc                           -277.4        590
   u_rx_path.u_rx_align                         -270.7         19
   u_tx_path                                    -270.4         15
   u_tx_path.u_replay                           -249.3         49
   u_rx_path.lane[*].u_rx_deskew                -241.0        254
   u_rx_path.u_rx_frame                         -234.8        125

The worst path runs through 31 cells, from the head offset of the probe
receive queue to the SRAM count of the data receive queue, so it is a matter
of the RTL, not of placement. The repair step had already resized 139,861
cells (82,997 of them to another threshold flavour) and inserted 12,754
buffers.

What followed
-------------

The RTL is pipelined unit by unit, starting with the receive queues and the
drain, the transmit packer and CRC, and the frame assembly. Placement is fast
(three minutes from the netlist), so each change is judged at placement.
