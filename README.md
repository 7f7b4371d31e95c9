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

Not signed off. The RTL, testbench, constraints and flow are at full size.
The layout reaches the clock tree stage in CI; detailed routing has run on an
earlier floorplan, but global routing overflows on the current one. Each
figure below names the run that made it, by stage, outline width and commit
(records in `runs/`). The latest placement is of commit `d3d436b`, and the
clock tree, routing, mutant and coverage figures are of commit `7139a10`.
Figures that rest on the abstract SRAM models (timing, area, power of the
macros) are estimates.

Closed:
- Specification, design plan, integration notes and design review table
  (`doc/`), with the Murphi models of the link protocol and the transmit
  pipeline (`doc/model_check.rst`, `make model`).
- Full-size RTL of every unit, and the self-checking testbench with its
  reference model; all 12 bench runs pass, one class alone included.
  Coverage is above 90% of lines and branches.
- Constraints for the functional and scan shift modes; the early sign-off run
  passes on the placed design.
- The L floorplan with macros, pins, power grid to M9, lane regions and 96 scan
  chains stitched by location; the floorplan and scan check passes.
- Project checks in CI: the stage gate after placement and the clock tree
  (unmatched constraints, unconstrained endpoints, supplies, listed slack),
  the four-state reset simulation, the scan shift simulation through every
  chain, the clock insertion and skew check, the Gray pointer report and the
  SLVT share. Each has bad cases that must fail (`doc/test_plan.rst`).
- The synthesized netlist is proved equal to the RTL.
- The sign-off mutant check catches 27 of 30 mutants over all modules and 14
  of 20 in control logic (run record *Mutants*).

Open (each stands in `signoff/pending`):
- Timing. Placed setup WNS is -23.3 ps, within the -34 ps that placement
  must reach, with the last misses at the drain's class limit and the
  response queue's SRAM count (`runs/placed_slack.rst`). The rx_clk to
  core_clk deskew crossings meet their 500 ps bound with 53.8 ps or more, and
  the scan shift mode has no placed miss. After the clock tree it is
  -156.8 ps on the earlier commit `7139a10`; the clock tree stage has not run
  since.
- Clock trees. core_clk insertion 523.7 ps and skew 75.8 ps, tx_clk insertion
  416.6 ps, against 380 ps and 60 ps (`runs/clock_trees.rst`).
- Gray pointers. The receive write pointer bus of lane 10 has 180.8 ps of skew
  against 100 ps; the other 63 buses meet both bounds.
- Routing. With the RX queues beside the fabric edge, global routing overflows
  at 8,489 places. With the earlier queue sides the design routed with no
  DRC violation and no unrouted net (`runs/routing.rst`), so routing left CI
  again. GDS, the whole sign-off run, static IR drop and hold after routing
  have no figures on the current floorplan.
- Size. Synthesis gives 136,099 cells, above the 110,000 that one
  sign-off run of this kit fits on this machine.
- Known weaknesses of the verification: with the data-alone step placed right
  after the requests-alone step, a scratch bench saw the transmit side fill
  only 198 of 207 frames (`doc/test_plan.rst`, Known misses); the bench
  cannot lose a training frame, so the 1024-cycle link-up timer is not
  driven; the clock and Gray figures before routing rest on estimated wires;
  per-unit slack moves by 20 to 100 ps between placements.
- Not done: RTL freeze, GDS, the whole sign-off run.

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
| Coverage, lines / branches | 90% | 99.2% / 98.1% | sign-off coverage, bench of 7c746ae |
| Mutants caught | 26 of 30 | 27 | sign-off mutants, bench of 7c746ae |
| core_clk setup WNS at placement | at least -34 ps (5%) | -23.3 ps | place-479-b314230 |
| Setup WNS after the clock tree | at least 0 | -156.8 ps | cts-479-7139a10 |
| Hold WNS at FF after the clock tree | at least 0 | +3.4 ps | cts-479-7139a10 |
| core_clk insertion / skew | 380 / 60 ps | 523.7 / 75.8 ps | clock check, cts-479-7139a10 |
| rx_clk_i insertion / skew, worst lane | 380 / 60 ps | 167.2 / 7.2 ps | clock check, cts-479-7139a10 |
| tx_clk insertion / skew | 380 / 60 ps | 416.6 / 35.4 ps | clock check, cts-479-7139a10 |
| Gray pointer skew / delay (64 buses) | 100 / 500 ps | 180.8 (lane 10 rx write) / under 500 ps | Gray report, cts-479-7139a10 |
| SLVT share of cells | at most 25% | 0% | place-479-7139a10 |
| Utilization over the L at the floorplan | 62% | 59.5% (61.7% after placement) | place-479-d793ec3 |
| Cells at synthesis / after placement / after the clock tree | about 80,000 placed | 136,099 / 171,931 / 194,513 | place-479-d793ec3, cts-479-7139a10 |
| Global routing overflow | none | 8,489 places | route-479-2885c83 |
| Router DRC violations | none | 0 (earlier queue sides) | route-479-fecd196 |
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
| `make ci` | the test command: bench with mutants, reset simulation, synthesis, placement, clock trees, early sign-off, the project checks and equivalence, in parallel lanes |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make synth` | synthesis of the RTL at the real clock |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | layout stages, each from the saved database of the one before |
| `make early` | `signoff run --early` on the placed layout |
| `make floorplan-check` | the placed layout against the floorplan and scan targets |
| `make place-check`, `make cts-check`, `make route-check` | the stage gate |
| `make clock-check`, `make gray-report`, `make slvt-check` | clock trees, Gray pointer buses, threshold voltage share |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make equiv` | the synthesized netlist against the RTL |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | everything to GDS, then the whole sign-off run |

A stage is redone only when the content of its inputs or its settings change.
`THREADS` (8 by default) sets the thread count of every tool.
