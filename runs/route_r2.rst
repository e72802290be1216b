Routed run route_r2
===================

This run took the placed database of the seven-metal platform without V9
and Pad (``build/pnr/7_dplace.odb``, md5 ``9cc6ceff``) through the clock
tree, post-tree repair, global routing with repair, fill, detailed routing
and the final views, all by ``flow/pnr/backend.mk`` with 8 threads. It then
ran the whole sign-off on ``build/be``. The clock tree used the trim of the
gated branches, and the global-route repair used a 25 ps hold margin and a
30% slew margin.

Two earlier attempts decided the settings. On the platform that still held
V9 and Pad above M7, the detailed router stopped at track assignment
(``Signal 11 received`` after ``DRT-0181``), from this run's placed database
as well as from the unchanged one. The same DEF routed with a technology LEF
that lacks the two layers, and the platform has since been rebuilt without
them. The first complete run on the new platform (``build/be_first``, hold
margin 5 ps, no slew margin) failed sign-off on hold and slew::

    fail hold/func/FF: -0.018391 ns (at least 0), u_writer/write_data[111]$_DFFE_PP_/QN to u_buffer/u_bank_h1_b0/u_macro/wd_in[111]; 292 of 13397 endpoints miss
    fail slew/func/SS: 277 pins over; worst u_merger/beat_data[144]$_DFFE_PP_/SE 0.3773 ns (at most 0.32)

Hold at FF lost about 20 ps from the global routes to the extracted layout
on the buffer macros' data inputs, whose hold time is 50 ps. The scan enable
trees (BUFx24 with 120 to 130 loads) looked legal on the global routes and
were 18% slower once extracted. Both margins were added to the repair at
global route, and only that stage and the ones after it were rerun.

==========================  ==============  ==============
Figure                      be_first        route_r2
==========================  ==============  ==============
setup WNS, func SS          +6.1 ps         +1.5 ps
setup TNS, func SS          0               0
hold WNS, func FF           -18.4 ps        +2.3 ps
hold WNS, func TT           -7.2 ps         +15.1 ps
hold WNS, func SS           +8.3 ps         +30.0 ps
slew over 320 ps, SS        277 pins        0 (worst 283 ps)
hold buffers                4,625           11,724
global route overflow       0               0
router markers              0               0
DRC deck (judged rules)     0               0
standard cells              52,799          61,174
utilization                 48.4%           50.0%
SLVT share                  20.7%           17.8%
skew SS / TT / FF           71 / 49 / 41    74 / 49 / 41
idle power                  3.4%            3.6%
==========================  ==============  ==============

Sign-off of route_r2 passes slack, electrical, clocks (port skew 41.3 ps
against 47.2 ps at SS, clock-pin slew 45.5 ps at TT), routing, DRC, LVS,
gate simulation, equivalence and power. Its verdict is FAIL only because
the pending rows for setup, hold and slew no longer match a failure. IR
drop still misses (VDD 3.67%, VSS 3.85% against 3%), at the same places
as before, and the record row is still missing.

Stage times: clock tree 1.8 min, post-tree repair 2.4 min, global route
with repair and fill 51 min (hold repair about 40 of them), detailed
routing 16 min (0 markers after the stubborn-tiles pass), final views and
GDS 1 min, three Liberty views 1.5 min, sign-off 9.5 min, idle power 6 min.

Not checked: the 25 ps hold margin more than doubled the hold buffers, and
a hold repair on the routed database at FF would need fewer. The setup
margin at SS is 1.5 ps on the active-table select into the lanes, and the
skew at SS is 74 ps against 80.
