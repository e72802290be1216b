# Celadon-FMT

Celadon-FMT is the output formatter of a multi-stream video decoder chip. It
takes compressed reference blocks (8 x 4 samples of 10 bits, three modes with
partition shapes) from the decoders on a 128-bit AXI4-Stream, decodes one
block per cycle in 32 interpolation lanes, collects each 960-pixel strip in a
double-buffered tile-row buffer of eight SRAM macros, and sends the strip to
the output DMA as 4:2:2 v210 raster lines on a 512-bit AXI4-Stream. It is one
flat block, `celadon_fmt`, on ASAP7's seven-metal stack (M1 to M7) at
1.06 GHz (943 ps), with about 47,000 cells and ten SRAM macros.

![Routed layout, run full_r1](runs/full_r1.png)

The picture is the routed design of run `full_r1`: the eight buffer macros
along the north edge as four bank pairs, the two shape tables in the lane
array, the input stream on the west edge and the output stream on the east.

## Status

The block is **not signed off**. Run `full_r1`, a clean build of the whole
flow from this repository, ends with `SIGNOFF PASS celadon_fmt`: every
check of the sign-off command passes in both modes at SS, TT and FF, static
IR drop and DRC and LVS included. One of the project's own checks misses,
so `make signoff` still fails. The shape tables are clocked 2.8 ps ahead of
the earliest lane flop at SS but 4.8 ps after it at TT and 9.6 ps after it
at FF. The miss stands in `signoff/pending`, and `runs/full_r1.rst` gives
its cause and the next step.

The RTL is frozen at commit `dce6750`, its last change. From there on an
RTL change needs a reason from a report, a review or a failing test, given
in its commit. The outline was fixed at freeze as a 3:2 die of 245.376 x
163.620 um (40,148 um2), with a core of 241.056 x 159.300 um at 47.0%
utilization from the synthesized cells, their scan flops and the macros.
The floorplan stage sets it directly, and `signoff` holds the die's width
and height as goals.

The figures below come from run `full_r1` (commits `dd12000` and `98cd3fe`,
see its record) unless the last column names another run. `runs/README.md`
lists every run. The block is one flat level, so no flat timing across
levels is needed. Three SPEF names share one extraction, because the
platform has a single rule set, so the corners differ only in their Liberty.

| Target (statement of work) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, `clk` at SS, 5% OCV | 943 ps, slack at least 0 | +39.0 ps | full_r1 | met |
| Hold at SS and FF | slack at least 0 | +29.3 ps at SS, +5.4 ps at FF | full_r1 | met |
| Shift mode, `scan_clk`, at SS, TT and FF | 5 ns | setup +2,090 ps, hold +5.4 ps (FF) | full_r1 | met |
| Steering stage (stage 3) | about 510 ps of logic and wire | 564 ps after the 240 ps SRAM clock-to-output | place_r2 | see note |
| Shape tables clocked no later than the lane flops | every corner | 2.8 ps ahead at SS, 4.8 ps late at TT, 9.6 ps late at FF | full_r1 | open |
| Input stream | 380 ps in, 380 ps out on TREADY | met; port-register skew 19.8 ps against 47.2 | full_r1 | met |
| Output stream | 470 ps out, 470 ps in on TREADY | met | full_r1 | met |
| Outline | 3:2 at 47%, fixed at freeze | 245.376 x 163.620 um (40,148 um2), 47.0% at freeze, 50.2% routed | full_r1 | met |
| Layers | M1 to M7, no shape on M8, M9, V7, V8 | none above M7 in the GDS | full_r1 | met |
| SLVT share | at most 32% of cells | 17.6% | full_r1 | met |
| Static IR drop | at most 3% per rail | VDD 2.86%, VSS 2.71% | full_r1 | met |
| Clock skew (flop and SRAM pins) | at most 80 ps | 41.5 ps at SS | full_r1 | met |
| Idle power | at most 15% of full load | 3.3% | full_r1 | met |
| Slew, capacitance | Liberty limits | none over; worst 305 ps against 320 | full_r1 | met |
| DRC, LVS | kit deck, no class beyond a stock block's | pass | full_r1 | met |
| Lanes | 24 to 32 | 32 | full_r1 | met |
| Sustained rate | at least lanes/32 blocks per cycle | 1000 blocks per 1000 cycles | full_r1 | met |
| Strip turnaround | at most 14 cycles | 12 | full_r1 | met |
| Cells | planned 50,000 (ceiling 100,000) | 47,179 synthesized (43,728 logic), 62,041 placed | full_r1 | met |
| Scan | 16 chains of equal length | 16 chains of 382 and 383 flops, shift simulation passes on the routed netlist | full_r1 | met |
| Reset | no control output unknown after reset | four-state simulation passes at 1 and 8 cycles | full_r1 | met |
| Bench, coverage, mutants, gate simulation | sign-off bars | 12 runs pass on RTL and netlists; 100% of 310 lines and 173 branches; mutants 30 of 30 and 19 of 20 (the survivor is argued unobservable in `doc/verification.rst`) | full_r1 | met |

The steering stage uses 54 ps more than the plan's estimate at placement,
and setup still holds by 39 ps on the routed layout. The analysis of IR
drop adds the specification's 3 mW and 1 mW to the power that the SRAM
Liberty files already give the macros, so the macros draw 43.7 mW there
against the 26 mW that the specification names. `runs/ir_trials.rst` gives
the figures. The IR solver also drops a feed point that lies between grid
crossings without a message, so each bump is fed at a crossing.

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
| `make backend` | clock tree, routing, fill, timing ECO, final views and GDS in `build/be` |
| `make check-backend` | the project's layout checks on the final layout (see `doc/checks.rst`) |
| `make signoff` | the whole build, the layout checks, `signoff run` on the final layout, and the reset and scan checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Each stage is redone only when the content of its inputs changes, and runs
with a fixed thread count (`THREADS`, 4 by default).

## Documents

- `doc/specification.rst`: function, pipeline, memories, clocking, floorplan and budgets
- `doc/interface.rst`: ports, configuration state, collisions and reset, for verification
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/verification.rst`: reference model, vectors and bench runs
- `doc/checks.rst`: the project's own checks
- `runs/`: run table and records

