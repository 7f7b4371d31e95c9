Wire estimates against the routed extraction
============================================

Before routing, the stages time the design on wires estimated from where the
cells stand (``estimate_parasitics -placement``). Every signal net is priced
at the platform's ``set_wire_rc -signal`` values, 32.3 ohm and 0.173 fF per
um, which ``read_constraints`` takes from ``setRC.tcl``. The clock tree stage
prices clock wires as M5 (``set_wire_rc -clock -layer M5``, 19.3 ohm and
0.172 fF per um) and keeps the upper clock nets on M6 and M7. The routing
stage times the routed wires, extracted with the platform's rules and the
vias' resistance (``extract_wires``). Between the clock tree stage and
routing (runs ``cts-479-834e520`` and ``route-479-834e520``) setup WNS went
from -13.6 to -58.5 ps, and the transmit CRC stage and data queue, which had
met after the tree, became the worst units.

How the two were compared
-------------------------

``make wire-calibration`` runs ``scripts/wire_calibration.tcl`` on the
routed database and ``scripts/wire_calibration.py`` on what it writes. For
this record it read ``4_route.odb`` of ``route-479-834e520``:

.. code-block:: text

   make wire-calibration CALIBRATION_DB=<4_route.odb of route-479-834e520> THREADS=2

The nets are those driven by a cell of ``u_tx_path.u_tx_crc`` or of one of
the four ``u_tx_path.u_tx_queue_*`` units, as ``label_units`` assigns cells
to units (62,882 signal nets and 568 clock nets). For each net the script
takes the routed length on each layer and the vias on each cut layer from
the wires, the routing stage's extraction, and the clock tree stage's
estimate of the same placement, both written as SPEF and compared net by
net. Then the 200 worst setup endpoints of the units are timed at SS on the
extraction, on the stage's estimate, and on the estimate with trial signal
values, one path for each endpoint.

Layers and values per um
------------------------

The signal nets of these units run on every layer from M2 to M7, and on
the upper layers (M5 to M7) for almost half of their length. Resistance and
capacitance per um of each layer were fitted by least squares over the
24,825 nets of at least 5 um, with one term for each via.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Share
     - R fitted (ohm/um)
     - C fitted (fF/um)
     - R, C of ``setRC.tcl``
   * - M2
     - 185,946
     - 16.1%
     - 29.7
     - 0.227
     - 46.2, 0.185
   * - M3
     - 200,158
     - 17.3%
     - 31.3
     - 0.163
     - 36.3, 0.154
   * - M4
     - 217,979
     - 18.8%
     - 18.0
     - 0.215
     - 20.3, 0.189
   * - M5
     - 188,905
     - 16.3%
     - 19.0
     - 0.173
     - 19.3, 0.172
   * - M6
     - 244,370
     - 21.1%
     - 11.9
     - 0.217
     - 11.9, 0.176
   * - M7
     - 119,444
     - 10.3%
     - 12.5
     - 0.164
     - 12.5, 0.147
   * - Weighted as routed
     - 1,156,802
     -
     - 20.5
     - 0.196
     - 32.3, 0.173 (``-signal``)

The fitted via resistances, 17.1 ohm on V1 to V3, 11.4 to 11.6 ohm on V4 and
V5 and 8.1 ohm on V6, are the platform's via values, which shows that the
fit separates the terms. The nets carry 917,000 vias (0.79 per um), which
add about 12 ohm and 0.024 fF to every routed um. All told the extraction
gives 32.5 ohm and 0.220 fF per routed um.

The estimate is short of the routing as well as of the values per um:

.. list-table::
   :header-rows: 1

   * - Signal nets of the units
     - Estimated
     - Extracted
     - Extracted / estimated
   * - Wire capacitance (pF)
     - 166.6
     - 255.0
     - 1.53
   * - Sum of wire resistances (kohm)
     - 33,697
     - 37,603
     - 1.12
   * - Length (um), estimated from its capacitance
     - 961,066
     - 1,156,802 routed
     - 1.20
   * - Median of the nets' ratios, C and R
     -
     -
     - 1.25, 1.39

Routes are longer than the estimate by 19 to 27% on the nets from 20 to
200 um, which hold 83% of the estimated length, and 3% shorter than it on
the nets under 5 um, 61% of the nets but 6% of the length. Per um of the estimated
length, the extraction comes to 39.1 ohm and 0.265 fF.

