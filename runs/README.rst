Run records
===========

Each row is one run of the flow on a committed state, named by the stage it
reached and the commit of its inputs. Times are setup at SS (slow corner, 5%
OCV, uncertainty in) and hold at FF, in ps, with ideal clocks before the
clock tree stage and propagated clocks after it. Area is standard-cell area without fill, in um^2, and utilization is
taken over the L. Figures rest on the abstract SRAM views (typical corner
only), so every timing figure here is an estimate. Up to run
eco-479-9736c80 the routing stages' timing was read on global-route
estimates and the final stages' with no wire parasitics, though their
summaries said extracted (`eco.rst`_).

``signoff.csv`` holds the main figures of the last whole sign-off run,
written by that run itself (``signoff run signoff/isl_link.toml --record``,
run signoff-479-d66669b); the record check of a later whole run compares
its figures with them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - synth-d894600
     - synthesis
     - -333 (est.)
     - 
     - 
     - 
     - 
     - 111,429
     - 
     - `first_synthesis.rst`_
   * - place-400-d971eca
     - placement, 400 x 200
     - -335.7
     - -380,900
     - -8.3
     - 
     - 
     - 141,747
     - 
     - `first_placement.rst`_
   * - place-450-0f6cdd2
     - placement, 450 x 225
     - -331.2
     - -543,166
     - -8.5
     - 
     - 
     - 149,555
     - 54,804 (65.0%)
     - `first_placement.rst`_

   * - place-453-7aa97c8
     - placement, 453.6 x 226.8
     - -171.5
     - -33,775
     - -8.3
     - 
     - 
     - 170,267
     - 58,920 (68.7%)
     - `pipelining.rst`_

   * - cts-453-7aa97c8
     - clock trees
     - -383.0
     - -108,139
     - +1.2
     - 
     - 
     - 207,476
     - 63,019 (73.5%)
     - `clock_trees.rst`_

   * - route-450-0f6cdd2
     - global route (stopped)
     - 
     - 
     - 
     - 35% of the die
     - 
     - 187,171
     - 
     - `routing.rst`_
   * - place-453-1baf226
     - placement, 453.6 x 226.8
     - -176.1
     - -56,869
     - -8.3
     - 
     - 
     - 170,337
     - 59,031 (68.9%)
     - `mutants.rst`_ (bench of the same commit)

   * - cts-453-1baf226
     - clock trees
     - -274.8
     - -130,605
     - +1.1
     - 
     - 
     - 205,013
     - 62,920 (73.4%)
     - `clock_trees.rst`_

   * - place-453-3762433
     - placement, 453.6 x 226.8
     - -141.7
     - -11,316
     - -8.3
     - 
     - 
     - 168,960
     - 58,902 (68.7%)
     - `queue_sides.rst`_

   * - place-453-328f7f8
     - placement, queue sides swapped
     - -58.7
     - -4,648
     - -8.3
     - 
     - 
     - 170,919
     - 59,004 (68.8%)
     - `queue_sides.rst`_

   * - route-479-fecd196
     - detailed route, earlier queue sides
     - -180.3
     - -174,403
     - -0.3
     - 0
     - 0
     - 214,956
     - 63,915 (66.7%)
     - `routing.rst`_

   * - route-479-2885c83
     - global route (stopped)
     - 
     - 
     - 
     - 8,489 places
     - 
     - 
     - 
     - `routing.rst`_

   * - place-479-7139a10
     - placement, 479.52 x 239.76
     - -71.9
     - -4,626
     - 
     - 
     - 
     - 172,150
     - (61.8%)
     - `queue_sides.rst`_

   * - cts-479-7139a10
     - clock trees
     - -156.8
     - -55,282
     - +3.4
     - 
     - 
     - 194,513
     - (65.1%)
     - `clock_trees.rst`_

   * - place-479-c0ebb06
     - placement, 479.52 x 239.76
     - -9.9
     - -103
     - -9.3
     - 
     - 
     - 172,654
     - 59,275 (61.9%)
     - `placed_slack.rst`_
   * - place-479-acbf9bb
     - placement, 479.52 x 239.76
     - -21.0
     - -532
     - -8.3
     - 
     - 
     - 171,038
     - 59,049 (61.6%)
     - `placed_slack.rst`_
   * - place-479-d3d436b
     - placement, 479.52 x 239.76
     - -20.3
     - -360
     - -8.3
     - 
     - 
     - 172,595
     - 59,212 (61.8%)
     - `placed_slack.rst`_

   * - place-479-ac5ee1d
     - placement, TX lane FIFO regions
     - -63.1
     - -3,697
     - -8.3
     - 
     - 
     - 173,646
     - 59,208 (61.8%)
     - `routing.rst`_
   * - route-479-ac5ee1d
     - detailed route
     - -113.0
     - -18,140
     - +5.8
     - 0
     - 0
     - 209,414
     - 63,894 (66.7%)
     - `routing.rst`_
   * - place-479-e547b36
     - placement, TX lane FIFO regions
     - -47.8
     - -1,460
     - 
     - 
     - 
     - 
     - 
     - `placed_slack.rst`_
   * - place-479-d793ec3
     - placement
     - -14.8
     - -60
     - -8.3
     - 
     - 
     - 171,931
     - 59,071 (61.7%)
     - `placed_slack.rst`_
   * - place-479-b314230
     - placement, alignment flag stored in the elastic buffer
     - -23.3
     - -220
     - -8.3
     - 
     - 
     - 172,077
     - 59,135 (61.7%)
     - `placed_slack.rst`_

   * - route-479-b7ec9e0
     - detailed route (stopped, 82 violations)
     - 
     - 
     - 
     - 0
     - 82
     - 
     - 
     - `routing.rst`_
   * - place-479-626fdb0
     - placement, RTL freeze
     - -23.3
     - -220
     - -8.3
     - 
     - 
     - 172,077
     - 59,135 (61.7%)
     - `placed_slack.rst`_
   * - cts-479-626fdb0
     - clock trees
     - -173.4
     - -7,637
     - +2.7
     - 
     - 
     - 196,850
     - 62,599 (65.3%)
     - `clock_trees.rst`_
   * - route-479-626fdb0
     - detailed route (stopped at 139 to 245 violations)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - `routing.rst`_
   * - route-479-a4ff16f
     - detailed route, notch corner adjusted
     - -248.8
     - -88,982
     - +5.7
     - 0
     - 0
     - 204,089
     - 63,497 (66.3%)
     - `routing.rst`_
   * - final-479-a4ff16f
     - fill, IR drop, GDS; timing read with no wire parasitics (`eco.rst`_)
     - -3.8
     - -8
     - -40.8
     - 
     - 
     - 204,089
     - 63,497 (66.3%)
     - `routing.rst`_

   * - route-479-104932d
     - detailed route, extracted wires (CI rehearsal; the layout of route-479-a4ff16f)
     - -144.6
     - -70,790
     - +3.8
     - 0
     - 0
     - 204,089
     - 63,497 (66.3%)
     - `eco.rst`_

   * - eco-479-9736c80
     - ECO on the routed layout of the current RTL, extracted wires
     - -144.7
     - -71,805
     - +9.0
     - 
     - 0
     - 204,172
     - 63,503 (66.3%)
     - `eco.rst`_

   * - eco-479-7f2b403
     - ECO with the scan enable tree repaired for slew, stronger port buffers
     - -145.2
     - -70,583
     - +9.0
     - 
     - 0
     - 204,194
     - 63,508 (66.3%)
     - `eco.rst`_

   * - synth-453c693
     - synthesis of the reset synchronizer change
     - 
     - 
     - 
     - 
     - 
     - 135,456
     - 
     - `reset_and_slvt.rst`_, `first_synthesis.rst`_ (cells by unit)

   * - place-479-453c693
     - placement, LVT and RVT
     - -40.2
     - -1,029
     - -8.3
     - 
     - 
     - 173,630
     - 59,257 (61.9%)
     - `reset_and_slvt.rst`_

   * - cts-479-453c693
     - clock trees
     - -62.5
     - -3,766
     - +2.2
     - 
     - 
     - 198,986
     - 62,690 (65.4%)
     - `reset_and_slvt.rst`_

   * - route-479-453c693
     - detailed route, extracted
     - -115.3
     - -49,101
     - -1.0
     - 0
     - 0
     - 208,580
     - 63,795 (66.6%)
     - `reset_and_slvt.rst`_

   * - eco-479-86e03ec
     - ECO with the fabric input hold margin
     - -117.6
     - -50,289
     - +10.0
     - 
     - 0
     - 209,094
     - 63,837 (66.6%)
     - `reset_and_slvt.rst`_

   * - place-479-4a13d43
     - placement, SLVT in the repair
     - -30.0
     - -241
     - -8.3
     - 
     - 
     - 174,625
     - 59,577 (62.2%)
     - `reset_and_slvt.rst`_

   * - cts-479-4a13d43
     - clock trees
     - -57.3
     - -2,660
     - +5.5
     - 
     - 
     - 196,828
     - 62,175 (64.9%)
     - `reset_and_slvt.rst`_

   * - route-479-4a13d43
     - detailed route, extracted
     - -49.6
     - -2,144
     - -2.2
     - 0
     - 0
     - 205,684
     - 63,238 (66.0%)
     - `reset_and_slvt.rst`_

   * - eco-479-4a13d43
     - ECO
     - -65.6
     - -2,770
     - +10.2
     - 
     - 0
     - 206,013
     - 63,267 (66.0%)
     - `reset_and_slvt.rst`_

   * - place-479-834e520
     - placement, tree-free clock gate copies and Gray pointer bound
     - -14.5
     - -66
     - -8.3
     - 
     - 
     - 173,622
     - 59,105 (61.7%)
     - `clock_gates.rst`_

   * - place-479-d80a6cb
     - placement trial, signal wires at the values fitted to the routed extraction
     - -86.4
     - -9,736
     - -8.0
     - 
     - 
     - 185,664
     - 60,100 (62.7%)
     - `wire_estimates.rst`_

   * - cts-479-834e520
     - clock trees
     - -13.6
     - -427
     - +10.0
     - 
     - 
     - 198,544
     - 62,312 (65.0%)
     - `clock_gates.rst`_

   * - cts-479-31a5946-west
     - clock trees, the flow's own core_clk tree, pin on the west edge
       (placement of 834e520)
     - -8.3
     - -78
     - +10.0
     - 
     - 
     - 187,779
     - 61,312 (64.0%)
     - `clock_distribution.rst`_

   * - place-479-c4a30bc
     - placement, core_clk on the north edge
     - -73.8
     - -602
     - -8.3
     - 
     - 
     - 173,571
     - 59,142 (61.7%)
     - `clock_distribution.rst`_

   * - cts-479-ef64a19
     - clock trees, the flow's own core_clk tree
     - -8.0
     - -21
     - +10.0
     - 
     - 
     - 188,243
     - 61,280 (64.0%)
     - `clock_distribution.rst`_

   * - route-479-834e520
     - detailed routing, extracted
     - -58.5
     - -2,848
     - -6.9
     - 0
     - 0
     - 208,507
     - 63,440 (66.2%)
     - `clock_gates.rst`_, `wire_estimates.rst`_ (estimates against extraction)

   * - eco-479-834e520
     - ECO
     - -48.4
     - -4,198
     - +10.1
     - 
     - 0
     - 208,821
     - 63,468 (66.2%)
     - `clock_gates.rst`_, `added_cells.rst`_ (cells by purpose, all stages)

   * - place-479-2e3be6d
     - placement, 479.52 x 239.76, the outline rule's flow at the old width
     - -14.5
     - -66
     - -8.3
     - 
     - 
     - 173,622
     - 59,105 (61.7%)
     - `outline_goal.rst`_
   * - place-468-2e3be6d
     - placement, 468.72 x 234.36, 62.2% at the floorplan
     - -28.2
     - -673
     - -8.3
     - 
     - 
     - 173,276
     - 59,053 (64.5%)
     - `outline_goal.rst`_
   * - place-468-2e177ba
     - placement, TX queue row one pin step lower
     - -41.3
     - -548
     - -8.3
     - 
     - 
     - 173,403
     - 59,070 (64.5%)
     - `outline_goal.rst`_
   * - place-468-72b8199
     - placement, target density 0.55
     - -22.7
     - -115
     - -8.3
     - 
     - 
     - 174,991
     - 59,278 (64.8%)
     - `outline_goal.rst`_

   * - place-469-026e82d
     - placement, 469.80 x 234.90, RTL of a38f69a, 62.30% at the floorplan
     - -13.0
     - -105
     - -8.3
     - 
     - 
     - 174,948
     - 59,484 (64.7%)
     - `port_register_layout.rst`_
   * - cts-469-026e82d
     - clock trees, designed core_clk distribution
     - +3.1
     - 0
     - +10.0
     - 
     - 
     - 190,737
     - 62,014 (67.4%)
     - `port_register_layout.rst`_
   * - route-469-026e82d
     - detailed routing, stopped in its third call
     - 
     - 
     - 
     - 0
     - 142, 123
     - 
     - 
     - `port_register_layout.rst`_
   * - place-479-bc6b058
     - placement, 479.52 x 239.76, RTL of a38f69a, 59.82% at the floorplan
     - -19.0
     - -53
     - -8.3
     - 
     - 
     - 177,327
     - 59,696 (62.3%)
     - `port_register_layout.rst`_
   * - cts-479-bc6b058
     - clock trees, designed core_clk distribution
     - +0.8
     - 0
     - +10.0
     - 
     - 
     - 192,328
     - 62,076 (64.8%)
     - `port_register_layout.rst`_
   * - route-479-bc6b058
     - detailed routing, extracted
     - -230.0
     - -28,960
     - +3.1
     - 0
     - 27
     - 199,137
     - 62,919 (65.7%)
     - `port_register_layout.rst`_
   * - final-479-bc6b058
     - fill, extracted; Gray pointer buses at SS and FF
     - -231.8
     - -29,228
     - +3.1
     - 
     - 
     - 199,137
     - 62,919 (65.7%)
     - `gray_buses.rst`_
   * - handoff-479-bc6b058
     - hand-off views of the final stage (``make handoff HANDOFF_STAGE=5_final``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `handoff_views.rst`_
   * - signoff-479-834e520
     - sign-off slack, clocks and electrical of eco-479-834e520
     - -49.8
     - -3,308
     - +8.8
     - 
     - not judged
     - 
     - 
     - `signoff_run.rst`_

   * - signoff-479-d66669b
     - whole sign-off run of eco-479-4a13d43, with --record
     - -62.3
     - -1,702
     - +9.0
     - 
     - 0 (deck)
     - 
     - 
     - `signoff_run.rst`_

   * - signoff-479-4a13d43
     - sign-off slack and electrical of eco-479-4a13d43
     - -62.3
     - -1,702
     - +9.0
     - 
     - not judged
     - 
     - 
     - `signoff_run.rst`_

   * - signoff-479-37fd078
     - whole sign-off run of eco-479-7f2b403, with --record
     - -135.0
     - -44,340
     - -5.1
     - 
     - 0 (deck)
     - 
     - 
     - `signoff_run.rst`_

   * - signoff-479-9736c80
     - whole sign-off run of eco-479-9736c80, in two parts (all but DRC; DRC)
     - -134.5
     - -45,440
     - -5.3
     - 
     - 0 (deck)
     - 
     - 
     - `signoff_run.rst`_

   * - signoff-479-7f2b403
     - sign-off slack, electrical and layout checks of eco-479-7f2b403
     - -135.0
     - -44,340
     - -5.1
     - 
     - not judged
     - 
     - 
     - `signoff_run.rst`_

   * - signoff-479-ac5ee1d
     - whole sign-off run (ended for memory)
     - -77.0
     - -6,695
     - -1.5
     - 
     - 
     - 
     - 
     - `signoff_run.rst`_
   * - route-479-99fe91b
     - routing, estimates that follow extraction
     - -88.4
     - -7,624
     - +4.0
     - 0
     - 0
     - 201,059
     - 62,784 (65.5%)
     - `forecast_estimates.rst`_
   * - place-479-99fe91b-east
     - placement, response unit's channel west of the notch (trial)
     - -36.9
     - -962
     - -8.3
     - 
     - 
     - 
     - 
     - `notch_corner.rst`_
   * - route-469-5ab045d
     - routing at 469.80 um, stopped in the router's first call
     - 
     - 
     - 
     - 0
     - 335
     - 
     - 
     - `notch_corner.rst`_
   * - place-479-5ab045d
     - placement
     - -33.1
     - -1,220
     - -8.3
     - 
     - 
     - 177,176
     - 59,486 (62.1%)
     - `forecast_estimates.rst`_
   * - cts-479-5ab045d
     - clock trees
     - +1.2
     - 0
     - +10.0
     - 
     - 
     - 195,058
     - 62,278 (65.0%)
     - `forecast_estimates.rst`_
   * - route-479-5ab045d
     - routing, ports buffered before it
     - -69.0
     - -8,130
     - +4.4
     - 0
     - 0
     - 201,123
     - 62,790 (65.5%)
     - `forecast_estimates.rst`_
   * - eco-479-5ab045d
     - ECO stage, rounds that must close or gain 0.2%
     - -71.6
     - -8,212
     - +10.0
     - 
     - 0
     - 201,232
     - 62,799 (65.6%)
     - `eco.rst`_
   * - eco-479-0befdcd
     - ECO stage routing every round that gains, on final-479-5ab045d
     - -1.0
     - -1
     - +10.0
     - 
     - 0
     - 201,719
     - 62,866 (65.6%)
     - `eco.rst`_
   * - signoff-479-0befdcd
     - sign-off slack, electrical and clocks of eco-479-0befdcd
     - -3.2
     - -7
     - +6.5
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - place-479-5a6ee37
     - placement, netlist of b6fa9d6
     - -59.5
     - -995
     - -8.3
     - 
     - 
     - 179,903
     - 
     - `pacing_layout.rst`_
   * - cts-479-5a6ee37
     - clock trees, netlist of b6fa9d6
     - -29.3
     - -2,348
     - +8.3
     - 
     - 
     - 197,421
     - 
     - `pacing_layout.rst`_
   * - route-479-5a6ee37
     - routing, netlist of b6fa9d6, three router calls
     - 
     - 
     - 
     - 0
     - 831
     - 203,699
     - 
     - `pacing_layout.rst`_
   * - place-479-a52be82
     - placement, RTL of a38f69a
     - -33.1
     - -1,220
     - -8.3
     - 
     - 
     - 177,176
     - 59,486 (62.1%)
     - `forecast_estimates.rst`_
   * - cts-479-a52be82
     - clock trees
     - +1.2
     - 0
     - +10.0
     - 
     - 
     - 195,058
     - 62,278 (65.0%)
     - `forecast_estimates.rst`_
   * - route-479-a52be82
     - routing, one call of 268 s
     - -69.0
     - -8,130
     - +4.4
     - 0
     - 0
     - 201,123
     - 62,790 (65.5%)
     - `pacing_layout.rst`_
   * - final-479-a52be82
     - fill, extracted
     - -71.6
     - -8,289
     - +4.4
     - 
     - 
     - 201,123
     - 62,790 (65.5%)
     - `eco.rst`_
   * - eco-479-a52be82
     - ECO stage without the flow's Gray bound
     - -1.2
     - -2
     - +10.0
     - 
     - 0
     - 201,419
     - 62,826 (65.6%)
     - `eco.rst`_

   * - place-479-075f39f
     - placement, RTL repairs without the alignment window
     - -11.7
     - -150
     - -9.5
     - 
     - 
     - 179,006
     - 59,707 (62.3%)
     - `repairs_layout.rst`_
   * - cts-479-075f39f
     - clock trees
     - -15.7
     - -251
     - +8.4
     - 
     - 
     - 196,329
     - 62,280 (65.0%)
     - `repairs_layout.rst`_
   * - route-479-075f39f
     - routing, one call of about 320 s
     - -84.6
     - -3,653
     - +1.6
     - 0
     - 0
     - 202,093
     - 62,780 (65.5%)
     - `repairs_layout.rst`_
   * - eco-479-075f39f
     - ECO stage with the fabric input setup margin
     - +0.3
     - 0
     - +10.0
     - 
     - 0
     - 202,170
     - 62,788 (65.5%)
     - `repairs_layout.rst`_
   * - place-479-23b20e5
     - placement, RTL of the repairs
     - -14.9
     - -217
     - -8.4
     - 
     - 
     - 180,476
     - 59,709 (62.3%)
     - `repairs_layout.rst`_
   * - cts-479-23b20e5
     - clock trees
     - -28.3
     - -2,021
     - +4.6
     - 
     - 
     - 195,153
     - 62,015 (64.7%)
     - `repairs_layout.rst`_
   * - route-479-23b20e5
     - routing, one call of 351 s
     - -52.2
     - -967
     - +7.9
     - 0
     - 0
     - 200,736
     - 62,589 (65.3%)
     - `repairs_layout.rst`_
   * - final-479-23b20e5
     - fill, extracted
     - -52.4
     - -985
     - +8.0
     - 
     - 
     - 200,736
     - 62,589 (65.3%)
     - `repairs_layout.rst`_
   * - eco-479-23b20e5
     - ECO stage with the fabric input setup margin
     - +0.4
     - 0
     - +10.0
     - 
     - 0
     - 200,909
     - 62,605 (65.3%)
     - `repairs_layout.rst`_
   * - route-479-ddf37a2
     - routing, stopped at the stage's limit of 45 minutes
     - -103.8
     - -26,350
     - +1.7
     - 
     - 1,148
     - 199,967
     - 
     - `notch_mouth_layout.rst`_
   * - place-479-d05da60
     - placement, strip below the notch kept free
     - -17.3
     - -115
     - -8.3
     - 
     - 
     - 179,012
     - 59,665 (62.3%)
     - `notch_mouth_layout.rst`_
   * - cts-479-d05da60
     - clock trees
     - -36.2
     - -1,246
     - +10.0
     - 
     - 
     - 196,746
     - 
     - `notch_mouth_layout.rst`_
   * - route-479-d05da60
     - routing, one call of 486 s
     - -109.3
     - -19,171
     - +6.1
     - 0
     - 0
     - 203,832
     - 
     - `notch_mouth_layout.rst`_
   * - eco-479-d05da60
     - ECO stage with the cluster balance on extracted wires
     - -49.0
     - -30,307
     - +8.9
     - 
     - 0
     - 204,402
     - 63,139 (65.9%)
     - `notch_mouth_layout.rst`_
   * - place-479-492debd
     - placement, repair price 10, RTL of 8e50c1f
     - -32.5
     - -718
     - -8.2
     - 
     - 
     - 181,711
     - 59,787 (62.4%)
     - `repair_price_layout.rst`_
   * - cts-479-492debd
     - clock trees, fabric hold margin
     - -19.9
     - -453
     - +10.0
     - 
     - 
     - 199,613
     - 
     - `repair_price_layout.rst`_
   * - route-479-492debd
     - routing, one call of 420 s
     - -66.5
     - -7,598
     - +2.4
     - 0
     - 0
     - 205,814
     - 
     - `repair_price_layout.rst`_
   * - eco-479-492debd
     - ECO stage
     - -9.0
     - -38
     - +10.1
     - 
     - 0
     - 206,613
     - 63,380 (66.2%)
     - `repair_price_layout.rst`_
   * - eco-479-07e845e
     - ECO stage of 07e845e (exact extraction in the repair rounds) on
       final-479-492debd
     - -4.6
     - -25
     - +10.1
     - 
     - 0
     - 206,439
     - 63,365 (66.1%)
     - `keep_register_layout.rst`_
   * - place-479-f9a10cb
     - placement, RTL of 2a02158 (keep register)
     - -71.3
     - -4,265
     - -8.4
     - 
     - 
     - 178,710
     - 59,802 (62.4%)
     - `keep_register_layout.rst`_
   * - cts-479-f9a10cb
     - clock trees
     - -35.8
     - -37
     - +10.0
     - 
     - 
     - 197,615
     - 
     - `keep_register_layout.rst`_
   * - route-479-f9a10cb
     - routing, one call of 370 s
     - -150.2
     - -566
     - +7.9
     - 0
     - 0
     - 203,001
     - 
     - `keep_register_layout.rst`_
   * - eco-479-f9a10cb
     - ECO stage, exact extraction in the repair rounds
     - -6.3
     - -6
     - +10.1
     - 
     - 0
     - 203,381
     - 63,622 (66.4%)
     - `keep_register_layout.rst`_
   * - eco-479-3ef9110
     - ECO stage with the late output register's clock move, on
       final-479-f9a10cb
     - +0.2
     - 0
     - +10.1
     - 
     - 0
     - 203,381
     - 63,622 (66.4%)
     - `keep_register_layout.rst`_
   * - eco-479-e88ca6d
     - ECO stage, repair aim +3 ps, on final-479-f9a10cb (layout of record)
     - +3.3
     - 0
     - +10.1
     - 
     - 0
     - 203,388
     - 63,624 (66.4%)
     - `keep_register_layout.rst`_
   * - bench-91471c4
     - bench and message model on the epoch and echo training rule, RTL of
       e916537
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `training_loop.rst`_

.. _first_synthesis.rst: first_synthesis.rst
.. _keep_register_layout.rst: keep_register_layout.rst
.. _routing.rst: routing.rst
.. _eco.rst: eco.rst
.. _mutants.rst: mutants.rst
.. _clock_trees.rst: clock_trees.rst
.. _pipelining.rst: pipelining.rst
.. _first_placement.rst: first_placement.rst
.. _queue_sides.rst: queue_sides.rst
.. _placed_slack.rst: placed_slack.rst
.. _signoff_run.rst: signoff_run.rst
.. _reset_and_slvt.rst: reset_and_slvt.rst
.. _clock_gates.rst: clock_gates.rst
.. _outline_goal.rst: outline_goal.rst
.. _added_cells.rst: added_cells.rst
.. _wire_estimates.rst: wire_estimates.rst
.. _clock_distribution.rst: clock_distribution.rst
.. _port_register_layout.rst: port_register_layout.rst
.. _gray_buses.rst: gray_buses.rst
.. _handoff_views.rst: handoff_views.rst
.. _forecast_estimates.rst: forecast_estimates.rst
.. _notch_corner.rst: notch_corner.rst
.. _pacing_layout.rst: pacing_layout.rst
.. _training_loop.rst: training_loop.rst
.. _repairs_layout.rst: repairs_layout.rst
.. _notch_mouth_layout.rst: notch_mouth_layout.rst
.. _repair_price_layout.rst: repair_price_layout.rst
