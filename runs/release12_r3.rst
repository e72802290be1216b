Release 1.2 rebuilt (release12_r3)
==================================

Release 1.2's layout was built again after two faults of the flow were
mended, each of which changed what the layout is built from. The platform
script removed the Pad layer along with M8, M9 and their vias, and
synthesis merged the reset tree's copies into one flop per stage. The
function, the outline and the pins are release 1.2's.

The run
-------

A clean clone of commit ``f6cb3d7`` ran
``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` from an empty build
folder, and then ``signoff run signoff/celadon_fmt_1_2.toml --release -j 7
--out build/signoff_1_2_release`` on the same folder. Every stage ran from
that one commit. Two earlier starts of the same run were stopped before
their layout was complete, each on a fault found while it ran. The first
(commit ``0a5c060``) would have failed sign-off's platform fault entry,
whose patch no longer applied to the mended script (``833d254``). The
second (``833d254``) would have failed in its finish stage, since
OpenROAD's DEF reader rejects the placement blockages that its DEF writer
produces (``f6cb3d7``, section The router's view below). Two trials of a
side commit, which made the timing ECO repair setup to 13 ps and kept its
hold repair from taking setup below that, were stopped. One was a clean
build, stopped in detailed routing so that this run had the machine. The
other ran the ECO on this run's routed database: it inserted the same 368
hold cells, since the loss shows only after the nets are routed again, and
it was stopped while it routed. The side commit did not land.

``make signoff`` stopped in its power recovery stage, after the timing ECO
had left SS setup below the release's goal, as section Stages shows:

::

  Recover: before, SS setup -1.4 ps, SS hold -0.2 ps
  Recover: 9811 cells changed, predicted SS setup -1.4 ps, hold -0.2 ps
  Recover: after, SS setup 3.6 ps, hold 0.4 ps
  Recover: rejected: SS setup 3.6 ps is below the 10.0 ps goal
  Recover: flavour moves alone: 8298 kept, 1513 downsizes dropped, no wire changed
  Recover: after, SS setup -1.4 ps, hold -0.2 ps
  Error: recover.tcl, 807 Recover: SS setup -1.4 ps is below the 10.0 ps goal, with the flavour moves alone
  make: *** [flow/pnr/backend.mk:72: build/be/14_recover.odb] Error 1

The build ran from 20:44 to 00:31 (3 h 47 min) and ``make signoff``
exited with status 2. The ``--release`` run that the same command started
next had no layout to judge and was stopped after its bench and coverage
items.

The Pad layer
-------------

The statement of work, section Scope, asks the script to remove M8, M9
and their vias and to change nothing else. ``flow/platform/reduce_stack.tcl``
removed ``{M8 M9 V7 V8 V9 Pad}`` and the metal levels ``{8 9 10}``; it now
removes ``{M8 M9 V7 V8 V9}`` and ``{8 9}``. The technology LEF keeps
``LAYER Pad``, the extraction rules keep Pad's blocks renumbered to level 8
with ``LayerCount 8``, and ``make_tracks.tcl`` keeps its Pad line.
``VIA9Pad`` and ``VIARULE Pad_M9`` still go, because they use M9. The kit's
KLayout layer map has no Pad entry, so the layer maps lose the same
entries as before (M8, M9, V7, V8, V9 and their connections).

``scripts/check_stack.tcl`` takes the same lists and also names a missing
``LAYER Pad``, a ``LayerCount`` other than 8 and missing level-8 rules. On
the platform of the old script it fails
(``runs/release12_r3/check_stack_without_pad.txt``)::

  check_stack: FAIL lef/asap7_tech_1x_201209.lef: line 572 has '' where the kit less the removed sections has 'LAYER Pad'
  check_stack: FAIL rcx_patterns.rules: line 5 has 'LayerCount 7' where the kit less the removed sections has 'LayerCount 8'
  check_stack: FAIL lef/asap7_tech_1x_201209.lef: LAYER Pad is missing
  check_stack: FAIL rcx_patterns.rules: LayerCount 7, expected 8 with Pad at level 8
  check_stack: FAIL (9 problems)

and on the mended one it passes
(``runs/release12_r3/check_stack_with_pad.txt``)::

  check_stack: lef/asap7_tech_1x_201209.lef matches the kit less 11 sections that name M8, M9, V7, V8, V9
  check_stack: rcx_patterns.rules matches the kit less 146 sections that name M8, M9, V7, V8, V9
  check_stack: PASS

Keeping Pad broke detailed routing. A lane of 453 cells, routed on M2 to
M7 under the project's grid, stopped in track assignment on the mended
platform and routed clean (0 violations) on the old one
(``runs/release12_r3/router_crash_with_pad.txt``)::

  [INFO DRT-0181] Start track assignment.
  Signal 11 received
   2# drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&) in /usr/local/bin/openroad.bin

The router numbers the technology's layers as alternating routing and cut
layers. For a track on M7, which is unidirectional (``RECTONLY``,
``RIGHTWAYONGRIDONLY``), it takes the next layer as a cut and asks for its
default via; the next layer is Pad, a routing layer, and has none. Setting
the routing layers to M2 to M7, or deleting Pad's track grid, did not
avoid it.

The router's view
-----------------

The stage fix keeps the platform as the statement of work describes it.
``reduce_stack.tcl -router`` writes a second copy, the router's view,
that also lacks Pad (``build/platform/asap7_7m_router``). Floorplan to hold
run on the view, with its extraction rules for their own timing. The finish
stage writes ``15_hold.def`` and reads it back onto the platform's own
technology, so ``final.odb``, the SPEF, the GDS, the views and sign-off's
``[platform]`` all use the platform with Pad. Checked before the run:

- On the lane, the DEF round trip gave back every wire and all 135
  patches, and extraction on the platform (LEF and rules with Pad) matched
  extraction on the view within 0.006% of total capacitance. The platform's
  rules on the view's technology were 2.9% off, so each technology is
  extracted with its own rules.
- OpenROAD's DEF reader stops on the placement blockages that its writer
  gives both ``+ SOFT`` and ``+ PARTIAL 50`` (``DEFPARS-6543``,
  ``ODB-0421``). ``flow/pnr/export_def.tcl`` writes them as partial alone
  and the finish stage marks them soft again. Read back this way, this
  run's placed and tree databases kept every instance, net, row and
  blockage, and the 270 non-default-rule assignments of the clock nets.
- ``signoff run --early`` passed on the view's placed database, and CI
  passed on ``f6cb3d7``.

The reset tree
--------------

``rtl/fmt_reset_tree.sv`` builds a root flop, two branch flops and one leaf
flop for each of the seven units, and Yosys's ``wreduce`` folded the two
branch bits and the seven leaf bits, whose inputs are equal, into one of
each. Each branch and leaf is now a one-bit register of its own with a
``keep`` attribute, which ``opt_merge`` honours. The new check
``scripts/check_register_copies.tcl`` counts the flops of every register
that the RTL copies on purpose: the reset tree and the operand copies of
the four lane quarters. On the netlist of ``3f5d56f`` it fails
(``runs/release12_r3/register_copies_3f5d56f.txt``)::

  FAIL: fmt_reset_tree$celadon_fmt.u_reset_tree has 1 flops of reset_branch, expected 2
  FAIL: fmt_reset_tree$celadon_fmt.u_reset_tree has 1 flops of reset_leaf, expected 7
  Register copies: fmt_reset_tree$celadon_fmt.u_reset_tree                         4 of   11 flops

and on the mended netlist it passes with 11 of 11 and 112 of 112 in each
quarter. Every RTL register bit was compared with the netlist. Apart from
constant bits and renamed registers, one other merge remains: the two low
address bits of the tile writer's four bank registers, which the address
map makes equal in every bank. The RTL does not copy them on purpose, and
they are left shared.

Stages
------

=====================  ============================================================
Stage                  Result
=====================  ============================================================
Synthesis              11 reset-tree flops, register-copy check passes
Floorplan              685 pins placed from ``celadon_fmt_pins.def``, 47.0%
Tree                   508 buffers (444 BUFx12f, 64 BUFx8, 1 BUFx16f); estimate
                       at SS 132.9 to 323.2 ps, earliest ``reset_leaf[0]``
Tree repair            794 hold buffers; setup +5.3 ps, hold +5.1 ps (estimate)
Global route           no overflow; setup +5.1 ps after its repair, then 792 hold
                       buffers took it to -17.1 ps, hold +9.3 ps (estimate)
Detailed route         0 violations
Timing ECO             extracted before: setup +18.7 ps, hold -35.9 ps, skew
                       223.7 ps; 144 clock delay buffers (10 in front of the
                       sinks of ``clkbuf_trunk_1``, 160.7 ps early), 368 hold
                       cells, 1,333 nets changed and every signal net routed again
Power recovery         before: SS setup -1.4 ps, SS hold -0.2 ps; 9,811 cells
                       changed and 3,856 nets routed again: setup +3.6 ps,
                       rejected; flavour moves alone: setup -1.4 ps, stopped
=====================  ============================================================

The reset-tree flops ``quiet_hold``, both branches and leaves 0 and 1 hang
directly on the trunk buffer ``clkbuf_trunk_1``, beside two lane gates and
three writer gate copies, so the tree reached them first. The ECO balanced
them with a chain of ten delay buffers and repaired hold, and once every
signal net was routed again the worst setup path at SS read
(``runs/release12_r3/eco_setup_SS.txt``)::

  Startpoint: m_axis_tready (input port clocked by clk)
  Endpoint: u_output/spare_count[1]$_SDFF_PP0_
                        341.0  341.0   clock network delay (propagated)
                        470.0  811.0 ^ input external delay
       4    3.3   75.8  141.0 1024.0 v u_output/hold6554/Y (HB4xp67_ASAP7_75t_R)
       1    0.7   34.1   87.5 1185.5 ^ hold6585/Y (HB4xp67_ASAP7_75t_R)
                        299.6 1242.6   clock network delay (propagated)
                                -1.4   slack (VIOLATED)

The input's delay counts from the mean clock arrival at the registers
(341.0 ps), while the output register's clock arrives at 299.6 ps, and two
hold cells from the ECO stand on the path. The next endpoints are
``head_user[1]`` (+0.1 ps), ``head_last`` (+3.7 ps) and ``head_user[0]``
(+6.2 ps) of the same register, all from ``m_axis_tready``.

Before and after
----------------

==============================  ===========================  ===========================
Figure                          release12_r2 (``83eb2b9``)   release12_r3 (``f6cb3d7``)
==============================  ===========================  ===========================
Reset-tree flops                4                            11
Tree repair hold buffers        824                          794
Global route                    6 hold buffers; setup        792 hold buffers; setup
                                +5.3 ps, hold +5.7 ps        -17.1 ps, hold +9.3 ps
Timing ECO, extracted before    setup +17.1 ps, hold         setup +18.7 ps, hold
                                -11.4 ps                     -35.9 ps, skew 223.7 ps
Timing ECO changes              362 nets                     1,333 nets, 144 clock
                                                             delay buffers, 368 hold
                                                             cells
Setup at SS after the ECO                                    -1.4 ps
Worst setup path at SS          ``u_reset_tree/reset_leaf    ``m_axis_tready`` to
                                [0]`` to a writer gate       ``u_output/spare_count[1]``
                                enable (+11.5 ps, sign-off)  (-1.4 ps, after the ECO)
Worst setup from the reset      the worst path of the        +18.8 ps, ``quiet_hold`` to
tree                            layout                       ``m_axis_tuser[0]``
Sign-off                        SIGNOFF PASS                 not reached
==============================  ===========================  ===========================

The worst setup path no longer starts at the reset tree. After the ECO
the worst path from it is ``quiet_hold`` to ``m_axis_tuser[0]`` at
+18.8 ps, and no leaf-to-enable path is among the worst.

What failed or went unchecked
-----------------------------

- The rebuilt layout is not signed off. ``make signoff`` stopped in the
  power recovery, so no final database, view, project check on the final
  layout or ``signoff run`` exists for ``f6cb3d7``, and the ``--release``
  run had nothing to judge. The item stands in ``tb/pending``
  (``release12_rebuild_setup``), and release 1.2 stays ``83eb2b9``.
- The tree stage hangs five reset-tree flops directly on a trunk buffer,
  160.7 ps ahead of the latest sinks, and leaves the balancing to the ECO's
  delay chain. The ECO's hold cells then cost setup on the port paths into
  the output register once every net was routed again. Neither was
  changed in this run.
- The finish stage's DEF round trip was checked on this run's placed and
  tree databases, not on a routed one of the full design, and neither
  ``drt::check_drc`` nor sign-off has yet read a final database that
  carries the Pad layer.
- The register-copy check was seen to fail on the netlist of ``3f5d56f``
  by hand; it has no ``[[fault]]`` entry in
  ``signoff/celadon_fmt_1_2.toml``.
