First synthesis at 32 lanes
===========================

The first synthesis of the full RTL, with ``LANES`` = 32, was made by
``make synth`` (OpenROAD-flow-scripts, hierarchical, mapped at SS with LVT,
RVT and SLVT). Two ABC scripts were compared on the same RTL, with STA at SS
on the synthesized netlist (ideal clocks, no wires, ``func``).

=========================  =======  =================  ==============  =====  ============
Setting                    Cells    Without buffers    Cell area       SLVT   Worst setup
                                    and ties           (um2)                  (ps)
=========================  =======  =================  ==============  =====  ============
default script (kept)      47,190   43,729             5,645           27.7%  +210.6
``ABC_AREA = 1``           53,786   51,221             6,376           45.2%  +223.3
=========================  =======  =================  ==============  =====  ============

The area script gains 13 ps and breaks the 32% SLVT limit, so the default
script stays. The count of 47,190 (6,127 flops, 13 leaf clock gates, nine
root gates, ten macros) is the nearest to the planned 50,000 that the range
of 24 to 32 lanes allows, because fewer lanes only remove cells. ``LANES``
therefore stays at 32, which also keeps the 12-cycle turnaround that a
smaller count would lose (the specification, section Lane count).

The worst path at synthesis runs from ``u_front/u_shape_a/u_macro`` to a
lane's index register, which is the steering stage that the plan budgets at
about 510 ps.
