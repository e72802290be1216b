Run full_r7
===========

Run full_r7 is a clean build of commit ``0a1a006`` with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, on a new machine with an empty build
folder. It took 1 h 32 min from synthesis to the completion reports. It was
the first run with the SRAM derates from the kit's corner ratios, the
registered shape-table word, the hold cells and the reworked tree step
together, and the first to go through the hand-off views, their read-back
and the completion reports.

Sign-off failed on two groups::

  FAIL  slack        30 of 36 items passed, 103 s
        fail hold/func/FF: -0.10363 ns (at least 0), u_writer/write_data[427]$_DFFE_PP_/QN to u_buffer/u_bank_h0_b3/u_macro/wd_in[43]; 388 of 13528 endpoints miss, by 26.64 ns in all
  FAIL  clocks       8 of 10 items passed, 246 s
        fail slew/func/TT: 75.241 ps (at most 60), u_writer/write_data[16]$_DFFE_PP_/CLK; 12 of 6191 pins over
  SIGNOFF FAIL celadon_fmt (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record

The skew check failed at every corner (128.5 ps at SS, 116.5 at TT, 108.9
at FF). SLVT, utilization, idle power (2.3%), the GDS layer check, scan
shift through all 16 chains and the reset check passed.

Causes
------

*SRAM clock moved by the ECO.* Before the ECO the extracted tree spread
over 78.4 ps at SS with derates (454.5 to 529.2 ps without), above the
ECO's 63 ps goal, so the ECO put delay buffers in front of 93 sink groups.
It placed them at the origin of the sinks' instances. For an SRAM that is
the macro's far corner, and the skew check's breakdown shows 79.8 ps of
wire on the way back to the clock pin::

  Insertion: latest sink, 14 stages: tree 190.4, gates 22.4, balancing 0.0, trim 208.1, wire 79.8 ps

That SRAM became the latest sink at 592.6 ps, and the tile writer's data
missed hold at its inputs at every corner. The ECO now places each delay
buffer at the group's driver, and leaves groups less than 5 ps early (58 of
the 93 buffers went to them).

*Clock wire estimate.* ``scripts/calibrate_clock_wires.tcl`` timed the
routed tree (``12_detail_route.odb``) with each layer's wire estimate and
with the extraction, at SS without derates::

  Calibrate: extracted arrivals 454.5 to 529.2 ps at SS
  Calibrate: M4 estimate minus extraction, mean 64.2, deviation 12.8, 43.4 to 100.3 ps
  Calibrate: M5 estimate minus extraction, mean 42.2, deviation 10.1, 27.2 to 73.5 ps
  Calibrate: M6 estimate minus extraction, mean 26.7, deviation 7.5, 12.0 to 54.6 ps
  Calibrate: M7 estimate minus extraction, mean -1.1, deviation 5.0, -14.0 to 20.9 ps

The tree step trimmed on the M5 estimate, which read the tile writer's
long branches up to 75 ps late, so the writer ended early on the routed
tree. The tree step, the repair stages and the skew check's placement mode
now estimate clock wires as M7.

*Clock-pin slew.* The tree builder left the writer's leaf buffers on its
branch points, up to 75 um from the flops they drive (14 flops over 33 um,
driven from 74 um away). The tree step now moves each leaf buffer to the
centre of its flops, and gives a leaf whose flops span more than 50 um a
second buffer on the same input.

Run full_r9, on these changes, gives the figures after them (see its
record).
