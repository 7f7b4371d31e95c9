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

Placement density of the ECO layout eco-479-23b20e5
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

The RTL and the layout are those of `23b20e5`, with these repairs since the
freeze at `a38f69a`, each with a bench step that fails before it and a run
record:

- a restart of the far end in traffic no longer loses receive credits: the
  count loaded at the clear holds every slot freed up to it
  (`runs/restart_credits.rst`);
- a training ends only on an aligned frame that echoes the end's own
  training epoch, so two ends no longer leave on each other's stale frames
  and retrain for ever, and the restart, aligned, epoch and echo bits of a
  training frame count only when all 16 markers carry them, so one bit error
  cannot restart the link (*Interface specification*, Training, width and
  restart; message model in `doc/model_check.rst`;
  `runs/training_loop.rst`);
- the transmit credit pacing follows the share of the link left to each
  class and keeps granting while a queue reads from its SRAMs, so the link
  stays full for a fabric that answers a credit within two cycles
  (`runs/transmit_rate.rst`);
- `TX_FRAMES` and `REPLAYED_FRAMES` count a frame as new until it has
  reached the lanes, a disabled lane's core side is held in reset even with
  its clock stopped (`runs/frame_counts_and_lane_reset.rst`), a width written
  in the cycle that ends training is trained at, and a lane alignment
  attempt takes in lanes for half a marker period rounded down
  (`runs/alignment_window.rst`).

All twelve bench runs pass, and so do the sign-off coverage and mutant
checks (99.28% of lines, 98.35% of branches, 26 of 30 and 16 of 20
mutants). This RTL is laid out at 479.52 um (runs of `23b20e5`,
`runs/repairs_layout.rst`; no GDS was written for this record). The routing
stage routes in one call of the router with no violation, and after the ECO
stage setup reads +0.4 ps and hold +10.0 ps on extracted wires, with no
router violation. Sign-off timing and electrical checks were run alone on
it (run signoff-479-23b20e5): every setup, hold and electrical check
passes, with setup at +3.3 ps (a fabric input into a transmit ingress port
register, functional mode at SS) and hold at +7.3 ps at FF. The hand-off views in `views/` are those of this layout.

Open, each with its record in `runs/`:
- **Outline.** The die is 479.52 x 239.76 um (114,969.7 um^2) against the
  goal of 110,600 um^2 and starts at 59.97% of the L. At the outline rule's
  469.80 um the router did not close at the notch corner in three layouts,
  and three floorplan changes there did not remove the crowding
  (`runs/notch_corner.rst`).
- **core_clk.** 447.8 ps of insertion and 85.9 ps of skew at SS on the ECO
  layout's extracted wires, against 380 ps and 60 ps. The trunk's segments
  gain 38 to 60 ps once routed, beyond what the tree stage estimates
  (`runs/clock_distribution.rst`, Trunk on extracted wires).
- **Whole sign-off run.** Not made on this layout (about three hours at
  this size). DRC, LVS, IR drop and power were last run on eco-479-4a13d43,
  and the sign-off clock check has not run to its end on a layout of the
  current flow.
- **Size.** 138,410 cells at synthesis against the plan's first estimate of
  80,000 placed cells, because the eight queues keep their head and staging
  entries in registers (`runs/first_synthesis.rst`); 200,909 after the
  ECO stage.
- Weaknesses found and not mended: at a core reset alone `tx_active` stays
  high for up to three `tx_clk` edges while the lane FIFO's core side is in
  reset; this floorplan routes with little room at the notch corner, so
  nearly equal netlists can differ by hundreds of router violations
  (`runs/pacing_layout.rst`); the rounds of the classes drawn at random
  in `credits` fell below 0.995 of the frame times full in one run of 20
  seeds of the project's simulator on the RTL of `6be7532` (0.994 at
  `+seed=14`) and in none on the RTL before it, so the transmit shortfall
  with the classes mixed is not yet closed and the step catches it only at
  some seeds (`runs/transmit_rate.rst`, and `doc/test_plan.rst`, Known misses); the flow's
  stage figures before the ECO stage include its own bound on the Gray
  pointer bits; hold at FF is repaired in a session with both corners
  loaded; the hand-off views' mean clock arrivals read some 40 ps below the
  ECO stage's report, of which the midpoint of early and late arrivals
  explains about 19 ps (`runs/handoff_views.rst`); with the epoch rule the
  message model no longer finds a counterexample when the restart echo rule
  is taken out (`doc/model_check.rst`).
