Hand-off views
==============

``make handoff`` writes the views that the chip needs from the layout that
sign-off reads, the ECO stage's. The ECO stage has not run on the layout of
``bc6b058``, so we built the views from its final stage with
``make handoff HANDOFF_STAGE=5_final`` (run handoff-479-bc6b058), and the
committed LEF and Liberty views in ``views/`` are those. Once the ECO layout
exists, ``make handoff-views`` must write them again from it before a whole
sign-off run, whose rebuilt check would otherwise compare the final stage's
views with the ECO stage's.

The committed views were written again with ``make handoff handoff-views``
from the ECO layout eco-479-a52be82 (run handoff-479-a52be82). The LEF came
out the same, since pins and outline did not move, and the Liberty files
changed with the layout. On that run the LEF check read 2,173 pins with
none off, and the mean arrival at the registers, which the views and the
boundary constraints carry, is 360.6 ps for core_clk, 234.0 ps for tx_clk and
84.4 to 90.9 ps for the rx_clk_i at SS, and 253.1 ps for core_clk at FF. The
ECO stage's own report reads the same registers at a mean of 402.9 ps for
core_clk and 275.5 ps for tx_clk at SS (eco-479-a52be82), some 40 ps later.
The hand-off takes each register's arrival midway between its early and late
arrival, and the report the late one, which under the 5% derates accounts
for about 19 ps of it; the rest was not traced.

Every figure below is of run handoff-479-bc6b058. Timing rests on the
abstract SRAM views, so every Liberty figure through an SRAM is an estimate,
and both Liberty files say so in their header.

Views
-----

.. list-table::
   :header-rows: 1

   * - Target
     - File in ``build/isl_link/handoff/``
     - Size
     - Contents
   * - ``handoff-gds``
     - ``isl_link.gds``
     - 383.5 MB
     - the stage's GDS as ``make gds`` merges it (a link to
       ``5_final.gds``), in which the SRAMs are empty cells because the kit
       has no layout of them
   * - ``handoff-lef``
     - ``isl_link.lef``
     - 345 kB
     - 479.52 x 239.76 um, 2,171 signal pins, VDD and VSS on M9 at the
       bumps, and every layer in use blocked over the bounding box
   * - ``handoff-liberty``
     - ``isl_link_slow.lib``, ``isl_link_fast.lib``
     - 5.4 MB, 5.5 MB
     - timing model at SS and at FF
   * - ``handoff-spef``
     - ``isl_link_slow.spef``, ``isl_link_fast.spef``
     - 225.3 MB each
     - extracted wires of each corner's session
   * - ``handoff-netlist``
     - ``isl_link.v``, ``isl_link.power.v``
     - 27.8 MB, 49.3 MB
     - without taps, fill and decaps, and with every cell and its supply
       pins
   * - ``handoff-sdc``
     - ``isl_link.func.slow.sdc``, ``.func.fast.sdc``,
       ``.shift.slow.sdc``, ``.shift.fast.sdc``
     - 7.8 to 9.2 kB
     - each mode's constraints at the block's pins

GDS, netlists, SPEF and SDC are built and never committed.

LEF
---

The abstract is written with every layer that the block uses blocked over
the whole bounding box. LEF gives a macro only a rectangular size, and the
usual way to describe a rectilinear one is a polygon on the overlap layer,
which the kit's technology LEF leaves out (its ``OVERLAP`` layer is commented
out). With the L added as such a polygon, OpenROAD's ``read_lef`` reported