Slack of the worst endpoints
----------------------------

On the same layout the stage's estimate reads the units 96 ps better than
the extraction:

.. list-table::
   :header-rows: 1

   * - 200 worst endpoints of the units, setup at SS
     - Worst (ps)
     - Mean (ps)
     - Less extracted, mean / median (ps)
   * - extracted (routing stage)
     - -58.5
     - -11.1
     -
   * - estimated, ``setRC.tcl`` values (clock tree stage)
     - -10.6
     - +85.3
     - +96.4 / +97.8
   * - estimated, 32.5 ohm and 0.220 fF per um
     - -37.7
     - +47.8
     - +58.9 / +58.5
   * - estimated, 39.1 ohm and 0.265 fF per um
     - -67.0
     - -3.3
     - +7.8 / +5.2

The endpoints are 75 of the CRC stage and 125 of the queues (59 of them in
the data queue). The gap on one layout is larger than the 45 ps that the
stages lost, which suggests that the routing stage's repair on global routes
wins part of it back before detailed routing. That was not checked. The
values per routed um close only 40% of the gap, because they leave out the
detour. With the values per estimated um the mean is within 8 ps, though
single endpoints still differ by -70 to +84 ps, as the estimate does not
know each net's route.

Clock nets
----------

The 568 clock nets of these units (gate copies to their registers) are
short leaf nets. Their extraction is 1.10 times the estimate in capacitance
and 1.24 times in resistance, and most of their resistance is in vias
(53.8 ohm per routed um). The tree stage's M5 estimate is close enough that
no ``-clock`` change is proposed from these nets. The upper levels of the
trees were not part of this comparison.

The receive queues, drain and frame
-----------------------------------

