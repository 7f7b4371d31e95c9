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

Placement density of the routed layout of run route-479-bc6b058
(`make layout-picture PICTURE_DEF=build/isl_link/4_route.def`): the RX queue bank
in the north arm beside the fabric edge, the TX queue units in the south row on
both sides of the centre, the replay group beside the empty notch, the lane
slices along the south edge and the fabric pins on the west edge.

## Status

Not signed off. The RTL, testbench, constraints and flow are at full size, and
the flow runs through detailed routing, the final stage, an ECO stage and
GDS (to GDS on the layout before). CI runs the bench and the flow through detailed routing, gates every
stage it runs, checks the clock trees and the Gray pointer buses on the routed
layout's extracted wires and proves the routed netlist. The ECO stage is left
out of CI on the current layout, where it takes over an hour (see Open). Each
figure below names the run that made it, by stage, outline width and commit
(records in `runs/`). The layout figures are of commit `bc6b058` (runs place-,
cts- and route-479-bc6b058), which has the RTL with fabric port registers and the
designed core_clk distribution (`runs/port_register_layout.rst`,
`runs/clock_distribution.rst`). Its ECO stage had not finished when these
records were written, and no sign-off run has been made on it. The last whole sign-off run
was made on the layout of eco-479-4a13d43 (signoff-479-d66669b,
`runs/signoff_run.rst`). Figures that rest on the abstract SRAM models
(timing, area, power of the macros) are estimates.

The block is larger than the design plan's first estimate of about 80,000
placed cells: synthesis gives 136,769 cells and the routed layout 199,137.
The eight queues keep their head and staging entries in registers (five
448-bit words a transmit queue, three 456-bit entries and staging a receive
queue), and with the receive drain they make 68,480 of the 135,456 cells of
the frozen RTL, against 12,000 planned (`runs/first_synthesis.rst`). Repair,
hold buffers, taps and the clock trees add the rest in the layout
(`runs/added_cells.rst`). The specification's ceiling of 160,000 cells is
above the synthesized count and below the placed one.

RTL freeze: commit `a38f69a`. After the first freeze at `626fdb0` and the
reset change of `453c693`, the RTL changed once more, for reasons from the
sign-off timing report and from the bench, and is frozen again:

- Every fabric input lands in a register with no logic before it and every
  fabric output leaves one. `fab_rx_ready` is a ready with a latency of two
  cycles (*Interface specification*, Link to fabric), so the receive drain
  acts on the registered ready, where five logic levels from the pin had
  failed 140 of 253 endpoints. The port-by-port changes and their cost (705
  registers, no change to the credit round trip of 31.8 cycles) are in the
  *Design plan* (Port registers).
- `tx_active[i]` leaves a register of lane i's transmit lane FIFO, in place
  of one synchronizer shared by all 16 lanes.
- A lane rejoining at an upshift with more than 5 words of skew kept the link
  in training with nothing reported. The deskew stage now holds 8 words a
  lane, and the new `DESKEW_ERRORS` and `DESKEW_LATE` registers count failed
  alignment attempts and name the late lanes (*Interface specification*,
  Lanes that cannot be aligned).

On that RTL the synthesized netlist is proved equal to the RTL, and 11 of the
12 bench runs pass (see Open). The core reset's action on its third edge is
checked at the pins: `fab_tx_ready` rises right after the third `core_clk`
edge after release and the first credit grant comes after the sixth.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- Specification, design plan, integration notes and design review table
  (`doc/`), with the Murphi models of the link protocol and the transmit
  pipeline (`doc/model_check.rst`, `make model`).
- Full-size RTL of every unit with a register at every fabric port, and the
  self-checking testbench with its reference model, which checks the
  ready-to-valid rule, the port edges at a core reset, the 1024-cycle
  link-up timer with a lost training frame and a late lane at an upshift.
- Constraints for the functional and scan shift modes; the early sign-off run
  passes on the placed design.
- The L floorplan with macros, pins, power grid to M9, lane regions for the
  receive flops and the transmit lane FIFOs, and 96 scan chains stitched by
  location, with the outline rule at 62% (*Design plan*, Outline rule); the
  floorplan and scan check passes with the outline listed as open.
- Placement within 5% of the period: setup WNS -19.0 ps against -34 ps,
  all of it on the flow's own bound on the Gray pointer bits
  (place-479-bc6b058).
