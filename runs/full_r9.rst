Run full_r9
===========

Run full_r9 tried the tree and ECO fixes found in run full_r7 on the same
placement. It is commit ``2fcf246`` (the leaf buffers moved to their flops,
wide leaves split, clock wires estimated as M7), started from the placed
database of run full_r7 with ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``.
While it ran, its checkout was moved to commit ``fb00e91`` (the ECO's delay
buffers placed at the group's driver). The ECO stage had already started
with the earlier script, and it needed no delay buffer, so that change did
not act. The sign-off target's sub-make then found the back-end settings
changed (a comment) and began to route again. That make was stopped, and
the layout checks and ``signoff run signoff/celadon_fmt.toml -j 8`` were run
by hand on the final database that the first pass had written.

What changed
------------

The tree step's target fell from 546 to 490 ps at SS, and it used 718
delay buffers against 907 in run full_r7. The ECO found the tree within
its goal::

  ECO: clock arrivals at SS from 468.8 to 530.9 ps, derated
  ECO: setup 20.5 ps, hold -9.9 ps and skew 62.1 ps, repairing
  ECO: 0 clock delay buffers

It added 15 hold buffers, cleared 50,561 signal wires and routed them
again with no marker left in 27 min 21 s on six threads.

=======================  ==================  ==================
Figure                   full_r7             full_r9
=======================  ==================  ==================
Skew at SS, TT, FF (ps)  128.5, 116.5, 108.9 60.0, 53.2, 51.0
Insertion at SS (ps)     372.3 to 500.8      345.4 to 405.4
Setup, sign-off (ps)     +32.8 (SS)          +24.1
Hold, sign-off (ps)      -103.6 (FF)         +1.2
Clock-pin slew at TT     75.2 ps, 12 over    within 60 ps
SLVT share               21.2%               21.4%
=======================  ==================  ==================

Sign-off then failed only on slew and on the record, whose figures are
those of run full_r1::

  FAIL  electrical   7 of 13 items passed, 118 s
        fail slew/func/SS: 35 pins over; worst wire4449/A 0.3489 ns (at most 0.32), u_lanes/g_quarter[0].u_quarter/g_lane[0].u_lane/step_held[8]$_DFF_P_/SE 0.3488 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 122 s
  PASS  clocks       10 of 10 items passed, 250 s
  SIGNOFF FAIL celadon_fmt (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels

The 35 pins are scan enables on ``scan_enable_2``, one BUFx24 driving 110
enables after repair, and the repeater that repair put on it. Run full_r7
had the same net and passed by a few ps, so the margin lay in the routing.
The stitch stage now drives each strip's enables in groups of at most 48
flops, each from a buffer of its own.
