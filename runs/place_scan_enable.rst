Placement: the scan enable net
==============================

The first placement of the real netlist (``make dplace``, 4 threads) missed
setup at SS by 33 ps, with 13.3 ns of TNS. Every failing endpoint was a scan
flop's SE pin, reached from ``scan_en`` through one buffer tree across the
die::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_lanes/.../step_held[3]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The stitch stage was changed to give each chain's strip its own BUFx12f at
the strip's centre, so repair starts from sixteen local nets, and a second
``repair_design`` after ``repair_timing`` removed 49 slew misses on the
enable nets (425 ps against 320).

==========================  =========  ==========  =================
Run                         WNS (ps)   TNS (ps)    Failing endpoints
==========================  =========  ==========  =================
one enable net              -33        -13,300     all on SE pins
one buffer per strip        -3.7       -51         all on SE pins
plus second repair_design   -3.5       -28.1       17, all on SE pins
==========================  =========  ==========  =================

All functional paths passed in the last run: register to register +64.2 ps,
shape table to lanes +72.8 ps, ``m_axis_tready`` +51.6 ps, outputs +142 ps.

The remaining misses come from the flow's own constraints, which gave
``scan_en`` a 470 ps input delay against ``clk``. Sign-off's ``func`` mode
holds ``scan_en`` at 0 and ``shift`` times it against ``scan_clk``, so the
flow constraint now leaves ``scan_en`` out of the ``clk`` input delays and
times it against ``scan_clk`` only (see the run ``place_r2``).
