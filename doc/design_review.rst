Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a
fault that a failing case showed, with the fix that the specification now
carries and the test or run that covers it. Rows 1 to 9 come from the first
review of the plan, rows 10 to 12 from a second reading of the plan, and row
13 from working the output pipeline cycle by cycle while writing the
specification. Rows 14 to 17 come from a reading of run full_r1's
constraints, records and scripts. Rows 18 to 20 come from the review of the
change that registers the shape-table word, which worked load, swap and
block sequences, resets and the budgets through the changed pipeline in a
simulation of its own. Rows 21 and 22 are the changes to the clock-gating
structure of release 1.2, each with its measured effect on insertion and on
idle power.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A 1008-pixel frame has a 48-pixel last strip whose first beat can
       leave only 314 cycles after its last block, against 14.
     - serious
     - Every strip is 960 pixels and a frame is one to eight strips wide, so
       no narrow strip exists. The turnaround counts from the handshake of
       the strip's last block.
     - Bench turnaround check on every strip of every run in which the DMA
       does not stall, and the locked goal on ``turnaround_max_cycles``.
   * - 2
     - Buffer macros on the writer's gate get no clock for the reads after a
       burst, the first block after idle is dropped, and gated flops never
       see the synchronous reset.
     - serious
     - Each buffer half has its own gate, open while it is written or read.
       The merger's gate stays open until the strip's last beat has left.
       The input register and ``s_axis_tready`` flop are on the ungated
       clock, and the reset is ORed into every gate enable.
     - Bench run ``test=bursts`` (last block before a gap, first block after
       one) and ``test=reset``; the four-state reset simulation.
   * - 3
     - Below 32 lanes one cycle can write two words into one bank.
     - serious
     - The writer commits a block's four words in the cycle that carries the
       block, in four banks. ``LANES`` stays at 32, and a smaller value
       needs the pipeline recounted and shortened first.
     - Assertion in ``fmt_tile_buffer`` on every run; turnaround goal.
   * - 4
     - Holding ``scan_en`` at 1 in shift holds every ICG's test enable at 1,
       and OpenSTA then times no shift path behind a gate.
     - serious
     - ``shift`` holds the clock mux's select pins at ``scan_clk`` and leaves
       ``scan_en`` free. ``func`` holds ``scan_en`` at 0.
     - Sign-off setup and hold in ``shift`` at the slow and fast corners;
       the scan shift simulation.
   * - 5
     - With a reset tree of depth D, ``s_axis_tready`` stays high for D
       cycles after ``rst_n`` is sampled low, so blocks enter a front end in
       reset.
     - serious
     - The first reset register and a hold flop mask ``s_axis_tready`` and
       ``m_axis_tvalid`` from the cycle after the first low sample until
       every unit has left reset. The interface gives the exact cycles.
     - Bench run ``test=reset``: reset of one cycle at random points in
       mid-traffic, handshakes offered around assertion and release, and a
       transfer in the first cycle that can accept one.
   * - 6
     - Root gate pins see the clock about 250 ps before the flops, so skew
       over every clock pin would be about 250 ps against 80.
     - serious
     - Skew is the spread of arrival over flop and SRAM clock pins only.
     - Project skew script on the final layout at every corner.
   * - 7
     - The steering stage was budgeted at 625 ps, leaving out setup, clock
       derate and skew.
     - serious
     - The stage is budgeted at about 510 ps of logic and wire at SS, and the
       shape tables are clocked no later than the lane flops.
     - Placed timing at SS, with the worst stage-3 path reported in the run
       records.
   * - 8
     - The locked ceiling of 100,000 cells lets 150,000 synthesized cells
       pass.
     - minor
     - None. The ceiling is twice the planned size, and the planned 50,000
       is reported at every synthesis.
     - Run table, cell count of each synthesis.
   * - 9
     - With VDD bumps from x = 45 um, the north-east bank pair drops 3.6 to
       4.1%.
     - minor
     - Both bump lattices are anchored at the die's south-west corner and the
       grid over the macro row is sized for the last VSS column.
     - Sign-off IR check with ``power.sources`` at the bump sites.
   * - 10
     - The DMA stalls on strip N while strip N+1 fills the other half. The
       blocks of strip N+2 already in stages 2 to 7 overwrite unread data,
       since no stage after the input stalls.
     - serious
     - The front end counts free halves and holds block 0 of a strip in the
       input register until a half has been completely read. Stages 2 to 7
       need no stall.
     - Bench run ``test=stall`` (a DMA stall long enough to fill both
       halves).
   * - 11
     - Set geometry after 200 blocks of a strip leaves the front end and the
       tile writer disagreeing on the block position, and every later strip
       is misaligned.
     - serious
     - Set geometry discards the partial strip. The next block is block 0 of
       a new strip in the same half, and the writer takes every position
       from the block number that travels with the block.
     - Bench run ``test=config`` (set geometry mid-strip and between strips).
   * - 12
     - A mode 2 block that selects a two-subset shape needs 129 bits, and a
       mode 1 block can select a shape with code 2.
     - serious
     - Codes are clamped to the mode's subsets, anchors follow the clamped
       subsets, and index bits past bit 127 read as zero, so every shape has
       one decoding.
     - Reference model self-test; bench runs with mismatched shapes.
   * - 13
     - With a two-entry output skid buffer and tready into flops only, a
       read's credit returns five cycles after issue, so the output sends at
       most four beats in five cycles (80%) against the 89% that a strip
       needs, and the input waits on the output at full rate.
     - serious
     - The merger holds five credits and the output queue has three entries,
       with the stage-9 and stage-10 registers holding their beat while the
       queue is full.
     - Bench run ``test=workload`` (rate and turnaround goals).
   * - 14
     - The SRAM views are typical only (218 ps read), and a flat 10% derate
       made the table read 240 ps at SS. Scaled like the kit's own flop
       (1.44 at SS), with the 5% variation, it is 329 ps, and full_r1's
       steering stage then misses setup at SS by 41.9 ps.
     - serious
     - The SRAM derates (1.51 late, 0.71 early) are derived in the
       specification, section Budgets, and every mode's constraints carry
       them. The table word is registered at the end of stage 2, so the
       steering stage starts from a flop, and the turnaround stays at 12
       cycles. The order of the table and lane clocks is reported, not
       judged.
     - Sign-off setup at SS in run full_r10, and the bench's turnaround
       goal.
   * - 15
     - Run full_r1 holds 12,744 hold buffers, a fifth of its cells, with no
       record of where. They serve 992 SRAM inputs (1,298 buffers), 5,273
       scan shift paths (6,838) and 3,051 functional paths (1,641), and most
       repaired endpoints end 25 to 50 ps above the check at FF.
     - serious
     - The hold margin at global routing is the 10 ps that hold lost from
       there to sign-off, not 25 ps. The kit's hold cells HB1xp67 to
       HB4xp67 are allowed. Scan stitching prices a link between clock nets,
       and the SRAMs are clocked 20 ps ahead of the flops.
     - ``scripts/report_hold.tcl`` on runs full_r1 and full_r10, with the
       before-and-after table in the run record.
   * - 16
     - Clock insertion is 450 to 492 ps at SS in run full_r1. The tree
       builder's latency balancing (73 buffers, up to 370 ps on one path)
       and the trim (1,906 buffers) raised every group toward the latest,
       so most of the tree lies below the common point.
     - serious
     - The balancing chains are removed and the trim balances on timed
       arrivals from a target taken once, first at the unit gates. Leaf
       gates whose registers spread wider than 80 um are split by
       placement, and each leaf buffer stands at its flops. Clock wires are
       estimated as M7, the layer that matched the extracted tree of run
       full_r7. The skew script reports insertion and its contributors
       at every corner.
     - Skew script on run full_r10 at SS, TT and FF.
   * - 17
     - The ECO stage's repair path had never run, and its reroute of every
       net was untried.
     - minor
     - The stage repairs on the extracted layout, balances clock groups
       that the extraction shows early, and keeps the wires when only cell
       flavours change. It routes only the changed nets, each attempt in
       an OpenROAD session of its own. Where the router stops on a pin
       without an access point (DRT-1231), as it did in trials on full_r1's
       routed database (run eco_r1), the next attempt also clears that
       pin's net.
     - Run eco_r1, the ECO stage of runs full_r7 (a repair and a clock
       balance) and full_r10, and trial eco_incr_t3 (routed in the second
       attempt).
   * - 18
     - A load shape command accepted at ``E0`` is written at ``E0 + 1``, and
       one waiting behind block 0 for a free buffer half can be lost or
       written depending on when the half comes free, while the documents
       said a command accepted at ``E0`` is discarded and gave a window of
       two cycles.
     - minor
     - The specification and the interface description now state which
       loads are written and which may or may not be.
     - The review's simulation. The bench loads the shapes again after
       every reset, so it does not depend on the window.
   * - 19
     - The first budget for the table read (about 560 ps) left out clock
       derate, skew and data derate, and the new path from the input
       register to the table pins had no row.
     - minor
     - The table read is budgeted at about 430 ps and the table address at
       about 660 ps, both at SS.
     - Sign-off setup at SS in run full_r10.
   * - 20
     - A flop that kept the active-table flag for the table word's select in
       stage 2 always equals the flag itself, since one beat leaves the
       input register per cycle.
     - minor
     - The flop is removed and the select uses the flag.
     - Bench, coverage and mutants on the changed RTL.
   * - 21
     - The shadow shape table, written only on shape loads, drew 2.29 mW in
       sign-off's power check of release 1.1, as much as the active table,
       because the SRAM Liberty draws its access energy on every clock edge
       whatever the chip enable.
     - minor
     - Each SRAM wrapper gates its macro's clock by the macro's chip enable,
       with ``scan_en`` as test enable. The gate stands at the macro's
       clock pin where the SRAM's clock buffer stood. The SRAM pins stay the
       earliest sinks (252.4 to 264.9 ps from the mux at SS on the tree
       stage of trial t12), so the latest insertion does not change. In the
       idle-power estimate on that stage's netlist the shape tables' power
       in the full-load window fell from 5.97 mW (release 1.1's final
       layout) to 2.60 mW, and idle power reads 2.2% of full load, as in
       release 1.1. The tile-row buffer's power did not change, because
       one block's four words always go to all four banks of a half at
       once.
     - Bench, coverage and mutants on the changed RTL (``make function``),
       the idle-power check, and sign-off's power check.
   * - 22
     - The writer's leaf-gated flops were the latest sinks of release 1.1
       (405.8 ps from the mux at SS), behind a unit gate, two tree levels
       and a leaf gate. Driving the leaf gates straight from the unit gate
       across the writer gave them 90 ps of slew (trial t2).
     - minor
     - The writer's and the merger's unit gates are copied, one copy with
       the same clock, enable and test enable for each group of leaf gates
       within 30 um, placed among them. Every unit still sits below a gate
       on its own enable, so the tree below stops in idle. On the tree
       stage the latest sink came from 329.4 ps (trial t5, a buffer for
       each group) to 304.0 ps (trial t6, the copies). Idle power on trial
       t12's tree-stage netlist reads 2.2% of full load. The two gating
       changes of rows 21 and 22 were not measured apart for idle power.
     - ``runs/tree_1_2.rst``, the skew and insertion check, and the
       idle-power check on the final layout.
