Celadon-FMT interface
=====================

This is what you see at the ports of ``celadon_fmt`` and in its
configuration state. Together with the specification it is enough to
verify the block from its ports. All ports are synchronous to ``clk`` in
functional mode.

Ports
-----

=================  =====  =====  =====  ===========================================
Port               Dir    Bits   Edge   Function
=================  =====  =====  =====  ===========================================
``clk``            in     1      south  functional clock, 943 ps
``scan_clk``       in     1      south  scan shift clock, 5 ns
``rst_n``          in     1      south  synchronous reset, active low
``scan_en``        in     1      south  scan enable, low in functional mode
``scan_in``        in     16     south  scan chain inputs
``scan_out``       out    16     south  scan chain outputs (low in functional mode
                                        before scan insertion)
``s_axis_tdata``   in     128    west   block or configuration command
``s_axis_tuser``   in     1      west   high for a configuration command
``s_axis_tlast``   in     1      west   ignored
``s_axis_tvalid``  in     1      west   input beat valid
``s_axis_tready``  out    1      west   input beat accepted, from a flop
``m_axis_tdata``   out    512    east   four v210 groups, 24 pixels
``m_axis_tuser``   out    2      east   ``[0]`` start of frame, ``[1]`` start of strip
``m_axis_tlast``   out    1      east   end of line
``m_axis_tvalid``  out    1      east   output beat valid
``m_axis_tready``  in     1      east   output beat accepted
=================  =====  =====  =====  ===========================================

Input stream
------------

A beat is transferred on a rising edge of ``clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. Beats are taken in order, one per
transfer. A beat with ``s_axis_tuser`` low is a block, and one with
``s_axis_tuser`` high is a configuration command; the specification gives
both formats. ``s_axis_tlast`` is not used, because strip boundaries follow
from the block count.

``s_axis_tready`` does not depend on ``s_axis_tvalid`` in the same cycle.
While the DMA keeps up and no reset is in progress, it is high in every
cycle, so the input takes one beat a cycle without a gap. It falls only
when block 0 of a strip waits for a free buffer half, and in reset. The DMA
keeps up when it takes each strip's 320 beats within 353 cycles of the
strip's first beat being offered (360 cycles less the 12-cycle turnaround,
plus the five beats inside the block).

Output stream
-------------

A beat is transferred on a rising edge at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high, it and
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold until the
transfer. ``m_axis_tvalid`` does not wait for ``m_axis_tready``.

Each complete strip is sent as 320 beats: lines 0 to 7, 40 beats each, in
the v210 packing of the specification. Strips go out in the order in which
they completed.

========================  ==============================================
Marker                    Beat
========================  ==============================================
``m_axis_tlast``          beat 39 of every line
``m_axis_tuser[1]``       beat 0 of line 0 of every strip
``m_axis_tuser[0]``       beat 0 of line 0 of a strip that starts a frame
========================  ==============================================

From a strip's first beat until its last beat has left, ``m_axis_tvalid``
stays high, so a beat leaves in every cycle in which ``m_axis_tready`` is
high. When every earlier strip has been sent by the handshake of a strip's
last block and ``m_axis_tready`` stays high from then on, the strip's first
beat leaves at most 14 cycles (12 by design) after that handshake.

Configuration state
-------------------

================  ======  ============  ==============================================
State             Bits    After reset   Written by
================  ======  ============  ==============================================
S (strips)        3       1             set geometry, ``[10:8]`` + 1
T (tile rows)     10      1             set geometry, ``[25:16]`` + 1
active table      1       table A       swap tables (toggles)
shape tables      2 x     unchanged     load shape, into the shadow table at
                  128x64                ``{plane, shape}``
================  ======  ============  ==============================================

None of it can be read back at the ports. Its effect shows in the decoded
samples (the tables) and in ``m_axis_tuser[0]`` (the geometry).

Where requests meet
-------------------

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Load shape, then swap tables                   The swap sees the load. The next block reads
                                               the loaded shape.
Swap tables, then load shape                   The load writes the new shadow (the table
                                               that was active before the swap).
Swap tables between two blocks of a strip      The block before the swap reads the old active
                                               table, the block after it the new one.
Load shape for the active table's address      The load writes the shadow. The blocks that
                                               follow see no change until a swap.
Set geometry in the middle of a strip          The partial strip is discarded. The next block
                                               is block 0 of a new strip that starts a frame.
Set geometry between strips                    The next strip starts a frame with the new S
                                               and T. Completed strips are sent unchanged.
Set geometry while a strip is being sent       The strip being sent keeps its markers.
Both buffer halves full                        Block 0 of the next strip waits in the input
                                               register, and ``s_axis_tready`` falls once the
                                               register is full. Commands behind it wait too.
                                               A held block 0 leaves the input register on
                                               the third edge after the handshake of the
                                               315th beat of the strip that last used its
                                               half, and ``s_axis_tready`` is high in the
                                               cycle after that edge.
``m_axis_tready`` low                          The output holds its beat. Up to five beats
                                               wait inside. Input continues until both halves
                                               are full.
Both ``s_axis_tready`` and ``m_axis_tready``   The block holds every beat, and neither side
low                                            loses or repeats one.
A block of mode 1 or 2 whose shape does not    Decoded by the rules of the specification,
fit its mode                                   section Anchors and index positions.
Reset during a transfer                        See Reset below.
=============================================  ==============================================

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. Let ``E0`` be the first
edge that samples it low and ``E1`` the first later edge that samples it
high. The minimum assertion is one cycle (``E1 = E0 + 1``).

- A beat whose handshake falls on ``E0`` is discarded.
- From the cycle after ``E0`` until the cycle after ``E1 + 3``,
  ``s_axis_tready`` and ``m_axis_tvalid`` are low, so no transfer completes.
  ``m_axis_tuser`` and ``m_axis_tlast`` are low in the same cycles, so every
  control output is known from the cycle after ``E0`` even when the block
  starts from an unknown state. ``m_axis_tdata`` is not defined while
  ``m_axis_tvalid`` is low.
- In the cycle after ``E1 + 3``, ``s_axis_tready`` is high, so a beat
  offered then is the first one accepted after reset.
- Every block, beat and partial strip in flight at ``E0`` is lost. A strip
  that was being sent is not completed.
- S and T return to 1, table A becomes active, and the next strip starts a
  frame. The contents of the shape tables are kept. A load shape command
  accepted before ``E0`` has been written, unless it was waiting behind
  block 0 of a strip for a free buffer half in the cycle before ``E0``. That
  one, and one accepted at ``E0``, may or may not have been written. Load
  the shapes again after a reset before blocks use them.
- An edge that samples ``rst_n`` low is a new ``E0`` even inside an earlier
  reset's recovery, and its rules take precedence.

``scan_en`` must be low and ``clk`` running throughout. The block has one
reset and one functional clock, so there is no reset of one clock domain
alone.
