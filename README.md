# Celadon-FMT

Celadon-FMT is the output formatter of a multi-stream video decoder chip. It
takes compressed reference blocks (8 x 4 samples of 10 bits, three modes with
partition shapes) from the decoders on a 128-bit AXI4-Stream, decodes one
block per cycle in 32 interpolation lanes, collects each 960-pixel strip in a
double-buffered tile-row buffer of eight SRAM macros, and sends the strip to
the output DMA as 4:2:2 v210 raster lines on a 512-bit AXI4-Stream. It is one
flat block, `celadon_fmt`, on ASAP7's seven-metal stack (M1 to M7) at
1.06 GHz (943 ps), with about 47,000 cells and ten SRAM macros.

![Routed layout, run route_r2](runs/route_r2.png)

The picture is the routed design of run `route_r2`: the eight buffer macros
along the north edge as four bank pairs, the two shape tables in the lane
array, the input stream on the west edge and the output stream on the east.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the
whole flow to GDS are in place. The second routed layout (run `route_r2`)
passes every timing, electrical and layout check of `signoff` in both modes
at SS, TT and FF, DRC and LVS included, and the project's own skew, SLVT,
idle-power, GDS-layer and scan checks. Static IR drop misses 3% on both
rails, and `runs/signoff.csv` is not recorded yet. Both stand in
`signoff/pending`. The RTL is not frozen yet, so the outline is still the
estimated one.

Figures come from commit `754fd40` for the RTL and placement, and from the
runs named in the last column; `runs/README.md` lists every run and its
scripts. Three SPEF names share one extraction, because the platform has a
single rule set, so the slow and fast corners differ only in their Liberty.

| Target (statement of work) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, `clk` at SS, 5% OCV | 943 ps, slack at least 0 | +1.5 ps | route_r2 | met |
| Hold at SS and FF | slack at least 0 | +30.0 ps at SS, +2.3 ps at FF | route_r2 | met |
| Shift mode, `scan_clk` | 5 ns | setup and hold met | route_r2 | met |
| Steering stage (stage 3) | about 510 ps of logic and wire | 564 ps after the 240 ps SRAM clock-to-output | place_r2 | see note |
| Input stream | 380 ps in, 380 ps out on TREADY | met; port-register skew 41.3 ps against 47.2 | route_r2 | met |
| Output stream | 470 ps out, 470 ps in on TREADY | met | route_r2 | met |
| Outline | 3:2 at 47% | 245.376 x 163.620 um; 47.3% placed, 50.4% routed with 11,724 hold buffers | route_r2 | estimated |
| Layers | M1 to M7, no shape on M8, M9, V7, V8 | none above M7 in the GDS | route_r2 | met |
| SLVT share | at most 32% of cells | 17.8% | route_r2 | met |
| Static IR drop | at most 3% per rail | VDD 3.67%, VSS 3.85% | route_r2 | open |
| Clock skew (flop and SRAM pins) | at most 80 ps | 74.3 ps at SS, 49.3 at TT, 41.1 at FF | route_r2 | met |
| Idle power | at most 15% of full load | 3.6% (1.378 of 38.057 mW, standard cells) | route_r2 | met |
| Slew, capacitance | Liberty limits | none over; worst 283 ps against 320 | route_r2 | met |
| DRC, LVS | kit deck, no class beyond a stock block's | pass | route_r2 | met |
| Lanes | 24 to 32 | 32 | bench | met |
| Sustained rate | at least lanes/32 blocks per cycle | 1000 blocks per 1000 cycles | bench | met |
| Strip turnaround | at most 14 cycles | 12 | bench | met |
| Cells | planned 50,000 (ceiling 100,000) | 47,190 synthesized (43,728 logic) | synth_lanes32 | met |
| Scan | 16 chains of equal length | 16 chains of 382 and 383 flops, shift simulation passes on the routed netlist | route_r2 | met |
| Bench, coverage, mutants, gate simulation | sign-off bars | 12 runs pass on RTL and netlists; 100% lines and branches; mutants 30 of 30 and 19 of 20 | route_r2 | met |

The steering stage uses 54 ps more than the plan's estimate and meets setup
by 1.5 ps after the clock tree. `runs/route_r1.rst` and `runs/route_r2.rst`
give the cause of each miss and its fix.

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
| `make backend` | clock tree, routing, fill, final views and GDS in `build/be` |
| `make signoff` | the whole build, `signoff run` on the final layout, and the reset and scan checks |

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
