Release 1.2 rebuilt, second clean run (release12_r4)
====================================================

The second clean build of release 1.2 with the Pad layer kept and the
reset tree's eleven flops (run ``release12_r3`` was the first). Between
the two runs the tree stage changed in two places, each found on
release12_r3's databases (commit ``ba3dfa6``):

- Each trunk buffer drives a BUFx12f for its ungated root flops, and that
  net gets a tree, so the reset tree's flops are clustered and trimmed
  like any other flop group. In release12_r3 five of them hung on
  ``clkbuf_trunk_1`` among the unit gates.
- The trim's ``sink_groups`` kept only the last sink of each driver:
  ``dict lappend groups $driver pins ...`` appends to the driver's entry
  itself, so ``dict get $group pins`` and ``arrivals`` returned the last
  of several duplicate keys. A group's mean was one sink's arrival, and a
  group that shared its driver with gates was split off one sink a pass.
  Each group now holds every sink, so its mean, and the 98th-percentile
  target, count every flop.

The run
-------

A clean clone of commit ``ba3dfa6`` ran
``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` from an empty build
folder, from 01:27 to 05:07 (3 h 39 min), and then
``signoff run signoff/celadon_fmt_1_2.toml --release -j 7 --out
build/signoff_1_2_release`` on the same folder (05:07 to 05:10). Every
stage ran from that one commit. ``make signoff`` stopped in the power
recovery, as release12_r3 did::

  Recover: before, SS setup -5.0 ps, SS hold 9.3 ps
  Recover: 9771 cells changed, predicted SS setup -0.7 ps, hold 9.3 ps
  Recover: after, SS setup -0.3 ps, hold 8.7 ps
  Recover: rerouted wires cost up to 26.71 ps of setup against the prediction
  Recover: rejected: SS setup -0.3 ps is below the 10.0 ps goal
  Recover: rerouted wires cost up to 3.26 ps of setup against the prediction
  Error: recover.tcl, 807 Recover: SS setup -0.7 ps is below the 10.0 ps goal, with the flavour moves alone
  make: *** [flow/pnr/backend.mk:72: build/be/14_recover.odb] Error 1
  make signoff rc=2

The ``--release`` run had no layout to judge and ended::

  SIGNOFF FAIL celadon_fmt_1_2 (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, faults, record; not applicable: lock, rebuilt, levels

Its bench figures were ``bench_lanes=32``, ``bench_blocks_per_kcycle=1000``
and ``bench_turnaround_max_cycles=12``, with ``synth_cells=47078``.

Trials before the run
---------------------

Both tree changes, and the second alone, were tried from release12_r3's
placed database through global routing, at 7 threads each (trials
``tree_root_t1`` in ``runs/README.md``). The trial with both ran the
committed tree script less a comment's wording, and the run's tree, tree
repair and global routing logs give the same figures as that trial's.

======================  ===========================  ===========================  ===========================
Figure                  release12_r3                 trim fix alone               both (this run)
======================  ===========================  ===========================  ===========================
Trim buffers            286                          214                          115
Groups after the trim   139.7 to 319.0 ps            not read                     264.1 to 320.0 ps
Tree repair, before     hold -125.3 ps               hold -48.2 ps                hold -49.3 ps
Tree repair             794 hold buffers             938 hold buffers             1,024 hold buffers
Global route hold       792 hold buffers             487 hold buffers             28 hold buffers
Global route, after     setup -17.1 ps, hold         setup -4.0 ps, hold          setup -7.1 ps, hold
                        +9.3 ps                      +8.9 ps                      +8.6 ps
======================  ===========================  ===========================  ===========================

Figures at global route are on its estimate. While the run was in its
timing ECO, a third trial (``eco_goal_t2``) ran the timing ECO of side
commit ``7671635`` (setup repaired to 13 ps, and hold repair kept from
taking setup below it) on a copy of the first trial's routed database. It changed the same 1,423 nets with the same 30 hold buffers as
this run's ECO, and it was stopped while it routed.

Stages
------

=====================  ============================================================
Stage                  Result
=====================  ============================================================
Synthesis              47,078 cells; the platform check passed in the run, and
                       the register-copy check, which ``make signoff`` runs
                       only after the back end, passed on the run's netlist
                       when run by hand after it (11 of 11, 112 of 112 in each
                       quarter)
Tree                   trunk buffers 0, 1 and 2 drive 8, 5 and 8 gates, and 3,
                       11 and 0 root flops through a buffer of their own; 115
                       trim buffers; groups from 264.1 to 320.0 ps against a
                       target of 306.5 ps (estimate, SS)
Tree repair            before: setup -27.7 ps, hold -49.3 ps; 1,024 hold
                       buffers; after: setup +9.7 ps, hold +4.8 ps (estimate)
Global route           no overflow; before repair setup -27.1 ps, hold -22.8 ps;
                       28 hold buffers; after setup -7.1 ps, hold +8.6 ps
                       (estimate)
Detailed route         0 violations, 52 min 38 s
Timing ECO             extracted before: setup +13.5 ps, hold -17.1 ps, clock
                       arrivals 295.4 to 391.7 ps (derated), skew 96.3 ps
                       against the ECO's 63 ps; 257 clock delay buffers, 30 hold
                       buffers, 1,423 nets changed, every signal net routed
                       again (0 violations)
Power recovery         before: SS setup -5.0 ps, hold +9.3 ps; 9,771 cells
                       changed and 3,817 nets routed again: setup -0.3 ps,
                       rejected; flavour moves alone: setup -0.7 ps, stopped
=====================  ============================================================

The worst setup path
--------------------

Before the ECO, on its extraction, the worst setup path at SS ran from
``u_writer/row[1]`` to ``u_writer/write_data[266]`` at +13.5 ps
(``runs/release12_r4/eco_before_setup_SS.txt``). After the ECO, on the
power recovery's first extraction, it ends at the same register, from
``u_writer/phase[0]``, at -5.0 ps, and the next endpoint is
``u_writer/write_data[260]`` at +15.3 ps
(``runs/release12_r4/eco_setup_SS.txt``)::

  Startpoint: u_writer/phase[0]$_SDFFE_PP0P_
  Endpoint: u_writer/write_data[266]$_DFFE_PP_
                        334.0  334.0   clock network delay (propagated)
      13   13.5  133.2  122.3  456.3 v u_writer/phase[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      46   38.7   91.5   83.2  792.8 ^ u_writer/place3271/Y (BUFx6f_ASAP7_75t_L)
      34   26.3  170.4  131.8  924.6 ^ u_writer/place3270/Y (BUFx2_ASAP7_75t_L)
       1    7.4  139.3  187.0 1211.1 v hold5828/Y (HB4xp67_ASAP7_75t_R)
                        316.3 1259.3   clock network delay (propagated)
                                -5.0   slack (VIOLATED)

Both paths pass the same cells from ``u_writer/_4509_`` on, the writer's
select tree of buffers with fanouts of 6 to 46, then the hold cell
``hold5828`` that the global-route repair put 40 um from the flop, at
(150.0, 73.2) um against (166.3, 98.0) um. Neither end has an ECO delay
buffer in its clock path. From the two reports:

==========================  ==============  ==============
Point                       before the ECO  after the ECO
==========================  ==============  ==============
``_4509_/Y`` arrival        559.4 ps        561.3 ps
``place3273`` load, slew    34.7 fF, 99.3   38.3 fF, 109.3
``place3271`` delay         73.3 ps         83.2 ps
``place3270`` delay         129.2 ps        131.8 ps
``hold5828`` load, delay    6.6 fF, 180.3   7.4 fF, 187.0
Arrival at the D pin        1194.1 ps       1215.2 ps
Capture clock               312.9 ps        316.3 ps
Setup time                  30.0 ps         30.8 ps
Slack                       +13.5 ps        -5.0 ps
==========================  ==============  ==============

The ECO clears every signal wire and routes the design again (the comment
in ``flow/pnr/eco.tcl`` gives the router's DRT-1231 stop as the reason),
and the new wires of these nets came out longer: 3.6 fF more on
``place3273``'s net and 0.8 fF more on the hold cell's, which added 21.1 ps
to the arrival against 3.4 ps more of capture clock.

The ECO timed its repairs on the routed database's extraction, in which
the nets that it creates, those of its 257 clock delay buffers included,
have no parasitics::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0098] No setup violations found

Its setup repair after the delay buffers therefore saw no miss, and
nothing in the stage measures what the new routing costs; the first
extraction after it is the power recovery's.

The worst path no longer starts at the reset tree. Its flops now hang
below ``clkbuf_trunk_1_flops`` with a tree of their own, and on the
extraction before the ECO its two leaf groups were 12.0 and 10.2 ps
early against the ECO's skew goal, as many other groups were, not 160 ps
as in release12_r3. The ECO gave each one delay buffer.

Trials after the run
--------------------

Two trials ran a changed timing ECO on a copy of ``tree_root_t1``'s routed
database, whose ECO figures before repair equal this run's. Both kept the
wires of every net that the ECO had not changed and routed the 1,423
changed nets alone, as the hold stage's buffer step does, falling back to
clearing every signal wire if the router stopped. The changes stand on a
side commit (``9af9b98``), not on ``main``.

- ``eco_incr_t1``: the router stopped in pin access, on a pin of a net
  that the ECO had not changed::

    [ERROR DRT-1231] Pin u_merger/luma\[149\]$_DFFE_PP_/SE does not have access point
    ECO: the router stopped: DRT-1231
    ECO: 47218 signal wires cleared

  It then routed every signal net, as this run did, and was stopped.
- ``eco_incr_t2``: the same, and on DRT-1231 it read the stage's log for
  the pins named and cleared their nets' wires before routing again, up
  to five rounds. It stopped on the same pin, cleared no net (no round
  was printed), and fell back to every signal net. Whether the log had
  not yet been written when the stage read it, or its pattern missed the
  line, was not found out. It was stopped.

What failed or went unchecked
-----------------------------

- The layout is not signed off: ``make signoff`` stopped in the power
  recovery, so no final database, views, project checks on the final
  layout or ``signoff run`` exist for ``ba3dfa6``, and the ``--release``
  run failed on everything that needs a layout. Release 1.2 stays
  ``83eb2b9``. The item stands in ``tb/pending``
  (``release12_rebuild_setup``).
- The timing ECO routes every signal net again, the clock tree's
  included, and nothing in it measures what that costs; it also repairs
  on parasitics that leave out the nets it creates (EST-0027 above).
  Neither was changed in this run. Routing only the changed nets was
  tried twice after it and stopped on DRT-1231 both times (section Trials
  after the run).
- The worst setup path from the reset tree after the ECO was not read.
- The finish stage's DEF round trip on a routed database of the full
  design, ``drt::check_drc`` and sign-off on a final database that carries
  the Pad layer are still unchecked, since no run has reached the finish
  stage.
