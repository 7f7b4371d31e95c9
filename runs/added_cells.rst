Cells added by the layout stages
================================

Synthesis of the current RTL gives 135,456 cells (``synth-453c693``), and the
ECO layout of commit ``834e520`` holds 208,821 without fill
(``eco-479-834e520``). The layout stages add 84,197 cells and take 10,832
away. This record sorts them by purpose, stage by stage, from the databases
of runs ``place-``, ``cts-``, ``route-`` and ``eco-479-834e520`` (the
floorplan of the same build). The final stage adds only fill, which is left
out, so the ECO column counts from the routed layout.

How the cells are sorted
------------------------

``make added-cells`` runs ``scripts/cell_origins.tcl`` on each stage's
database and ``scripts/added_cells.py`` on the lists it writes. A cell counts
in the stage where its name first appears, and under the purpose that it has
there. The rules, in the order they are tried:

.. list-table::
   :header-rows: 1

   * - Purpose
     - Rule
   * - taps and end caps
     - master ``TAPCELL*`` (the floorplan's ``TAP_TAPCELL_ROW_*`` and
       ``PHY_EDGE_ROW_*``)
   * - tie cells
     - master ``TIE*``
   * - clock tree buffers, clock gate copies
     - connectivity: a buffer, inverter or clock gate reached from a clock's
       source port through buffers, inverters and clock gate ``CLK`` pins
   * - scan enable tree and scan outputs
     - connectivity: reached from ``scan_en`` through buffers, or the driving
       buffer of a ``scan_out`` port, and by name ``scan_en_buffer_*`` and
       ``scan_out_buffer_*``
   * - hold buffers on scan links
     - name ``hold*`` (the hold repair's), and by connectivity every pin at
       the end of its chain of hold buffers is a scan input ``SI``
   * - hold buffers on functional paths
     - name ``hold*``, and its chain ends at any other pin
   * - port buffers
     - name ``port_buffer*``, or a buffer that shares a net with a port
   * - setup and electrical repair buffers
     - name ``rebuffer*``, ``load_slew*``, ``wire*`` or ``split*``
   * - logic rebuilt by repair
     - name ``remap*``, cones that the repair rebuilt in place of synthesized
       gates
   * - other
     - anything else (none was left)

Resizing does not add cells, so repair that only sized cells does not show
here.

Cells by purpose and stage
--------------------------

.. list-table::
   :header-rows: 1

   * - Purpose
     - Floorplan
     - Placement
     - Clock tree
     - Routing
     - ECO
     - All stages
   * - taps and end caps
     - 9,688
     -
     -
     -
     -
     - 9,688
   * - clock tree buffers
     -
     -
     - 5,880
     -
     -
     - 5,880
   * - clock gate copies
     -
     -
     - 1,362
     -
     -
     - 1,362
   * - hold buffers on scan links
     -
     -
     - 7,167
     - 4,509
     - 10
     - 11,686
   * - hold buffers on functional paths
     -
     - 378
     - 10,265
     - 2,427
     - 184
     - 13,254
   * - setup and electrical repair buffers
     -
     - 26,686
     - 4,303
     - 3,979
     - 41
     - 35,009
   * - logic rebuilt by repair
     -
     - 894
     - 1,732
     - 524
     -
     - 3,150
   * - tie cells
     -
     - 546
     -
     -
     -
     - 546
   * - port buffers
     -
     -
     -
     -
     - 64
     - 64
   * - scan enable tree and scan outputs
     -
     - 2,083
     - 1,424
     - 36
     - 15
     - 3,558
   * - added
     - 9,688
     - 30,587
     - 32,133
     - 11,475
     - 314
     - 84,197
   * - removed
     -
     - 2,109
     - 7,211
     - 1,512
     -
     - 10,832
   * - cells after the stage
     - 145,144
     - 173,622
     - 198,544
     - 208,507
     - 208,821
     -

The 38,166 cells between synthesis and placement are the floorplan's taps
and end caps (9,688) and, mostly, the placement's repair buffers. Of the
30,587 that placement adds, 26,686 are buffers of ``repair_design`` and
``repair_timing -setup``, 2,083 the scan enable tree and the scan output
buffers, and 546 tie cells, 515 of them one for each constant SRAM pin, split from
the two of synthesis. The clock tree stage adds 32,133 and removes 7,211, most of
them repair buffers that its own setup repair replaced. Hold buffers are
17,432 of its new cells and the clock trees 7,242.

The hold buffers of the clock tree stage end as follows (chains of hold
buffers followed to the pins they feed, on cts-479-834e520):

.. list-table::
   :header-rows: 1

   * - Chain
     - Buffers
   * - flop output to a scan input ``SI``
     - 7,156
   * - logic to SRAM inputs
     - 4,805
   * - input port to a port register's ``D``
     - 4,110
   * - logic or flop to logic or ``D``
     - 1,673
   * - other and mixed
     - 64

The SRAM figure is near the plan's budget of at most one cell for each of
the 4,776 SRAM inputs. The input ports take more than the 1,500 budgeted
for the lane inputs alone, because the fabric inputs need them too.

Hold on scan links
------------------

Hold buffers on scan links are 11,686 cells, 14% of what the stages add and
47% of the hold buffers, so they do not dominate. Setup and electrical
repair (35,009) and the functional hold buffers (13,254) are larger. The
figures below were still worked out, because the question was whether
restitching the chains by clock arrival after the tree would save many.

At the clock tree stage 7,154 of the scan link buffers sit on 6,120 links
that run from one flop to the next flop's ``SI`` (5,121 with one buffer,
999 with more). ``cell_origins.tcl`` times these links at FF on the stage's
estimates. A link's hold need is the delay that it must add beyond a bare
wire to meet the flow's 10 ps hold margin, that is the delay of its buffer
chain less its slack above the margin. A link whose capturing flop is clocked
later than its launching flop by at least that need would meet hold with no
buffer if the chain joined flops of the same arrival.

.. code-block:: text

   scan links with hold buffers: 6120, 7154 buffers
   capture clock after launch: median 2.0 ps, tenth -4.9 ps, ninetieth 8.9 ps
   skew at least the hold need (margin 10.0 ps): 763 links, 791 buffers

Restitching the chains by clock arrival after the tree would therefore save
about 791 buffers at the clock tree stage, 11% of its scan link buffers. The
chains are already stitched by location, and neighbours share their leaf
buffer, so the launching and capturing flops of a link are clocked within
2 ps of each other in the median. What the links lack is the margin. Without
their buffers the links would have +2.2 ps of hold slack in the median, and
3,812 of them (3,822 buffers) would meet hold with no margin, against 139 with
the 10 ps margin. The routing stage adds 4,509 more scan link buffers on
extracted wires, which were not timed here. No change was made to the scan
or clock tree scripts.

Not checked
-----------

- The links of the routing stage's scan buffers were not timed, and the
  restitch estimate reads the clock tree stage's estimates, not extracted
  wires.
- The restitch estimate assumes that a new partner of equal arrival is
  found near every flop, and leaves out the wire a longer link would add.
