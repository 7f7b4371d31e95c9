Clock distribution of core_clk
==============================

Up to commit ``834e520`` the tree builder built ``core_clk`` from four branch
buffers below a root in the centre. Its trees ran 12 to 15 cells deep from
the pin, padded to the deepest clock gate's tree, and the clock check read
508.5 ps of insertion and 81.4 ps of skew (run cts-479-834e520; 491.7 and
81.5 ps once the check estimates the trunk's non-default rule, see below),
against 380 ps and 60 ps. At SS a large buffer costs 35 to 55 ps a stage
with its wire, so the insertion is set by the number of cells between the
pin and a register. The flow now builds the whole ``core_clk`` tree itself,
seven cells from the pin to a register besides the balance's delay buffers,
and the tree builder is left with ``rx_clk``, ``tx_clk`` and ``reg_clk``.

Design
------

The pin moved from the west edge at H/2 to the north edge at x = W/2, right
above the root at the centre of the bounding box. Every point below derives
from W, H and the notch (``cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Where
     - Count
   * - entry buffer
     - BUFx24 SLVT
     - just inside the pin
     - 1
   * - root
     - BUFx24 SLVT
     - (W/2, H/2), 120 um below the pin
     - 1
   * - west centre, leg repeater
     - BUFx24 SLVT
     - (W/3, H/2); half way to the leg, going south first
     - 2
   * - quadrant, leg centre
     - BUFx24 SLVT
     - middle of each quarter of the west block; (5W/6, H/4)
     - 5
   * - tap
     - BUFx24 SLVT
     - one for each tile of W/6 x H/4 (16 west, 4 leg), moved to the centre of
       its clusters, and four port taps near the west edge
     - 24
   * - cluster
     - BUFx16f SLVT
     - at most 24 gates and leaves within 40 um
     - 304
   * - gate copy or leaf
     - ICGx4, BUFx4f
     - at most 16 registers within 25 um
     - 3,814 gates, 532 leaves

The way from the root to every tap is 5W/12 + 3H/8 along the wires (290 um
here), through the west block or through the leg, and the distribution down
to the taps runs on M6 and M7 at double width and spacing. Each cluster is
then balanced with BUFx4f delay buffers in front of it, to within 8 ps of the
latest cluster. Setup repair resizes and moves registers, which spread the
clusters' middles over 38 ps (cts-479-c26784b), so the early clusters are
held back once more after it, to the latest cluster that the first balance
left, and setup is repaired once more. The SRAM pins are taken at most 35 ps
ahead of the registers' mean.
The port taps carry the 611 registers on fabric ports within the first
column of tiles; the 117 that placement put further east stay on their tiles.

Budget
------

Arrival at SS at the input of each level, on the tree stage's wire
estimates, over the 38,189 registers (run cts-479-ef64a19, read as the clock
check reads the database):

.. list-table::
   :header-rows: 1

   * - Segment
     - Mean (ps)
     - Range (ps)
   * - port to the entry buffer
     - 11.1
     - 11.1
   * - entry buffer to root, 120 um
     - 37.5
     - 37.5
   * - root to the west centre or leg repeater
     - 39.4
     - 38.6 to 42.0
   * - to a quadrant or the leg centre
     - 51.5
     - 38.5 to 56.0
   * - to a tap
     - 47.1
     - 38.8 to 55.6
   * - tap to the first delay buffer or cluster
     - 44.1
     - 32.4 to 59.6
   * - balance delays (1 to 5 buffers, 2.9 on average)
     - 61.5
     - 31.4 to 99.0
   * - cluster to a gate copy or leaf
     - 31.6
     - 17.0 to 41.0
   * - gate copy or leaf to the register
     - 37.6
     - 16.4 to 48.9
   * - at the registers
     - 361.4
     - 338.4 to 377.4

The latest register's path reads:

.. code-block:: text

   entry=11.1 root=48.6 west=87.2 quadrant_0_1=143.3 tap_west_0_3=194.8
   delay_west_0_3_6_2=244.6 delay_west_0_3_6_1=284.4 cluster_west_0_3_6=311.4
   u_entry_gate.u_icg_copy_19=337.1 register=377.4

The leg's taps take the clock some 25 ps before the west block's, since the
leg's second stage drives one buffer where a west quadrant drives four taps,
and the balance makes up the rest. The first balance left the registers at
330.1 to 367.1 ps. After setup repair the second balance held 159 early
clusters back, setup was repaired once more, and the registers ended at
338.4 to 377.4 ps, each cluster within 14.1 ps on the median (22.7 ps at
most).

Results
-------

All figures at the tree stage on estimated wires. Insertion and skew are the
clock check's, with the stored non-default rules estimated (see below); the
port register offsets are taken from the mean of the clock's registers over
the 876 registers on port paths that sign-off counts (875 after the change,
one fewer by the netlist's trace). Run cts-479-31a5946-west is the design of
``31a5946`` on the placement of ``834e520``, with the pin still on the west
edge, so that it differs from the run before it in the tree alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-479-834e520
     - cts-479-31a5946-west
     - cts-479-ef64a19
   * - ``core_clk`` pin, placement
     - west edge, place-479-834e520
     - west edge, place-479-834e520
     - north edge, place-479-c4a30bc
   * - ``core_clk`` insertion, skew (ps)
     - 491.7, 81.5
     - 406.7, 61.3
     - 377.4, 51.5
   * - port registers over 33.9 ps, offsets at SS (ps)
     - 32, -17.1 to +38.1
     - 0, -22.3 to +20.5
     - 0, -20.8 to +14.0
   * - port registers over 33.9 ps, offsets at FF (ps)
     - 0, -13.5 to +28.5
     - 0, -12.7 to +12.2
     - 0, -10.9 to +12.3
   * - SRAM advance on the registers' mean, stage (ps)
     - -13.9 to +42.5
     - -0.5 to +40.9
     - +8.3 to +34.0
   * - ``rx_clk_i`` insertion, skew, worst lane (ps)
     - 170.1, 9.7
     - 129.4, 7.8
     - 132.0, 7.6
   * - ``tx_clk`` insertion, skew (ps)
     - 291.6, 10.4
     - 249.8, 11.9
     - 256.8, 20.0
   * - ``reg_clk`` insertion, skew (ps)
     - 209.7, 2.7
     - 206.3, 1.2
     - 201.0, 1.4
   * - setup WNS, TNS at SS (ps)
     - -13.6, -427
     - -8.3, -78
     - -8.0, -21
   * - hold WNS at FF (ps)
     - +10.0
     - +10.0
     - +10.0
   * - ``core_clk`` buffers, gates
     - 4,637, 1,717
     - 1,689, 3,795
     - 1,827, 3,814
   * - buffers of ``tx_clk``, ``reg_clk``, every ``rx_clk_i``
     - 251, 22, 970
     - 198, 19, 326
     - 197, 22, 313
   * - slew, capacitance or fanout violations
     - none
     - none
     - none
   * - cells, utilization over the L
     - 198,544, 65.0%
     - 187,779, 64.0%
     - 188,243, 64.0%

The old clock check read 508.5 and 81.4 ps for ``core_clk`` on
cts-479-834e520, 307.6 and 16.9 ps for ``tx_clk``, and rx_clk_i at most
170.1 and 9.7 ps. The placement with the moved pin came out 59 ps worse in
setup (place-479-c4a30bc: -73.8 ps against -14.5 ps), worst at the receive
drain's freed-slot count and the receive aligner's group release, paths
that the pin does not touch, and the stage repairs it to -8.0 ps, with Gray
pointer bits under the flow's own bound the worst paths reported (-5.3 ps). The tree itself gains setup: on the old
placement (cts-479-31a5946-west) the stage ends at -8.3 ps and -78 ps of
TNS, since every gate copy now takes its clock one gate delay ahead of its
registers instead of up to 140 ps.

On cts-479-ef64a19 the stage gate passes in both modes (functional with
the open setup item, shift at +62.7 ps setup and +9.3 ps hold), and the
Gray pointer report passes with at most 27.6 ps of skew and 153.3 ps of
delay on a bus (25.9 and 146.9 ps on cts-479-834e520).

Estimates of the non-default rules
----------------------------------

The first full run read 380.4 ps of insertion in the stage and 414.2 ps in
the clock check (cts-479-31a5946). Read back from the database, the
double-width rule on the trunks counted for nothing in the estimates, while
the stage had made it in the same session: the root took the clock at
53.0 ps in the check against 47.3 ps in the stage, and every level of the
distribution lost 5 to 10 ps more. The checks now make every stored rule
again before they estimate, and read 380.7 ps. The same cause explains the
17 ps between the stage and the check on cts-479-834e520 (491.0 against
508.5 ps); the renewed check reads 491.7 ps there.

What failed
-----------

The ideas were judged in trials of the stage cut short before setup repair,
on the working state before commit ``31a5946``: T1 to T3 on the placement
of ``834e520`` with the pin on the west edge, the others on the placement
with the pin on the north edge. T1 ran the whole stage and was stopped in
setup repair. The figures are the registers' range after the balance, at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Registers (ps)
   * - T1
     - 80 taps, one in each quarter tile, the tree builder below them
     - 606 to 661
   * - T2
     - as T1 with a fixed aim for the balance
     - 485 to 518
   * - T3
     - every gate copied down to 16 registers within 25 um, no tree below it
     - 464 to 507
   * - T4
     - pin on the north edge, the flow's own clusters and leaves below a tap
       in each quarter tile, LVT
     - 364 to 422
   * - T5
     - a tap in each tile instead of each quarter tile
     - 342 to 404
   * - T6
     - SLVT distribution and cluster buffers, taps balanced
     - 295 to 361
   * - T7
     - clusters balanced instead of taps, clusters by count
     - 322 to 372
   * - T8
     - clusters within 40 um, every fabric port register on a port tap
     - 357 to 395
   * - T9
     - port registers east of the first tiles left on their tiles
       (as committed in ``31a5946``)
     - 318 to 369
   * - T10
     - clusters of 16 within 30 um
     - 319 to 390

- T1's balance took the latest tap as its aim in every round and gave each
  early tap the buffers its lag took at 14 ps each, while a buffer gave about
  20 ps, so every overshoot became the next aim and each tap got 10 to 12
  delay buffers. The aim is now fixed for the whole balance.
- T2 and T3 showed the cost of the tree builder below a tap: the taps took
  the clock at about 300 ps, and below each the builder put a root buffer and
  two levels of its own before the gates, 100 to 190 ps in all.
- T6 balanced whole taps, which left up to 60 ps between near and far
  clusters of a tile. Balancing each cluster (T7) cost 8 ps at the latest
  register and gained 16 ps of skew.
- In T8 the fabric port registers that placement had put up to 160 um from
  the west edge hung on port taps near it, and their clusters set the
  balance's aim 10 ps above the rest.
- T10's smaller clusters put twice as many loads on each tap, and the tap
  stage grew by more than the cluster stage gained.

The full runs on the placement with the pin on the north edge, in order
(clock check, and the stage's setup and hold):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``core_clk`` insertion, skew (ps)
     - Setup WNS, hold WNS (ps)
   * - cts-479-31a5946
     - the design as above, balance rounds not legalized
     - 380.7, 67.9
     - -29.7, +10.0
   * - cts-479-95718eb
     - a second balance after setup repair, aimed at the latest cluster after
       repair
     - 394.7, 65.8
     - -34.1, +4.1
   * - cts-479-c26784b
     - no second balance; legalized rounds; SRAM pins at most 35 ps ahead
     - 376.8, 60.2
     - -22.6, +5.5
   * - cts-479-bfd79cb
     - one delay buffer a round for each early cluster
     - 377.6, 60.8
     - -11.2, +10.0
   * - cts-479-b18aae9
     - a second balance aimed at the first balance's aim, which every cluster
       had passed: it added no buffer
     - 377.6, 60.8
     - -11.2, +10.0
   * - cts-479-b409b06
     - SRAM pins at most 30 ps ahead
     - 377.1, 52.2
     - -35.1, +4.8
   * - cts-479-2cc748e
     - the second balance aimed at the latest cluster that the first left
     - 377.0, 44.9
     - -46.5, +3.9
   * - cts-479-97f938f
     - as cts-479-2cc748e with the SRAM pins at most 35 ps ahead
     - 377.4, 51.4
     - -13.6, +10.0
   * - cts-479-ef64a19
     - setup repaired again after the second balance
     - 377.4, 51.5
     - -8.0, +10.0

With the SRAM pins at most 30 ps ahead the chosen levels lay 2 to 25 ps
ahead, since the levels open to a pin lie 15 to 40 ps apart, and the SRAM
read paths of the queues, the replay buffer and the transmit CRC stage lost
the time (-35.1 ps). One delay buffer a round (bfd79cb) ended setup repair
11 ps better than all of a cluster's buffers at once (c26784b): the receive
drain's gate copies, worst at -22.6 ps there, came within -9.2 ps, and the
worst paths were Gray pointer bits under the flow's own bound (-11.2 ps).
The difference was not traced further.

Sizing the tree by hand left some stages slower than planned: a quadrant
buffer drives four taps 70 um away and the wire between, and a tap drives up
to 16 clusters over its tile, 40 to 65 ps each. Legalizing the delay buffers
after they were placed on top of their cluster pushed some chains aside, at
up to 40 ps a buffer (cts-479-31a5946), so each balance round now legalizes
before it times.

Trunk on extracted wires
------------------------

With estimates that follow the extraction rules (`forecast_estimates.rst`_)
the clock tree stage read 395.1 ps of insertion and 52.7 ps of skew, and
the routed layout 447.8 ps and 80.7 ps (runs of ``5ab045d``). The arrival at
the input of each distribution buffer at SS, on the tree stage's estimates
and on the routed layout's extraction:

.. list-table::
   :header-rows: 1

   * - Buffer input
     - Tree stage (ps)
     - Routed (ps)
     - Added (ps)
   * - ``core_clk_root``
     - 47.9
     - 52.9
     - 5.0
   * - ``core_clk_west``
     - 86.6
     - 98.1
     - 11.5
   * - ``core_clk_quadrant_*`` (four)
     - 140.4 to 142.9
     - 167.7 to 170.4
     - 27 to 28
   * - ``core_clk_leg_repeater``
     - 89.8
     - 106.5
     - 16.7
   * - ``core_clk_leg``
     - 128.5
     - 170.0
     - 41.5
   * - west taps (16)
     - 187.2 to 200.1
     - 224.9 to 240.6
     - 35 to 42
   * - leg taps (4)
     - 167.9 to 170.7
     - 224.6 to 230.2
     - 57 to 60

The long trunk segments gain the most once routed: 25 ps from the leg
repeater to the leg buffer (114 um) and 15 ps from the west buffer to the
quadrants (about 140 um). On the estimates the leg's taps came 20 ps ahead
of the west taps, and the balance held the leg's clusters back by that much
with delay buffers. Routed, the leg's taps arrive with the west taps, so the
leg's clusters end up some 20 ps late and set the skew. The 38 to 60 ps that
every tap gains also set the insertion.

Two fixes follow from this and were not made: estimate the trunk nets from
their global routes before the balance, and balance the clusters again on
the routed layout's extraction, taking delay buffers out of clusters that
came out late.

.. _forecast_estimates.rst: forecast_estimates.rst

Balance on extracted wires
--------------------------

The ECO stage now balances the ``core_clk`` clusters a second time, on the
routed layout's extraction (``eco.tcl``, from ``b656535``). It takes the
middle of each cluster's register arrivals at SS, sets the aim at the middle
that 35% of the clusters reach, and removes delay buffers from each chain,
nearest the cluster first, or adds one in front of the cluster, for each
24 ps that the cluster lies off the aim. The changed nets are routed in the
same router call as the port buffers, and the chains are then trimmed without
new wires: in each round one LVT buffer of every chain still more than 4 ps
off the aim becomes SLVT (late) or RVT (early).

On the routed layout of ``23b20e5`` every one of the 325 clusters had one to
four delay buffers (81, 131, 97 and 16), each worth 24.3 ps on average once
routed against 23.3 ps on the estimates, and the cluster middles lay from
382.8 to 437.8 ps. Three aims were tried on final-479-23b20e5, each as a
whole ECO stage with 4 threads:

.. list-table::
   :header-rows: 1

   * - Aim (share of clusters)
     - 0.25
     - 0.35 (committed)
     - 0.50
   * - aim (ps)
     - 393.2
     - 396.8
     - 399.8
   * - delay buffers removed, added, swapped
     - 92, 0, 259
     - 56, 5, 249
     - 38, 28, 238
   * - cluster middles after trim (ps)
     - 384.9 to 410.8
     - 386.2 to 409.1
     - 385.5 to 409.3
   * - ``core_clk`` insertion, skew at the end of the stage (ps)
     - 420.2, 58.2
     - 417.5, 55.9
     - 419.4, 58.4
   * - setup WNS, TNS at the end of the stage (ps)
     - -19.9, -164
     - +1.3, 0
     - -4.5, -4.5
   * - hold WNS (ps), router violations
     - +10.0, 0
     - +10.0, 0
     - +10.0, 0

The router call for the changed nets took 14.5 s. The earliest sink stays an
SRAM clock pin (361.6 ps), so the skew is now the latest register against
that pin. The lowest aim took the most delay out of the latest clusters,
which lie over the transmit CRC stage and the leg, and the setup repair could
not make it up there (``u_tx_path.u_tx_crc.p2_partial[248]`` at -19.9 ps).
The project's clock check on the committed aim's layout (run
eco-479-b656535) reads:

.. code-block:: text

   clock        sinks  srams    min_ps    max_ps   skew_ps
   core_clk     39029     20     361.6     417.5      55.9
   tx_clk         806      0     255.0     300.9      46.0
   MISS clock_core_clk_insertion insertion 417.5 ps over 380.0 ps (listed in signoff/pending)

The routing stage's own figures are unchanged by this, since the balance runs
after it.

Open
----

- The latest register has 2.6 ps left of the 380 ps. On its way one delay
  buffer in front of the cluster takes 39.8 ps where the others take 15 to
  18 ps; legalizing each balance round did not move it back.
- ``tx_clk`` skew rose from 10.4 to 20.0 ps with the insertion down from
  291.6 to 256.8 ps: lane 12's tap needed one and a half delay buffers and
  got two.
- The placement with the pin on the north edge reads -73.8 ps of setup
  (place-479-c4a30bc) against -14.5 ps, at paths that the pin does not
  touch; the clock tree stage repairs it to -8.0 ps.
- The routing and ECO stages, the sign-off clock check and a Liberty view
  with the new insertion were not run on this design. Clock-pin slew at the
  typical corner, which sign-off holds to 60 ps on ASAP7, was not measured.
