Release 1.2 (release12_r2)
==========================

Release 1.2 re-implements release 1.1's function from one RTL tree, with a
clock gate in front of every SRAM, the clock tree rebuilt towards the
specification's insertion budget, power recovered after routing, and hold
repaired at FF in a stage of its own. This run follows release12_r1
(``runs/release12_r1.rst``), which was not signed off; the changes between
them are in ``runs/tree_1_2.rst`` (leaf clusters and trim window) and
``runs/dev_1_2.rst`` (recovery and hold stage trials).

The run
-------

A clean clone of commit ``5bd68da`` ran
``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` from an empty build
folder. While its power recovery ran, and before its hold stage started,
the clone was moved to commit ``83eb2b9``, which changes only
``flow/pnr/hold.tcl`` (the launching register of a short path may move to
RVT, and the buffer step routes only the changed nets) and a record. No
stage before the hold stage reads that file, so every earlier stage ran on
inputs that both commits share. The move followed run release12_e, a clean
build of the same flow up to the hold stage, whose hold check stopped the
build (``runs/dev_1_2.rst``). ``make signoff`` took 189 minutes, with a
second build running beside it for most of that time, and exited with
status 2 because one project check failed (the insertion bound below).
Then ``signoff run signoff/celadon_fmt_1_2.toml --release -j 7 --out
build/signoff_1_2_release`` ran on the same folder.

Stages
------

=====================  ============================================================
Stage                  Result
=====================  ============================================================
Floorplan              685 pins placed from ``celadon_fmt_pins.def``
Tree                   clusters of up to 40 flops within 80 um, 71 BUFx8 leaf
                       buffers, 365 trim buffers (estimate: 254.1 to 285.3 ps
                       from the mux at SS, as trial t18)
Tree repair            824 hold buffers; setup +9.9 ps, hold +3.5 ps (estimate)
Global route           no overflow; 6 hold buffers; setup +5.3 ps, hold +5.7 ps
Timing ECO             extracted: setup +17.1 ps, hold -11.4 ps; hold repaired,
                       362 nets changed and every signal net routed again
Power recovery         9,260 cells changed; routed result kept: SS setup +11.5 ps,
                       SS hold +11.9 ps, FF hold 3.2 ps, no pin over its slew or
                       capacitance limit at SS
Hold                   one data-path cell and ten launching registers moved to
                       RVT, no wire changed: FF hold 8.00 ps, SS setup 11.48 ps,
                       in both modes
=====================  ============================================================

Sign-off
--------

``make signoff`` ended with the project's checks and ``signoff run``:

::

  PASS: no shape above M7 in build/be/final.gds (20521624 shapes on 38 layers)
  FAIL: insertion 316.5 ps from the clock mux output at SS exceeds 300 ps (u_front/stage_data[96]$_DFF_P_/CLK)
  PASS: skew 43.5 ps at TT, limit 80 ps, insertion 209.2 to 252.8 ps
  PASS: skew 46.2 ps at FF, limit 80 ps, insertion 173.3 to 219.5 ps
  PASS: SLVT is 3.7% of cells, limit 32%
  PASS: utilization 47.7%, target 47%
  PASS: every cell serves the function
  IDLE POWER PASS: idle power is 2.1% of full load, limit 15%
  PASS  goals        13 of 13 items passed, 0 s
  PASS  faults       3 of 3 items passed, 28 s
  SIGNOFF PASS celadon_fmt_1_2: 30 passed; not applicable: antenna, rebuilt, levels, record
  RESET XCHECK PASS: no unknown control output after a reset of 1 or 8 cycles
  SCAN SHIFT PASS: 16 chains of 384 to 385 flops in build/be/scan_netlist.v

Every check of ``signoff`` passed, the release's goals among them:
``power_mw`` 66.354 mW (at most 69), ``setup_slack_ns`` 0.011483 (at least
0.010), ``hold_slack_ns`` 0.008 (at least 0.0044), the die's width and
height, and the frozen ports, pins, pin order and outline against release
1.1's start DEF. The views were read back, each Liberty model within 5 ps
of the flat netlist at SS and FF. At SS the skew was 43.3 ps, and the
insertion from the ``clk`` pin (346.0 ps) met its 380 ps. The insertion
from the mux (316.5 ps) missed its 300 ps and stands in ``tb/pending``.

The ``--release`` run ended with every check passing, the 13 fault entries
among them, and the record of ``runs/signoff.csv`` matching::

  PASS  goals        13 of 13 items passed, 0 s
  PASS  faults       13 of 13 items passed, 779 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS celadon_fmt_1_2: 31 passed; not applicable: antenna, rebuilt, levels

The fault ``upsized_clock_buffers``, judged at release 1.1's 35.15 mW, read
33.091 mW on the clean copy and failed on the faulted one with
``IDLE POWER FAIL: full-load standard-cell power is 38.363 mW, limit 35.1
mW``.

Timing and layout
-----------------

==============================  ==========================  ==========================
Figure                          Release 1.2, release12_r1   Release 1.2, release12_r2
==============================  ==========================  ==========================
Setup at SS (func)              +23.9 ps                    +11.5 ps
Hold at SS, FF (func)           +15.0, +2.6 ps              +11.9, +8.0 ps
Setup at SS (shift)             +2,200 ps                   +2,230 ps
Port-register skew at SS        19.2 ps                     22.0 ps
Steering stage at SS            +132.3 ps                   +133.4 ps
Clock-pin slew at TT            31.4 ps                     57.7 ps
IR drop, VDD and VSS            2.68%, 2.61%                2.66%, 2.61%
Utilization (project check)     47.8%                       47.7%
SLVT share                      6.0%                        3.7%
Cells placed                    48,952                      49,101
Wire length (sign-off)          366,023 um                  367,555 um
==============================  ==========================  ==========================

Setup at SS is worst on ``u_reset_tree/reset_leaf[0]`` to the enable of a
writer unit-gate copy. The clock-pin slew at TT rose to 57.7 ps, 2.3 ps
inside its 60 ps limit, at ``u_front/stage_data[96]``, the latest sink, on
a leaf cluster of the larger size; the tree stage's estimate had read
44.5 ps for the worst pin (trial t18).

Clock tree
----------

======================================  ===========================  ===========================
Figure                                  Release 1.1                  Release 1.2, release12_r2
======================================  ===========================  ===========================
Clock pin to mux output, SS             98.4 ps                      29.5 ps
Insertion from the mux, SS              353.5 to 405.8 ps            273.2 to 316.5 ps
Insertion from the mux, TT              258.4 to 306.2 ps            209.2 to 252.8 ps
Insertion from the mux, FF              203.6 to 250.5 ps            173.3 to 219.5 ps
Insertion from the ``clk`` pin, SS      451.9 to 504.2 ps            302.7 to 346.0 ps
Skew at SS, TT, FF                      52.3, 47.8, 46.9 ps          43.3, 43.5, 46.2 ps
Levels, maximum and median              19 and 11                    11 and 8
Tree buffers                            233 BUFx12f, 527 BUFx8       440 BUFx12f, 71 BUFx8,
                                                                     4 BUFx24
Trim buffers (BUFx2)                    724                          365
Gates                                   9 unit ICGx2, 16 leaf        16 unit ICGx4 and 3 ICGx8DC
                                        ICGx1                        (copies), 32 leaf ICGx4,
                                                                     10 SRAM ICGx4
Clock group, full load at TT            6.079 mW                     4.913 mW
======================================  ===========================  ===========================

The insertion by sink class, split into tree, gates, trim and wire, is in
``runs/release12_r2/clock_tree_SS.txt`` (and ``_TT``, ``_FF``). The latest
sinks at SS are the front end's flops (316.5 ps: 263.0 ps of tree, 40.4 ps
of gates, 13.0 ps of wire, no trim), which the tree stage's M7 estimate had
read at 284.0 ps. The picture of the tree's wires is
``runs/release12_r2_clock.png``.

Power
-----

The idle-power check's full-load window at TT, in mW
(``runs/release11_before/idle_power_TT.txt``,
``runs/release12_r1/idle_power_TT.txt``,
``runs/release12_r2/idle_power_TT.txt``):

===============================  ===========  ============  ============  =========
Group                            Release 1.1  release12_r1  release12_r2  Bound
===============================  ===========  ============  ============  =========
Clock                            6.079        5.476         4.913         5.0
Sequential                       11.280       11.195        11.165
Combinational                    17.791       17.212        17.013
Standard cells                   35.150       33.883        33.091        33.4
SRAMs (Liberty, in the window)   21.382       18.012        18.012
Idle, share of full load         2.2%         2.1%          2.1%          15%
===============================  ===========  ============  ============  =========

By unit, against release 1.1: the clock saving is in the top level's tree
(5.934 to 4.634 mW), with 724 trim buffers become 365, and 527 BUFx8 leaf
buffers become 71 (tree buffers 4.148 mW and trim buffers 0.504 mW in the
window); the combinational saving is in the units that the recovery
touched (the lanes 9.888 to 9.433 mW, the writer 2.948 to 2.795 mW); the
SRAM saving is the shape tables' alone (5.967 to 2.596 mW in the front
end), from the clock gate in each SRAM wrapper.

In sign-off's power check on ``test=workload`` (TT) the total fell from
70.32 mW (release 1.1) and 66.89 mW (release12_r1) to 66.35 mW: standard
cells 25.23 mW (clock cells 3.77 mW) and the SRAMs' Liberty power 15.13 mW
(``runs/release12_r2/signoff_power_units.txt``), plus the specification's
26 mW for the ten macros.

Leakage at TT and SS (``runs/release12_r2/leakage.txt``):

=============  ===============  ===============
Corner         Standard cells   SRAMs
=============  ===============  ===============
TT, 1.1        0.124 mW         1.289 mW
TT, 1.2        0.053 mW         1.289 mW
SS, 1.1        0.867 mW         1.289 mW
SS, 1.2        0.459 mW         1.289 mW
=============  ===============  ===============

Power recovery
--------------

The guard band is 13 ps: the 10 ps setup goal, an analysis shift of 0
(this stage's SS analysis matched sign-off's 13,995 func endpoints of
release 1.1 within 0.001 ps once the SPEF is read ahead of the
constraints) and 3 ps for rerouting. The rerouted wires then cost up to
10.79 ps against the prediction on one endpoint, and the check step held
setup to the goal on the routed extraction (+11.5 ps). Paths to or from an
SRAM or a port, the clock tree, hold cells and registers were left out.
While cells changed, slew was held to 288 ps, 10% inside the cells' 320 ps
limit at SS.

The size step examined 42,882 cells, of which 10,050 could change, and
changed 9,260 (``runs/release12_r2/recover.rpt``): 453 downsizes, 1,118
downsizes with a move from SLVT to LVT, and 7,689 moves from SLVT to LVT
alone, each move measured at TT to save power. With the timer's default
activity at TT the design fell from 50.503 to 48.449 mW, 1.956 mW of it
combinational. After every signal net was routed again, SS setup was
+11.5 ps, SS hold +11.9 ps and FF hold 3.2 ps, with no pin over its slew or
capacitance limit at SS, so the routed result was kept.

Hold stage
----------

The stage timed FF alone on the recovery's extraction: hold 3.16 ps on
writer data registers that drive the ``wd_in`` pins of the fourth bank
pair through one RVT inverter, and on paths between lane registers.
It moved one data-path cell (``u_buffer/place3771``) and ten launching
registers from LVT to RVT (``runs/release12_r2/hold_changes.tsv``), which
changes no shape or wire, and its checks, one session a corner and mode,
read (``runs/release12_r2/hold_check.tsv``):

======  ======  =============  ============
Mode    Corner  Setup (ps)     Hold (ps)
======  ======  =============  ============
func    SS      11.48          11.89
func    FF      216.49         8.00
shift   SS      2,230.36       11.89
shift   FF      2,521.89       8.00
======  ======  =============  ============

Sign-off read the same 11.5 ps of setup and 8.0 ps of FF hold.

Router markers
--------------

``drt::check_drc`` on the final database read back alone gives 152
markers (97 end-of-line keep-out, 24 metal spacing, 17 corner spacing, 14
end-of-line spacing), where the router reported none when it wrote the
database (``runs/release12_r2/drc_markers.txt``). Every one of them lies
within 0.4 um of a line ``x`` or ``y = (k + 1/2) x 3.99 um``: 3.99 um is
seven of the router's 0.57 um GCells, the size of its work tiles, and these
lines are the tiles' edges in its offset iterations. The same band shifted
by 1.3 um in ``x`` and 1.7 um in ``y`` holds 26 of the 152. On release12_r1's
``12_detail_route.odb``, written straight after a routing that reported no
violation, the read-back check gave 173 markers, all in the same band. The
markers therefore sit on the seams between the router's work tiles, where
shapes that two tiles committed were not checked together before its final
count; this was read from the marker positions, not from the router's
code. Sign-off's routing check (0 violations, 0 shorts) and its DRC deck
(258 rules) pass on the same layout.

What failed or went unchecked
-----------------------------

- The insertion bound from the mux is missed (316.5 ps against 300 ps) and
  stands in ``tb/pending``.
- The run is not one run of a single commit. It started at ``5bd68da`` and
  was moved to ``83eb2b9`` before the hold stage, when release12_e showed
  that the hold stage of ``5bd68da`` would stop the build.
- The clock-pin slew at TT is 57.7 ps, 2.3 ps inside its limit.
- The hold stage's buffer step, with its routing of the changed nets
  alone, did not run in this build. On a copy of release12_e's database
  its router stopped on DRT-1231 and it fell back to routing every net
  (``runs/dev_1_2.rst``).