Values fitted to two units need not suit the others, so the same comparison
was made for the nets of the four receive queues, the receive drain and the
receive frame on the same layout (``CALIBRATION_UNITS="u_rx_path.u_rx_queue_*
u_rx_path.u_rx_drain u_rx_path.u_rx_frame"``, 62,052 signal nets). Their
worst 200 endpoints are 137 in the drain and 60 in the queues.

.. list-table::
   :header-rows: 1

   * - Figure
     - Transmit CRC and queues
     - Receive queues, drain and frame
   * - routed length, share on M5 to M7
     - 1,156,802 um, 47.7%
     - 715,385 um, 42.9%
   * - routed / estimated length
     - 1.20
     - 1.05
   * - extracted per routed um, R / C
     - 32.5 ohm / 0.220 fF
     - 36.8 ohm / 0.211 fF
   * - extracted per estimated um, R / C
     - 39.1 ohm / 0.265 fF
     - 38.6 ohm / 0.220 fF
   * - C fitted on M2 / M6 (fF/um)
     - 0.227 / 0.217
     - 0.185 / 0.183

Resistance per estimated um is the same in both groups, about 39 ohm. The
capacitance is not: the transmit nets run 20% longer than their estimate,
against 5% for the receive nets, and carry more capacitance per um on M2 and
M6, where they run beside more neighbours. Both point at crowding in the
south row, where the transmit queues and the CRC stage share the strip
between the queue SRAMs and the notch (*First global routing*), rather than
at the layer values. The endpoint slack, estimated less extracted, as a mean
over each group's 200 worst endpoints:

.. list-table::
   :header-rows: 1

   * - Signal wire values (ohm, fF per um)
     - Transmit CRC and queues
     - Receive queues, drain and frame
   * - 32.3, 0.173 (``setRC.tcl``, the stages now)
     - +96.4 ps
     - +5.6 ps
   * - 39, 0.220
     - +47.0 ps
     - -12.6 ps
   * - 39, 0.247
     - +23.9 ps
     - -21.3 ps
   * - 39.1, 0.265
     - +7.8 ps
     - -27.5 ps

No single pair fits both. The platform's values suit the receive units and
read the transmit units 96 ps optimistic. The transmit fit reads the
receive units 28 ps pessimistic, and their worst endpoint at -140.9 ps
against -25.1 ps extracted.

Proposal
--------

The placement and clock tree stages should estimate signal wires at

.. code-block:: tcl

   set_wire_rc -signal -resistance 3.9e-2 -capacitance 2.47e-1

in ``read_constraints`` (``lib.tcl``) right after it sources ``setRC.tcl``.
In ``place.tcl`` such a line holds through the stage, as in the trial below,
but the clock tree stage reads the constraints again behind the tree, and
with them ``setRC.tcl``, so a line at the top of ``cts.tcl`` would not last
into its repair. On the clock tree database, three signal nets estimated at
0.143, 0.053 and 0.196 fF took 0.203, 0.075 and 0.279 fF on the proposed
values and went back to the first figures when the constraints were read
again behind the tree. The tree stage's ``set_wire_rc -clock -layer M5`` is
undone the same way, but five clock nets checked had the same estimated
capacitance on either clock values, so that does not move them. In
``read_constraints`` the values also reach the project's checks that time
placed databases on estimates.

The resistance is what both groups give per estimated um, and the
capacitance is the two groups' extraction over their estimated length
together (405.6 pF over 1,644,318 um). It leaves the transmit units 24 ps
optimistic and the receive units 21 ps pessimistic on the mean, where the
stages' values now leave 96 ps and 6 ps. No clock value is proposed. The
rest of the transmit gap is the detour of those nets, which a value per um
cannot follow. The layout has to give them room, or the estimate must see
the routes, as the routing stage's global-route estimates do.

Placement with the transmit fit
-------------------------------

Before the receive units were compared, commit ``d80a6cb`` put the transmit
fit, ``set_wire_rc -signal -resistance 3.91e-2 -capacitance 2.65e-1``, into
``place.tcl`` after ``read_constraints``, and run ``place-479-d80a6cb``
placed the floorplan of the same netlist with it (2 threads). The build
redid the floorplan, with the same figures as that of 834e520 (145,144
cells, 59.46%). The next commit took the line out again. The stage reads
its own result on the new values, which the old placement did not meet
either, so both placements were also read both ways with
``scripts/placed_unit_slack.tcl`` (setup at SS, ideal clocks):

.. code-block:: text

   make layout-script SCRIPT=scripts/placed_unit_slack.tcl ISL_CHECK_DB=.../2_place.odb \
     ISL_SIGNAL_WIRE_RC="3.91e-2 2.65e-1"

.. list-table::
   :header-rows: 1

   * - Figure
     - place-479-834e520, platform values
     - place-479-834e520, transmit fit
     - place-479-d80a6cb, platform values
     - place-479-d80a6cb, transmit fit
   * - setup WNS / TNS (ps)
     - -14.5 / -66
     - -158.7 / -154,343
     - -34.6 / -691
     - -86.4 / -9,737
   * - ``u_tx_crc`` worst slack (ps)
     - +17.1
     - -144.4
     - -28.1
     - -71.4
   * - ``u_tx_queue_data`` / ``_response`` (ps)
     - +23.2 / +27.0
     - -136.6 / -91.4
     - +50.6 / +44.5
     - -50.3 / -68.8
   * - ``u_tx_queue_request`` / ``_probe`` (ps)
     - +28.0 / +32.5
     - -128.6 / -99.1
     - +54.7 / +73.8
     - +17.0 / +3.0
   * - cells, utilization over the L
     - 173,622, 61.7%
     -
     - 185,664, 62.7%
     -

Read on the transmit fit, which the routed extraction backs for the transmit
units, the trial placement is 72 ps better in WNS, 73 ps better in the
transmit CRC stage and 23 to 146 ps better in the transmit queues, at the
cost of 12,042 more cells. It still misses the placement target of -34 ps
on its own reading (-86.4 ps), now worst in the receive data queue
(-86.4 ps), the receive drain and the packer. For the receive units that
reading is pessimistic, as the comparison above found. On the platform's values it reads -34.6 ps, 20 ps worse than
the placement of 834e520, and its CRC stage moves from +17.1 to -28.1 ps.
Whether a placement on these values loses less between the tree and routing
can only be shown by a clock tree stage on the same values and a routing
run, which were not made, since the clock tree script was left as it is.
The proposed pair (39 ohm, 0.247 fF) was not placed.

Not checked
-----------

- The routing stage's global-route estimates, which use ``set_layer_rc`` by
  layer, were not compared.
- The comparison used one routed layout, and units other than the two
  groups above were not compared.
- The upper levels of the clock trees were not compared.
