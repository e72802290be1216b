Celadon-FMT integration
=======================

Celadon-FMT (``celadon_fmt``) is the output formatter of the video decoder
chip. It takes compressed reference blocks from the decoders' reference
writers on a 128-bit AXI4-Stream and sends 4:2:2 v210 raster lines to the
output DMA on a 512-bit AXI4-Stream. It runs on one functional clock,
``clk``, at 1.06 GHz (943 ps), and you place it as one flat hard macro on the
seven-metal ASAP7 stack. It holds ten SRAM macros and no hardened partition.
The function is given in the specification and the behaviour at the ports in
the interface description.

This guide covers release 1.2. It has the function and the behaviour at the
ports of release 1.1, and release 1.1's outline and pins, so it drops into
the chip's floorplan in release 1.1's place. It is built again from the RTL
in ``rtl/``, with the clock tree built to its insertion budget and the power
recovered. Release 1.0 (commit ``5bac376``, run release_r3) and release 1.1
(commit ``0404d16``, run release11_r1) each build from their own commit with
``make signoff``. This guide gives release 1.2's methods, paths and
bounds, and every figure in it that was measured on an earlier layout says
so.

``make signoff`` builds release 1.2 from ``rtl/`` to GDS in ``build/be`` and
judges it. It runs, in order, the project's layout checks (``make
check-backend``), the sign-off command on
``signoff/celadon_fmt_1_2.toml`` (output in ``build/signoff_1_2``), the
four-state reset simulation, the scan shift simulation on the final
netlist, the read-back of the views (``make readback``) and the completion
reports (``make reports``). The routed database passes a power-recovery
stage before the views are written. The hand-off views are these:

==============  ==================================================================
View            Path
==============  ==================================================================
Database        ``build/be/final.odb``
Layout          ``build/be/final.gds``
Abstract        ``build/be/final.lef``
Timing model    ``build/be/celadon_fmt_SS.lib``, ``build/be/celadon_fmt_TT.lib``,
                ``build/be/celadon_fmt_FF.lib``
Netlist         ``build/be/final.v``
Parasitics      ``build/be/final_SS.spef``, ``build/be/final_TT.spef``,
                ``build/be/final_FF.spef``
Constraints     ``build/be/celadon_fmt_func.sdc``, ``build/be/celadon_fmt_shift.sdc``
==============  ==================================================================

``make platform`` builds the seven-metal platform from the installed kit
with ``flow/platform/reduce_stack.tcl``. It removes M8, M9, V7, V8 and V9
and keeps Pad, whose extraction rules move to level 8. Place and route run
on a view of that platform without Pad, because OpenROAD's detailed router
fails with a routing layer directly above M7, and the finish stage reads
the routed block back onto the platform. Release 1.2's views, built at
``49206d3``, come from that platform; those of its first layout, built at
``83eb2b9``, come from the earlier script, which removed Pad as well. No
shape lies above M7 in either.

Read back from the DEF, ``final.odb`` is flat, and the dividers in its
instance and net names are escaped (``u_output\/_6217_``), as
``link_design`` names a flat netlist, so that OpenROAD loads the SPEF
files with it. ``final.v`` and the SPEF files name the same objects, and
STA prints them unescaped.

The netlist leaves out fill, decap and tap cells. The platform has one set
of extraction rules, so the three SPEF files hold the same extraction under
three names, and the corners differ only in their Liberty. Each timing model
covers the functional mode at one corner. It is written without a driving
cell on the inputs, because your own cells drive the ports.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make readback`` reads every view back with the tool that consumes it and
writes the logs under ``build/be/readback``. OpenROAD reads the abstract on
the technology LEF, each timing model, and the netlist with its corner's
SPEF (SS and FF in the func mode, TT in the shift mode). KLayout reads the
GDS and lists its layers. The read-back reports the following:

- The abstract's size, its pins on each edge and the shapes of ``VDD`` and
  ``VSS``. The abstract is one macro of 245.376 x 163.620 um with release
  1.1's 685 signal pins (132 on the west edge, 517 on the east edge and 36
  on the south edge) and the two supply pins on M7.
- Each Liberty model's pins and arcs. Every output has an early and a late
  clock-to-output arc, and the clock carries the block's insertion as
  ``min_clock_tree_path`` and ``max_clock_tree_path``.
