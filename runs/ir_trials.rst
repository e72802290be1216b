IR trials on route_r2
=====================

Run route_r2 missed the 3% static IR limit on both rails in sign-off::

    fail drop/VDD: 3.6723 % (at most 3), 25.7 mV at clkdelay_784931 (117.099, 159.57)
    fail drop/VSS: 3.8517 % (at most 3), 27 mV at u_buffer/u_bank_h1_b3/u_macro (234.836, 117.504)

The trials below took the routed database of route_r2, removed its supply
wiring, built a trial grid with pdngen and solved the static drop with
OpenROAD's ``analyze_power_grid`` the way sign-off's IR step does: the same
instance powers (the workload's, with the macros' added power), the same
layer and via resistances, and one feed square of strap width at each bump.
Signal wiring was left in place, since the solver reads only the supply net.
The trials are design exploration and stand in for no check. The grid that
was chosen goes through the whole flow and sign-off in the next full run.

Cause
-----

The mean drop was 15.0 mV on VDD and 13.1 mV on VSS, so the whole grid was
weak, not one corner. Three causes showed:

- Spreading at the feeds. A feed point on one 0.544 um M7 strap sends its
  current along that strap to the nearest M6 crossings. With each feed
  stretched to 16 um along its strap, the same grid dropped 2.23% and 2.49%.
- Weak vertical conduction below M7. The core M5 straps were 0.12 um every
  5.4 um, about a fifth of M7's conductance.
- Dropped feeds. With the M6 straps moved by 2 um, VDD rose to 7.17%, and
  the cells beside the three bumps at y = 125 um sat 37 to 47 mV low. The
  solver had attached no feed there, without a message, because no M6
  crossing lay near those feed squares. The same grid with 16 um feeds
  dropped 2.24%. In route_r2 the feed square at (126.4, 125.0) um lay
  0.09 um from a crossing.

The sign-off run also analyses more macro power than the specification
gives. It adds the specification's 3 mW and 1 mW to the power that the
platform's SRAM Liberty already carries (2.0 mW on a written buffer macro,
1.0 mW on a read one and 2.2 mW on a shape table in the workload), so the
macros draw 43.7 mW in place of 26 mW. With the macros at exactly 3 mW and
1 mW, route_r2's grid dropped 2.76% on VDD and 3.14% on VSS in a trial.

Trials
------

=====================================================  =========  =========
Grid (changes from route_r2)                           VDD        VSS
=====================================================  =========  =========
route_r2 as built                                      3.67%      3.81%
core M5 0.12 um every 2.7 um                           3.52%      3.66%
core and macro M5 0.216 um every 2.7 um                3.32%      3.39%
core and macro M5 0.408 um every 2.7 um                3.17%      3.22%
macro M5 0.216 um every 1.35 um                        3.59%      3.54%
core M5 0.216 / 2.7 um, macro M5 0.216 / 1.35 um       3.26%      3.23%
M7 every 6.784 um (19.8% of tracks)                    3.74%      4.03%
feeds at the nearest M6 crossing, route_r2 grid        3.40%      3.38%
feeds at crossings, macro M5 0.216 / 1.35 um           3.31%      3.03%
feeds at crossings, core and macro M5 0.216 / 2.7 um   2.90%      2.89%
feeds at crossings, core M5 0.216 / 2.7 um,            2.84%      2.69%
macro M5 0.216 / 1.35 um
=====================================================  =========  =========

Trials that moved or regrouped the M6 straps (wider straps at a larger
pitch, or VDD and VSS straps set on the bump rows) lost feeds as described
above and gave 5.7 to 7.1% on VDD, so they were not judged. M6 and M7 are
already at their widest strap widths (0.544 um) and near their track
limits, so they cannot take much more.

Fix
---

The grid of the last trial was taken: core M5 straps of 0.216 um every
2.7 um, macro M5 straps of 0.216 um every 1.35 um, and each bump fed at its
strap's crossing with the nearest M6 strap of its net, at most 3 um from
the bump. ``scripts/bump_sources.tcl`` fails when no crossing lies within
3 um. The doubled M5 stacks take more M3 and M4 tracks. M3 carried
114 mm of route_r2's 378 mm of signal wire, about a tenth of its capacity,
so the next placement and global route show whether this matters.

Not checked: the trials left the placement and signal wiring of route_r2
in place, and their margin of 0.16% on VDD rests on that workload's power.
