# isl_link

`isl_link` is the link layer of one x16 inter-socket coherent link, both
directions, for the I/O die of a multi-chip-module server processor. It sits
beside a 16-lane, 32 Gb/s SerDes PHY. On the receive side it aligns 16 lanes,
rebuilds 512-bit frames at x16, x8 or x4, checks CRC-32 and sequence numbers
and hands the slots to the fabric through four per-class queues. On the
transmit side it packs fabric slots into frames under credit control, keeps
every frame in a replay buffer until it is acknowledged, and stripes the frames
over the lanes. At x16 each direction carries 448 Gb/s of payload.

The block is built flat in ASAP7 at a 677.9 ps core clock (1.475 GHz) with 20
SRAM macros, on an L-shaped outline whose notch holds the PHY common block.

![Layout](doc/layout.png)

Placement density of the ECO layout of run eco-479-834e520
(`make layout-picture PICTURE_DEF=build/isl_link/6_eco.def`): the RX queue bank
in the north arm beside the fabric edge, the TX queue units in the south row on
both sides of the centre, the replay group beside the empty notch, the lane
slices along the south edge and the fabric pins on the west edge.

## Status

Not signed off. The RTL, testbench, constraints and flow are at full size, and
the layout runs through detailed routing, the final stage, an ECO stage and
GDS. CI runs the flow through the ECO stage with no overflow, no DRC violation
and no unrouted net, gates every stage and proves the ECO layout's netlist.
Each figure below names the run that made it, by stage, outline width and
commit (records in `runs/`). The layout figures are of commit `834e520`
(runs place-, cts-, route- and eco-479-834e520), where clock gates with
critical enables drive their registers through copies with no tree below
and the flow bounds the Gray pointer bits (`runs/clock_gates.rst`). The
whole sign-off run was made on the layout of the commit before
(eco-479-4a13d43, signoff-479-d66669b); the current layout has been judged
by the sign-off slack and electrical checks (signoff-479-834e520), and its
clock check had not finished when these records were written. Figures that
rest on the abstract SRAM models (timing,
area, power of the macros) are estimates.

RTL freeze: commit `626fdb0`. The RTL has changed once since, at commit
`453c693`, for the sign-off crossing report: the copies of the core reset
synchronizer that gate the fabric ports were loaded from its first stage,
and are now loaded, like its output, from the settled second stage, so the
core reset acts on its third edge (`runs/reset_and_slvt.rst`). On that RTL
the bench covers 99.23% of lines and 98.12% of branches, and the mutant check
catches 27 of 30 mutants over all modules and 14 of 20 in control logic.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- Specification, design plan, integration notes and design review table
  (`doc/`), with the Murphi models of the link protocol and the transmit
  pipeline (`doc/model_check.rst`, `make model`).
- Full-size RTL of every unit, and the self-checking testbench with its
  reference model; all 12 bench runs pass, one class alone included.
- Constraints for the functional and scan shift modes; the early sign-off run
  passes on the placed design.
- The L floorplan with macros, pins, power grid to M9, lane regions for the
  receive flops and the transmit lane FIFOs, and 96 scan chains stitched by
  location; the floorplan and scan check passes.
- Placement within 5% of the period: core_clk setup WNS -14.5 ps against
  -34 ps (place-479-834e520; -6.6 ps without the flow's own bound on the Gray
  pointer bits). The same RTL placed at -30.0 ps without that bound
  (place-479-4a13d43) and at -40.2 ps with LVT and RVT alone. With core_clk
  moved to the north edge the placement reads -73.8 ps (place-479-c4a30bc),
  worst at the receive drain and aligner, which the clock tree stage repairs
  to -8.0 ps.
- Routing on M2 to M7: no global-route overflow, no router DRC violation and
  no unrouted net (route-479-834e520). Final stage with fill and GDS.
- ECO stage on the routed layout (`runs/eco.rst`): a buffer of its own for
  each port that meets logic directly, the scan enable tree repaired for slew
  with its case analysis lifted, and rounds of repair on extracted wires with
  a hold margin of 20 ps on the fabric inputs; hold at FF +10.1 ps, no router
  DRC violation (eco-479-834e520). Sign-off reads this layout.
- The flow's timing after routing agrees with sign-off's within about 10 ps
  (`runs/eco.rst`).