- The SPEF's drivers without a load. They are the ignored input
  ``s_axis_tlast`` and the read-data pins of bits 127 to 120 of the eight
  buffer macros, which nothing reads (65 drivers in release 1.1).
- The GDS's top cell, its extent and its layers. The GDS has one top cell,
  ``celadon_fmt``, and no shape above M7. The SRAM macros are present only
  as their LEF outlines, since the kit ships no layout for them.

Limits of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing model starts as OpenSTA's extracted model of one corner
(``write_timing_model``). On release 1.0's layout that model read
port-to-register slack up to 43 ps better for setup and 253 ps better for
hold than the block's own timing. ``flow/pnr/timing_model_derated.tcl``
therefore times every arc again in the same session, on the netlist with
SPEF and the functional SDC, and writes the result into the model, one
corner a session. The differences seen on release 1.0's layout had these
causes:

=============================  ==================================================  ==============================================
Cause                          Where it shows (SS)                                 Fix
=============================  ==================================================  ==============================================
The extractor sets every       Every port group. A model written with and          Every check and clock-to-output delay is timed
``set_timing_derate`` aside,   without the derates is the same file.               again with the derates and written into its
so the 5% variation and the                                                        arc.
SRAM derates are lost.
Each output keeps only its     ``s_axis_tready`` hold. The model kept the latest   Each output gets a second clock-to-output arc
latest arrival, which then     path, which runs from the reset tree, in place of   with the earliest derated arrival. It carries
also serves hold.              the earliest, which runs from the ``ready`` flop    ``sdf_cond : "early"``, because OpenSTA merges
                               of the input register.                              two arcs between the same pins that no
                                                                                   condition tells apart.
The extractor times the        Every output, about 2 ps per fF of the SDC load,    Each clock-to-output table is moved so that
outputs with the SDC load      so setup read pessimistic and hold optimistic.      it reads the flat arrival at the SDC load,
still on the SPEF nets, and                                                        and only its slope is kept.
its load table then adds
that load again.
The extractor times the        Input setup read up to 6 ps optimistic.             Setup is timed with the SDC's driver
inputs from an edge without                                                        (``BUFx4_ASAP7_75t_L``) on every data input.
slew, so the first cell                                                            Hold stays timed from the sharp edge.
switches early.
=============================  ==================================================  ==============================================

Two margins remain, both on the safe side and both measured by the read-back
below. Your driver adds its own delay into an input pin on top of the
block's driver, which the setup arcs already count, so input setup reads
pessimistic by that delay, most at ``m_axis_tready`` (13.8 ps at SS in
release 1.1). Input hold is timed from the sharp edge, so it reads about
3 ps pessimistic.

The read-back holds each model, instantiated alone with the same port
delays, loads, drivers and uncertainty, against the flat netlist with SPEF
(``make readback``, step ``model``). The flat analysis takes the early
arrival at the reference register for every hold check and the late
arrival for every setup check, of inputs and outputs alike, and the
read-back moves the port delays by the same times. Your drivers keep the 5%
variation there, as in the flat analysis, and the model's arcs are timed as
written. ``make readback`` sets ``MODEL_BOUND_PS`` to 5, so the step fails
if any group reads more than 5 ps more optimistic than the flat analysis.
On release 1.1's layout (run release11_r1) the worst slacks were as
follows (ps, a negative difference is pessimistic):

======================  ======  ==========  ===========  ============  ==========  ===========  ============
Port group              Corner  Flat setup  Model setup  Model less    Flat hold   Model hold   Model less
                                                         flat                                   flat
======================  ======  ==========  ===========  ============  ==========  ===========  ============
Input stream inputs     SS      84.6        77.2         -7.5          15.3        12.1         -3.2
``s_axis_tready``       SS      158.7       158.8        0.0           125.8       126.0        0.2
Output stream outputs   SS      111.1       111.1        0.0           91.8        92.0         0.2
``m_axis_tready``       SS      46.4        32.6         -13.8         18.4        15.0         -3.5
Input stream inputs     FF      280.0       278.5        -1.5          7.5         4.0          -3.5
``s_axis_tready``       FF      326.7       324.4        -2.4          53.4        55.6         2.2
Output stream outputs   FF      274.9       272.6        -2.4          47.9        50.1         2.2
``m_axis_tready``       FF      230.5       225.3        -5.2          8.7         6.0          -2.6
======================  ======  ==========  ===========  ============  ==========  ===========  ============

