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

Placement density of the final layout of run route-479-a4ff16f (`make layout-picture`):
the RX queue bank in the north arm beside the fabric edge, the TX queue units in
the south row on both sides of the centre, the replay group beside the empty
notch, the lane slices along the south edge and the fabric pins on the west edge.
The ECO stage after it adds 105 cells (run eco-479-7f2b403).

## Status

Not signed off. The RTL, testbench, constraints and flow are at full size, and
the layout runs through detailed routing, the final stage, an ECO stage and
GDS. CI runs the flow through the ECO stage with no overflow, no DRC violation
and no unrouted net, gates every stage and proves the ECO layout's netlist.
Each figure below names the run that made it, by stage, outline width and
commit (records in `runs/`). Placement, clock trees and routing are of the
layout inputs of commit `626fdb0` (the RTL freeze) and later flow commits
that leave the layout as it was; the ECO stage is of commit `7f2b403`.
Figures that rest on the abstract SRAM models (timing, area, power of the
macros) are estimates.

RTL freeze: commit `626fdb0`, with 99.23% of lines and 98.12% of branches
covered by the bench (sign-off coverage). Later RTL changes need a reason
from a report, a review or a failing test. Coverage runs in CI from the
freeze on.

Closed:
- Specification, design plan, integration notes and design review table
  (`doc/`), with the Murphi models of the link protocol and the transmit
  pipeline (`doc/model_check.rst`, `make model`).
- Full-size RTL of every unit, and the self-checking testbench with its
  reference model; all 12 bench runs pass, one class alone included.
  Coverage is 99.2% of lines and 98.1% of branches, and the mutant check
  catches 27 of 30 mutants over all modules and 14 of 20 in control logic.
- Constraints for the functional and scan shift modes; the early sign-off run
  passes on the placed design.
- The L floorplan with macros, pins, power grid to M9, lane regions for the
  receive flops and the transmit lane FIFOs, and 96 scan chains stitched by
  location; the floorplan and scan check passes.
- Placement within 5% of the period: core_clk setup WNS -23.3 ps against
  -34 ps (`runs/placed_slack.rst`).
- Routing on M2 to M7: no global-route overflow, no router DRC violation and
  no unrouted net (`runs/routing.rst`); final stage with fill, static IR drop
  of 0.94% on VDD and 1.79% on VSS at the bump feed points, and GDS.
- ECO stage on the routed layout (`runs/eco.rst`): a buffer of its own for
  each of the 65 ports that met logic directly, the scan enable tree
  repaired for slew with its case analysis lifted, and rounds of repair on
  extracted wires; hold at FF +9.0 ps by the flow's reading, no router DRC
  violation, and sign-off's slew, capacitance and port buffer checks pass
  (signoff-479-7f2b403). Sign-off reads this layout.
- The flow's timing after routing agrees with sign-off's: the stages now time
  on their own extraction with the vias' resistance, and read -144.6 ps of
  setup where sign-off reads -134.6 ps on the same layout.
- tx_clk, rx_clk_i and reg_clk trees within 380 ps and 60 ps, and the 64 Gray
  pointer buses within 100 ps of skew and 500 ps of delay.
- Project checks in CI: the stage gate after placement, the clock tree and
  routing (unmatched constraints, unconstrained endpoints, supplies, unrouted
  nets, router DRC, listed slack), the four-state reset simulation, the scan
  shift simulation through every chain, the clock insertion and skew check,
  the Gray pointer report and the SLVT share. Each has bad cases that must
  fail (`doc/test_plan.rst`).
- The synthesized netlist is proved equal to the RTL, and the ECO layout's
  netlist equal to the synthesized one.

Open (each stands in `signoff/pending`):
- Setup after the clock tree. WNS is -173.4 ps after the clock tree and
  -144.7 ps after the ECO stage (TNS -71.8 ns), worst at clock gate enables
  in the transmit response queue and the transmit CRC stage, and in the
  transmit data queue and the receive frame. Placement read -23.3 ps, so the
  slack is lost in the core_clk tree, whose clock gate copies take the clock
  ahead of the registers that launch their enables; the ECO's repair rounds
  changed no setup path. The final stage's earlier -3.8 ps was read with no
  wire parasitics (`runs/eco.rst`).
- core_clk tree. Insertion 516.7 ps and skew 77.4 ps against 380 ps and
  60 ps (`runs/clock_trees.rst`).
- Size. Synthesis gives 135,887 cells and the ECO layout 204,194, against
  about 80,000 placed cells in the design plan.
- Sign-off. The whole run (run record *Sign-off run*, signoff-479-9736c80)
  judged the first ECO layout with every check, in both modes at every
  corner, in two parts (every check but DRC, and DRC alone). DRC, LVS,
  equivalence, the netlist against the RTL, gate-level simulation, bench,
  coverage, mutants, power, IR drop, grid, placement and macros pass;
  routing, clocks and the constraint audits had no verdict after 4 hours. The
  ECO stage's scan enable repair then cleared the slew misses that run
  found, and the current layout (signoff-479-7f2b403) was judged by slack,
  electrical and the layout checks. Open: setup at SS -135.0 ps, output
  setup -82.4 ps at tx_active, hold at FF -5.1 ps at 16 fabric inputs in
  both modes; and the core reset synchronizer, whose first stage also loads
  the copies of its last stage (an RTL change). Each stands in
  `signoff/pending`.
