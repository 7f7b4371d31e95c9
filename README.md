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

Placement density of the ECO layout eco-479-d05da60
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

The RTL is that of `ddf37a2`, with these repairs since the freeze at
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
  queue's ceiling assumes at least half the link at x16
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
of `resets` fail on the RTL before the count's repair. The transmit rate
with the classes drawn at random is not shown closed (below).

This RTL is laid out at 479.52 um with the strip below the notch kept free
of cells (runs of `d05da60`, `runs/notch_mouth_layout.rst`; no GDS was
written). Without that strip the router stalled at the notch corner with
866 violations. The routing stage closes in one call of the router, and the
ECO stage, which now also balances the `core_clk` clusters on extracted
wires, leaves no router violation, hold at +8.9 ps and `core_clk` at 429.9
ps of insertion and 68.8 ps of skew (85.9 ps on the layout of `23b20e5`).
Setup after the ECO stage misses by 49.0 ps (TNS -30.3 ns), against +0.4 ps
on the layout of `23b20e5`, because this placement reads 57 ps worse at
the routing stage. Sign-off timing and electrical checks were started alone
on it (run signoff-479-d05da60) and had not ended when these figures were
written. Its functional-mode reports, read then, give setup at -44.9 ps at
SS, hold at +3.8 ps at FF, and slew and load within their limits; the
shift mode and the run's verdict were not read. The hand-off views in `views/`, their clock means in
`doc/integration.rst` and the sign-off timing of +3.3 ps
(signoff-479-23b20e5) are those of the layout of `23b20e5`, whose RTL lacks
the transmit reset count and the floor share.

Open, each with its record in `runs/`:
- **Setup.** -49.0 ps after the ECO stage (eco-479-d05da60), worst at the
  request queue's SRAM write data; the routing stage read -109.3 ps.
- **Transmit rate with the classes drawn at random.** In the committed
  bench every window of `credits` reaches the bar of 0.995 of the frame
  times full, but the windows of the classes drawn at random carry 446.7 to
  448.0 Gb/s in Verilator and 446.2 to 448.0 in the project's simulator, so
  448 Gb/s itself is not reached in every window. Over 20 seeds of the
  project's simulator one window of 200 fell to 0.994 (`+seed=14`), and the
  step failed on the RTL before the floor share at one seed of six only,
  while the fault's own report saw 0.9886 to 0.9946 in half its runs,
  which no fabric supply tried here reproduced (`runs/transmit_rate.rst`,
  `runs/bench_random_mix.rst`).
- **Outline.** The die is 479.52 x 239.76 um (114,969.7 um^2) against the
  goal of 110,600 um^2 and starts at 59.94% of the L. At the outline rule's
  469.80 um the router did not close at the notch corner in three layouts,
  and three floorplan changes there did not remove the crowding
  (`runs/notch_corner.rst`).
- **core_clk.** 429.9 ps of insertion and 68.8 ps of skew at SS on the ECO
  layout's extracted wires, against 380 ps and 60 ps; the routing stage
  reads 478.2 and 117.0 ps, since the tree stage balances on estimated
  wires (`runs/clock_distribution.rst`).
- **Whole sign-off run.** Not made on this layout (about three hours at
  this size). DRC, LVS, IR drop and power were last run on eco-479-4a13d43,
  and the sign-off clock check has not run to its end on a layout of the
  current flow.
- **Size.** 138,183 cells at synthesis against the plan's first estimate of
  80,000 placed cells, because the eight queues keep their head and staging
  entries in registers (`runs/first_synthesis.rst`); 204,402 after the
  ECO stage.
- **Bench time.** The twelve runs take 73 s together in Verilator (sign-off
  bench check with 4 jobs, machine shared), against the 40 s that the
  sign-off command asks for so that its gate and mutant simulations stay
  short; the check notes it and passes. The random class mix and the
  transmit resets added about a third.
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
  is taken out (`doc/model_check.rst`).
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
  `resets` (`runs/bench_random_mix.rst`).

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty,
hold at FF, and rests on the abstract SRAM views, so it is an estimate. Run
names give the stage, the outline width and the commit of the build's
inputs (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload at x16, receive / transmit | at least 448 Gb/s | 448 / 448 in `workload`; transmit 448.0 in the windows of one class, of data after requests and of the classes mixed by slots and by messages of `credits`, 446.7 to 448.0 in the ten windows of the classes drawn at random (0.997 to 1.000 of frame times full, bar 0.995) | bench `workload`, `credits` in Verilator, RTL of `ddf37a2` |
| Nak to first replayed frame | at most 12 core cycles | 12 | bench `replay` |
| Block's share of the credit round trip | at most 40 core cycles | 31.8 | bench `workload` |
| Coverage, lines / branches | 90% | 99.19% / 98.25% | sign-off coverage, RTL and bench of `ddf37a2` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 16 | sign-off mutants, same run |
| Die area | at most 110,600 um^2 | 114,969.7 um^2 | floorplan of `d05da60` |
| Start over the L | 62% or just above | 59.94% (62.30% at 469.80 um for the RTL of `a38f69a`, which did not route) | floorplan of `d05da60` |
| Setup WNS at placement | at least -34 ps (5%) | -17.3 ps | place-479-d05da60 |
| Setup / hold WNS after the clock tree | at least 0 | -36.2 / +10.0 ps | cts-479-d05da60 |
| Setup / hold WNS at the routing stage, extracted | at least 0 | -109.3 / +6.1 ps | route-479-d05da60 |
| Setup / hold WNS after the ECO stage, extracted | at least 0 | -49.0 / +8.9 ps | eco-479-d05da60 |
| Sign-off setup / hold, all modes and corners | at least 0 | functional mode only, run not ended: -44.9 / +3.8 ps; +3.3 / +7.3 ps on the layout of `23b20e5` | signoff-479-d05da60, signoff-479-23b20e5 |
| Sign-off slew and load | the libraries' limits | functional mode at SS and FF within the limits, run not ended; 13 of 13 on the layout of `23b20e5` | same runs |
| core_clk insertion / skew, extracted | 380 / 60 ps | 429.9 / 68.8 ps (routing stage 478.2 / 117.0) | eco-479-d05da60 |
| core_clk port registers off the mean by over 33.9 ps | none | none | eco-479-d05da60 |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 138.3 / 8.8 ps | eco-479-d05da60 |
| tx_clk insertion / skew | 380 / 60 ps | 300.6 / 23.2 ps | eco-479-d05da60 |
| Gray pointer skew / delay (64 buses), SS / FF | 100 / 500 ps | 34.2 / 155.9 ps; 16.0 / 77.4 ps | Gray report, route-479-d05da60 |
| Router DRC violations / unrouted nets | none | 0 / 0 | eco-479-d05da60 |
| Cells at synthesis / after the ECO stage | 160,000 (specification) | 138,183 / 204,402 | synthesis of `ddf37a2`, eco-479-d05da60 |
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
