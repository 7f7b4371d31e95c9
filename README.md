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

Placement density of the ECO layout eco-479-492debd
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

The RTL is that of `8e50c1f`, with these repairs since the freeze at
`a38f69a`, each with a bench step and a run record:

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
  class and keeps granting while a queue reads from its SRAMs, the data
  queue's ceiling assumes at least half the link at x16, and while the data
  queue reads from its SRAMs its ceiling stays the usual one up to 23 slots
  (`runs/transmit_rate.rst`);
- `TX_FRAMES` and `REPLAYED_FRAMES` count a frame as new until it has
  reached the lanes, and for each frame that a transmit reset keeps off the
  lanes one later replay goes uncounted (`runs/transmit_reset_counts.rst`);
  a disabled lane's core side is held in reset even with its clock stopped
  (`runs/frame_counts_and_lane_reset.rst`), a width written in the cycle
  that ends training is trained at, and a lane alignment attempt takes in
  lanes for half a marker period rounded down (`runs/alignment_window.rst`).

All twelve bench runs pass in Verilator and in the project's simulator,
and so do the sign-off coverage and mutant checks (99.19% of lines, 98.25%
of branches, 26 of 30 and 16 of 20 mutants). The transmit resets in traffic
of `resets` fail on the RTL before the count's repair. With the classes
drawn at random, every window of `credits` reaches 0.995 of the frame times
full over 40 seeds of the project's simulator and 8 of Verilator (lowest
0.996), where the RTL before the data queue's cap fell to 0.993 at one seed
of the 40.

This RTL is laid out at 479.52 um with the strip below the notch kept free
of cells, and the flow's setup repairs may now spend up to 10% of cell area
for 1% of the period (runs of `492debd`, `runs/repair_price_layout.rst`).
The routing stage closes in one call of the router with no violation, and
the ECO stage leaves setup at -9.0 ps (TNS -37.8 ps at 27 endpoints of the
transmit queues and CRC stage), hold at +10.1 ps, no router violation and
`core_clk` at 428.9 ps of insertion and 56.2 ps of skew.

Sign-off timing and electrical checks were run alone on this layout (run
signoff-479-492debd). Setup and hold are met in both modes at every corner
(+0.5 ps of setup at SS, +7.3 ps of hold at FF), but nine pins exceed the
slew limit at SS (354 ps against 320 ps at the worst), so the block is not
signed off. DRC, LVS, IR drop, power and the clock check were not run on
it. The GDS of this layout is written by `make gds` and `make handoff`; the
hand-off views in `views/` and the clock means in `doc/integration.rst` are
those of this layout (run handoff-479-492debd).

Open, each with its record in `runs/`:
- **Slew.** Nine pins over the 320 ps slew limit at SS in sign-off
  (signoff-479-492debd), the worst two at 354 ps on one 143 um net of an
  inverter chain. The ECO stage's repair had counted no pin over a limit,
  and its own electrical report shows them (`runs/repair_price_layout.rst`).
- **Setup in the flow's reading.** -9.0 ps after the ECO stage
  (eco-479-492debd), TNS -37.8 ps at 27 endpoints, worst at a data queue
  slot register behind its spare count, and -66.5 ps at the routing stage,
  which CI judges. The stage's last repair rounds changed nothing. Sign-off,
  which extracts the wires itself, reads +0.5 ps at SS on the same layout
  (signoff-479-492debd).
- **Transmit rate with the classes drawn at random.** Every window reaches
  the bar of 0.995 of the frame times full in the seeds run (lowest 0.996,
  one frame time above it), but 448.0 Gb/s itself is not carried in every
  window: the committed run gives 447.1 to 448.0 Gb/s in Verilator. That
  run at its default seed passes on the RTL before the repair too, where the
  step failed only at `+seed=17` of 40 in the project's simulator, and the
  fault report's windows of 0.9886 to 0.9946 were not reproduced with any
  fabric supply tried (`runs/transmit_rate.rst`, `runs/bench_random_mix.rst`).
- **Outline.** The die is 479.52 x 239.76 um (114,969.7 um^2) against the
  goal of 110,600 um^2 and starts at 59.94% of the L. At the outline rule's
  469.80 um the router did not close at the notch corner in three layouts,
  and three floorplan changes there did not remove the crowding
  (`runs/notch_corner.rst`).
- **core_clk insertion.** 428.9 ps at SS on the ECO layout's extracted
  wires, against 380 ps. Its skew, 56.2 ps there, meets the 60 ps, but the
  routing stage, which CI judges, reads 468.8 and 96.1 ps, since the tree
  stage balances on estimated wires (`runs/clock_distribution.rst`,
  `runs/repair_price_layout.rst`).
- **Whole sign-off run.** Not made on this layout (about three hours at
  this size). DRC, LVS, IR drop and power were last run on eco-479-4a13d43,
  and the sign-off clock check has not run to its end on a layout of the
  current flow.
- **Size.** 138,612 cells at synthesis against the plan's first estimate of
  80,000 placed cells, because the eight queues keep their head and staging
  entries in registers (`runs/first_synthesis.rst`); 206,613 after the
  ECO stage.
- **Bench time.** The twelve runs took 44 s together in Verilator in the
  last sign-off bench check (4 jobs) and 73 s in the one before on a busier
  machine, against the 40 s that the sign-off command asks for so that its
  gate and mutant simulations stay short; the check notes it and passes.
  The random class mix and the transmit resets added about a third.
