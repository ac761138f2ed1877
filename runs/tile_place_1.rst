=================================
Run record: tile placement, first
=================================

1 Run
=====

The first run of the tile's flow took the tile RTL of commit 30fb906
through synthesis, floorplan, scan swap and stitch, and placement with the
flow of commit ddae514 (``make place-tile``, 8 threads). Timing is at SS with
estimated parasitics, 5% derates and 28 ps of setup uncertainty.

2 Synthesis and outline
=======================

Fully flat synthesis gave 26,085 cells (3,650 um2). Keeping the five units as
modules until mapping, so that every cell carries its unit's path for the
placement regions, gave 23,832 cells (3,422 um2). The outline was then set
from the area with scan flip-flops (3,837 um2), 12% growth for the clock
tree, repair and hold buffers, and the taps, at 62% at the end of the flow::

    (3,837 x 1.12 + 37) / 0.62 = 6,991 um2 of core
    core 63.936 um wide (tile pitch 72 um less a 6 um channel) x 109.35 um

The outline is 66.096 x 111.51 um, about 21 um taller than the plan's 90 um.
Placement starts at 55.4%.

3 Placement
===========

Hard fences per unit made the global placer diverge three times::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The cause was logic cells outside every region. Every logic cell now belongs
to a unit region (the tile's own edge logic to a 5 um band along the north
edge), the timing-driven repair stays virtual during global placement, and
the regions are released before repair and legalization.

The results before and after are listed below.

=======================  ===========================  ==================
Figure                   First attempt                Final
=======================  ===========================  ==================
global placement         diverged (GPL-0305)          converged
setup WNS / TNS at SS    --                           +1.4 ps / 0
hold WNS at FF (ideal)   --                           +9.2 ps
utilization              --                           57.3%
logic cells              --                           24,607 (+1,217 taps)
SLVT share               --                           16.0%
scan                     --                           2 chains of 2,857
=======================  ===========================  ==================

4 Open
======

Two paths are met by under 2 ps: the forward payload register to
``xb_fwd_flit`` (the 180 ps output share) and the fetch queue's slot through
the base table lookup and target clamp into a queue entry (about 22 cells).
Both may lose their margin after the clock tree and routing. The picture has
no colour per unit, because OpenROAD cannot save a highlighted image without
a display.
