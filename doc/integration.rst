Integration notes
=================

``isl_link`` is delivered as one flat hard block with an L-shaped outline. It
sits with its south edge against the PHY's 16 lanes, its west edge against the
die fabric, and its notch around the PHY common block. Ports, registers and the
link protocol are given in the *Interface specification*, and the structure in
the *Design plan*. This note gives what the surrounding chip must provide.

Outline
-------

The bounding box is W x H with W = 2H. The notch is the east third of the north
half, and the outline runs through these corners, counterclockwise from the
origin at the south-west corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Coordinates
     - Delivered, 479.52 x 239.76 um
   * - south-west
     - (0, 0)
     - (0, 0)
   * - south-east
     - (W, 0)
     - (479.52, 0)
   * - leg, north-east
     - (W, H/2)
     - (479.52, 119.88)
   * - notch corner
     - (2W/3, H/2)
     - (319.68, 119.88)
   * - arm, north-east
     - (2W/3, H)
     - (319.68, 239.76)
   * - north-west
     - (0, H)
     - (0, 239.76)

The first estimate was 400 x 200 um. W is set after synthesis by the outline
rule (*Design plan*, Floorplan), which keeps the die within 110,600 um^2 and
gives 469.80 x 234.90 um for the present netlist. The delivered layout stands
on 479.52 x 239.76 um until the notch corner routes at the rule's width, and
its LEF view (``make handoff-lef``) carries the outline that the chip must
reserve. The block puts no rows, cells, pins, wires or straps in the notch,
which is free for the PHY common block.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Position
     - Pins
   * - South
     - lane i's slice, x from i W/16 to (i + 1) W/16, each edge on the
       nearest 0.054 um site line, lane 0 at the west end
     - ``rx_clk[i]``, ``rx_rst_n[i]``, ``rx_valid[i]``,
       ``rx_data[32i+31:32i]``, ``tx_data[32i+31:32i]``, ``tx_active[i]``
   * - South
     - x = W/2, between lanes 7 and 8
     - ``tx_clk``, ``tx_rst_n``
   * - West
     - y from H/2 to H
     - ``fab_tx_valid``, ``fab_tx_ready``, ``fab_tx_data``,
       ``fab_tx_credit_*``
   * - West
     - y = H/2
     - ``core_rst_n``
   * - West
     - y from 0 to H/2
     - ``fab_rx_valid``, ``fab_rx_ready``, ``fab_rx_data``,
       ``fab_rx_credit_*``
   * - North
     - x = W/2
     - ``core_clk``
   * - North
     - x from 0 to 2W/3, on both sides of ``core_clk``
     - ``reg_*``, ``scan_en``, ``scan_in``, ``scan_out``
   * - East and notch edges
     -
     - none

The lane slices follow the PHY's lane order, so each lane's wires run straight
north from the PHY. The exact pin positions are in the LEF view (``views/isl_link.lef``).

Port timing
-----------

External delays are measured at the pins, at the slow and fast corners, with a
``BUFx2`` driver and a 5 fF load on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``rx_*``
     - ``rx_clk_i`` at its pin
     - 40 ps, 350 ps
     -
   * - ``tx_*``
     - ``tx_clk`` at its pin
     -
     - -20 ps, 350 ps
   * - ``fab_*``
     - ``core_clk``
     - 0, 340 ps
     - 0, 340 ps
   * - ``reg_*``
     - ``reg_clk``
     - 0, 2.5 ns
     - 0, 2.5 ns
   * - every port in shift mode
     - the chain's clock (10 ns)
     - 0, 25% of the period
     - 0, 25% of the period

The PHY therefore presents each lane's word at most 350 ps after its
``rx_clk`` edge and holds it at least 40 ps, and it takes ``tx_data`` with
350 ps of setup and 20 ps of hold. Reset ports carry no port delay. They are
synchronized inside the block (*Interface specification*, Clocks and resets).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry point
   * - ``core_clk``
     - north edge at x = W/2
   * - ``rx_clk[i]``
     - south edge, inside lane i's slice
   * - ``tx_clk``
     - south edge at x = W/2
   * - ``reg_clk``
     - north edge of the west arm

