First routed run route_r1
=========================

This run took the placed database of ``place_r2`` through the clock tree,
post-tree repair, global routing with repair, fill, detailed routing and
the final views (``flow/pnr/backend.mk``, 4 threads, detailed routing with
8), then ran the whole sign-off on it. Note that the clock-tree script was
changed after this run (balancing of the gated branches), so the committed
scripts do not rebuild exactly this database. Detailed routing took about
20 minutes and converged from 15,933 markers after the first pass to 0.

Stage figures:

=========================  ===============  ===============  =========
Stage                      Setup WNS (ps)   Hold WNS (ps)    Overflow
=========================  ===============  ===============  =========
clock tree, before repair  -61.5            -84.2
after post-tree repair     +10.0            -1.5
global route, after repair +1.6             -20.4            0
detailed route             (see sign-off)                    0 markers
=========================  ===============  ===============  =========

Sign-off (``signoff run signoff/celadon_fmt.toml``, extracted parasitics,
5% OCV) found::

    func SS setup:  -0.0012   slack (VIOLATED)
    func FF hold:   -0.0231   slack (VIOLATED)
    func TT hold:   -0.0140   slack (VIOLATED)
    Startpoint: u_writer/write_data[111]$_DFFE_PP_
    Endpoint:   u_buffer/u_bank_h1_b0/u_macro
    VDD Percentage drop : 3.63 %
    VSS Percentage drop : 3.76 %

============================  ===============  =========================
Check                         Figure           Limit
============================  ===============  =========================
setup, func, SS               -1.2 ps          0
hold, func and shift, FF      -23.1 ps         0
hold, func and shift, TT      -14.0 ps         0
slew (Liberty 320 ps)         142 pins at SS   0
static IR drop VDD / VSS      3.63% / 3.76%    3%
clock skew (project script)   161.6 ps at SS   80 ps
                              123.0 ps at TT
                              100.5 ps at FF
SLVT share                    20.7%            32%
utilization                   48.4%            47% at freeze
GDS layers above M7           none             none
============================  ===============  =========================

Causes and next fixes:

- Hold at the fast corner fails on the buffer macros' data inputs from the
  writer's registers in the channel. The macros need about 50 ps of hold,
  and the repair ran at global route only. A hold repair on the routed
  database (an ECO stage) with the fast corner loaded is the next step.
- The slew misses sit on the writer's data fan-out (``u_writer/_5378_/A2``
  at 391 ps against 320). ``repair_design`` after the tree did not reach
  them; the ECO stage must repair design rules before hold.
- The latest sink is a reset-tree leaf register (567.9 ps at SS) and the
  earliest a writer register (406.2 ps). The reset tree sits on the ungated
  root branch while the units hang below their root gates, and the tree
  builder balances the two branches only coarsely. The clock-tree script was
  changed after this run to balance the gated branches; its effect is not
  measured yet.
- IR drop misses by 0.6 to 0.8 points with the bumps on the 50 um lattice.
  The M7 straps (17.5% of tracks) and M6 (14.4%) are close to their shares,
  so the next attempt strengthens the grid over the buffer row, where the
  drop is worst: VDD is lowest at (116.9, 159.6) um on the north edge, and
  VSS highest at the north-east bank pair (``u_bank_h1_b3``), as the plan
  warned.
- Setup misses by 1.2 ps on the active-table select into the lanes.

The scan shift simulation passes on this routed netlist (16 chains of 382
and 383 flops). Not measured: idle power (the idle window of
``test=bursts`` against the workload), whose script had not finished when
this record was written.