- Clock trees: core_clk reaches its registers through a tree that the flow
  builds itself, from a pin on the north edge at W/2 to 24 taps and their
  clusters, at 377.4 ps of insertion and 51.5 ps of skew at SS, every port
  register within 20.8 ps of the mean at SS and FF (clock check,
  cts-479-ef64a19, `runs/clock_distribution.rst`). tx_clk, every rx_clk_i and reg_clk stay
  within 380 ps and 60 ps (same run). The sign-off clock check passed every item
  on the layout before, the core_clk port registers within 25.1 ps of the mean
  arrival against 33.9 ps (signoff-479-d66669b); on the current layout it had
  not finished when these records were written.
- SLVT share 9.7% of the cells at placement and 13.2% after the ECO stage,
  against at most 25% (runs of 834e520).
- Gray pointer buses: at most 25.9 ps of bit-to-bit skew and 146.9 ps of
  delay after the clock tree, against 100 ps and 500 ps (Gray report,
  cts-479-834e520; 25.8 and 152.8 ps on the ECO layout).
- Crossings: every crossing of the configuration passes the sign-off check
  on the ECO layout of the changed RTL (signoff-479-d66669b).
- A whole sign-off run, every check in both modes at every corner with the
  bump map as the power sources, of the ECO layout of eco-479-4a13d43
  (signoff-479-d66669b, 3 hours, `runs/signoff_run.rst`): 26 checks pass,
  DRC, LVS, routing, crossings, gate-level simulation, power and IR drop
  (1.25%) and the constraint audits among them; slack is open. The clock
  check passed every item and failed only on its open-item row for port
  skew, which is now removed. Its figures are in `runs/signoff.csv`.
- Project checks in CI: the stage gate after placement, the clock tree and
  routing (unmatched constraints, unconstrained endpoints, supplies, unrouted
  nets, router DRC, listed slack), the four-state reset simulation, the scan
  shift simulation through every chain, the clock insertion and skew check,
  the Gray pointer report and the SLVT share. Each has bad cases that must
  fail (`doc/test_plan.rst`).
- The synthesized netlist is proved equal to the RTL, and the ECO layout's
  netlist equal to the synthesized one.

Open (each stands in `signoff/pending`):
- Setup. WNS is -8.0 ps after the clock tree (TNS -0.02 ns,
  cts-479-ef64a19, on the placement with core_clk on the north edge, which
  reads -73.8 ps at placement), and on the layouts of 834e520 -58.5 ps at
  the routing stage (TNS -2.8 ns), where the transmit CRC stage and data
  queue lose some 50 ps to their wires, and -48.4 ps after the ECO stage (TNS
  -4.2 ns), worst from `fab_rx_ready` to the receive drain's valid registers,
  behind hold buffers that the short paths from the other ready bits need,
  and then at the copies of its spare word gate (runs of 834e520). Sign-off
  timing of the ECO layout reads setup at SS -49.8 ps at 253 endpoints (TNS
  3.31 ns), worst from `fab_rx_ready[1]` to the receive drain's read valid
  register, with 84 transmit ingress port registers from `fab_tx_data` at up
  to -25.5 ps; output setup -12.9 ps at `tx_active[10]`; hold passes in both
  modes (signoff-479-834e520, `runs/signoff_run.rst`).
  On the layout before (eco-479-4a13d43) the whole run read -62.3 ps at 92
  endpoints and -7.0 ps at `tx_active[0]` (signoff-479-d66669b).
- core_clk after routing: the clock tree stage meets both limits (377.4 ps
  and 51.5 ps, cts-479-ef64a19, against 491.7 and 81.5 ps with the same
  check on cts-479-834e520), but the routed and ECO layouts of this tree were
  not made yet, and the ECO layout of 834e520 read 544.8 and 90.9 ps
  (`runs/clock_distribution.rst`). tx_clk skew rose from 10.4 to 20.0 ps.
- core_clk port registers: the flow's ECO stage reports 17 of 876 more than
  33.9 ps from the mean arrival (-24.4 to +35.7 ps, eco-479-834e520), where
  sign-off passed all of them on the layout before; the sign-off clock check
  of the current layout had not finished when these records were written.
- Stage hold on extracted wires: -6.9 ps in both modes at the routing stage,
  which the ECO stage mends (+10.1 ps).