Each tree is built for at most 380 ps of insertion and 60 ps of skew at SS.
The Liberty view carries the measured insertion of each clock, for balancing
against the fabric and the PHY.

``core_clk`` enters above the centre of the block's bounding box, where the
root of its tree stands, so the chip's clock must reach the north edge of the
west arm at x = W/2 (239.76 um at W = 479.52 um). The fabric ports are timed
from the mean arrival at the block's ``core_clk`` registers, so the chip must
balance its fabric clock against that mean. The hand-off views and the
boundary constraints (``make handoff``) carry these means, taking each
register midway between its early and late arrival, from the ECO layout
(run handoff-479-e88ca6d):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at the registers, SS
     - Mean at the registers, FF
   * - ``core_clk``
     - 363.8 ps
     - 255.3 ps
   * - ``tx_clk``
     - 237.7 ps
     - 155.9 ps
   * - ``rx_clk[i]``
     - 84.0 to 95.3 ps
     - 52.4 to 59.2 ps
   * - ``reg_clk``
     - 130.6 ps
     - 86.6 ps

The ECO stage's own report, on late arrivals at SS, reads ``core_clk`` from
369.6 to 422.2 ps with a mean of 406.5 ps, and ``tx_clk`` from 260.9 to
300.1 ps (eco-479-e88ca6d). ``core_clk`` misses the 380 ps of insertion that
the design plan allows (*Design plan*, Clock distribution), and the chip must
allow for the whole spread.

Power
-----

The supply enters through micro-bumps at a 40 um pitch for each rail, over
10 um squares of the block's M9 straps. In block coordinates VDD bumps are at
(20 + 40i, 20 + 40j) um and VSS bumps at (40 + 40i, 40 + 40j) um, wherever the
square lies inside the L (41 VDD and 30 VSS sites at 400 x 200, and 60 and 43
at 479.52 x 239.76 um in run handoff-479-bc6b058). The LEF view gives each
bump as a supply pin on M9. The chip must place the block so that these sites
fall on its own micro-bump array. M8 and M9 inside the outline belong to the
block's grid.

The block's static drop limit of 3% on each rail is counted from the bump
squares down. The chip's drop above the bumps is its own and adds to it.

What the fabric must do
-----------------------

- Keep the credit counts of both channel directions as the *Interface
  specification* (Fabric channels) gives, and send a slot on ``fab_tx`` only
  while it holds a credit of that class.
- Keep bits ``[2:0]`` of the first slot of every message zero on ``fab_tx``.
  The link writes the type code there, and on ``fab_rx`` it delivers the code
  unchanged. Messages therefore have 109 free bits in their first slot, and the
  class travels in the channel word's bits ``[113:112]``.
- Send the five slots of a data message in order.
- Take every slot that ``fab_rx_valid`` offers. ``fab_rx_ready`` acts two
  cycles late (*Interface specification*, Link to fabric), so after the fabric
  lowers it, slots can still arrive in that cycle and the next, up to six
  slots, and the fabric must keep room for them.
- Meet the 340 ps of each ``fab_`` port's external budget (*Port timing*).
  On the link's side every ``fab_`` port is a register at the pins, so the
  budget is the fabric's alone.
- Share ``core_rst_n`` with the link, so that both sides' credit counts start
  together. The fabric's own protocol recovers messages lost in a restart.
- After a core reset, return free space on ``fab_rx_credit_*`` and offer slots
  on ``fab_tx`` only from the first cycle in which ``fab_tx_ready`` is high
  (the cycle after edge 3 of the release, *Interface specification*, Fabric
  ports at a core reset). The link counts no credit returned before that
  cycle, and it takes no slot offered before it. A class whose whole space
  was returned early holds no credit at the link and is never sent to the
  fabric.

What the PHY must do
--------------------

- Raise ``rx_valid[i]`` with every word it delivers on lane i, in the order
  the words were sent. The far end's lanes must come from one transmit PLL, so
  the recovered clocks share one mean frequency, and their skew must stay
  within 5 words, which the *Interface specification* (Training, width and
  restart) gives as always absorbed. Larger skews are outside what the block
  promises.
