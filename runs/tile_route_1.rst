===================================================
Run record: tile clock tree and routing, first
===================================================

1 Run
=====

The tile was taken from placement through the clock tree and global routing
with the new stages of the flow (``make tile``, 8 threads), at a reorder
depth of 28. Timing is at SS for setup and at FF for hold, with 5% derates,
28 ps of setup and 8 ps of hold uncertainty. After the tree, the SDC is read
again so that every port budget counts from the registers' mean clock
arrival. A first pass at a depth of 24 set the clock tree and the repair
order.

2 Clock tree
============

The tree is built from BUFx4, BUFx8 and BUFx12f (RVT) with a BUFx12f root,
its wires estimated on M5, and sinks clustered by 20 within 20 um. Each of
the 131 clock gates gets a tree of its own. The buffers follow the flops
over the core, as the report of the nine bins shows (buffers, flops)::

    x0 y2   109  685    x1 y2   104  800    x2 y2   109  684
    x0 y1    69  639    x1 y1   143  602    x2 y1   201 1088
    x0 y0   101  729    x1 y0    56  436    x2 y0    63  486

The middle bin holds 15% of the buffers against 10% of the flops, because
the trunk and the reorder buffer's gate trees meet there. Two other builds
were tried at a depth of 24 and dropped:

=================================  =========  ==========  ========  ===========
Build                              Buffers    Slew (SS)   Spread    Setup WNS
=================================  =========  ==========  ========  ===========
clusters of 20 within 20 um        912        58 ps       43 ps     -110 ps
clusters of 40 within 40 um        903        81 ps       50 ps     -111 ps
gates upsized, no trees behind     65         372 ps      153 ps    -104 ps
=================================  =========  ==========  ========  ===========

Spread is the late latency from the 1st to the 99th percentile of the
register clock pins, and setup WNS is read before repair.

3 Global route and repair
=========================

Global routing with adjustments of 0.5 on M2, 0.3 on M3, 0.25 on M4 and 0.2
on M5 and M6 leaves no overflow. M3 is the fullest layer::

    M2   108637   63831   58.76%   0 / 0 / 0
    M3   225953  154948   68.58%   0 / 0 / 0
    M6   133787   13608   10.17%   0 / 0 / 0

At a depth of 24, one round of repair on the global routes ended at -54 ps,
but the reroute that follows it left an INVx1 in the ring driving 26 fF
across the tile (412 ps of slew), and the stage report read -116 ps::

    4   25.89  412.59  169.30  593.30 ^ u_ring/_1347_/Y (INVx1_ASAP7_75t_R)

The stage now runs two rounds of electrical, setup and hold repair, each
followed by the incremental reroute and a fresh estimate.

4 Results
=========

The figures at each stage are listed below.

=======================  ==============  ==============  ==============
Figure                   Placement       Clock tree      Global route
=======================  ==============  ==============  ==============
setup WNS (SS)           -0.5 ps         -54.6 ps        -67.3 ps
setup TNS (SS)           -1.1 ps         -755 ps         -807 ps
hold WNS (FF)            +9.3 (ideal)    -8.6 ps         -6.4 ps
utilization              59.5%           65.6%           67.1%
hold buffers             --              1,345           2,338
clock buffers            --              955             955
clock pin slew (SS)      --              83.5 ps         87.1 ps
late latency             --              231 to 327 ps   237 to 341 ps
overflow                 --              --              0
run time                 12 min          3.5 min         25 min
=======================  ==============  ==============  ==============

The two repair rounds at global route took 17 minutes, and pin access with
the first global route 7. The second round still found 27 slew misses and
79 setup endpoints that the first round's reroute had made. After both, the
worst setup paths are the ``done_hold`` and ``ring_out`` outputs (-67 and
-42 ps, the 180 ps output share) and the clock gates' enables below. The
worst hold paths are the ``cfg_*`` inputs (-6.4 ps), whose minimum delay of
0 ps counts from the mean arrival while their registers are clocked later.

5 Open
======

Every remaining setup miss at the tree is a clock gate's enable fed from a
port (``ring_in_src``, ``cfg_valid``, ``xb_rsp_valid``). A gate is clocked
about 175 ps ahead of its registers, and its setup at SS is about 65 ps, so
an input that reaches a gate's enable has about 240 ps less than its budget
suggests. The ring input, with 365 ps inside the tile, misses by 55 to 65 ps.
The port budgets were derived for a register at the edge and do not allow
for this. A fix needs either a later clock at those gates (a delay on their
clock pins after the tree, if the registers behind them can spare it) or a
budget that counts the gate's early clock.

Utilization is 65.6% after the tree, over the 62% target. The tree adds 6%
of cell area and hold repair about 4%, against the 12% of growth allowed for
in the outline. Hold repair inserted 1,345 buffers at the tree, most of them
on scan shift paths between neighbouring flops.

The clock pin slew limit of 60 ps is set at the typical corner. The SS
figure above is not that figure, and the TT figure comes from the timing
view's session.

The first detailed route stopped at once, because the router no longer
takes a top layer of its own::

    [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets M2 to M6 for signals and M4 to M6 for the clock with
``set_routing_layers``, as global routing does. Detailed routing, fill, the
GDS, the views and sign-off had not finished when this record was written.
The fill, stream and abstract steps were run once on the global-route
database of the first pass, where extraction and the stream both stopped on
the unrouted nets as they must (``stream: the DEF's signal nets are not
routed``).