The models carry the block's variation and SRAM derates in their arcs, so
do not derate the ``celadon_fmt`` cell again in your analysis (for example
``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on its
library cell). Your tool must keep both clock-to-output arcs of an output,
and it takes the later one for setup and the earlier one for hold. OpenSTA
does so.

Outline and pins
----------------

The die is 245.376 x 163.620 um (40,148 um2), with its origin at the
south-west corner. The core lies 2.16 um inside the die edge on every side
and measures 241.056 x 159.300 um. The eight buffer macros stand in a row
along the north edge, and the two shape tables sit in the middle of the
south band (the specification, section Floorplan).

The outline and every pin are release 1.1's. They stand in
``flow/pnr/celadon_fmt_pins.def``, release 1.1's die, rows and pins as
written by ``scripts/write_start_def.tcl``. The floorplan copies each pin's
shapes, layer and status from that file, and it stops when the file's die,
core or set of ports differs from the netlist. Sign-off's frozen check holds
the ports, pins, pin order and outline of release 1.2 to the same file.

The pins stand on three edges, each group in the region below, and the
abstract holds each pin's exact position.

===============  ==================================================  =====  ====================================  =====
Group            Ports                                               Edge   Region (um)                           Layer
===============  ==================================================  =====  ====================================  =====
Input stream     ``s_axis_tdata[127:0]``, ``s_axis_tuser``,          west   y from 75.6 to 161.46, beside the     M4
                 ``s_axis_tlast``, ``s_axis_tvalid``,                       buffer row
                 ``s_axis_tready``
Output stream    ``m_axis_tdata[511:0]``, ``m_axis_tuser[1:0]``,     east   y from 2.16 to 73.6, below the        M4
                 ``m_axis_tlast``, ``m_axis_tvalid``,                       buffer row
                 ``m_axis_tready``
Clocks, reset    ``clk``, ``scan_clk``, ``rst_n``, ``scan_en``       south  x from 118.688 to 126.688, at the     M5
and scan enable                                                             core's centre
Scan chain i     ``scan_in[i]``, ``scan_out[i]``                     south  within 2 um of the chain's centre     M5
                                                                            (see Scan chains)
Supply           ``VDD``, ``VSS``                                    top    straps over the whole core            M7
===============  ==================================================  =====  ====================================  =====

The north edge has no pins. Data flows from west to east, so place the
reference writers' end of the input stream to the west and route the output
stream from the east edge towards the DMA.

Power straps and bumps
----------------------

The block's supply pins are its M7 straps. They run north to south over the
whole core height, one VSS and one VDD strap side by side in every pitch.
They stop at the core edge, so the block takes its supply only from bumps
over it and not from chip wiring at its edge.

=====  =====  ==========  ==========  ========  ================
Net    Layer  Width (um)  Pitch (um)  Straps    Share of tracks
=====  =====  ==========  ==========  ========  ================
VDD    M7     0.544       7.68        32        17.5% for both
VSS    M7     0.544       7.68        32        nets (limit 20%)
=====  =====  ==========  ==========  ========  ================

Below them the grid has M6 straps of 0.288 um every 5.76 um, M5 straps of
0.216 um every 2.7 um (every 1.35 um over the macros) and M1 and M2
followpins. The specification, section Power grid, gives their derivation.

The IR check assumes the package bump lattice below, 50 um in both
directions from the die's south-west corner:

=====  ============================================  =====
Net    Bump sites (um)                               Bumps
=====  ============================================  =====
VDD    (25 + 50i, 25 + 50j), i = 0 to 4, j = 0 to 2  15
VSS    (50i, 50j), i = 0 to 4, j = 0 to 3            20
=====  ============================================  =====

Each bump feeds the nearest M7 strap of its net, at that strap's crossing
with the nearest M6 strap of the net, which lies within 3 um of the bump.
``make power-sources`` writes these feed points into
``signoff/power_sources.toml``. The last VSS column stands at x = 200 um,
45.4 um from the east edge over the north-east bank pair, and the grid over
the macro row is sized for that corner.