- A designed core_clk distribution (`runs/clock_distribution.rst`): the pin
  on the north edge above the root, a trunk and H-tree of BUFx24 on M6 and
  M7 at double width and spacing to 24 taps over the L, clusters, gate
  copies and leaves below them. At the clock tree stage it reads 376.9 ps of
  insertion and 56.0 ps of skew against 380 ps and 60 ps, with every core_clk
  port register within 33.9 ps of the mean and setup at +0.8 ps
  (cts-479-bc6b058); the segment budget is in the *Design plan*.
- Routing on M2 to M7 with no global-route overflow and no unrouted net
  (route-479-bc6b058). Final stage with fill.
- ECO stage on the routed layout (`runs/eco.rst`): a buffer of its own for
  each port that meets logic directly, the scan enable tree repaired for slew,
  and rounds of repair on extracted wires with a hold margin of 20 ps on the
  fabric inputs. On the layout before it ended at hold +10.1 ps with no
  router DRC violation (eco-479-834e520).
- Clock trees: tx_clk (295.7 ps, 31.4 ps), every rx_clk_i (at most 134.8 ps
  and 8.8 ps) and reg_clk within 380 ps and 60 ps, and every core_clk port
  register within 33.9 ps of the mean (-27.5 to +29.2 ps), on the routing
  stage's extracted wires (route-479-bc6b058).
- Gray pointer buses: at most 31.9 ps of bit-to-bit skew and 148.2 ps of
  delay at SS, and 18.6 ps and 74.4 ps at FF, against 100 ps and 500 ps
  (Gray report, route-479-bc6b058, `runs/gray_buses.rst`).
- Crossings: every crossing of the configuration passed the sign-off check
  on the layout of eco-479-4a13d43 (signoff-479-d66669b).
- A whole sign-off run of the layout of eco-479-4a13d43 (signoff-479-d66669b,
  3 hours, `runs/signoff_run.rst`): 26 checks passed, DRC, LVS, routing,
  crossings, gate-level simulation, power and IR drop (1.25%) and the
  constraint audits among them; slack was open.
- Project checks in CI: the floorplan and scan check, the stage gate after
  placement, the clock tree and routing (and the ECO stage in `make
  signoff`), the four-state reset
  simulation, the scan shift simulation through every chain, the clock
  insertion and skew check and the Gray pointer report on the routed layout's
  extracted wires, and the SLVT share. Each has bad cases that must fail
  (`doc/test_plan.rst`).
- The synthesized netlist is proved equal to the RTL, and the routed
  netlist equal to the synthesized one (route-479-bc6b058).
- Hand-off views (`make handoff`, `runs/handoff_views.rst`): the LEF, the
  Liberty models at SS and FF, SPEF, netlists and each mode's constraints at
  the block's pins. The LEF check passes on all 2,173 pins. The committed
  LEF and Liberty views are of the final stage (handoff-479-bc6b058), since
  the ECO stage has not run on this layout, and `make handoff-views` must
  write them again from the ECO layout before a whole sign-off run.
- Records of size: cells, registers, clock gates and area by RTL unit
  (`runs/first_synthesis.rst`, `make unit-cells`), the cells that each
  layout stage adds by purpose (`runs/added_cells.rst`, `make added-cells`),
  and the stages' wire estimates against the routed extraction
  (`runs/wire_estimates.rst`, `make wire-calibration`).

Open (each stands in `signoff/pending`):
- Outline. The outline rule gives 469.80 x 234.90 um (110,356.0 um^2, a
  start of 62.30%) for the netlist of `a38f69a`, within the goal of
  110,600 um^2. There the router left 142 and then 123 violations at the
  notch corner's mouth and did not close (route-469-026e82d,
  `runs/port_register_layout.rst`). The layout stays on 479.52 x 239.76 um
  (114,969.7 um^2, a start of 59.82%) until that corner routes.
- Setup. WNS is +0.8 ps after the clock tree but -230.0 ps at the routing
  stage on extracted wires (TNS -29.0 ns, route-479-bc6b058), worst at the
  transmit CRC stage's payload registers in the leg, from a head register of
  the west request queue that drives 45.5 fF of wire at 739 ps of slew, and
  with 67 ps of clock skew between the launch and capture taps
  (`runs/port_register_layout.rst`). On the layout before, sign-off read
  -49.8 ps after the ECO stage (signoff-479-834e520).
