First global routing
====================

Run ``route-450-0f6cdd2`` took the clock tree database of the first full-size
netlist (450 x 225 um, 187,171 cells, 70.2% of the L) into global routing on
M2 to M7 with a layer adjustment of 0.25. The router stopped with GRT-0116:

.. code-block:: text

   [WARNING GRT-9012] 35% of the die asks for more than detailed routing can
   fill, up to 320% near (144.8, 167.6) um.
   [WARNING GRT-1285] 4997 nets must cross the edge of the area from
   (0.0, 0.0) to (96.3, 225.0) um, but at these settings the router counts
   4316 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The hot spot lies in the transmit queue bank of the north arm, and the
congested band runs from x = 100 to 200 um at every height. Both SRAM types
block M1 to M4 over their whole area, and the queue units stand flush, so
the bank is a wall of macros that east-west wires can cross only on M6,
which also carries power straps (SRAM blockages as their LEF views give them). Each transmit queue's logic is larger
than its 14 um channel, so it spreads over the bank, and the four 896-bit
head windows and the ingress buses cross it.

The route stage now stops with an error on any global-route overflow and
reports it, and CI stops after the clock tree stage until global routing
passes. Spreading the queue units over their regions, a wider outline and a
region for the transmit CRC are the next steps; none of them has been run on
main yet.

Routing without overflow
------------------------

A trial global route on the placed design (``scripts/congestion_map.tcl``,
M2 to M7, adjustment 0.25, no repair) maps the congestion and counts the nets
of the congested gcells by unit. With the queue units spread 32 um apart, the
nets inside the probe and data units alone filled about 43% of the congested
entries in the x = 126 to 166 um strip of the queue bank: each unit's
overflow logic was placed behind its low SRAM and wired back to the channel
across the SRAM on M6, the only horizontal layer there. The units now stand
flush and the width that the region leaves goes into their channels, which
grew from 14 to 29.8 um. The outline also moved to 479.52 x 239.76 um, the
plan's rule for 62% at 136,022 cells.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gcell edges over adjusted capacity
     - Tracks over
     - Gcells over 115%
   * - units 32 um apart
     - 15,144
     - 15,482
     - over 5,383
   * - flush units, wide channels
     - 4,453
     - 4,506
     - 1,508

None of the trials was over the raw capacity. The full route stage then ran
through detailed routing (4 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Detailed route
     - Violations
     - Stage time
     - Setup / hold WNS
     - Cells, utilization
   * - route-479-dc75709
     - 236 s
     - 17, all spacing between SRAMs set back to back
     - 1,117 s
     - -227.2 / (not read) ps
     - 215,271, 66.8%
   * - route-479-fb83a4b
     - 307 s
     - 4, M4 spacing at the one-site gaps
     - 1,172 s
     - -216.2 / +0.8 ps
     - 211,740, 66.4%
   * - route-479-fecd196
     - 377 s
     - 0
     - 2,471 s for place, clock trees and route
     - -180.3 / -0.3 ps
     - 214,956, 66.7%

The SRAMs block M1 to M4 up to their edges, and snapping to the site grid
left 14 to 20 nm between SRAMs set back to back, which breaks the spacing
rule. One site (68 nm) left four violations on M4, which needs 72 nm beside
wide metal. The gap is now at least 72 nm. All three runs ended with no
unrouted net. These runs were on the queue arrangement before the RX and TX
queues changed sides (``queue_sides.rst``).