Sign-off's IR check holds the static drop to 3% per rail with these feed
points. In release 1.1 (run release11_r1) it was 2.76% (19.3 mV) on VDD and
2.58% (18.0 mV) on VSS, both at buffer macros. The drop is an estimate and
rests on the following:

- Each rail is ideal at the 35 bump sites above. Any drop in the package,
  the bumps or the chip's own supply adds to the block's, so your budget
  must leave the block its 3%.
- The cells draw the power of the sustained workload at the typical corner
  (see Power).
- The macros draw the power of their typical Liberty plus 3 mW for each
  256 x 128 macro and 1 mW for each 128 x 64 macro.

If your bumps over the block lie elsewhere or further apart, the result does
not hold, and the sign-off IR check must be run again with your feed points.

Routing over the block
----------------------

No chip routing may cross the block. It uses every layer from M1 to M7,
which is the whole stack, and its GDS holds no shape above M7. The finish
stage widens the abstract's obstructions on every layer to the whole
outline, including the strip of about 2 um below the north edge that holds
no shape of the block, and the read-back notes any layer whose obstruction
stops short of the outline.

Clocks
------

``clk`` (943 ps) is the functional and at-speed capture clock. ``scan_clk``
(5 ns, 200 MHz) runs only in scan shift, and you hold it low at every other
time. Both enter the clock mux at the root (instance ``u_clock_mux``, a
``fmt_clock_mux`` wrapper), which passes ``scan_clk`` while ``scan_en`` is
high and ``clk`` while it is low. ``scan_en`` is also the test enable of
every clock gate. It must be low in functional operation, and it may change
only while both clocks are stopped.

The clock mux stands beside the ``clk`` pin on the south edge and drives a
BUFx24, which feeds a BUFx24 trunk buffer at the centre of each third of the
core. The trunk drives the unit gates (front end, four lane quarters, tile
writer, two buffer halves and plane merger) and, through a buffer of their
own and a tree below it, the few ungated root flops. The tile writer's and the plane merger's unit gates are copied for
each group of their leaf gates. Every gate is an ICGx4, except that these
two gates and their copies become ICGx8DC where they drive more than three
loads. Each SRAM has a gate of its own beside its clock pin, enabled by the
macro's chip enable. The tree below the gates is built from BUFx4, BUFx8 and
BUFx12f cells on M4 to M7 (the specification, section Clock tree).

The tree is balanced over every flop and SRAM clock pin. The project's skew
check holds the spread to 80 ps at SS, TT and FF, and sign-off holds the
port registers in the func mode within 47.2 ps (5% of the period) of their
mean arrival.

Clock insertion
~~~~~~~~~~~~~~~

At SS the latest flop or SRAM clock pin may be at most 300 ps after the
clock mux output and at most 380 ps after the ``clk`` pin.
``scripts/check_skew.tcl`` judges both bounds at SS in ``make
check-backend`` and reports the insertion at TT and FF. Release 1.1 took
353.5 to 405.8 ps from the mux output at SS and 504.2 ps from the pin, and
its layout fails both bounds.

Read release 1.2's insertion at each corner in
``build/be/reports/clock_tree_SS.txt``, ``clock_tree_TT.txt`` and
``clock_tree_FF.txt``. Each gives the delay from the ``clk`` pin to the
mux output, the earliest and latest arrival of every sink class, and the
range from the mux output and from the pin. Each timing model also carries
the insertion of its corner as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``.

The port budgets count from the mean arrival of the clock at the block's
registers, not from the ``clk`` pin. Balance the chip tree so that the
reference writers' and the DMA's interface flops see the clock when the
block's registers do. Your tree must therefore reach the ``clk`` pin earlier
than those flops by the block's insertion, so give your tree tool the pin as
a sink with that delay. The insertion differs between corners, so the
balance is exact at one corner only, and the difference at the others counts
against the port budgets.

Modes and constraints
---------------------

The block has two timing modes, each with its own constraints view. Both
carry 5% variation on cells and nets and the SRAM derates of the
specification, section Budgets.

=====  ================================  ==============================================  ===================================  ============================
Mode   Clock                             Case analysis                                   Constraints                          Timing views
=====  ================================  ==============================================  ===================================  ============================
func   ``clk``, 943 ps, uncertainty      ``scan_en`` = 0                                 ``build/be/celadon_fmt_func.sdc``    timing models at SS, TT and
       28 ps for setup and 8 ps for                                                                                           FF, or netlist and SPEF
       hold
