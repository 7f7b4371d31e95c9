Port registers, the designed clock and the 62% outline
======================================================

Three changes went into the layout together. The RTL of ``a38f69a`` puts a
register at every fabric port (*Design plan*, Port registers), gives each
lane its own ``tx_active`` register and an eighth deskew word. The clock tree
stage builds the core_clk distribution of ``runs/clock_distribution.rst``
from a pin on the north edge, with the settings that the commit
``026e82d`` keeps: one balance after setup repair and SRAM pins at most
30 ps ahead. The outline rule gives 469.80 x 234.90 um for the new netlist.

All runs use 6 to 8 threads. Setup is at SS and hold at FF, with ideal
clocks before the clock tree stage. Figures rest on the abstract SRAM views,
so they are estimates.

Routing at 469.80 um
--------------------

Placement and the clock tree went well at the 62% outline. Placement of
``place-469-026e82d`` read -13.0 ps, all of it on the flow's own bound on the
Gray pointer bits, and the clock tree stage read core_clk at 364.7 ps and
49.0 ps with setup at +3.1 ps and hold at +10.0 ps (``cts-469-026e82d``).

Detailed routing did not close. The first call of ``route-469-026e82d``
left 142 violations after 24 rounds and 45 minutes, the second 123, and the
third went on between 150 and 450 until it was stopped. Every violation lay
in a strip 10 um wide along the notch's west edge, from the TX row up to the
notch, with most of them in the mouth under the notch's corner:

.. code-block:: text

   x 310-320 um, y 110-120 um   221 markers
   x 310-320 um, y 100-110 um    68
   x 310-320 um, y  50-100 um   167
   elsewhere                     10
   M6 185, M2 106, M4 70, the rest on M3, M5, M7 and vias; 217 shorts

An earlier run with the RTL before the eighth deskew word
(``route-469-b30b927``) behaved the same, from 380 to 650 violations through
18 rounds in 47 minutes, when it was stopped. The global route of the 469.80
layout asked for 11,312 tracks over 115% of capacity, against 8,740 at
479.52 um with the layout of ``834e520``, which routed in 17 minutes. The
peak lies in both at the mouth, at about (318, 106) um at 479.52 um and
(312, 115) um at 469.80 um.

The low SRAM of the TX response unit stands with its pin edge 2 um east of
the notch's west edge, so the nets between its pins and the unit's channel
meet the traffic that turns around the notch corner. A soft placement
blockage over the mouth took 15% off the congested gcells there in a trial
global route of the placement, and lowering the east TX row by one pin step
added to them. Neither was routed. The layout therefore stays on the
479.52 um outline, and the die area goal and the outline rule stand open.

The flow at 479.52 um
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - eco-479-834e520 and its stages
     - The runs of bc6b058
   * - Floorplan, start
     - 59.46%
     - 59.82% (57,317.0 um^2)
   * - Placement, WNS / TNS
     - -14.5 / -66 ps
     - -19.0 / -53 ps, all on the flow's Gray bound
   * - Clock tree, WNS / TNS, hold
     - -13.6 / -427 ps, +10.0 ps
     - +0.8 / 0 ps, +10.0 ps
   * - core_clk insertion / skew at the tree stage
     - 508.5 / 81.4 ps
     - 376.9 / 56.0 ps, no port register over 33.9 ps
   * - tx_clk insertion / skew at the tree stage
     - 307.6 / 16.9 ps
     - 259.5 / 17.8 ps
   * - Routing, WNS / TNS, hold, extracted
     - -58.5 / -2,848 ps, -6.9 ps
     - -230.0 / -28,960 ps, +3.1 ps
   * - Router DRC after routing
     - 0
     - 27 same-net spacing markers at the notch corner, after three calls
       and 30 minutes
   * - core_clk insertion / skew, routing stage, extracted
     - 
     - 446.5 / 66.6 ps
   * - Cells after routing
     - 208,507
     - 199,137 (65.7% of the L)

The transmit CRC stage sets the routing stage's setup. Its worst path starts
at a head register of the west request queue, whose flop drives 45.5 fF of
wire to the CRC stage's payload registers in the leg, at 739 ps of slew.
The tree stage had repaired it on estimated wires. The clock adds to it.
On the extracted wires the launch register is clocked at 432.6 ps, through
a west quadrant buffer, its tap and two delay buffers, and the capture
register at 365.8 ps, through the leg's tap and three delay buffers, so
the path loses 67 ps to skew that the tree stage had balanced on its
estimates. The extracted trunk reads 70 ps more insertion than the stage's
estimate.

The ECO stage and CI
--------------------

The ECO stage of this layout began with the port buffers and the
scan enable repair, and its first call of the router, which also works on
the 27 markers left at the notch corner, had run for over 20 minutes when
these records were written. With routing at 37 minutes and the ECO stage's
four rounds of repair each routed again, CI would come close to its three
hours. CI therefore runs the flow through routing, judges the clock trees
and the Gray pointer buses on the routing stage's extracted wires, and
proves the routed netlist (``4_route.v``) equal to the synthesized one.
``make layout`` and ``make signoff`` still run the ECO stage.

On route-479-bc6b058 the clock check lists core_clk at 446.5 ps and 66.6 ps
as open, and passes tx_clk (295.7 ps, 31.4 ps), every rx_clk_i (at most
134.8 ps and 8.8 ps) and reg_clk (156.9 ps, 1.1 ps). The Gray report passes
all 64 buses, at most 31.9 ps of skew and 148.2 ps of delay. Every core_clk
port register lies within -27.5 and +29.2 ps of the mean at SS (871 of them).

Not run
-------

The ECO stage, the GDS and every sign-off check of this layout, the
sign-off clock check included. The 469.80 um layout was not taken past its
routing stage, and neither fix for its notch corner was routed.
