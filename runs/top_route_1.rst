===================================================
Run record: top scan, clock tree and routing, first
===================================================

1 Run
=====

The top was taken from synthesis of the current RTL (reset registers beside
each crossbar unit, configuration bus registered twice) through placement,
scan chains, clock tree and global route, at 6 threads. The tile entered as
views written from its clock tree database, with its clock propagated, and
its outline is now 66.096 x 120.69 um. The die is therefore 590 x 195.48 um
and the strip runs from 124.74 to 194.94 um. Timing is at SS for setup and
at FF for hold, with 5% derates and the specification's uncertainty, on
estimated parasitics.

The global route stage routed without overflow and then stopped in setup
repair on a fault of the incremental router (section 6), so it saved no
database. Detailed routing, the final stage and the stream were therefore not
run, and setup after the tree misses by 82 ps in any case. The GDS step was
run only against a stand-in tile layout, to check the merge.

2 Congestion in the crossbar strip
==================================

The first global route of the earlier placement had not ended after 75
minutes. Its first pass alone takes under a minute, and it showed why::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      1370278    724433     52.87%        48 /  1 / 210973
    M4      1415244    703100     49.68%        18 /  1 /  65049
    M6       926608    402687     43.46%        13 /  0 /  37362
    Total   7860584   2358501     30.00%        81 / 20 / 314360

Nearly all of the overflow lay in two patches about 60 um square, one at
each half's centre (x 160 to 220 and 350 to 410 um). The relays, arbiters
and output multiplexers were packed there at 60% to 77% cell density
against the inner edge of their region, and the horizontal layers needed up
to twice their tracks, while M3, M5 and M7 were at most 21% used. The rip-up
passes could not clear an overflow of that size.

Lower density was tried at global placement, each trial judged by the first
global route. With the regions in place, every change made the placer
diverge (GPL-0307): wider half regions, a target of 0.40 or 0.45, padding
of three sites, and routability-driven placement, which also found nothing
to inflate. Padding at legalization moved cells by 18 um at most and left
the overflow unchanged. The placement now runs a second pass, in which the
cells of the column and register regions stay where the first pass put
them, the regions are dropped, and the rest is spread at a density of 0.40.
That cleared the strip.

A second cause showed once the centres were clear. Nets that reach four or
more tiles (the configuration bus, ``tile_cg_open``, ``tile_margin`` and
``test_mode``) had their trunks routed along the tiles' north edge, where
the gcells lie half over the tiles, and the extra passes again did not end
(the tenth had not ended after 20 minutes). The global route stage now
gives each tile input of such a net a buffer just above its pin, with each
net's buffers one row above the last net's. The first pass changed as listed
below, where the total is after layer assignment and the horizontal figure
is the two-dimensional overflow that the rip-up passes work on.

=================================  ===========  ============  =================
First global route pass            Total        Horizontal    Where
=================================  ===========  ============  =================
first placement, 60% density       314,360      94,005        crossbar centres
two-pass placement, clock tree     75,372       45,540        tiles' north edge
with feed buffers                  16,976       1,974         scattered
=================================  ===========  ============  =================

Most of what is left with the feed buffers is on M6 (15,780). With them,
the global route stage ended without overflow after ten rip-up passes, in
12 minutes with pin access::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      1392998    455477     32.70%         0 /  0 /  0
    M4      1436122    547147     38.10%         0 /  0 /  0
    M6       938460    326319     34.77%         0 /  0 /  0
    Total   7970595   1804773     22.64%         0 /  0 /  0

3 Strip height
==============

The wires that cross each cut between columns, counted from the guides of
the global route without overflow, are listed below. The capacity is the
strip's M2, M4 and M6 tracks less the router's 25%.

==========  ==========  ==========  ======
Cut x (um)  Nets        Capacity    Use
==========  ==========  ==========  ======
79.4        903         3,380       27%
151.4       1,396       3,380       41%
223.4       2,324       3,380       69%
295.4       1,745       3,380       52%
367.4       2,271       3,380       67%
439.4       1,211       3,380       36%
511.4       997         3,380       29%
==========  ==========  ==========  ======

The densest cuts lie on the die's side of each half's centre, at 67% and
69%, under the 70% that the strip was planned for. The 70 um strip stands,
with little to spare at those two cuts.

4 Scan chains
=============

The sixteen chains are stitched on the placed database. Chain c runs east
along one band of the top's flops and back west along the next, and enters
tile c/2 through a lockup latch (DLLx1, transparent while the clock is low)
where the second band passes over the tile's scan pins. A second latch
follows the tile's scan output. Both ends of every chain lie at the west end
of the strip, beside the scan ports. Every chain holds 3,989 or 3,990 flops
(984 or 985 of the top's and 3,005 of the tile's) and two latches, and
no chain ends on a synchronizer's first stage. The chain report gives the parity of
each chain, which is odd where scan_out carries the inverse of scan_in.
After the chains, setup was repaired to -8.5 ps on one endpoint
(``u_tile0/cfg_cg_open``).