shift  ``scan_clk``, 5 ns, the same      ``u_clock_mux/u_mux/B2`` and                    ``build/be/celadon_fmt_shift.sdc``   netlist and SPEF only
       uncertainty                       ``u_clock_mux/u_select_inv/A`` = 1, so the
                                         mux passes ``scan_clk``, and ``scan_en`` free
=====  ================================  ==============================================  ===================================  ============================

The shift mode leaves ``scan_en`` free rather than holding it at 1, because
an ASAP7 clock gate whose test enable is held at 1 passes no clock edge in
OpenSTA, and every shift path behind a gate would go untimed. At-speed
capture pulses ``clk`` with ``scan_en`` low, so the func mode covers it. The
timing models are written from the func mode only, so time the shift mode at
the chip level on the netlist and SPEF. The flow's own constraints
(``flow/constraints/celadon_fmt.sdc``) hold both clocks at once for place and
route and are not meant for chip timing.

Port budgets
------------

Every delay below counts from the mean arrival of the block's clock at its
registers, which each constraints view names as a reference register clock
pin. The block's analysis drives every input with a BUFx4_ASAP7_75t_L and
loads ``s_axis_tready`` with 4 fF and every other output with 10 fF.

=============================================  =====  =========  ==================  ===================
Ports                                          Mode   Direction  Outside delay (ps)  Other end
                                                                 max / min
=============================================  =====  =========  ==================  ===================
``s_axis_tdata``, ``s_axis_tuser``,            func   in         380 / 0             reference writers,
``s_axis_tlast``, ``s_axis_tvalid``                                                  adjacent
``s_axis_tready``                              func   out        380 / 0             reference writers
``m_axis_tdata``, ``m_axis_tuser``,            func   out        470 / 0             output DMA, across
``m_axis_tlast``, ``m_axis_tvalid``                                                  the die
``m_axis_tready``                              func   in         470 / 0             output DMA
``rst_n``, ``scan_en``, ``scan_in``,           func   in         470 / 0             reset and test logic
``scan_clk``
``scan_out``                                   func   out        470 / 0             test logic
every other port, ``clk`` included             shift  in, out    2000 / 0            tester, against
                                                                                     ``scan_clk``
=============================================  =====  =========  ==================  ===================

Every port is registered at the edge, so no combinational path crosses the
block. ``s_axis_tready`` comes from a flop and does not depend on
``s_axis_tvalid``, ``m_axis_tready`` reaches flops only, and
``m_axis_tvalid`` does not wait for ``m_axis_tready``. The budgets assume
the following of the other ends:

- The writers launch the input stream from flops on ``clk``, and their
  clock-to-output and wire fit in 380 ps. They capture ``s_axis_tready``
  with at most 380 ps of wire and setup.
- The DMA captures the output stream with at most 470 ps of wire and setup,
  and its ``m_axis_tready`` arrives within 470 ps.
- With a minimum of 0 ps, the block repairs its own hold for an input that
  changes at the edge, and its outputs change no earlier than the edge. The
  writers and the DMA therefore need hold margin only for their own clock's
  skew to the block's registers.

Sign-off times both streams against these budgets at every corner. The
read-back's flat step prints the worst slack of each port group
(``build/be/readback/flat_SS.log`` and ``flat_FF.log``).

The budgets also assume the traffic of the specification. The writers send
every strip as 360 blocks in block order, pad a narrower frame to whole
strips and send reserved bits as zero, and ``s_axis_tlast`` is ignored. The
first beat of a strip leaves within 14 cycles of the strip's last block only
under the condition that the interface description gives (section Output
stream). The input takes one block a cycle only while the DMA keeps up, as
that description defines it (section Input stream).

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, so drive it from a flop
on ``clk`` within the 470 ps budget, both to assert it and to release it.
The minimum assertion is one ``clk`` cycle, that is, one rising edge that
samples ``rst_n`` low. ``clk`` must run throughout, and ``scan_en`` must be
low. The interface description, section Reset, gives the exact behaviour,
with ``E0`` the first edge that samples ``rst_n`` low and ``E1`` the first
later edge that samples it high.

=====================================  ==============================================
Cycles                                 Ports
=====================================  ==============================================
handshake on ``E0``                    the beat is discarded with every block, beat
                                       and partial strip in flight