- Known weaknesses of the verification: with the data-alone step placed right
  after the requests-alone step, a scratch bench saw the transmit side fill
  only 198 of 207 frames (`doc/test_plan.rst`, Known misses); the bench
  cannot lose a training frame, so the 1024-cycle link-up timer is not
  driven; a lane rejoining at upshift with just over 5 words of skew did not
  come up in a scratch run; per-unit slack moves by 10 to 45 ps between
  placements of nearly the same netlist.

## At the RTL freeze

The outline is the L in a bounding box of 479.52 x 239.76 um
(114,969.7 um^2, of which the L is 95,808.1 um^2). Synthesis of the frozen
RTL gives 135,887 cells (44,304 registers, 513 clock gates, 20 SRAMs), and
the routed layout of run route-479-a4ff16f holds 204,089 cells without fill
(63,497 um^2, 66.3% of the L), and after the ECO stage (run eco-479-7f2b403)
204,194. Worst path into each clock on the ECO layout, on extracted wires
with the vias' resistance (`make worst-paths`; setup at SS, hold at FF,
functional mode):

| Clock | Setup slack, path | Hold slack, path |
|---|---|---|
| core_clk | -145.2 ps, `u_tx_crc.frame_column[1]` to `u_tx_queue_response.slot_register[3].u_staging_gate.u_icg/ENA` | +9.0 ps, `lane[12].u_rx_deskew.out_word[29]` to `lane[12].u_rx_deskew.ready_target/SI` |
| tx_clk | -83.1 ps, `u_core_alive_sync.stage_1` to `tx_active[14]` | +11.2 ps, `lane[7].u_tx_lane_fifo.tx_data[30]` to `lane[8]...write_pointer_sync[3].u_sync.stage_0/SI` |
| reg_clk | +95.7 ps, `u_core_reset_sync.stage_1` to `u_reg_port.u_core_ready_sync.stage_0` | +16.9 ps, `u_reg_port.state[1]` to `u_reg_port.ack_q/SI` |
| rx_clk_i (all lanes) | +74.0 ps, `lane[14].u_rx_lane.word[4]` to `scan_out[14]` | +13.8 ps, `lane[3]...storage_entry[2].stored[33]` to `storage_entry[1].stored[33]/SI` |

The core_clk figure includes the crossings into it, bounded at 0.5 ns. The
tx_active path starts 331 ps late, at a leaf of the tx_clk tree, runs from
one synchronizer through six inverters across the lane band and ends in the
port buffer that the ECO stage added (`runs/eco.rst`). The final
stage's figures of the earlier table were read with no wire parasitics and
no longer stand.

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
| Coverage, lines / branches | 90% | 99.23% / 98.12% | sign-off coverage on the frozen RTL, commit 2a83120 |
| Mutants caught | 26 of 30 | 27 | sign-off mutants, bench of 7c746ae |
| core_clk setup WNS at placement | at least -34 ps (5%) | -23.3 ps | place-479-626fdb0 |
| Setup WNS after the clock tree | at least 0 | -173.4 ps | cts-479-626fdb0 |
| Hold WNS at FF after the clock tree | at least 0 | +2.7 ps | cts-479-626fdb0 |
| Setup / hold WNS at the routing stage, extracted | at least 0 | -144.6 / +3.8 ps | route-479-104932d (CI rehearsal; same layout as route-479-a4ff16f) |
| Setup / hold WNS after the ECO stage, extracted | at least 0 | -145.2 / +9.0 ps | eco-479-7f2b403 |
| core_clk insertion / skew | 380 / 60 ps | 516.7 / 77.4 ps | clock check, cts-479-626fdb0 |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 166.5 / 11.3 ps | clock check, cts-479-626fdb0 |
| tx_clk insertion / skew | 380 / 60 ps | 292.5 / 14.8 ps | clock check, cts-479-626fdb0 |
| Gray pointer skew / delay (64 buses) | 100 / 500 ps | 91.3 / 284.5 ps | Gray report, cts-479-626fdb0 |
| SLVT share of cells | at most 25% | 0% | place-479-626fdb0 |
| Utilization over the L | 62% at the floorplan | 59.5% / 61.7% / 65.3% / 66.3% at floorplan, placement, clock tree, routing | place, cts and route runs above |
| Cells at synthesis / after placement / after routing | about 80,000 placed | 135,887 / 172,077 / 204,089 | synthesis and runs above |
| Global routing overflow | none | 0 | route-479-a4ff16f |
| Router DRC violations / unrouted nets | none | 0 / 0 | route-479-a4ff16f, eco-479-7f2b403 |
| Ports with a buffer of their own | every digital port | 65 added by the ECO stage; sign-off port check passes | eco-479-7f2b403, signoff-479-7f2b403 |
| Sign-off setup / hold WNS, all modes and corners | at least 0 | -135.0 / -5.1 ps | signoff-479-7f2b403 (-134.5 / -5.3 on signoff-479-9736c80) |
| Sign-off output setup at tx_active | at least 0 | -82.4 ps | signoff-479-7f2b403 |
| Sign-off slew at SS | at most 0.32 ns | pass (21 pins up to 0.337 ns on signoff-479-9736c80) | signoff-479-7f2b403 |
| Sign-off DRC markers, 231 windows of 10 um | none | 0 | signoff-479-9736c80 (DRC part) |
| Static IR drop, VDD / VSS | at most 3% | 0.94% / 1.79% (flow's own analysis at the bumps) | final-479-a4ff16f |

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
