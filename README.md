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

Placement density of the ECO layout eco-479-a52be82
(`make layout-picture PICTURE_DEF=build/isl_link/6_eco.def`): the RX queue bank
in the north arm beside the fabric edge, the TX queue units in the south row on
both sides of the centre, the replay group beside the empty notch, the lane
slices along the south edge and the fabric pins on the west edge.

## Status

**Not signed off.** No whole sign-off run has been made on a layout of the
current flow, and every target still missed is listed in `signoff/pending`
with its best figure and cause. `signoff` is the tool that signs the block
off; only its SIGNOFF PASS counts. The other tools and their versions are
in `tools/README.rst`.

The RTL is that of the freeze at `a38f69a`. The layout figures are of the
runs of `a52be82` (place-, cts-, route-, final- and eco-479-a52be82); the
layout's inputs have not changed since, but for comments. The flow reaches GDS at 479.52 um;
after the ECO stage it reads setup at -1.2 ps (three endpoints) and hold at
+10.0 ps on extracted wires, with no router violation, and its netlist is
proved equal to the synthesized one. Sign-off timing and electrical checks
were run alone on it (run signoff-479-a52be82): every electrical check and
every hold check passes, and setup misses by 7.6 ps at 8 of 99,483
endpoints, all fabric inputs into the transmit ingress port registers. The
hand-off views in `views/` are those of this layout.

A transmit credit pacing change (`b6fa9d6`) made the bench's `credits` run
pass, with coverage and mutants passing on it, but the layout of its
netlist did not route at the notch corner (831 router violations,
`runs/pacing_layout.rst`). It is taken back in `a52be82`, so the credits
run's last step is again a listed miss.

Open, each with its record in `runs/`:
- **Outline.** The die is 479.52 x 239.76 um (114,969.7 um^2) against the
  goal of 110,600 um^2 and starts at 59.82% of the L. At the outline rule's
  469.80 um the router did not close at the notch corner in three layouts,
  and three floorplan changes there did not remove the crowding
  (`runs/notch_corner.rst`).
- **core_clk.** 447.8 ps of insertion and 81.1 ps of skew at SS
  on the ECO layout's extracted wires, against 380 ps and 60 ps. The trunk's
  segments gain 38 to 60 ps once routed, beyond what the tree stage
  estimates (`runs/clock_distribution.rst`, Trunk on extracted wires).
- **Sign-off slack and electrical checks**, as above; the sign-off clock
  check has not run to its end on a layout of the current flow.
- **Bench.** 32 of the bench's 33 items pass (runs of `a52be82`). In
  `credits`, data alone right after requests alone reaches 444.4 Gb/s in
  its first window, because the transmit credit pacing gives
  too few credits while the data class starts with credit in hand. While
  that run fails, coverage and mutants cannot judge the bench; on the bench
  of `74a3782` without that step they gave 99.25% of lines, 98.29% of
  branches, 27 of 30 and 15 of 20 mutants (`doc/test_plan.rst`).
- **Size.** 136,769 cells at synthesis against the plan's first estimate of
  80,000 placed cells, because the eight queues keep their head and staging
  entries in registers (`runs/first_synthesis.rst`); 201,419 after the
  ECO stage.