from the cycle after ``E0`` to the     ``s_axis_tready``, ``m_axis_tvalid``,
cycle after ``E1 + 2``                 ``m_axis_tuser`` and ``m_axis_tlast`` are low,
                                       so no transfer completes, and
                                       ``m_axis_tdata`` is not defined
the cycle after ``E1 + 3``             ``s_axis_tready`` is high, so the first
                                       transfer after reset completes at ``E1 + 4``
after that                             ``m_axis_tvalid`` stays low until a new strip
                                       is complete
=====================================  ==============================================

A writer that offers a beat in the first cycle after reset keeps it valid
until ``s_axis_tready`` rises, and the beat is then taken at ``E1 + 4``. The
control outputs are known from the cycle after ``E0`` even when the block
starts from an unknown state at power-up. Reset sets S and T to 1, makes
table A active and empties the buffer, and it keeps the contents of the shape
tables.

Configuration before the first frame
------------------------------------

After power-up and after every reset, the decoders must send configuration
commands before the first block. A command is one input beat with ``s_axis_tuser``
high and its opcode in ``s_axis_tdata[3:0]``, and it takes effect in stream
order. Send them in this order:

=====  ==============  ======  ===================================  ===============================================
Step   Command         Opcode  Fields (``s_axis_tdata``)            Needed
=====  ==============  ======  ===================================  ===============================================
1      set geometry    1       ``[10:8]`` S - 1, ``[25:16]`` T - 1  unless the frame is one strip wide and one
                                                                    tile row high, the values after reset
2      load shape      2       ``[8]`` plane (0 luma, 1 chroma),    for every shape that a block of mode 1 or 2
                               ``[21:16]`` shape,                   will use, into the shadow table
                               ``[127:64]`` shape word
3      swap tables     3       none                                 once after the loads, so that the loaded
                                                                    table becomes active
=====  ==============  ======  ===================================  ===============================================

Reserved bits are sent as zero. Blocks of mode 0 read no shape. A swap makes
the old active table the shadow with its contents unchanged, so load a shape
again before a later swap if both tables must hold it. Load every shape
again after a reset, because a load just before the reset may or may not
have been written (the interface description, section Reset). A set
geometry command in the middle of a strip discards that strip's blocks (the
interface description, section Where requests meet).

Scan chains
-----------

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The
stitch stage cuts the scan flops into 16 groups of equal count by their
position from west to east, so chain 0 serves the west end of the block and
chain 15 the east end, and no two chains differ by more than one flop. Each
pin pair stands on the south edge within 2 um of the centre below.

=====  ===============  ================  =============
Chain  Input            Output            Centre x (um)
=====  ===============  ================  =============
0      ``scan_in[0]``   ``scan_out[0]``   9.693
1      ``scan_in[1]``   ``scan_out[1]``   24.759
2      ``scan_in[2]``   ``scan_out[2]``   39.825
3      ``scan_in[3]``   ``scan_out[3]``   54.891
4      ``scan_in[4]``   ``scan_out[4]``   69.957
5      ``scan_in[5]``   ``scan_out[5]``   85.023
6      ``scan_in[6]``   ``scan_out[6]``   100.089
7      ``scan_in[7]``   ``scan_out[7]``   115.155
8      ``scan_in[8]``   ``scan_out[8]``   130.221
9      ``scan_in[9]``   ``scan_out[9]``   145.287
10     ``scan_in[10]``  ``scan_out[10]``  160.353
11     ``scan_in[11]``  ``scan_out[11]``  175.419
12     ``scan_in[12]``  ``scan_out[12]``  190.485
13     ``scan_in[13]``  ``scan_out[13]``  205.551
14     ``scan_in[14]``  ``scan_out[14]``  220.617
15     ``scan_in[15]``  ``scan_out[15]``  235.683
=====  ===============  ================  =============

To shift, hold ``clk`` low, raise ``scan_en`` and clock ``scan_clk`` at up to
200 MHz. To capture, stop ``scan_clk``, lower ``scan_en`` and pulse ``clk``
(launch-off-capture). ASAP7's scan flop has only QN, so every stage inverts,
and a chain of odd length returns its pattern inverted unless an inverter on
a link cancels it. One clock reaches every flop in each mode, so no chain
has a lockup latch. Note that ``scan_out`` follows the last flop of its chain
in functional mode too. After ``scan_en`` has been high, the flops and both
shape tables hold unknown values, so reset the block and load the shapes
again before blocks use them.