- Weaknesses found and not mended: at a core reset alone `tx_active` stays
  high for up to three `tx_clk` edges while the lane FIFO's core side is in
  reset; this floorplan routes with little room at the notch corner, so
  nearly equal netlists can differ by hundreds of router violations
  (`runs/pacing_layout.rst`, `runs/notch_mouth_layout.rst`); the flow's
  stage figures before the ECO stage include its own bound on the Gray
  pointer bits; hold at FF is repaired in a session with both corners
  loaded; the hand-off views' mean clock arrivals read some 40 ps below the
  ECO stage's report, of which the midpoint of early and late arrivals
  explains about 19 ps (`runs/handoff_views.rst`); with the epoch rule the
  message model no longer finds a counterexample when the restart echo rule
  is taken out (`doc/model_check.rst`); no project check fails on the
  slew misses that the ECO stage's own electrical report shows; a small change of the flow's settings moves this layout's setup
  by tens of ps (`runs/repair_price_layout.rst`).
- Weaknesses of the repairs, found by reading and in the bench, not mended:
  the link's training frames can carry aligned = 1 for a few cycles after
  the receive reset of an active lane starts (`runs/training_bench.rst`);
  the transmit reset count leaves out the next replayed frames rather than
  the lost ones, so only the totals hold when a replay starts before the
  first lost frame, `TX_FRAMES` counts a frame a few ns before it reaches
  the lanes, the bench step runs at x16 only, and no frame cut by a reset
  was seen (`runs/transmit_reset_counts.rst`); the restart credit count
  relies on no frame being accepted in the two cycles before a clear, which
  the restart's timing gives but no check holds (`runs/restart_credits.rst`);
  the stopped-lane step's check of a word on the first edge of a returning
  clock has not been seen to fail on any RTL, and `+seed` changes only the
  draws of the random class mix in `credits` and of the transmit resets in
  `resets` (`runs/bench_random_mix.rst`); `registers` failed when the
  data queue's spilled ceiling was capped at 24 rather than 23, because the
  far end was left naking an acknowledged frame on a quiet link and
  `NAKS_IGNORED` rose during its write check, whose cause was not followed
  (`doc/test_plan.rst`, Known misses).

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty,
hold at FF, and rests on the abstract SRAM views, so it is an estimate. Run
names give the stage, the outline width and the commit of the build's
inputs (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload at x16, receive / transmit | at least 448 Gb/s | 448 / 448 in `workload`; transmit 448.0 in the windows of one class, of data after requests and of the classes mixed by slots and by messages of `credits`, 447.1 to 448.0 in the ten windows of the classes drawn at random (0.998 to 1.000 of frame times full, bar 0.995), and 0.996 or more over 40 seeds of the project's simulator and 8 of Verilator | bench `workload`, `credits` in Verilator, RTL of `8e50c1f` (`runs/transmit_rate.rst`) |
| Nak to first replayed frame | at most 12 core cycles | 12 | bench `replay` |
| Block's share of the credit round trip | at most 40 core cycles | 31.8 | bench `workload` |
| Coverage, lines / branches | 90% | 99.19% / 98.25% | sign-off coverage, RTL and bench of `8e50c1f` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 16 | sign-off mutants, same run |
| Die area | at most 110,600 um^2 | 114,969.7 um^2 | floorplan of `492debd` |
| Start over the L | 62% or just above | 59.94% (62.30% at 469.80 um for the RTL of `a38f69a`, which did not route) | floorplan of `492debd` |
| Setup WNS at placement | at least -34 ps (5%) | -32.5 ps | place-479-492debd |
| Setup / hold WNS after the clock tree | at least 0 | -19.9 / +10.0 ps | cts-479-492debd |
| Setup / hold WNS at the routing stage, extracted | at least 0 | -66.5 / +2.4 ps | route-479-492debd |
| Setup / hold WNS after the ECO stage, extracted | at least 0 | -9.0 / +10.1 ps | eco-479-492debd |
| Sign-off setup / hold, all modes and corners | at least 0 | +0.5 / +7.3 ps (setup at SS and hold at FF, functional mode) | signoff-479-492debd |
| Sign-off slew and load | the libraries' limits | 11 of 13 items: nine pins over the slew limit at SS in both modes (354 ps against 320 ps at the worst); load within the limits | signoff-479-492debd |
| core_clk insertion / skew, extracted | 380 / 60 ps | 428.9 / 56.2 ps (routing stage 468.8 / 96.1) | eco-479-492debd |
| core_clk port registers off the mean by over 33.9 ps | none | none | eco-479-492debd |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 133.0 / 10.2 ps | eco-479-492debd |
| tx_clk insertion / skew | 380 / 60 ps | 297.1 / 33.0 ps | eco-479-492debd |
| Gray pointer skew / delay (64 buses), SS / FF | 100 / 500 ps | 25.1 / 156.4 ps; 15.5 / 78.7 ps | Gray report, route-479-492debd |
| Router DRC violations / unrouted nets | none | 0 / 0 | eco-479-492debd |
| Cells at synthesis / after the ECO stage | 160,000 (specification) | 138,612 / 206,613 | synthesis of `8e50c1f`, eco-479-492debd |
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
