Layout of the credit pacing change
==================================

The transmit credit pacing change of ``b6fa9d6`` passed the bench, coverage
and mutants (runs of ``2523f5a``) and left synthesis almost as it was
(136,598 cells and 45,062 registers against 136,769 and 45,010). Its layout,
with the flow of the routing stage that routes the netlist of ``a38f69a`` in
one call of the router, did not route.

.. list-table::
   :header-rows: 1

   * - Stage
     - netlist of a38f69a (runs of a52be82)
     - netlist of b6fa9d6 (runs of 5a6ee37)
   * - Placement, setup WNS / TNS (ps)
     - -33.1 / -1,220
     - -59.5 / -995
   * - Clock tree, setup WNS (ps); core_clk insertion / skew (ps)
     - +1.2; 395.1 / 52.7
     - -29.3; 426.9 / 78.6
   * - First global route: tracks over 115%, worst demand
     - 4,797, 134% near (315.8, 60.4)
     - 6,607, 141% near (318.1, 106.0)
   * - After the repair on global routes
     - 6,457, 140% near (318.1, 106.0), no edge short
     - 9,118, 145% near (319.2, 58.1), 1 edge short
   * - Router calls, time, violations left
     - 1, 268 s, 0
     - 3, 1,941 + 177 + 138 s, 831

The crowded gcells of the first global route, counted by 40 um tile, grew
most in the lane band below the notch corner (x 280 to 360 um, y 0 to 40 um:
1,554 against 649) and at the corner itself. The RTL change adds 13
registers to each transmit queue and a few wires from the packer, so the
difference comes from where placement put the cells, not from new wiring:
this floorplan routes only with little room to spare at the corner
(`notch_corner.rst`_).

The first run of this netlist also showed a fault of the routing stage. Its
session of incremental global routing began after the repairs, so it saw no
changed net and rerouted only round the overflow (up to 411% at the notch
corner, 1,911 gcell edges with no free track), and the router still had
1,890 violations after 19 minutes. The session now begins before the
repairs (``5a6ee37``); the table's second column is with that fix.

The change is taken back in ``a52be82`` for this landing, and the bench's
``credits`` run fails again at its last step. Carrying it needs a layout
with more room at the notch corner, or the change put into the routed
layout of ``a38f69a`` as a functional ECO.

.. _notch_corner.rst: notch_corner.rst