5 Clock tree
============

The trunk runs along the middle of the strip from the clock pin, through two
repeaters to the strip's centre, and splits into a balanced tree with one
tap over every column. Each tap is two buffers deep. The tree builder is
given the taps and the gated clock nets as roots, so the trunk stays as
built. Each tile's clk pin has a buffer of its own one trunk level above its
tap, so that the tile's own tree stands in for the tap and the top's gates.

The tile's insertion delay is taken from its timing view, as the clock tree
path on its clk pin (``max_clock_tree_path``, 313.4 ps at SS and 186.8 ps
at FF). That is the tile's latest register, so the offsets below are upper
bounds on how much later than the top's registers the tile's are clocked.
Three ways of hanging the tile pin were tried on the same placement.

=======================================  ==============  ==============
Tile clk pin                             Offset at SS    Offset at FF
=======================================  ==============  ==============
macro sink below the tap                 +182 to +223    +131 to +159
own buffer beside the tap                +85 to +90      +91 to +95
on the net ahead of the tap (130 ps)     +29 to +34      +64 to +68
own buffer one level up                  +31 to +48      +61 to +75
own buffer one level up, tap 2 deep      +10 to +28      +51 to +65
=======================================  ==============  ==============

The figure in parentheses is the pin's slew at SS, which ruled that way
out. The last row is the one built, and its figures are from the run, the
others from trials on an earlier placement. The report of the tree gives these figures::

    register clock pins             15791
    late latency mean               793.1 ps
    late spread 1% to 99%           153.7 ps
    clock pin slew max               62.4 ps
    clock buffers                    2454

6 Results
=========

The figures at each stage are listed below.

=====================  ===========  ===========  ===========  ===============
Figure                 Placement    Scan         Clock tree   Global route
=====================  ===========  ===========  ===========  ===============
setup WNS (SS)         -351.1 ps    -8.5 ps      -82.3 ps     -167.4 ps (a)
setup TNS (SS)         -2,371 ps    -8.5 ps      -1,166 ps    -11,151 ps (a)
hold WNS (FF)          -6.7 ps      -6.7 ps      +3.3 ps      not reached
overflow               --           --           --           0
logic cells            50,817                    64,383       64,383 + 664
utilization            9.2%                      10.6%        --
hold buffers           --           --           9,389        --
run time               28 min       5.5 min      18.4 min     36 min, stopped
=====================  ===========  ===========  ===========  ===============

(a) on global route parasitics, before repair, worst at ``done_hold_any[4]``.

The placement's misses are the scan inputs' wires to the far tiles before
the chains are stitched. After the tree, 17 of the 20 worst endpoints are
reached from ``tile_cg_open``, whose fanout reaches the enable of every data gate in
both crossbars in one cycle, and the gates are clocked about 145 ps ahead
of the registers::

    tile_cg_open$_SDFF_PN0_/CLK                             728.18
    u_xbar_rsp/u_in0/g_entry[1].u_data_gate/u_icg/ENA      1585.07
    u_xbar_rsp/u_in0/g_entry[1].u_data_gate/u_icg/CLK      1527.12
    slack (VIOLATED)                                         -82.30

The other three are reached from ``slc0_rsp_valid`` in ``u_xbar_rsp/u_in0``
(-31.6 ps at worst). Hold repair at the tree added 9,389 buffers, most of them on
shift paths between neighbouring flops, against a worst hold miss of
-117 ps before repair.

The global route stage stopped in its first setup repair, 24 minutes in,
while the resizer rerouted its changes incrementally::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (622, 228) usage=65535 limit=3400

A usage of 65535 is a counter that has run below zero, which matches a known
fault of the incremental router during timing repair (OpenROAD issue 10254).
The gcell lies at about x 354, y 130 um, at the foot of the strip over tile 4.

7 Open
======

- The global route stage needs its repair without the incremental router
  (repair on the global route's parasitics, then a fresh global route), and
  it should save its routed database before repair. Neither is written yet.

- ``tile_cg_open`` needs a register beside each crossbar region, as the
  reset has, or a multicycle exception with its reason, since it changes
  only by a register write. Detailed routing waits for it.
- The spread of the top's register clocks is 154 ps, because the tree
  builder does not balance the gated branches against the ungated ones when
  it is given its roots. Most of the hold buffers follow from it.
- The tile's offset is measured against its latest register. The views do
  not give its mean, and the tile's own report gives 317.6 ps of mean
  latency at SS against 313.4 ps in the view.
- Detailed routing, fill, extraction, the final netlist and SPEF, and the
  GDS with the eight tiles are written as stages and were not run. The
  stream script was checked on the placed DEF with a stand-in tile layout,
  where it stopped as it must on the unrouted nets, and it stops at once
  while the tile has no GDS.
- The development runs called each stage's command directly, because the
  tile's clock tree database changed during the run and make would have
  rebuilt the top from synthesis.
