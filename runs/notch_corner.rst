Notch corner
============

Global routing is most crowded where the L turns, below the notch's west
edge at x = 319.68 um. The transmit queue row stands at y 60.48 to 107.28
um across the whole width, and the response and data units in its east half
lie under the notch. Their channels hold the units' staging and head
registers, which are written from the transmit ingress in the west and read
by the transmit CRC stage in the centre. Under the notch a channel has two
ways out: the 12.6 um strip between the row and the notch, and M6 over its
own SRAMs, the only horizontal layer there. Every wire between the leg and
the west arm crosses the line x = 320 um either below the row, among the
lane and frame logic, over the SRAM on M6, or through that strip.

On the placement of the netlist of ``a38f69a`` (run place-479-99fe91b)
global routing asks up to 136% of the tracks near (318.1, 79.8) um, at the
pin edge of the response queue's low SRAM (x 287.82 to 321.07 um, pins to
the east), and 1,112 of its 1,937 crowded gcells lie in the box x 290 to
345 um, y 50 to 125 um.

Attempts
--------

Three changes were judged at global route, each for its cause:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Result
   * - Soft placement blockage over the strip below the notch (placement of
       ``026e82d`` at 469.80 um, `port_register_layout.rst`_)
     - keep the strip's tracks for wires
     - 15% fewer crowded gcells there in a trial global route, not routed
   * - East transmit row lowered by one pin step (same placement)
     - a taller strip below the notch
     - more crowded gcells, not routed
   * - Response unit moved west by 31.9 um, its channel west of the notch
       (place-479-99fe91b-east)
     - let the channel open north into the strip below the replay buffer
     - see below

The third run has the inputs of ``99fe91b`` with one line of
``flow/isl_link/macros.tcl`` changed, so that the east row starts at
``notch_x - ram_width - channel - 2.0`` instead of ending at the core's
east edge. It keeps the east row's two units flush, with the response unit's
channel from 289.16 to 317.68 um and the data unit from 351.05 to 446.08 um,
so 33 um of the leg's east end hold logic. Placement read -36.9 ps against
-33.1 ps. Global routing on the placement, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Global route on the placement
     - place-479-99fe91b
     - place-479-99fe91b-east
   * - Edges over the adjusted capacity, tracks over
     - 3,289, 6,455
     - 3,131, 5,295
   * - Tracks over 115%
     - 4,175
     - 5,109
   * - Worst demand and where
     - 136% at (318.1, 79.8)
     - 133% at (318.1, 79.8)
   * - Setup WNS / TNS on global routes (ps)
     - -344.0 / -48,422
     - -652.1 / -63,942

The crowding followed the SRAM pin edge, which now stood at x = 317.68 um on
the response unit's high SRAM, and the paths from the stripe stage to the
lane FIFOs at the east end grew longer. The change was not adopted.

The outline of the rule
-----------------------

With the estimates that follow extraction (`forecast_estimates.rst`_),
the layout at 479.52 um routes in one call of the router with no violation.
The rule's outline of 469.80 um was routed again with the same flow (run
route-469-5ab045d, four threads). Its placement read -36.6 ps and its clock
tree stage -44.5 ps. Its first global route asked up to 139% of the tracks
near (312.4, 112.9) um, at the mouth below the notch, with 8,092 tracks over
115% against 4,797 at 479.52 um, and after the repair on global routes 140%
near (313.5, 55.9) um, at the response SRAM's pin edge. The router's first
call went from 5,721 violations to 335 in 30 minutes and was still falling
by a few a pass, so the run was stopped there. The layout stays on 479.52 um.

.. _forecast_estimates.rst: forecast_estimates.rst
.. _port_register_layout.rst: port_register_layout.rst
