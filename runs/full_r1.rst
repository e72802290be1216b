Full run full_r1
================

This is the first full run from a clean checkout. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of commit ``dd12000``, with an
empty build folder, made the seven-metal platform, synthesis, every
placement stage, the clock tree, routing, the final views and GDS, ran the
project's layout checks, ``signoff run`` in both modes at SS, TT and FF, and
the reset and scan simulations. It took 119 minutes: synthesis 2, floorplan
to detailed placement 8, clock tree and its repair 6, global routing with
repair and fill 56, detailed routing 23, final views and GDS 3, checks and
sign-off 21.

The same build folder was then brought to later commits, and only the
stages whose inputs changed ran again. At commit ``2ca4271`` the new ECO
stage found nothing to mend (``ECO: setup 30.4 ps and hold 5.4 ps need no
change``) but wrote its database after extracting it, which drops the
router's patches, and sign-off then failed the GDS comparison::

    fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 38.925 um, ...

That run was stopped. Commit ``f5d30cb`` writes the database before the
extraction, and at commit ``98cd3fe`` the ECO stage, the final views, the
layout checks and sign-off ran again and wrote ``runs/signoff.csv``. The
figures below are those of the first pass at ``dd12000``, which the final
pass at ``98cd3fe`` reproduced unless stated.

Sign-off
--------

The sign-off command's verdict on the first pass was::

    SIGNOFF FAIL celadon_fmt (not signed off): 26 passed; failed: ir, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
            fail pending/drop/VDD: nothing fails under the pending row celadon_fmt:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row celadon_fmt:ir:drop/VSS: remove the row
            fail pending/*: nothing fails under the pending row celadon_fmt:record: remove the row

Every check passed, and the only failures were the pending rows of route_r2,
which had nothing left to cover. With those rows cleared, the last pass at
``98cd3fe`` gave::

    SIGNOFF PASS celadon_fmt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first pass's, except that the control mutants went
from 18 to 19 of 20 caught once the bench checked the output markers in
reset (``doc/verification.rst``, section Known survivor). The IR fix of ``runs/ir_trials.rst`` held
on the new layout::

    pass drop/VDD: 2.8551 % (at most 3), 20 mV at u_buffer/u_bank_h0_b1/u_macro (106.1, 117.504)
    pass drop/VSS: 2.7134 % (at most 3), 19 mV at u_buffer/u_bank_h1_b3/u_macro (234.836, 117.504)

Timing in both modes at every corner, on the extracted layout with 5% OCV::

    pass setup/func/SS: 0.03898 ns (at least 0), u_writer/row[1]$_SDFFE_PP0P_/QN to u_writer/write_data[346]$_DFFE_PP_/D
    pass hold/func/FF: 0.005405 ns (at least 0), u_lanes/g_quarter[0].u_quarter/g_lane[7].u_lane/sample[2]$_DFF_P_/QN to u_writer/held[72]$_DFFE_PP_/D
    pass setup/shift/SS: 2.0896 ns (at least 0), scan_en to u_front/block_bits[75]$_DFF_P_/SE
    pass hold/shift/FF: 0.005405 ns (at least 0), u_lanes/g_quarter[0].u_quarter/g_lane[7].u_lane/sample[2]$_DFF_P_/QN to u_writer/held[72]$_DFFE_PP_/D

Project checks
--------------

One project check failed. The skew script found the shape tables clocked
after the earliest lane flop at the two faster corners::

    PASS: skew 41.5 ps at SS, limit 80 ps, shape tables 2.8 ps ahead of the lanes
    FAIL: a shape table is clocked 4.8 ps after the earliest lane flop at TT
    FAIL: a shape table is clocked 9.6 ps after the earliest lane flop at FF

The tree step holds each lane group 10 ps behind the tables at SS on
placement wires. The tables' clock runs from the top of the front end's
branch through more wire than the lanes' clock, and wire delay shrinks less
than cell delay at the faster corners, so the 10 ps turned into 2.8 ps
ahead at SS and 9.6 ps behind at FF once routed. The front end's own gate
sits behind the tree builder's balancing delays, so the tables cannot be
fed from higher up without a gate of their own. A trial of the tree step
that fed the tables through a buffer beside that gate still clocked them
574.6 ps at SS, 43 ps after the earliest lane flop. The miss stands in
``signoff/pending``.

A second run with the lanes held 25 ps behind the tables (commit
``dcd2af4``, from the placed database of this run) raised the trim's flop
target from 568 to 619 ps with 2,697 delay buffers, and left -14.2 ps of
setup after the post-tree repair against -2.8 ps here. It was stopped in
global routing so that this run could be completed, and the margin went
back to 10 ps. Judging the order at FF inside the tree step, or a gate of
the tables' own ahead of the balancing delays, is the next step.

The other checks passed: no shape above M7 in the GDS (21,276,461 shapes on
38 layers), skew 41.5 ps at SS, SLVT 17.6% of cells, utilization 50.2%,
idle power 3.3% of full load, no unknown control output after a reset of 1
or 8 cycles, and 16 scan chains of 382 to 383 flops shifted through on the
routed netlist.

Before and after
----------------

==========================  ==============  ==============
Figure                      route_r2        full_r1
==========================  ==============  ==============
setup WNS, func SS          +1.5 ps         +39.0 ps
hold WNS, func FF           +2.3 ps         +5.4 ps
static IR drop VDD / VSS    3.67% / 3.85%   2.86% / 2.71%
skew SS                     74.3 ps         41.5 ps
shape tables to lanes, SS   33.9 ps late    2.8 ps ahead
shape tables to lanes, FF   not measured    9.6 ps late
placed standard cells       61,174          62,041
utilization                 50.0%           50.2%
SLVT share                  17.8%           17.6%
idle power                  3.6%            3.3%
router markers              0               0
==========================  ==============  ==============

The tree step added 1,909 delay buffers (925 in route_r2), since the lanes
now wait for the tables, and the trim then raised the other early groups
towards them, which also narrowed the skew. Global routing had no overflow with the doubled M5 straps: M3 was at
21.9% of its resource and M5 at 7.6%.

Not checked
-----------

The ECO stage passed the database on unchanged, so its repair path has not
run in the flow. In a trial on route_r2's database an incremental detailed
route after a one-cell repair started with 1,465,073 markers and was
stopped; the stage now routes every signal net again instead, which has
not been tried. The hold margin of 25 ps at global routing still costs
about 12,700 hold buffers.
