Clock tree trials for release 1.2
=================================

Release 1.1's tree reached the sinks 353.5 to 405.8 ps after the clock mux
at SS and 451.9 to 504.2 ps after the ``clk`` pin, with 724 trim buffers
(``runs/release11_before/clock_tree_SS.txt``). These trials ran the tree
stage alone (``flow/pnr/cts.tcl``) on one placed database of release 1.2's
RTL (``7_dplace.odb`` of the development build, whose placement the release
build repeats), at six or seven threads, and read the result with
``scripts/report_clock_tree.tcl`` on the placement's wire estimate at SS.
Each trial took five to six minutes. The estimate read release 1.1's own
tree-stage database 2 to 8 ps earlier than its final extraction (403.7
against 405.8 ps at the latest sink).

Causes in release 1.1
---------------------

The report splits each class's latest sink into tree, gates, trim and wire.
On release 1.1's final layout at SS:

- The ``clk`` pin to the mux output took 98.4 ps. The tree builder moves
  the mux to the root of its tree, and the mux (an AO22x2) then drives the
  wire from the pin and the wire to the tree's first buffer.
- The tree builder's root tree spent about 125 ps from the mux to the unit
  gates, in three levels that ended in a BUFx8 driving gates far apart.
- The latest sinks, the writer's data flops, passed two gates (108.3 ps:
  an ICGx2 unit gate and an ICGx1 leaf gate, each driving a long wire) and
  two tree levels between the gates.
- The early groups then got up to 125 ps of trim (the SRAMs) and 310 ps
  (the seven ungated root flops), 724 BUFx2 cells in all.

Trials
------

Insertion is from the mux output and from the ``clk`` pin, in ps.

=====  ================================================  ===============  ===============  =====  ====
Trial  Change against the trial before                   From the mux     From the pin     Skew   Trim
=====  ================================================  ===============  ===============  =====  ====
t1     mux at the pin, every gate an ICGx4 at the        326.1 to 387.4   428.9 to 490.2   61.3   738
       centre of its flops, SRAM gates hung in place
       of the SRAM buffers, no level balancing
t2     BUFx24 at the mux after the tree, the writer's    346.9 to 403.0   376.6 to 432.7   56.1   232
       and merger's unit gates (ICGx8DC) driving their
       leaf gates with no tree, clusters of 16 in 40 um
t3     own two-level trunk (root buffer, one BUFx24 a    294.1 to 345.2   323.8 to 374.8   51.0   449
       third of the core) in place of the root tree
t4     gates and trunk buffers at the centre of the      258.4 to 312.9   288.1 to 342.6   54.5   250
       flops below them, not of their direct loads
t5     a BUFx12f for each 50 um group of leaf gates      284.9 to 329.4   314.6 to 359.1   44.5   349
       under the writer's and merger's unit gates
t6     a copy of the unit gate for each such group       267.8 to 304.0   297.5 to 333.7   36.2   419
       instead of a buffer
t8     copies with more than three loads as ICGx8DC,     268.5 to 306.5   298.2 to 336.2   38.0   250
       groups within 30 um
t10    trim target counted over flops, and taken again   255.8 to 300.3   285.5 to 330.0   44.5   204
       after the shared gate delays
t12    leaf gates split every 30 um (was 50 um)          252.4 to 290.0   282.1 to 319.7   37.6   320
=====  ================================================  ===============  ===============  =====  ====

In t1 the mux still read 102.7 ps from the pin, because the tree builder
had moved it to (116.6, 102.3) um. Keeping its root net out of the tree
builder's list (t3 on) kept it beside the pin at 29.7 ps. The direct drive
of t2 gave the writer's leaf gates 90 ps of input slew and 57 ps of delay
each. In t3 the trunk buffers stood at the plain centre of their loads, so
the east one sat among the buffer halves' gates at the macro row, 90 um
north of the merger's leaf gates. A buffer for each group of leaf gates
(t5) added a level and made the writer later. Copies of the unit gate at
each group (t6) removed that level. In t8 the ten latest groups before the
trim were single writer flops on the last of three buffer levels below
their leaf gates, and the target was set there. Splitting the leaf gates
at 30 um (t12) left those trees two levels deep.

Counting the target over flops rather than groups (t9) changed nothing on
its own. Taking it again after the shared gate delays (t10) lowered it by
3.6 ps and the latest sink by 6.2 ps. A target that left out flops hanging
beside other clock cells (t11) changed nothing and was not kept. Trial t7
sized the copies as t8 does but kept groups of 50 um.

Result
------

Trial t12 is the tree stage of release 1.2 (commit ``4294108``, and
``f59b2fa`` for the release). Its cells, levels and classes are in
``runs/tree_1_2/t12_SS.txt``. The final figures, on the extracted layout at
three corners, are in the release record.

The tree stage reads wires on the M7 estimate. In the development build
(``runs/dev_1_2.rst``) the extracted tree of trial t8 reached its sinks 18
to 30 ps later than that estimate, most of it on the long trunk nets, and
the latest sink ended at 335.6 ps from the mux. Routing the four trunk nets
at twice the width and spacing (trial t13, the same tree stage as t12)
stalled detailed routing on "Rect Only" violations and was dropped.

Leaf clusters and the trim window
---------------------------------

Release12_r1 missed the full-load clock bound (5.476 against 5.0 mW). Its
tree had 613 tree buffers, 161 of them BUFx8 leaf buffers for clusters of
up to 16 flops within 40 um, and 320 trim buffers. These trials ran the
tree stage on release12_r1's own placed database
(``build/pnr/7_dplace.odb`` of that run) at six threads, and read each
result on the placement's wire estimate: the tree report at SS, the idle
power script's full-load clock group (``scripts/idle_power.tcl ...
estimate``), and the worst flop or SRAM clock-pin slew at TT. Row r1 is
release12_r1's own tree-stage database read the same way; its final,
extracted figures were 5.476 mW and 266.7 to 320.6 ps.

=====  =====  ======  ============  =====  =====  ====  =========  =======
Trial  Flops  Within  From the mux  Skew   BUFx8  Trim  Clock, mW  Slew TT
=====  =====  ======  ============  =====  =====  ====  =========  =======
r1     16     40 um   252.4-290.0   37.6   161    320   5.510      43.4
t14    16     40 um   254.1-284.6   30.5   161    389   5.496
t15    24     50 um   254.1-284.6   30.5   113    414   5.224
t16    32     60 um   254.1-284.6   30.5   87     380   5.049      43.4
t17    24     50 um   252.4-291.4   38.9   113    305   5.181
t18    40     80 um   254.1-285.3   31.2   71     365   4.949      44.5
t19    32     60 um   252.4-292.4   40.0   87     255   4.982      43.4
t20    48     100 um  254.1-286.0   31.9   64     356   4.892      53.8
=====  =====  ======  ============  =====  =====  ====  =========  =======

Insertion and skew are in ps at SS, slew in ps at TT; an empty slew cell
was not measured. The trim window was 70 ps in t14 to t16, t18 and t20,
and 50 ps (as in r1) in t17 and t19. Idle power read 2.1 to 2.2% of full
load in every trial.

Larger clusters took leaf buffers out and the clock group down by up to
0.62 mW, with no change to the latest sink, which the trim target sets.
The wider window left more groups untrimmed below the target and placed
the target lower: it took the latest sink 7 ps down for about 0.04 mW more
trim (t15 against t17). Trial t20 brought the worst clock slew at TT to
53.8 ps on the estimate, near the 60 ps limit, so t18 (40 flops within
80 um, a 70 ps window) became the tree stage of the release build that
follows release12_r1. Its extracted figures are in that run's record.
