# Celadon-FMT

Celadon-FMT is the output formatter of a multi-stream video decoder chip. It
takes compressed reference blocks (8 x 4 samples of 10 bits, three modes with
partition shapes) from the decoders on a 128-bit AXI4-Stream, decodes one
block per cycle in 32 interpolation lanes, collects each 960-pixel strip in a
double-buffered tile-row buffer of eight SRAM macros, and sends the strip to
the output DMA as 4:2:2 v210 raster lines on a 512-bit AXI4-Stream. It is one
flat block, `celadon_fmt`, on ASAP7's seven-metal stack (M1 to M7) at
1.06 GHz (943 ps), with about 47,000 cells and ten SRAM macros.

![Placed layout, run place_r2](runs/place_r2.png)

The picture is the placed design of run `place_r2`: the eight buffer macros
along the north edge as four bank pairs, the two shape tables in the lane
array, the input stream on the west edge and the output stream on the east.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the flow
through scan stitching and detailed placement are in place, and placed timing
closes at SS. Clock tree, routing, GDS, IR drop, power and the full sign-off
run are open. The RTL is not frozen yet, so the outline is still estimated.

Figures below come from commit `754fd40` (RTL and flow) with the runs named in
the last column; `runs/README.md` lists every run.

| Target (statement of work) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock `clk` | 943 ps at SS, 5% OCV, 28 ps setup uncertainty | placed WNS +41.4 ps, TNS 0 (ideal clocks) | place_r2 | placed only |
| Steering stage (stage 3) | about 510 ps of logic and wire | 564 ps after a 240 ps SRAM clock-to-output, slack +88 ps at ideal clocks | place_r2 | see note |
| Hold at SS and FF | 8 ps uncertainty | not run (no clock tree yet) | | open |
| Input stream | 380 ps in, 380 ps out on TREADY | constrained; met at placement | place_r2 | placed only |
| Output stream | 470 ps out, 470 ps in on TREADY | constrained; met at placement | place_r2 | placed only |
| Outline | 3:2 at 47% | 245.376 x 163.620 um, 47.3% after placement | place_r2 | estimated |
| Layers | M1 to M7, no shape on M8, M9, V7, V8 | platform check passes; no GDS yet | stack | open |
| SLVT share | at most 32% of cells | 27.7% at synthesis | synth_lanes32 | synthesis only |
| Static IR drop | at most 3% per rail | not run | | open |
| Clock skew | at most 80 ps | not run | | open |
| Idle power | at most 15% of full load | not run | | open |
| Lanes | 24 to 32 | 32 | bench | met |
| Sustained rate | at least lanes/32 blocks per cycle | 1000 blocks per 1000 cycles | bench | met |
| Strip turnaround | at most 14 cycles | 12 | bench | met |
| Cells | planned 50,000 (ceiling 100,000) | 47,190 at synthesis | synth_lanes32 | met |
| Scan | 16 chains of equal length | 16 chains of 382 and 383 flops, shift simulation passes | place_r2 | placed only |
| Bench, coverage, mutants | sign-off bars | 12 runs pass; 100% lines and branches; mutants 30 of 30 and 19 of 20 | function | met |

The steering stage uses 54 ps more than the plan's estimate. Its slack at
ideal clocks is +88 ps, so it holds while the shape tables are clocked no
later than the lane flops and skew against it stays under that figure.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. The seven-metal platform is made at build time from the
installed kit by `flow/platform/reduce_stack.tcl`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test, the stack check, the bench with coverage and
mutants through `signoff`, the four-state reset check, synthesis and the
OpenROAD stages through detailed placement, the floorplan and scan check, the
scan shift simulation and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make platform` | seven-metal platform under `build/platform` |
| `make synth` | synthesis, `build/synth/celadon_fmt.v` |
| `make dplace` | floorplan, scan, grid, placement, stitching, repair, detailed placement in `build/pnr` |
| `make vectors` | reference model self-test and test vectors in `tests/cases` |
| `make function` | `signoff` lock, design, bench, coverage, mutants |
| `make reset-check`, `make scan-check`, `make check-floorplan` | project checks (see `doc/checks.rst`) |
| `make early` | constraints and taps in every mode on the placed database |

Each stage is redone only when the content of its inputs changes, and runs
with a fixed thread count (`THREADS`, 4 by default).

## Documents

- `doc/specification.rst`: function, pipeline, memories, clocking, floorplan and budgets
- `doc/interface.rst`: ports, configuration state, collisions and reset, for verification
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/verification.rst`: reference model, vectors and bench runs
- `doc/checks.rst`: the project's own checks
- `runs/`: run table and records

The block is one flat level, so no flat timing across levels is needed.