::

   [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

and kept none of the macro's obstructions, while KLayout read the polygon on
a layer of its own (``OVERLAP.OBS``). So the notch is blocked on every layer
instead, which both readers take, and the chip must let the PHY common block
overlap the bounding box there (``doc/integration.rst``, Hand-off views).

The supply pins of the layout are whole M9 straps. For the abstract they are
cut, in the writing session only, to the pieces of strap under each bump
square: 60 VDD bumps with 120 pieces and 43 VSS bumps with 86, each bump a
port of its own. M8 and M9 are blocked over the block as well, since the
block's grid owns them.

The check (``scripts/check_lef.tcl``) reads the LEF back with OpenROAD's
``read_lef`` beside the stage's DEF. Every signal pin must have exactly the
DEF's layer and shapes, every supply pin shape must lie on a DEF shape of its
own pin, no pin may be in one file alone, and each routing layer must be
blocked over the notch (M1 to M7 over the whole L too). KLayout then reads the
same LEF (``scripts/check_lef_layout.py``), and its outline, labelled pin
shapes and notch obstructions must agree with what OpenROAD read.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``make handoff-lef``, OpenROAD
     - ``isl_link.lef`` against ``5_final.def``
     - 2,173 pins compared, passed
   * - ``make handoff-lef``, KLayout
     - the same LEF
     - 2,173 pins read, 0 failed
   * - ``make handoff-lef-cases``
     - ``tests/cases/lef_pin_moved.patch``, ``fab_tx_ready[1]`` 1.08 um
       south
     - failed as expected

The bad case's log::

   FAIL: pin fab_tx_ready[1]: LEF M4 (0.000 236.280) (0.084 236.304), DEF M4 (0.000 237.360) (0.084 237.384)
   lef check: 2173 pins compared, 2173 in the LEF, 2173 in the DEF
   lef check: 1 failed

Liberty and SPEF
----------------

Each corner is written in a session of its own with only that corner's
libraries, so the fast model cannot take the slow clock-to-output. The
constraints are a copy of the functional SDC without its
``set_driving_cell`` lines (``build/isl_link/handoff/model.func.sdc``),
since the model writer adds the driving cell's delay to every arc of a clock
port. The flow's own bound on the Gray pointer buses is left out. The session
extracts the routed wires as the stages do and writes the SPEF and the
model from them. The model writer leaves out path exceptions given with
``-through`` or ``-to``, which in the functional constraints are the bounds
on the crossings between clocks.

We built both models a second time from the same layout, and they were equal
to the first byte for byte. Sign-off's rebuilt check
(``signoff run signoff/isl_link.toml --only rebuilt -D layout=5_final``)
then passed its three items, the LEF and the two Liberty files.

Each port has its setup and hold, or its clock-to-output, against its own
clock pin, and each clock pin its insertion (``min_clock_tree_path`` and
``max_clock_tree_path``). At the tables' first point (no input slew, the
smallest load) the arcs read, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Clock
     - SS
     - FF
   * - ``rx_data``, ``rx_valid`` (528)
     - setup / hold
     - ``rx_clk[i]``
     - 84.1 to 171.8 / -104.4 to -31.3
     - 27.8 to 62.1 / -30.3 to 0.7
   * - ``tx_data``, ``tx_active`` (528)
     - clock to output
     - ``tx_clk``
     - 323.6 to 457.1
     - 191.5 to 254.5
   * - fabric inputs (356)
     - setup / hold
     - ``core_clk``
     - -249.3 to -52.1 / 154.3 to 337.3
     - -188.0 to -79.1 / 139.7 to 243.3
   * - fabric outputs (366)
     - clock to output
     - ``core_clk``
     - 430.9 to 668.9
     - 287.0 to 425.1
   * - register port inputs (34)
     - setup / hold
     - ``reg_clk``
     - -15.5 to 763.8 / -130.5 to 80.0
     - -27.3 to 354.2 / -45.4 to 62.6
   * - register port outputs (34)
     - clock to output
     - ``reg_clk``
     - 291.4 to 429.9
     - 166.6 to 233.3
   * - ``core_clk``
     - insertion, early / late
     -
     - 334.5 / 409.2
     - 234.8 / 293.6
   * - ``tx_clk``
     - insertion, early / late
     -
     - 218.7 / 257.8
     - 141.3 / 170.7
   * - ``rx_clk[0]``
     - insertion, early / late
     -
     - 83.3 / 93.9
     - 51.5 / 59.7

``make handoff-liberty`` prints this table for every port class
(``scripts/liberty_arcs.py``). The fabric ports are registers at the pins, so
their setup is negative and their hold positive by about the core_clk
insertion.

The kit has one set of extraction rules, which sign-off also uses at every
corner, so the two SPEF files hold the same extraction. They differ in 470 of
8.76 million lines, where a few nets' wires are split a little differently
at their pins (a piece of 3.509 ohm in one file and 3.461 ohm in the other,
for example), while the slow corner's file came out the same in two runs.
The extraction warned that 31 nets touch metal of another net. This is the final stage, on
which the router's DRC markers at the notch corner are still open
(``route_drc`` in ``signoff/pending``).

SDC at the block's pins
-----------------------

The block's constraints count the fabric, register and scan port budgets from
the mean clock arrival at the block's registers, through a reference pin
inside the block. The chip cannot use such a pin, so ``make handoff-sdc``
(``scripts/boundary_sdc.py``) writes each mode's SDC at each corner with the
clocks on their ports, as in the block, and the mean arrival of each clock at
that corner as its ideal latency. The budgets then count from that latency,
as in the block. The lane ports and resets, which the block times at the
clock pin, keep that reference through ``-network_latency_included``. The
means come from the Liberty sessions and take each register's arrival midway
between its early and late arrival, with no driver on the clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at SS
     - Mean at FF
   * - ``core_clk``
     - 370.0 ps
     - 260.4 ps
   * - ``tx_clk``
     - 239.6 ps
     - 155.8 ps
   * - ``reg_clk``
     - 128.5 ps
     - 83.8 ps
   * - ``rx_clk_i``
     - 84.5 to 92.7 ps
     - 52.7 to 57.1 ps

The clock check of the routing stage read 413.4 ps for the core_clk mean at
SS (route-479-bc6b058). It takes each register's late arrival, behind the
``BUFx2`` driver that the constraints put on the clock pin.

We read ``isl_link.func.slow.sdc`` and ``isl_link.shift.fast.sdc`` in
OpenSTA with ``isl_link.v`` and the SS libraries. Both read without an error,
and the three worst ``fab_tx_valid`` endpoints met setup by 245 to 248 ps at
ideal clocks. Two warnings came with them, and both come as well from the
block's own constraints read the same way. In functional mode the 16
``rx_rst_n`` inputs have no input delay, and in shift mode 48,256 endpoints
are unconstrained.

Not done
--------

- No view was built from the ECO layout, which does not exist yet.
- The SDC views have no check of their own beyond the reading above.
- The GDS holds no SRAM layout, and no DRC or LVS was run on it here.
