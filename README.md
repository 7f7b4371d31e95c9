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

Placement density of the ECO layout eco-479-e88ca6d
(`make layout-picture PICTURE_DEF=build/isl_link/6_eco.def`): the RX queue bank
in the north arm beside the fabric edge, the TX queue units in the south row on
both sides of the centre, the replay group beside the empty notch, the lane
slices along the south edge and the fabric pins on the west edge.

## Status

**Not signed off.** No whole sign-off run has been made on a layout of the
current flow, and every target still missed is listed in `signoff/pending`
with its best figure and cause. `signoff` is the tool that signs the block
off; only its SIGNOFF PASS counts. The other tools and their versions are
in `tools/README.rst`. The figures below come from the commit `e88ca6d`
(layout, sign-off timing and electrical) and the bench of `797b56b`.

The RTL is that of `2a02158`, with these repairs since the freeze at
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
  class and keeps granting while a queue reads from its SRAMs, and the data
  queue's ceiling assumes a share of at least 10 slots in 6 cycles at x16
  and stays the usual one up to 24 slots while the queue reads from its
  SRAMs; the data queue has a keep register beside its SRAM read data, so
  that its reads follow each other and it streams the link's rate from its
  SRAMs after a burst of the other classes (`runs/transmit_rate.rst`);
- `TX_FRAMES` and `REPLAYED_FRAMES` count a frame as new until it has
  reached the lanes, and for each frame that a transmit reset keeps off the
  lanes one later replay goes uncounted (`runs/transmit_reset_counts.rst`);
  a disabled lane's core side is held in reset even with its clock stopped
  (`runs/frame_counts_and_lane_reset.rst`), a width written in the cycle
  that ends training is trained at, and a lane alignment attempt takes in
  lanes for half a marker period rounded down (`runs/alignment_window.rst`).

All twelve bench runs pass in Verilator and in the project's simulator,
and so do the sign-off coverage and mutant checks (99.19% of lines, 98.13%
of branches, 26 of 30 and 16 of 20 mutants). `credits` ends with three
rounds of bursts of single-slot messages over a backlog of data messages,
which fail at the default seed on the RTL before the keep register
(`6d9ebd9`) and pass on this RTL (lowest window 0.997 in Verilator). Over
40 seeds of the project's simulator one window of 240 in these rounds stays
under the bar (`+seed=5`, 0.994), against 84 before. With the classes drawn
at random the lowest window over the same 40 seeds is 0.998.

This RTL is laid out at 479.52 um with the strip below the notch kept free
of cells (runs `*-479-f9a10cb` to the routing stage, `runs/keep_register_layout.rst`).
The routing stage closes in one call of the router with no violation. The
ECO stage's repair rounds now price every net exactly, as its last
extraction and sign-off do, and aim 3 ps above 0, and a late fabric output
register takes its clock from above its leaf buffer. The stage leaves setup
at +3.3 ps, hold at +10.1 ps, no router violation, an empty electrical
report, and `core_clk` at 422.2 ps of insertion and 52.6 ps of skew
(eco-479-e88ca6d).

Sign-off timing and electrical checks were run alone on this layout (run
signoff-479-e88ca6d) and pass: setup and hold are met in both modes at every
corner (+3.6 ps of setup at SS and +6.2 ps of hold at FF), and no pin is over
the slew or load limits (worst slew 293.9 ps against 320 ps at SS). DRC, LVS,
IR drop, power and the clock check were not run on it, so the block is not
signed off. The GDS of this layout is written by `make gds` and `make
handoff`; the hand-off views in `views/` and the clock means in
`doc/integration.rst` are those of this layout (run handoff-479-e88ca6d).

Open, each with its record in `runs/`:
- **Transmit rate in bursts.** One window of 240 over 40 seeds of the
  project's simulator (`credits`, `+seed=5`, 0.994) stays under the bar of
  0.995 of the frame times full, and 448.0 Gb/s itself is not carried in
  every window (446.7 to 448.0 Gb/s in the burst rounds of the committed
  run in Verilator). A backlog of requests with bursts of the other classes
  is not in the bench; on a scratch copy it left 24 of 80 windows under the
  bar, since the request queue's ceiling has no floor share
  (`runs/transmit_rate.rst`).
- **Outline.** The die is 479.52 x 239.76 um (114,969.7 um^2) against the
  goal of 110,600 um^2 and starts at 60.18% of the L. At the outline rule's
  469.80 um the router did not close at the notch corner in three layouts,
  and three floorplan changes there did not remove the crowding
  (`runs/notch_corner.rst`).
- **core_clk insertion.** 422.2 ps at SS on the ECO layout's extracted
  wires, against 380 ps. Its skew, 52.6 ps there, meets the 60 ps, but the
  routing stage, which CI judges, reads 444.8 and 68.8 ps, since the tree
  stage balances on estimated wires (`runs/clock_distribution.rst`,
  `runs/keep_register_layout.rst`).
- **Setup before the ECO stage.** Placement reads -71.3 ps against the
  -34 ps that it must reach, the tree stage -35.8 ps and the routing stage,
  which CI judges, -150.2 ps at 15 head registers of the request and probe
  queues fed by unbuffered SRAM read data (`runs/keep_register_layout.rst`).
- **Whole sign-off run.** Not made on this layout (about three hours at
  this size). DRC, LVS, IR drop and power were last run on eco-479-4a13d43,
  and the sign-off clock check has not run to its end on a layout of the
  current flow.
- **Size.** 139,144 cells at synthesis against the plan's first estimate of
  80,000 placed cells, because the eight queues keep their head and staging
  entries in registers (`runs/first_synthesis.rst`); 203,388 after the
  ECO stage.