- Size. Synthesis gives 135,456 cells and the ECO layout 208,821, against
  about 80,000 placed cells in the design plan.
- Known weaknesses of the verification: with the data-alone step placed right
  after the requests-alone step, a scratch bench saw the transmit side fill
  only 198 of 207 frames (`doc/test_plan.rst`, Known misses); the bench
  cannot lose a training frame, so the 1024-cycle link-up timer is not
  driven; a lane rejoining at upshift with just over 5 words of skew did not
  come up in a scratch run; the core reset's own output taken one edge early
  shows at no pin; per-unit slack moves by 10 to 45 ps between placements of
  nearly the same netlist; up to commit `834e520` the project's clock check,
  Gray report and SLVT count read the ECO stage's database on placement
  estimates, not extracted wires, where `make signoff` runs them; the flow's
  stage figures include its own bound on the Gray pointer bits, which the
  constraints do not hold.

## At the RTL freeze

The outline is the L in a bounding box of 479.52 x 239.76 um
(114,969.7 um^2, of which the L is 95,808.1 um^2). Synthesis of the RTL of
commit `453c693` gives 135,456 cells (44,305 registers, 513 clock gates, 20
SRAMs), and the routed layout of run route-479-4a13d43 holds 205,684 cells
without fill (63,238 um^2, 66.0% of the L), and after the ECO stage (run
eco-479-4a13d43) 206,013. Worst path into each clock on the ECO layout, by
sign-off timing in the functional mode (signoff-479-4a13d43, read alike by the
whole run signoff-479-d66669b; setup at SS and
hold at FF):

| Clock | Setup slack at SS, path | Hold slack at FF, path |
|---|---|---|
| core_clk | -62.3 ps, `fab_rx_ready[1]` to `u_rx_drain.u_spare_gate.u_icg_copy_1/ENA` | +9.0 ps, `u_tx_crc.frame[66]` to `u_tx_crc.p3_payload[88]/SI` |
| tx_clk | -7.0 ps, `u_core_alive_sync.stage_1` to `tx_active[0]` | +10.6 ps, `lane[5].u_tx_lane_fifo.tx_data[31]` to `lane[6]...write_pointer_sync[2].u_sync.stage_0/SI` |
| reg_clk | +1375.8 ps, `reg_req` to `u_reg_port.request_data[7]` | +19.1 ps, `u_reg_port.u_core_ready_sync.stage_0` to `stage_1` |
| rx_clk_i (all lanes) | +151.8 ps, `lane[12].u_rx_lane.storage_entry[3].stored[5]` to `scan_out[12]` | +12.3 ps, `lane[7]...storage_entry[5].stored[25]` to `storage_entry[3].stored[25]/SI` |
| Crossings, at most 0.5 ns | +38.3 ps, `lane[9].u_rx_lane.storage_entry[3].stored[1]` to `lane[9].u_rx_eb.word[1]` | hold cut |

The reg_clk figure leaves out the crossings into it, which the last row
holds with the others. The fabric ports are timed against core_clk.

## Targets and measured figures