The stitch stage's log (``build/pnr/stitch.log``) gives each chain's flop
count and wire length. The routed netlist (``build/be/final.v``) gives the
order itself, in which each scan flop's SI pin is driven from the QN pin of
the flop before it, through any hold buffers that repair added. The scan
shift simulation (``tests/scan/run_scan_shift.tcl``, described in the
project checks) traces every chain in that netlist and reports its length
and whether its output is inverted.

Power
-----

Release 1.2's full-load power, as sign-off computes it for the final netlist
with extracted parasitics at the typical corner, must not exceed 69.0 mW
with the macros included. Sign-off takes ``clk`` at 943 ps and the activity
of the bench's sustained workload (one block a cycle, the DMA always ready).
The power is an estimate, because the macro power rests on the typical
SRAM views and the fixed figures of 3 mW and 1 mW. In release 1.1 it was
70.3 mW, of which the macros took 43.7 mW.

Each SRAM is clocked only on its own reads and writes, because the SRAM
Liberty charges an access on every clock edge, whatever the chip enable.
``scripts/report_power_units.tcl`` sums sign-off's power table
(``build/signoff_1_2/power/instances.tsv``) by unit and group and lists
each macro.

Idle standard-cell power (``clk`` running, no blocks, configuration held)
must stay under 15% of full-load standard-cell power. The root gates close
every unit that has no work, so the clock can keep running between stream
bursts. ``scripts/idle_power.tcl`` measures it at the typical corner with
the activity of the bench's bursts run, and at full load it also holds the
clock group to 5.0 mW and the standard cells to 33.4 mW. In release 1.1
idle power was 2.2% of full load (0.78 mW against 35.2 mW).

Completion reports
------------------

``make signoff`` leaves the completion reports in ``build/reports`` and
names them in its last lines:

================================  ==========================================================
Report                            Content
================================  ==========================================================
``timing.rpt``                    WNS, TNS and worst hold for each mode and corner, with the
                                  five worst endpoints of each check
``steering_SS.rpt``               the steering stage's worst path at SS, from the
                                  registered table word to the lane registers
``ir.rpt``, ``ir_VDD.png``,       worst static drop per rail, where it lies, and a map of
``ir_VSS.png``                    the drop
``power.rpt``                     standard-cell power at full load and idle, with the
                                  simulation windows used
================================  ==========================================================

The clock tree, leakage and router marker reports of the final layout are
in ``build/be/reports`` (the project checks, section Reports).

Estimates from the typical SRAM views
-------------------------------------

The SRAM macros have only a typical Liberty view (0.7 V, 25 C, 218 ps
clock-to-output) and no power data of their own in their abstracts. The
following figures rest on them and are estimates:

- Setup and hold slack on every path that starts or ends at an SRAM, at
  every corner. It uses the derates of 1.51 (late) and 0.71 (early) from the
  specification, section Budgets, and the SRAM inputs' flat 50 ps hold check.
- The macros' power, and with it the full-load power.
- The static IR drop.

Open items
----------

- The timing models read input setup pessimistic by your driver's delay
  into the pin, most at ``m_axis_tready`` (section Limits of the timing
  models). Only OpenSTA was shown to keep an output's early and late
  clock-to-output arcs apart.
- Release 1.2 holds +7.6 ps of hold at FF in sign-off (run
  release12_r5), against its goal of +4.4 ps. Keep any difference between
  the block alone and your flat timing below that slack.
- Release 1.2's clock reaches its sinks up to 339.3 ps after the clock mux
  at SS, at the clock pin of SRAM ``u_buffer/u_bank_h0_b0``, over the
  300 ps goal that stays open in ``tb/pending``. It reaches them up to
  368.8 ps after the ``clk`` pin, within the 380 ps that your tree must
  balance against (run release12_r5).
- The slew at the block's own flop clock pins is 58.86 ps at TT, 1.14 ps
  within its 60 ps limit, at the lane register
  ``u_lanes/g_quarter[2].u_quarter/g_lane[7].u_lane/base[3]`` (run
  release12_r5).
- No characterized SRAM view exists, so every figure in the previous section
  stays an estimate.
