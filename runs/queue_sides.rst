Queue sides
===========

A second round of RTL timing work took the worst paths of the first one apart
unit by unit:

- The transmit packer's advance now comes from three flags that the frame
  select holds about its frame, so the credit loop starts from registers. The
  packer works out every next count for a grant, a discard and neither, and
  the late grant picks one. The T1 payload select is held twice, once for each
  half of a slot.
- Each transmit lane FIFO registers its own error, and the stripe stage takes
  its space from one lane, since all 16 pointers move together.
- The transmit ingress merges its write and next-entry flags before the
  routing register.
- Each receive queue reads its own taken slots, and the drain keeps each
  queue's head loads in a register beside it.

Placement of the merged RTL, run ``place-453-3762433``, gave setup WNS
-141.7 ps and TNS -11.3 ns, against -176.1 ps and -56.9 ns in
``place-453-1baf226``. The bench passed all 12 runs with the same figures, and
synthesis gave 135,121 cells.

The worst units were then the receive queues:

.. code-block:: text

   u_tx_path.u_tx_crc                                   -141.7         79
   u_rx_path.u_rx_queue_response                        -139.4         25
   u_rx_path.u_rx_queue_data                            -127.9         15
   u_tx_path.u_tx_queue_request.u_ram_low.u_macro        -98.1         11
   u_rx_path.u_rx_queue_request                          -85.7         86

The receive drain sits at the fabric pins on the west edge, and it takes from
the heads of all four RX queues in the cycle that it chooses. The response and
data queues stood at x = 291 to 452 um in the south row, so each take crossed
about 400 um of wire inside that cycle. The transmit packer's grant has the
same shape of loop towards the TX queue heads, and the TX queues stood in the
north arm, away from the centre where the packer sits.

Fix
---

The RX queues moved to the bank in the north arm beside the fabric channel,
and the TX queues to the south row, two units either side of the centre. Only
the assignment of queue units to regions changed (``queue_units`` in the
layout settings). Placement of the same netlist, run ``place-453-328f7f8``:

.. list-table::
   :header-rows: 1

   * - Unit (worst ps)
     - place-453-3762433
     - place-453-328f7f8
   * - block WNS / TNS
     - -141.7 / -11.3 ns
     - -58.7 / -4.6 ns
   * - rx_drain
     - -52.7
     - -58.7
   * - rx_queue data / response
     - -127.9 / -139.4
     - -43.2 / -42.9
   * - rx_queue request / probe
     - -85.7 / -68.9
     - -36.1 / -34.1
   * - tx_crc
     - -141.7
     - -21.9
   * - tx_pack
     - -60.9
     - -33.3
   * - tx_queue request SRAM pins
     - -98.1
     - met

The floorplan and scan check passes on the new placement. Placed slack still
misses the -34 ps that placement must reach, in the drain's take loop and the
receive queue heads. Routing congestion of the new arrangement was not judged
in this run.