- Weaknesses of the repairs, found by reading and in the bench, not mended:
  the link's training frames can carry aligned = 1 for a few cycles after
  the receive reset of an active lane starts (`runs/training_bench.rst`); a
  frame that a transmit reset empties from the lane FIFOs stays counted in
  `TX_FRAMES`, and its replay counts as replayed (the transmit resets in
  traffic of `resets` fail on it, `doc/test_plan.rst`, Known misses); the
  restart credit count relies on no frame being accepted in the two cycles
  before a clear, which the restart's timing gives but no check holds
  (`runs/restart_credits.rst`); the stopped-lane step's check of a word on
  the first edge of a returning clock has not been seen to fail on any RTL,
  and `+seed` changes only the draws of the random class mix in `credits`
  and of the transmit resets in `resets` (`runs/bench_random_mix.rst`).

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty,
hold at FF, and rests on the abstract SRAM views, so it is an estimate. Run
names give the stage, the outline width and the commit of the build's
inputs (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload at x16, receive / transmit | at least 448 Gb/s | 448 / 448 in `workload`; transmit 448.0 in every window of `credits` but the classes mixed by messages, 447.6 (0.999 of frame times full, bar 0.995) | bench `workload`, `credits`, RTL of `23b20e5`, bench of `9ed13e2` |
| Nak to first replayed frame | at most 12 core cycles | 12 | bench `replay` |
| Block's share of the credit round trip | at most 40 core cycles | 31.8 | bench `workload` |
| Coverage, lines / branches | 90% | 99.28% / 98.35% | sign-off coverage, RTL of `23b20e5`, bench of `9ed13e2` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 16 | sign-off mutants, same runs |
| Die area | at most 110,600 um^2 | 114,969.7 um^2 | floorplan of `23b20e5` |
| Start over the L | 62% or just above | 59.97% (62.30% at 469.80 um for the RTL of `a38f69a`, which did not route) | floorplan of `23b20e5` |
| Setup WNS at placement | at least -34 ps (5%) | -14.9 ps | place-479-23b20e5 |
| Setup / hold WNS after the clock tree | at least 0 | -28.3 / +4.6 ps | cts-479-23b20e5 |
| Setup / hold WNS at the routing stage, extracted | at least 0 | -52.2 / +7.9 ps | route-479-23b20e5 |
| Setup / hold WNS after the ECO stage, extracted | at least 0 | +0.4 / +10.0 ps | eco-479-23b20e5 |
| Sign-off setup / hold, all modes and corners | at least 0 | +3.3 / +7.3 ps, every item passes | signoff-479-23b20e5 |
| Sign-off slew and load | the libraries' limits | pass, 13 of 13 | signoff-479-23b20e5 |
| core_clk insertion / skew, extracted | 380 / 60 ps | 447.8 / 85.9 ps | eco-479-23b20e5 |
| core_clk port registers off the mean by over 33.9 ps | none | 1 of 870 (offsets -27.0 to +35.4 ps) | eco-479-23b20e5 |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 135.3 / 8.7 ps | eco-479-23b20e5 |
| tx_clk insertion / skew | 380 / 60 ps | 300.7 / 45.8 ps | eco-479-23b20e5 |
| Gray pointer skew / delay (64 buses), SS / FF | 100 / 500 ps | 35.1 / 159.6 ps; 15.0 / 75.5 ps | Gray report, route-479-23b20e5 |
| Router DRC violations / unrouted nets | none | 0 / 0 | eco-479-23b20e5 |
| Cells at synthesis / after the ECO stage | 160,000 (specification) | 138,410 / 200,909 | synthesis of `23b20e5`, eco-479-23b20e5 |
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
