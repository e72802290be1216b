ECO trials eco_r1
=================

These trials ran ``flow/pnr/eco.tcl`` on run full_r1's routed database
(``12_detail_route.odb``), with the SRAM derates of the specification,
which turn its slack into real setup and hold misses. The machine they ran
on was replaced before this record was written, so only the figures read
off their logs are kept.

- Extraction in the ECO's own session changed the wires in memory. The
  router then started from 1,519,097 markers. Extraction now runs in a
  session of its own (``flow/pnr/eco_time.tcl``), which writes
  ``eco_before.spef`` for the ECO to read.
- Routing only the changed nets around the old wires stopped twice with
  DRT-1231 (a pin without access point) on ``u_writer/held[126]/SE``, a
  net that the repair had not touched. The error is fatal and cannot be
  caught in the script.
- With every signal wire cleared and the global guides kept, the router's
  markers fell from 19,730 to 3,819, 3,372 and on down to 8. That trial was
  stopped before the last iterations.

The ECO stage has cleared every signal wire and routed on the kept guides
since then. It keeps the wires when the repair changes only cell flavours.
In run full_r5 the earlier incremental code routed 67 new hold buffers
clean (2,295 markers to 0 in 21 min 47 s). In run full_r7 the full
reroute took 23 min with 8 threads and ended with no marker.
