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

Placement density of run place-453-1baf226 (`make layout-picture`): the queue SRAMs in the west arm
and the south row, the replay group beside the empty notch in the north-east, the
lane pins on the south edge and the fabric pins on the west edge.

## Status

Not signed off. The RTL, testbench, constraints and flow are at full size;
the layout reaches the clock tree stage. Each figure below names the run
that made it, by stage, outline width and commit (records in `runs/`); the
latest build inputs are those of commit `1baf226`. Figures that rest on
the abstract SRAM models (timing, area, power of the macros) are estimates.

Closed:
- Specification, design plan, integration notes and design review table
  (`doc/`), with the Murphi models of the link protocol and the transmit
  pipeline (`doc/model_check.rst`, `make model`).
- Full-size RTL of every unit, and the self-checking testbench with its
  reference model; all 12 bench runs pass. The bench catches 23 of 30 drawn
  mutants, under the bar of 26 (`runs/mutants.rst`).
- Constraints for the functional and scan shift modes; the early sign-off run
  on the placed design passes.
- The L floorplan with macros, pins, power grid to M9, lane regions and 96 scan
  chains stitched by location; the floorplan and scan check passes.
- The synthesized netlist is proved equal to the RTL.

Open (each stands in `signoff/pending` where sign-off judges it):
- Timing. core_clk setup at placement (ideal clocks) misses by about 180 ps,
  against the 5% of the period (-34 ps) that placement must reach. The worst
  paths are the receive drain's one-cycle take loop, the transmit packer's
  grant and the transmit CRC's payload select (`runs/pipelining.rst`).
- Clock trees. core_clk insertion is 620 ps and skew 73 ps (limits 380 ps and
  60 ps); tx_clk, the receive lane clocks and reg_clk meet theirs
  (`runs/clock_trees.rst`). Setup after the tree is -275 ps.
- Routing. Global routing overflows in the band from x = 100 to 200 um, so
  CI stops after the clock tree stage, and detailed routing, GDS and the whole
  sign-off run have not run. For the same reason the Gray pointer report, the
  static IR drop, hold at FF after routing, DRC and LVS have no figures yet.
- Size. Synthesis gives 136,022 cells, above the 110,000 that one sign-off
  run of this kit fits on this machine, and cells and macros fill 66.6% of the
  L at the floorplan against the 62% start.
- Known weaknesses of the verification: seven mutant survivors
  (`runs/mutants.rst`); the bench cannot lose a training frame, so the
  1024-cycle link-up timer that recovers a lost last training frame is not
  driven; the bench cannot see a frame waiting in T3 and relies on a slow
  `tx_clk` to cause it; the rule that nothing taken after a restart's clear is
  lost has not been seen to fail on a bad design. In the protocol, a duplicate
  frame after a timeout replay is answered with a nak rather than dropped,
  which costs one more replay.
- Placed slack of a single unit moves by 20 to 100 ps between placements of
  nearly the same RTL, so unit figures were judged over two runs.
- Not built yet: the scan shift simulation through every chain, the
  four-state reset simulation, the clock insertion and skew check of the
  project's own and the SLVT share check (the flow uses LVT and RVT only).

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
| core_clk setup WNS at placement | at least -34 ps (5%) | -176.1 ps | place-453-1baf226 |
| Hold WNS at FF at placement | | -8.3 ps | place-453-1baf226 |
| Setup WNS after the clock tree | at least 0 | -274.8 ps | cts-453-1baf226 |
| Hold WNS at FF after the clock tree | at least 0 | +1.1 ps | cts-453-1baf226 |
| core_clk insertion / skew | 380 / 60 ps | 620.2 / 73.1 ps | cts-453-1baf226 |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 189.1 / 9.5 ps | cts-453-1baf226 |
| tx_clk insertion / skew | 380 / 60 ps | 368.7 / 17.7 ps | cts-453-1baf226 |
| reg_clk insertion / skew | 380 / 60 ps | 169.9 / 0.6 ps | cts-453-1baf226 |
| SLVT share of cells | at most 25% | 0% (LVT 7.0%, RVT 93.0% at synthesis) | place-453-1baf226 |
| Utilization over the L at the floorplan | 62% | 66.6% | place-453-1baf226 |
| Cells at synthesis / after placement | about 80,000 placed | 136,022 / 170,337 | place-453-1baf226 |
| Global routing overflow | none | 35% of the die over capacity | route-450-0f6cdd2 |
| Gray pointer skew / delay (64 buses) | 100 / 500 ps | not run | |
| Static IR drop per rail | at most 3% | not run | |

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
| `make ci` | the test command: bench, synthesis, layout as far as CI takes it, early sign-off, floorplan check, equivalence |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make synth` | synthesis of the RTL at the real clock |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | layout stages, each from the saved database of the one before |
| `make early` | `signoff run --early` on the placed layout |
| `make floorplan-check` | the placed layout against the floorplan and scan targets |
| `make equiv` | the synthesized netlist against the RTL |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | everything to GDS, then the whole sign-off run |

A stage is redone only when the content of its inputs or its settings change.
`THREADS` (8 by default) sets the thread count of every tool.
