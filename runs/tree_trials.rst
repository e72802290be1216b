Clock tree trials on run full_r1's placement
============================================

Run full_r1's tree reached the sinks 450 to 492 ps after the clock mux at
SS, with 1,906 trim buffers and 73 of the tree builder's balancing buffers.
These trials ran the tree step alone on full_r1's placed database
(``7_dplace.odb``, the RTL before the table word register), with the
placement's wire estimate, and read the arrivals with the skew script. Each
trial took about six minutes on four threads. Figures are at SS.

What set the insertion
----------------------

The skew script now splits each sink's path from the mux into tree, gates,
balancing, trim and wire. On full_r1's final layout it gave::

  Insertion: minimum 450.1 ps at u_writer/write_data[350]$_DFFE_PP_/CLK
  Insertion: maximum 491.6 ps at u_lanes/g_quarter[3].u_quarter/subset_difference_held[12]$_DFF_P_/CLK
  Insertion: earliest sink, 15 stages: tree 280.7, gates 93.0, balancing 0.0, trim 75.8, wire 0.5 ps
  Insertion: latest sink, 22 stages: tree 191.6, gates 29.5, balancing 183.8, trim 85.5, wire 1.3 ps

Before any trim, the tree builder had already raised almost every group to
about 570 ps of arrival with its own balancing chains: 215 ps in front of
the front end's gate, 184 to 234 ps in front of the lane gates, 273 ps in
front of the input register's leaf gates and 405 ps in front of the ungated
root registers. The only group left below that level was the tile writer,
whose data registers sit at all four channel mouths under one leaf gate
from synthesis. Its tree spanned 180 x 87 um, had nine buffer levels and two
gates, and reached 467 to 544 ps. The trim then took its target again after
each pass, so the target rose from 568 to 601 ps.

Trials
------

======================================  ================  ===============  =========  =========
Tree step                               Skew (ps)         Insertion (ps)   Trim       Balancing
======================================  ================  ===============  =========  =========
full_r1's step, final layout            41.5              450-492          1,906      73
unit gates gathered at the centre       stopped before    groups at 540
                                        the trim          (570 before)
gates gathered, wide leaf gates split   49.1              396-445          696        75
balancing removed, trim at the unit     89.4              403-492          886        0
gates first
as above, at most 8 buffers a group     51.9              403-455          901        0
in a pass (adopted)
======================================  ================  ===============  =========  =========

Gathering the unit gates at the core's centre before the tree was dropped.
The tree step's database showed most of them back among their sinks, since
the tree builder places each gate again.
Splitting the writer's leaf gate (three parts) and a second wide writer
gate took the writer's latest arrival from 544 to 483 ps. With the
balancing chains removed, the latest groups at the first pass were the
plane merger's leaf trees at about 533 ps (unit gate, a tree of three
levels, a leaf gate and three more levels), so that became the target.
The first trim without a limit put 27 BUFx2 cells in one chain for the
ungated root registers, which overshot by 77 ps and failed the skew limit.
A limit of eight buffers a group in each pass fixed that.

The adopted step lowers the insertion by about 40 ps and the tree's delay
buffers by more than half. It does not reach the plan's 300 ps. The cause
is the depth of the nested gates in the merger and writer, about nine
buffer levels and two gates below the mux, and the ungated root registers,
which need 330 ps of delay to join the others. A tree that drives the leaf
gates straight from each unit gate's trunk is the next step, and was not
tried.
