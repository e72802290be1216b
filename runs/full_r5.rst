Run full_r5
===========

Run full_r5 was a clean build of commit ``8ed00eb`` with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. It was the first full run with the
shape-table word register, the SRAM derates from the kit's corner ratios,
the hold cells and the tree step that splits wide leaf gates and trims at
the unit gates. The machine it ran on was replaced before its record was
written, so no report file of it is kept. The figures below were read off
its logs while it ran.

The placed block had 50,063 cells (62,041 in run full_r1), 21.3% of them
SLVT, at 48.1% utilization. Idle power was 2.3% of full load, and the GDS
layer check passed. Global routing with repair took setup from -29.2 to
+0.7 ps and hold from -8.7 to +1.3 ps, with 359 hold buffers. The clock
tree repair inserted mostly HB4xp67 hold cells. The ECO stage, then still
routing incrementally, found setup +33.6 ps and hold -14.0 ps on the
extracted wires, added 67 hold buffers, and the router's markers fell from
2,295 to 0 in 21 min 47 s.

What failed
-----------

- Skew at SS was 83.8 ps against 80 (insertion 357 to 441 ps). TT (59.8 ps)
  and FF (46.8 ps) passed.
- Sign-off's hold check missed by 6.5 ps at input ports, worst
  ``s_axis_tdata[34]`` into ``u_input/skid_data[34]``, on 5 to 10 endpoints
  in both modes at every corner.
- The port-register skew was 53.3 ps at SS against 47.15 ps, at
  ``u_input/skid_data[16]``.
- Clock-pin slew at TT was 75.4 ps against 60 ps on 12 tile-writer flops,
  driven by a BUFx12f leaf buffer with 15 loads.

The extracted tree reached the wire-heavy branches 30 to 70 ps earlier than
the tree step's estimate (writer 65 ps, merger 49, buffer halves 43, lanes
36), while the groups made late by delay-buffer chains, among them the
input register's, arrived as estimated. The input registers were therefore
the latest sinks. Runs full_r7 and full_r9 took the causes one by one.