- core_clk on extracted wires: 446.5 ps of insertion and 66.6 ps of skew at
  the routing stage against 380 ps and 60 ps (clock check, route-479-bc6b058),
  where the clock tree stage's estimates read 376.9 ps and 56.0 ps.
- Router DRC: 27 same-net spacing markers at the notch corner after the
  routing stage's three calls (route-479-bc6b058). The ECO stage routes the
  layout again, and on this layout its first call of the router took over
  20 minutes at the same corner.
- Bench miss on the RTL of `a38f69a` (`doc/test_plan.rst`, Known misses).
  In `credits`, data alone right after requests alone reaches 444.4 Gb/s in
  its first window, and 448 only after a ramp of some 300 ns, because the
  transmit credit pacing gives too few credits while the data class starts
  with credit from the far end already in hand. With that run failing, the
  sign-off coverage and mutant checks cannot judge the committed bench. On a
  copy of the bench without that step they gave 99.25% of lines and 98.29%
  of branches, and caught 27 of 30 mutants over all modules and 15 of 20 in
  control logic.
- No sign-off run has been made on the current layout.
- Other weaknesses: per-unit slack moves by 10 to 45 ps between placements of
  nearly the same netlist; the flow's stage figures include its own bound on
  the Gray pointer bits, which the constraints do not hold; the stages' wire
  estimates read the transmit CRC stage and queues 96 ps better than the
  routed extraction (`runs/wire_estimates.rst`), and no one value fits both
  them and the receive units; hold at FF is repaired in a session with both
  corners loaded and a 20 ps margin on the fabric inputs, not in a session
  with the fast corner alone; the tx_clk skew at the clock tree stage is
  17.8 ps, above the 16.9 ps of the layout before.


## At the RTL of a38f69a

The layout stands on the L in a bounding box of 479.52 x 239.76 um
(114,969.7 um^2, of which the L is 95,808.1 um^2). Synthesis gives 136,769
cells (45,010 registers, 529 clock gates, 20 SRAMs), the floorplan starts at
59.82% of the L, and the routed layout holds 199,137 cells without fill
(62,919 um^2, 65.7% of the L) (runs of `bc6b058`).

## Targets and measured figures

