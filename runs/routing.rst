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

Routing with the TX queues in the south row
-------------------------------------------

With the RX queues in the north arm and the TX queues in the south row, run
``route-479-2885c83`` stopped in global routing with 8,489 overflowing
places. A trial global route of the placed design (commit ``7139a10``) put
the hot spot in a column at x = 313 to 320 um, from the lane band up to the
notch corner, all of it horizontal. The nets there were the transmit
response and data queues' own, the transmit CRC pipeline's and the lane
FIFOs':

.. code-block:: text

   14844  u_tx_path.u_tx_queue_response > u_tx_path.u_tx_queue_response
   11913  u_tx_path.u_tx_queue_data > u_tx_path.u_tx_queue_data
    9363  u_tx_path.u_tx_crc > u_tx_path.u_tx_crc
    4131  u_tx_path.lane[*] > u_tx_path.lane[*]

The sixteen transmit lane FIFOs had no region. The placer drew all of them
to the stripe, which stood at the notch corner, so lane 0's FIFO sat at
x = 206 to 429 um and y = 62 to 127 um, 60 to 170 um above its tx_data pins,
and the stripe's 512 wires and the FIFOs' pins crowded the corner. Each lane
FIFO now has an INCLUSIVE region in its own slice, just above the receive
strip, made as tall as its cells need at the lane region density. What
remained crowded was the way from the leg to the centre: over the SRAMs of
the south-east units M6 is the only horizontal layer, and the strip between
their tops and the notch is 12.6 um tall. M5 to M7 hold few pins, so their
global-route adjustment went from 0.25 to 0.1; M2 to M4 keep 0.25.

.. list-table::
   :header-rows: 1

   * - Trial on the placed design
     - Congested gcells
     - Tracks over
     - Placed WNS (ps)
   * - commit ``7139a10``
     - 5,528
     - 10,767
     - -71.9
   * - lane FIFO regions
     - 4,154
     - 6,440
     - -63.1
   * - and M5 to M7 at 0.1
     - 133
     - 201
     - -63.1

Three other trials did not help and were dropped: a soft blockage at 40%
density over the strip under the notch (175 congested gcells, placed WNS
-84.1 ps), a region for the packer and the CRC pipeline over the centre
(13,185 gcells, -207.3 ps), and the south-east SRAM row moved 2.4 um down
towards the frame band (239 gcells). Lower adjustments on every layer
(0.2 on M2 to M4, 0.05 above) left 91 congested gcells, all at the notch
corner, so the trials were not pushed further.

The route stage then ran on the same netlist, run ``route-479-ac5ee1d``
(8 threads). Global routing warned of crowding (up to 132% near
(318.1, 103.7) um) but ended without overflow, and detailed routing took
534 s:

.. code-block:: text

   figure 4_route global_route_overflow 0
   figure 4_route drc_count 0
   figure 4_route unrouted_nets 0
   figure 4_route setup_wns_ps -113.0
   figure 4_route hold_wns_ps 5.8
   figure 4_route clock_tx_clk_insertion_ps 325.7

With the lane FIFOs in the lane band, the tx_clk tree came down from 416.6 to
325.7 ps of insertion. Setup at the routed stage is still 113 ps short; the
worst paths of this run were not read, since the RTL timing changes of
``placed_slack.rst`` were not yet in its netlist.

The notch corner
----------------

With the RTL timing rounds of ``placed_slack.rst`` and one row fewer under
the notch (the final stage's IR drop had read 0.33 V on the VSS rail of a row
that ended on the notch's edge), detailed routing no longer closed:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - route-479-b7ec9e0
     - first call ended with 82 violations (16 shorts on M2, 12 on M6, 8 on
       M4, end-of-line and spacing), the count no longer falling; extraction
       then refused the shorts (RCX-0577) and the stage kept nothing
   * - route-479-626fdb0
     - still at 139 to 245 violations after 45 minutes of its first call;
       stopped

The router placed the violations at the notch corner, all of them "more
nets than tracks":

.. code-block:: text

   15 at ( 319.81 118.27 ) - ( 320.51 119.46 ): more nets than tracks
   10 at ( 319.38 118.22 ) - ( 319.67 119.46 ): more nets than tracks
   10 at ( 319.54 112.77 ) - ( 320.61 113.76 ): more nets than tracks

This is the mouth of the 12.6 um strip between the tops of the south-east
queue SRAMs and the notch, through which the wires between the leg and the
centre run on M2 and M4. Global routing had filled every track there
(GRT-9012: up to 139% near (320.3, 119.7) um). The route stage now lowers
global routing's capacity in that mouth, 8 um either side of the notch's west
edge from the SRAM tops to the notch, to half on every layer, so that global
routing leads part of those wires round it. It also goes on with up to two
further detailed routing calls while violations remain, and keeps the
database with a note in its summary if extraction refuses shorts.

Run ``route-479-a4ff16f`` (8 threads) on the clock tree database of
``626fdb0`` then closed in the first call, in 497 s:

.. code-block:: text

   figure 4_route global_route_overflow 0
   figure 4_route drc_count 0
   figure 4_route detailed_route_calls 1
   figure 4_route unrouted_nets 0
   figure 4_route setup_wns_ps -248.8
   figure 4_route hold_wns_ps 5.7

A placement-stage alternative, keeping rows out of the mouth (12 um wide),
moved placed setup WNS from -23.3 to -61.7 ps and was stopped before routing.

The routing stage's setup of -248.8 ps is worst in the transmit CRC pipeline
(``p3_crc``, 383 endpoints), the receive frame words (-157.8 ps) and the
transmit response queue (-133.6 ps). The final stage of the same layout,
after fill and a second extraction, reads -3.8 ps of setup and -40.8 ps of
hold, the hold misses on ``fab_tx_data`` inputs into the ingress port
registers. The gap
between the two stages' setup figures was not traced in this round.