Setup and hold are at SS (0.63 V, 100 C) with 5% OCV and the specified
uncertainty, hold also at FF. Timing rests on the abstract SRAM views, so it
is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload at x16, receive | at least 448 Gb/s | 448 | bench `workload` |
| Payload at x16, transmit | at least 448 Gb/s | 448 | bench `workload` |
| Nak to first replayed frame | at most 12 core cycles | 10 | bench `replay` |
| Block's share of the credit round trip | at most 40 core cycles | 31.8 | bench `workload` |
| Coverage, lines / branches | 90% | 99.23% / 98.12% | sign-off coverage, RTL and bench of 4a13d43 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 14 | sign-off mutants, RTL and bench of 4a13d43 |
| core_clk setup WNS at placement | at least -34 ps (5%) | -73.8 ps (-14.5 ps with the pin on the west edge) | place-479-c4a30bc (place-479-834e520) |
| Setup WNS after the clock tree | at least 0 | -8.0 ps | cts-479-ef64a19 |
| Hold WNS at FF after the clock tree | at least 0 | +10.0 ps | cts-479-ef64a19 |
| Setup / hold WNS at the routing stage, extracted | at least 0 | -58.5 / -6.9 ps | route-479-834e520 |
| Setup / hold WNS after the ECO stage, extracted | at least 0 | -48.4 / +10.1 ps | eco-479-834e520 |
| core_clk insertion / skew | 380 / 60 ps | 377.4 / 51.5 ps | clock check, cts-479-ef64a19 |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 132.0 / 7.6 ps | clock check, cts-479-ef64a19 |
| tx_clk insertion / skew | 380 / 60 ps | 256.8 / 20.0 ps | clock check, cts-479-ef64a19 |
| Gray pointer skew / delay (64 buses) | 100 / 500 ps | 25.9 / 146.9 ps | Gray report, cts-479-834e520 |
| SLVT share of cells | at most 25% | 9.7% / 13.2% at placement / after the ECO stage | place-479-834e520, eco-479-834e520 |
| Utilization over the L | 62% at the floorplan | 59.5% / 61.7% / 65.0% / 66.2% at floorplan, placement, clock tree, routing | runs of 834e520 |
| Cells at synthesis / after placement / after routing | about 80,000 placed | 135,456 / 173,622 / 208,507 | runs of 834e520 |
| Global routing overflow | none | 0 | route-479-834e520 |
| Router DRC violations / unrouted nets | none | 0 / 0 | route-479-834e520, eco-479-834e520 |
| Ports with a buffer of their own | every digital port | 64 added by the ECO stage; sign-off port check passes | eco-479-834e520, signoff-479-834e520 |
| Sign-off setup / hold WNS, all modes and corners | at least 0 | -49.8 / +8.8 ps (-62.3 / +9.0 on the layout before) | signoff-479-834e520 (signoff-479-d66669b) |
| Sign-off output setup at tx_active | at least 0 | -12.9 ps (-7.0 on the layout before) | signoff-479-834e520 (signoff-479-d66669b) |
| Sign-off slew, capacitance and port buffers | Liberty and SDC limits | pass | signoff-479-834e520 |
| Sign-off DRC markers, 231 windows of 10 um | none | 0, on the layout before | signoff-479-d66669b |
| Static IR drop, worst supply (est.) | at most 3% | 1.25%, on the layout before | signoff-479-d66669b |
| Power on the bench workload (est.) | the power check's limits | 285.7 mW, pass, on the layout before | signoff-479-d66669b |
| core_clk port register skew from the mean | at most 33.9 ps (5%) | 25.1 ps, 0 of 875 over, on the layout before; the flow reads 17 of 876 over on the current layout | signoff-479-d66669b, eco-479-834e520 |

Run names give the stage, the outline width and the commit of the build's
inputs; `runs/README.rst` has the table of every run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file (`rtl/files.f`) |
| `tb/` | top-level testbench, frame-level reference model, SRAM and clock-gate models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout flow: `layout.mk` and the stage scripts in `flow/isl_link/` |
| `scripts/` | floorplan and scan check, bump map, layout picture, stage keys |
| `models/` | Murphi models of the link protocol and the transmit pipeline (`make model`) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`interface.rst`), design plan, integration notes, design review, test plan |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis script and equivalence job; versions in `tools/README.rst` |

## Building

The build needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS
merge, Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
and the sign-off command `signoff`, which judges the results. Results go to
`build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, reset simulation, synthesis, placement, clock trees, detailed routing, the final and ECO stages, early sign-off, the project checks and both equivalence proofs, in parallel lanes |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make synth` | synthesis of the RTL at the real clock |
| `make place`, `make cts`, `make route`, `make final`, `make eco`, `make gds` | layout stages, each from the saved database of the one before; the GDS is the ECO layout's |
| `make early` | `signoff run --early` on the placed layout |
| `make floorplan-check` | the placed layout against the floorplan and scan targets |
| `make place-check`, `make cts-check`, `make route-check`, `make eco-check` | the stage gate |
| `make worst-paths` | worst setup and hold path into each clock on the ECO layout's extracted wires |
| `make clock-check`, `make gray-report`, `make slvt-check` | clock trees, Gray pointer buses, threshold voltage share |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make equiv`, `make equiv-route` | the synthesized netlist against the RTL, the ECO layout's netlist against the synthesized one |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | everything to GDS, then the whole sign-off run |

A stage is redone only when the content of its inputs or its settings change.
`THREADS` (8 by default) sets the thread count of every tool.
