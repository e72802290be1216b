Placement run place_r2
======================

This run rebuilt everything from synthesis with ``make dplace`` (4 threads)
after three changes: the platform also drops V9 and Pad, the stitch stage
joins the test enable of the 13 leaf clock gates to ``scan_en``, and the flow
constraints time ``scan_en`` against ``scan_clk`` only. Before the last change
the run missed by 31.3 ps with 1,681 ps of TNS, every endpoint a scan enable.

==================================  ==================  =================
Figure                              Before (scan_en     After
                                    timed on clk)
==================================  ==================  =================
WNS at SS (ps)                      -31.3               +41.4
TNS at SS (ps)                      -1,681              0
Utilization (cells and macros)                          47.3%
Die                                                     245.376 x 163.620 um
Scan chains                                             16, 382 or 383 flops
==================================  ==================  =================

The worst paths are now ``m_axis_tready`` into the merger's credit counter
(+41.4 ps) and the steering stage. The worst steering path, from the shape
table to a lane's index register, is::

    u_front/u_shape_a/u_macro/rd_out[3] (fakeram7_128x64)   239.8   239.8
    u_front/_0994_/Y (AO21x1_ASAP7_75t_R)                    80.2   347.6
    u_lanes/u_partition/u_one_prefix/g_level[0..2]          166.3   653.4
    u_lanes/.../g_lane[2].u_lane/index[0]$_DFF_P_/D                 803.8
    slack (MET)                                                      88.0

That is 564 ps of logic and wire after the SRAM's 240 ps, against the plan's
estimate of about 510 ps, with 88 ps of slack left for skew against the path.
The AO21 that selects the active table drives nine loads at 147 ps slew, so
it is the first candidate when the clock tree eats into this slack.

Checked on this database: ``scripts/check_floorplan.tcl`` (60 passed, 0
failed), the scan shift simulation (16 chains pass), and
``signoff run --early`` (lock, placement taps, exceptions, constrained and
sdc pass in both modes). Not checked: hold, the clock tree, routing and
anything after it.