- Weaknesses found and not mended: at a core reset alone `tx_active` stays
  high for up to three `tx_clk` edges while the lane FIFO's core side is in
  reset; this floorplan routes with little room at the notch corner, so
  nearly equal netlists can differ by hundreds of router violations
  (`runs/pacing_layout.rst`); the flow's stage figures before the ECO stage
  include its own bound on the Gray pointer bits; hold at FF is repaired in
  a session with both corners loaded; the hand-off views' mean clock
  arrivals read some 40 ps below the ECO stage's report, of which the
  midpoint of early and late arrivals explains about 19 ps
  (`runs/handoff_views.rst`).

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty,
hold at FF, and rests on the abstract SRAM views, so it is an estimate. Run
names give the stage, the outline width and the commit of the build's
inputs (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload at x16, receive / transmit | at least 448 Gb/s | 448 / 448 in `workload`; 444.4 in the first window of data alone after requests alone | bench `workload`, `credits`, RTL of `a38f69a`, bench of `c2fb5f0` |
| Nak to first replayed frame | at most 12 core cycles | 12 | bench `replay` |
| Block's share of the credit round trip | at most 40 core cycles | 31.8 | bench `workload` |
| Coverage, lines / branches | 90% | not judged while `credits` fails; 99.25% / 98.30% with the pacing change | sign-off coverage, runs of `2523f5a` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | not judged while `credits` fails; 27 / 15 with the pacing change | sign-off mutants, runs of `2523f5a` |
| Die area | at most 110,600 um^2 | 114,969.7 um^2 | floorplan of `a52be82` |
| Start over the L | 62% or just above | 59.82% (62.30% at 469.80 um, which did not route) | floorplan of `a52be82` |
| Setup WNS at placement | at least -34 ps (5%) | -33.1 ps | place-479-a52be82 |
| Setup / hold WNS after the clock tree | at least 0 | +1.2 / +10.0 ps | cts-479-a52be82 |
| Setup / hold WNS at the routing stage, extracted | at least 0 | -69.0 / +4.4 ps | route-479-a52be82 |
| Setup / hold WNS after the ECO stage, extracted | at least 0 | -1.2 / +10.0 ps | eco-479-a52be82 |
| Sign-off setup / hold, all modes and corners | at least 0 | setup -7.6 ps at 8 endpoints, TNS -17.4 ps / hold +6.5 ps | signoff-479-a52be82 |
| Sign-off slew and load | the libraries' limits | pass | signoff-479-a52be82 |
| core_clk insertion / skew, extracted | 380 / 60 ps | 447.8 / 81.1 ps | eco-479-a52be82 |
| core_clk port registers off the mean by over 33.9 ps | none | 4 of 872 | eco-479-a52be82 |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 130.5 / 9.8 ps | eco-479-a52be82 |
| tx_clk insertion / skew | 380 / 60 ps | 290.7 / 30.5 ps | eco-479-a52be82 |
| Gray pointer skew / delay (64 buses), SS / FF | 100 / 500 ps | 50.4 / 166.1 ps; 37.7 / 82.4 ps | Gray report, route-479-a52be82 |
| Router DRC violations / unrouted nets | none | 0 / 0 | eco-479-a52be82 |
| Cells at synthesis / after the ECO stage | 160,000 (specification) | 136,769 / 201,419 | synthesis of `a38f69a`, eco-479-a52be82 |
| DRC, LVS, IR drop, power | sign-off limits | passed on eco-479-4a13d43, not run since | signoff-479-d66669b |

## Building

The build needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the
GDS merge, Verilator, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and `signoff`. Results go to `build/`. A stage is redone only
when the content of its inputs or its settings change, and `THREADS`
(8 by default) sets every tool's thread count.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench with mutants and coverage, the reset and scan simulations, synthesis, the flow through detailed routing, the early sign-off run, the project checks on the routed layout and both equivalence proofs |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make gds` | the flow, stage by stage from the saved database of the one before |
| `make handoff` | GDS, LEF with its check, Liberty and SPEF at SS and FF, netlists and each mode's constraints, from the ECO layout (`doc/integration.rst`, Hand-off views); `make handoff-views` copies LEF and Liberty to `views/` |
| `make clock-check`, `make gray-report`, `make floorplan-check`, `make route-check`, `make eco-check` | the project's own checks (`doc/test_plan.rst`) |
| `make signoff` | everything to GDS and the hand-off views, the whole sign-off run, then the project's checks |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | testbench, reference model, SRAM and clock-gate models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout flow (`layout.mk`, stage scripts in `flow/isl_link/`) |
| `scripts/` | checks, pictures, stage keys and records |
| `models/` | Murphi models of the link protocol and the transmit pipeline |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, design plan, integration notes, design review, test plan |
| `runs/` | run table and records |
| `views/` | LEF and Liberty views of the block, written by `make handoff-views` |
| `tools/` | tool include, synthesis script, hooks, versions |
