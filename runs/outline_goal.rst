Outline at the die area goal
============================

The limits now hold a die area goal of 110,600 um^2. The outline of
479.52 x 239.76 um (114,969.7 um^2) came from rounding W up to a multiple of
12.96 um, so that W/16 fell on the site grid, and the netlist of the RTL
freeze started there at 59.46% of the L. W now moves in steps of 1.08 um,
which keeps H and H/2 on the row grid, and each lane slice takes its own site
lines. W is the widest step at which the cells, taps and macros of the
floorplan fill at least 62% of the L within the goal (*Design plan*,
Floorplan). The netlist is the synthesized one of the RTL freeze (135,456
cells), not synthesized again.

Outline
-------

The floorplan stage of run ``place-468-72b8199`` measured the area and gives
the rule's width:

.. code-block:: text

   figure 1_floorplan die_width_um 468.72
   figure 1_floorplan die_height_um 234.36
   figure 1_floorplan cells 144230
   figure 1_floorplan cell_area_um2 56944.8
   figure 1_floorplan l_area_um2 91541.0
   figure 1_floorplan utilization_pct 62.21
   figure 1_floorplan width_for_target_um 469.50
   figure 1_floorplan rule_width_um 468.72

The design plan's 57,144 um^2 was measured on an earlier netlist. With the
present one the outline near 470.3 um that the goal was drawn from starts
under 62% (61.92% at 469.80 um), so W is one step narrower. The notch corner
moves to (312.48, 117.18) um, and ``core_clk`` stays at H/2 on the west edge,
now y = 117.18 um. The bumps inside the L are the same 60 VDD and 43 VSS, and
every queue channel keeps more than 14 um (*Design plan*, Regions at
468.72 x 234.36 um).

Congestion at the notch corner
------------------------------

The first placement at the new outline met the floorplan check, but a trial
global route of it (``scripts/congestion_map.tcl``, M2 to M7, no repair, and
without the route stage's lower capacity at the notch's mouth) found ten
times the congested gcells of the same flow at 479.52 um (run
``place-479-2e3be6d``, whose placement equals ``place-479-834e520`` figure
for figure). The router put the peak at the notch corner:

.. code-block:: text

   [WARNING GRT-9012] 16% of the die asks for more than detailed routing can
   fill, up to 153% near (312.4, 117.4) um.

Most of the congested entries were the TX response queue's own nets (7,600),
the transmit CRC's (4,615) and the receive lanes' (3,127), in the strip
between the east TX queues and the notch and below the response unit. We
found two causes.

TX row on the same track row
   The TX queue units stand on the first row at or above their region's
   south edge that puts their pins on the M4 tracks, and those rows come
   every 2.16 um. At 468.72 um the edge (58.59 um) still led to the row at
   60.48 um, as at 479.52 um, while the notch came 2.7 um lower. The strip
   between the east units and the notch shrank from 12.6 to 9.9 um. The
   region edge is now 49 um at the reference, and the row stands at 58.32 um,
   12.06 um below the notch.

Placement density
   The cells fill 50.0% of the free rows (GPL-0019) against 45.8% at
   479.52 um, and the global placer's target of 0.60 left the corner as full
   as the rest. At 0.55 the congested gcells halved in every draw.

Each draw changes all places, so the settings were routed over several
draws (the others with ``global_placement -random_seed 2`` or ``3`` in a copy
of the flow). Trial global routes, congested gcells and tracks over capacity
by draw:

.. list-table::
   :header-rows: 1

   * - Outline and settings
     - Congested gcells
     - Tracks over
   * - 479.52 um, density 0.60 (``place-479-2e3be6d`` and seed 2)
     - 214, 248
     - 292, 410
   * - 479.52 um, density 0.55
     - 576
     - 847
   * - 468.72 um, TX row at 60.48 um, density 0.60 (``place-468-2e3be6d``)
     - 2,046
     - 3,058
   * - 468.72 um, TX row at 60.48 um, density 0.55
     - 1,700
     - 2,807
   * - 468.72 um, TX row at 58.32 um, density 0.60 (``place-468-2e177ba``,
       seeds 2 and 3)
     - 1,540, 2,257, 1,715
     - 2,189, 3,522, 2,704
   * - 468.72 um, TX row at 58.32 um, density 0.55 (``place-468-72b8199``,
       seeds 2 and 3)
     - 1,001, 909, 969
     - 1,670, 1,430, 1,378