- **Bench time.** The twelve runs took 56 s together in Verilator in the
  last sign-off bench check (4 jobs), against the 40 s that the sign-off
  command asks for so that its gate and mutant simulations stay short; the
  check notes it and passes. The random class mix, the transmit resets and
  the burst rounds added most of the excess, and `credits` now ends about
  2 us of simulated time before the bench's watchdog of 40 us.
- Weaknesses found and not mended: at a core reset alone `tx_active` stays
  high for up to three `tx_clk` edges while the lane FIFO's core side is in
  reset; this floorplan routes with little room at the notch corner, so
  nearly equal netlists can differ by hundreds of router violations, and a
  change of 532 cells moved placement from -32.5 to -71.3 ps
  (`runs/pacing_layout.rst`, `runs/notch_mouth_layout.rst`,
  `runs/keep_register_layout.rst`); the flow's stage figures before the ECO
  stage include its own bound on the Gray pointer bits; hold at FF is
  repaired in a session with both corners loaded; the hand-off views' mean
  clock arrivals read some 40 ps below the ECO stage's report, of which the
  midpoint of early and late arrivals explains about 19 ps
  (`runs/handoff_views.rst`); with the epoch rule the message model no
  longer finds a counterexample when the restart echo rule is taken out
  (`doc/model_check.rst`); no project check fails on what the ECO stage's
  own electrical report lists; the flow's reading of the fabric output
  `fab_tx_credit_rsp[0]` was 33 ps below sign-off's on eco-479-f9a10cb
  (-6.3 against +26.7 ps), and the cause was not traced;
  the fabric credit registers are placed some 200 um from their pins, and
  only the ECO stage's clock move keeps the worst of them in time
  (`runs/keep_register_layout.rst`).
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
  draws of the random class mix and the bursts in `credits` and of the
  transmit resets in `resets` (`runs/bench_random_mix.rst`); `registers`
  failed on the RTL of `8e50c1f` when the data queue's spilled ceiling was
  capped at 24 rather than 23, because the far end was left naking an
  acknowledged frame on a quiet link, whose cause was not followed and which
  the present RTL, capped at 24 with the keep register, does not show; four
  mutants in control logic survive, among them the probe queue's test for
  the entry after the next held at 1 (`doc/test_plan.rst`, Known misses and
  Coverage).

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty,
hold at FF, and rests on the abstract SRAM views, so it is an estimate. Run
names give the stage, the outline width and the commit of the build's
inputs (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload at x16, receive / transmit | at least 448 Gb/s | 448 / 448 in `workload`; transmit 448.0 in the windows of one class, of data after requests and of the classes mixed by slots and by messages of `credits`, 447.6 to 448.0 in its ten windows of the classes drawn at random and 446.7 to 448.0 in its six of bursts over a data backlog (0.997 to 1.000 of frame times full, bar 0.995); over 40 seeds of the project's simulator 0.998 or more with the classes at random, and one burst window of 240 at 0.994 | bench `workload`, `credits` in Verilator, RTL of `2a02158`, bench of `797b56b` (`runs/transmit_rate.rst`) |
| Nak to first replayed frame | at most 12 core cycles | 12 | bench `replay` |
| Block's share of the credit round trip | at most 40 core cycles | 31.8 | bench `workload` |
| Coverage, lines / branches | 90% | 99.19% / 98.13% | sign-off coverage, RTL of `2a02158`, bench of `797b56b` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 16 | sign-off mutants, same run |
| Die area | at most 110,600 um^2 | 114,969.7 um^2 | floorplan of `f9a10cb` |
| Start over the L | 62% or just above | 60.18% (62.30% at 469.80 um for the RTL of `a38f69a`, which did not route) | floorplan of `f9a10cb` |
| Setup WNS at placement | at least -34 ps (5%) | -71.3 ps | place-479-f9a10cb |
| Setup / hold WNS after the clock tree | at least 0 | -35.8 / +10.0 ps | cts-479-f9a10cb |
| Setup / hold WNS at the routing stage, extracted | at least 0 | -150.2 / +7.9 ps | route-479-f9a10cb |
| Setup / hold WNS after the ECO stage, extracted | at least 0 | +3.3 / +10.1 ps | eco-479-e88ca6d |
| Sign-off setup / hold, all modes and corners | at least 0 | +3.6 / +6.2 ps (setup at SS and hold at FF, functional mode) | signoff-479-e88ca6d |
| Sign-off slew and load | the libraries' limits | pass, 13 of 13 items (worst slew 293.9 ps against 320 ps at SS, worst load 10.8 fF against 23.0 fF) | signoff-479-e88ca6d |
| core_clk insertion / skew, extracted | 380 / 60 ps | 422.2 / 52.6 ps (routing stage 444.8 / 68.8) | eco-479-e88ca6d |
| core_clk port registers off the mean by over 33.9 ps | none | none | eco-479-e88ca6d |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 136.5 / 8.6 ps | eco-479-e88ca6d |
| tx_clk insertion / skew | 380 / 60 ps | 300.1 / 39.2 ps | eco-479-e88ca6d |
| Gray pointer skew / delay (64 buses), SS / FF | 100 / 500 ps | 27.7 / 150.6 ps; 16.8 / 82.0 ps | Gray report, eco-479-e88ca6d |
| Router DRC violations / unrouted nets | none | 0 / 0 | eco-479-e88ca6d |
| Cells at synthesis / after the ECO stage | 160,000 (specification) | 139,144 / 203,388 | synthesis of `2a02158`, eco-479-e88ca6d |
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