- Stop the ``rx_clk`` of a lane above the receive width if it wishes. Such a
  lane is held in reset and starts clean when its clock returns.
- Take a ``tx_data`` word every ``tx_clk`` cycle on every lane whose
  ``tx_active`` is high, and ignore lanes whose ``tx_active`` is low.
- Keep ``tx_clk`` running while the link is in use. ``tx_active`` is low while
  the transmit side is in reset, and falls one edge before ``tx_data`` clears
  (*Interface specification*, Transmit lanes at a transmit reset).

Round trips
-----------

**Credits.** A class holds 256 slots of credit, which is 64 frames, so one
class alone runs at full rate only while its credit round trip stays under 64
frame times. At x16 a frame takes 1 ns, so the bound is 64 ns. The block's own
share is at most 40 core cycles, 40 x 0.6779 = 27.1 ns. The far end's share
must therefore stay under 64 - 27.1 = 36.9 ns at x16. That share covers the
far end's own block, its fabric taking the slots, both PHYs and the channel.
At x8 and x4 the frame time, and with it the bound, is two and four times
longer, so x16 is the case to design for. Traffic spread over several classes
needs less.

**Acks.** The replay buffer keeps up to 255 sequenced frames outstanding, which
is 255 ns of traffic at x16. When the ack round trip exceeds that, the
transmitter stops granting until acks arrive and the rate drops. The block's
own share of the ack round trip is below its credit share, because acks do not
pass through the queues, so the far end's share must stay under
255 - 27.1 = 227.9 ns. ``REPLAY_TIMEOUT`` must be set above the whole ack round
trip in core cycles. Its reset value of 1024 cycles is 694.2 ns.

Estimates
---------

The kit's SRAM models are abstract, with a single typical corner. Every figure
that rests on them is an estimate. That is every SRAM timing figure (access
time, setup and hold, the 30 ps clock advance at the SRAM pins and the hold
cells at their inputs), every SRAM power figure (3 mW a macro and the static
drop computed with it), and the macro sizes and pin positions used in the
floorplan. The Liberty view's arcs through the SRAMs inherit this.

Hand-off views
--------------

``make handoff`` builds the views from the layout that sign-off reads, the ECO
stage's, and places them in ``build/isl_link/handoff/``. The LEF and Liberty
views are also committed in ``views/``, and sign-off holds them equal to the
ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``isl_link.gds``
     - merged layout with the cell views, in which the SRAMs are empty
       cells (the kit has no layout of them)
   * - LEF
     - ``isl_link.lef``
     - bounding box, signal pins, supply pins on M9 at the bumps, every
       layer blocked over the whole bounding box
   * - Liberty
     - ``isl_link_slow.lib``, ``isl_link_fast.lib``
     - timing model at SS and at FF, with each port's setup, hold and
       clock-to-output against its clock and each clock's insertion
   * - Netlist
     - ``isl_link.v``, ``isl_link.power.v``
     - routed netlist without taps and fill, and with every cell and its
       supply pins
   * - SPEF
     - ``isl_link_slow.spef``, ``isl_link_fast.spef``
     - extracted parasitics, from the kit's one set of extraction rules
   * - SDC
     - ``isl_link.func.slow.sdc``, ``isl_link.func.fast.sdc``,
       ``isl_link.shift.slow.sdc``, ``isl_link.shift.fast.sdc``
     - each mode's constraints at the block's pins, with the block's clock
       insertion at that corner as ideal latency

LEF has no L-shaped macro. A macro has a rectangular size, and an outline
polygon needs an overlap layer, which the kit's technology LEF does not
define. The LEF therefore gives the whole bounding box and blocks every layer
over the notch as well. The chip must let the PHY common block overlap the
block's bounding box in the notch, where the block holds no rows, cells,
pins, wires or straps.

The Liberty arcs count from each clock pin. The SDC views hold the same port
budgets as the block's own constraints, which count from the mean clock
arrival at the registers, so each clock there carries that mean as its
latency. The chip's fabric registers must be balanced against it.