At 0.60 the lower TX row stayed within the spread of the draws, and at 0.55
it made the difference between 1,700 and about 960 congested gcells. The
lower target helped only at the smaller outline (576 against 214 and 248 in
one draw at 479.52 um), so the setting goes with the outline. The peak stays at the notch corner (154% in
``place-468-72b8199``), where the route stage already halves the capacity of
the mouth, and no gcell edge is short of free tracks. The gcells over
capacity remain about four times those of the larger outline.

Timing
------

Placed slack moves by up to 21 ps between draws of one setting. In most
runs the worst paths are the flow's own 180 ps bound on the Gray pointer bits
between a lane and the core, mostly of lanes 10 to 12 under the east TX
units, which the constraints bound at 500 ps. The core_clk figure is given
apart. Setup at SS with ideal clocks, in ps, by draw:

.. list-table::
   :header-rows: 1

   * - Outline and settings
     - WNS
     - core_clk WNS
     - TNS
   * - 479.52 um, density 0.60 (``place-479-2e3be6d`` and seed 2)
     - -14.5, -22.3
     - -6.6, -9.8
     - -66, -153
   * - 479.52 um, density 0.55
     - -14.4
     - -8.5
     - -84
   * - 468.72 um, TX row at 60.48 um, density 0.60 (``place-468-2e3be6d``)
     - -28.2
     - -26.4
     - -673
   * - 468.72 um, TX row at 60.48 um, density 0.55
     - -58.3
     - -58.3
     - -378
   * - 468.72 um, TX row at 58.32 um, density 0.60 (``place-468-2e177ba``,
       seeds 2 and 3)
     - -41.3, -20.0, -32.4
     - -10.5, -10.7, -32.4
     - -548, -277, -391
   * - 468.72 um, TX row at 58.32 um, density 0.55 (``place-468-72b8199``,
       seeds 2 and 3)
     - -22.7, -28.2, -33.6
     - -4.2, -10.3, -15.8
     - -115, -174, -415

At 468.72 um placement reads about 10 ps worse than at 479.52 um, and every
draw of the committed settings stays within the -34 ps of the plan's trial
target, the last one by 0.4 ps.

Results
-------

Run ``place-468-72b8199`` (``make place``, 4 threads) against
``place-479-834e520``. Setup at SS with ideal clocks, hold at FF before hold
repair, area without fill. Areas and utilization include the SRAMs' abstract
views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - 
     - ``place-479-834e520``
     - ``place-468-72b8199``
   * - Die
     - 479.52 x 239.76 um
     - 468.72 x 234.36 um
   * - Die area
     - 114,969.7 um^2
     - 109,849.2 um^2 (goal 110,600)
   * - L area
     - 95,808.1 um^2
     - 91,541.0 um^2
   * - Cells, taps and macros at the floorplan
     - 56,971.4 um^2, 59.46%
     - 56,944.8 um^2, 62.21%
   * - Setup WNS, TNS
     - -14.5, -66.2 ps
     - -22.7, -115.2 ps
   * - core_clk setup WNS
     - -6.6 ps
     - -4.2 ps
   * - Hold WNS
     - -8.3 ps
     - -8.3 ps
   * - Cells
     - 173,622
     - 174,991
   * - Area, utilization after placement
     - 59,105.0 um^2, 61.69%
     - 59,278.4 um^2, 64.76%
   * - SLVT share
     - 9.7%
     - 11.85%
   * - Trial global route: congested gcells, tracks over
     - 214, 292
     - 1,001, 1,670

The floorplan, core_clk and trial route figures of the first column are
those of ``place-479-2e3be6d``, whose placement equals it. ``make floorplan-check`` passes on the placed layout
(9 passed), the new bad case fails on the die area, the start and the width,
``make place-check`` passes with the placed setup miss listed as before, and
``make slvt-check`` passes. The early sign-off run on the placed layout
(``make early``, 4 threads) passes its five checks (lock, placement,
exceptions, constrained, sdc); it does not judge the goals.

Not run
-------

The clock tree, routing and later stages were not run on the new outline, so
whether detailed routing closes at the notch corner is open, and sign-off
has not read the die area. The trial global route leaves out the route
stage's capacity at the notch's mouth. The timing and area figures rest on
the abstract SRAM views.