Setup and hold are at SS (0.63 V, 100 C) with 5% OCV and the specified
uncertainty, hold also at FF. Timing rests on the abstract SRAM views, so it
is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload at x16, receive | at least 448 Gb/s | 448 | bench `workload`, RTL of `a38f69a` |
| Payload at x16, transmit | at least 448 Gb/s | 448 in `workload`; 444.4 in the first window of data alone after requests alone | bench `workload` and `credits`, RTL of `a38f69a` |
| Nak to first replayed frame | at most 12 core cycles | 12 | bench `replay`, bench of `74a3782` |
| Block's share of the credit round trip | at most 40 core cycles | 31.8 | bench `workload`, RTL of `a38f69a` |
| Coverage, lines / branches | 90% | 99.25% / 98.29% | sign-off coverage, copy of the bench of `74a3782` without the failing step of `credits` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 15 | sign-off mutants, copy of the bench of `74a3782` without the failing step of `credits` |
| Die area | at most 110,600 um^2 | 114,969.7 um^2 (110,356.0 at the rule's outline, which did not route) | place-479-bc6b058 (route-469-026e82d) |
| Utilization over the L at the floorplan | 62% or just above | 59.82% (62.30% at 469.80 um) | place-479-bc6b058 (place-469-026e82d) |
| Setup WNS at placement | at least -34 ps (5%) | -19.0 ps | place-479-bc6b058 |
| Setup / hold WNS after the clock tree | at least 0 | +0.8 / +10.0 ps | cts-479-bc6b058 |
| Setup / hold WNS at the routing stage, extracted | at least 0 | -230.0 / +3.1 ps | route-479-bc6b058 |
| Setup / hold WNS after the ECO stage, extracted | at least 0 | not finished on this layout; -48.4 / +10.1 ps on the layout before | eco-479-834e520 |
| core_clk insertion / skew at the clock tree stage | 380 / 60 ps | 376.9 / 56.0 ps | cts-479-bc6b058 |
| core_clk insertion / skew at the routing stage, extracted | 380 / 60 ps | 446.5 / 66.6 ps | clock check, route-479-bc6b058 |
| core_clk port registers off the mean by more than 33.9 ps | none | 0 of 871 (-27.5 to +29.2 ps) | routing stage, route-479-bc6b058 |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 134.8 / 8.8 ps | clock check, route-479-bc6b058 |
| tx_clk insertion / skew | 380 / 60 ps | 295.7 / 31.4 ps | clock check, route-479-bc6b058 |
| Gray pointer skew / delay (64 buses), SS / FF | 100 / 500 ps | 31.9 / 148.2 ps; 18.6 / 74.4 ps | Gray report, route-479-bc6b058 |
| SLVT share of cells | at most 25% | 14.7% at placement | slvt check, place-479-bc6b058 |
| Cells at synthesis / after routing | 160,000 (specification) | 136,769 / 199,137 | runs of `bc6b058` |
| Global routing overflow | none | 0 | route-479-bc6b058 |
| Router DRC violations / unrouted nets | none | 27 / 0 after routing | route-479-bc6b058 |
| Sign-off setup / hold WNS, all modes and corners | at least 0 | not run on this layout; -49.8 / +8.8 ps on eco-479-834e520 | signoff-479-834e520 |
| Sign-off DRC markers, 231 windows of 10 um | none | 0, on eco-479-4a13d43 | signoff-479-d66669b |
| Static IR drop, worst supply (est.) | at most 3% | 1.25%, on eco-479-4a13d43 | signoff-479-d66669b |
| Power on the bench workload (est.) | the power check's limits | 285.7 mW, pass, on eco-479-4a13d43 | signoff-479-d66669b |

Run names give the stage, the outline width and the commit of the build's
inputs; `runs/README.rst` has the table of every run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file (`rtl/files.f`) |
| `tb/` | top-level testbench, frame-level reference model, SRAM and clock-gate models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout flow: `layout.mk` and the stage scripts in `flow/isl_link/` |
| `scripts/` | floorplan and scan check, bump map, layout picture, stage keys, cells by unit and by purpose, wire calibration |
| `models/` | Murphi models of the link protocol and the transmit pipeline (`make model`) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`interface.rst`), design plan, integration notes, design review, test plan |
| `runs/` | run table and records |
| `views/` | committed LEF and Liberty views of the block, written by `make handoff-views` |
| `tools/` | tool include, synthesis script and equivalence job; versions in `tools/README.rst` |

## Building

The build needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS
merge, Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
and the sign-off command `signoff`, which judges the results. Results go to
`build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, reset simulation, synthesis, placement, clock trees and detailed routing, early sign-off, the project checks on the routed layout and both equivalence proofs, in parallel lanes |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make synth` | synthesis of the RTL at the real clock |
| `make place`, `make cts`, `make route`, `make final`, `make eco`, `make gds` | layout stages, each from the saved database of the one before; the GDS is the ECO layout's |
| `make early` | `signoff run --early` on the placed layout |
| `make floorplan-check` | the placed layout against the floorplan and scan targets |
| `make place-check`, `make cts-check`, `make route-check`, `make eco-check` | the stage gate |
| `make worst-paths` | worst setup and hold path into each clock on the ECO layout's extracted wires |
| `make unit-cells` | cells, registers, clock gates and area of each RTL unit in the synthesized netlist |
| `make added-cells` | cells that each layout stage adds, by purpose, and the scan links' hold need |
| `make wire-calibration` | estimated against extracted wires of the transmit CRC stage and queues on the routed layout |
| `make clock-check`, `make gray-report`, `make slvt-check` | clock trees, and the Gray pointer buses at SS and FF, on the ECO layout's extracted wires (`TIMING_CHECK_DB` names another stage's database), threshold voltage share |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make equiv`, `make equiv-route` | the synthesized netlist against the RTL, the ECO layout's netlist against the synthesized one |
| `make model` | the Murphi models (outside CI) |
| `make handoff` | the hand-off views of the ECO layout (`HANDOFF_STAGE` names another stage): GDS, LEF with its check, Liberty and SPEF at SS and FF, netlists, and each mode's constraints at the block's pins (`doc/integration.rst`, Hand-off views) |
| `make handoff-lef-cases` | the LEF check on a committed LEF with one pin moved, which must fail |
| `make handoff-views` | copies the built LEF and Liberty views to `views/` |
| `make signoff` | everything to GDS and the hand-off views, then the whole sign-off run |

A stage is redone only when the content of its inputs or its settings change.
`THREADS` (8 by default) sets the thread count of every tool.
