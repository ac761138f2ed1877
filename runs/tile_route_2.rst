===================================================
Run record: tile clock tree and routing, second
===================================================

1 Run
=====

The tile was taken from synthesis to GDS on the frozen RTL (commit fa7b7f8)
with the flow of commit 7a16ade and later (``make tile``, 8 threads). The
first pass (``tile_route_1.rst``) had missed setup by 67 ps at global route
and reached 67.1% utilization. Three changes were made for this pass:

- The watermark table is control state and now keeps load enables. Its 16
  row clock gates, enabled late in the cycle from ``ring_in``, had missed by
  up to 45 ps.
- The port budgets were re-derived from the top's placed paths (registered
  inputs 600 ps, outputs 650 ps, ``ring_in`` 500 ps, see the constraints'
  README). A clock gate enabled by an input is clocked about 175 ps ahead
  of the mean arrival, and the first budgets left it no room.
- The outline grew to 66.096 x 120.69 um (439 rows) for the 21% growth seen
  from synthesis to global route.

2 Results
=========

The figures at each stage are listed below. Setup is at SS and hold at FF.

=======================  ==============  ==============  ==============
Figure                   Placement       Clock tree      Global route
=======================  ==============  ==============  ==============
setup WNS                +0.6 ps         0.0 ps          -44.7 ps
setup TNS                0               0               -44.7 ps
hold WNS                 +9.8 (ideal)    +1.2 ps         -18.5 ps
utilization              55.6%           61.4%           62.9%
logic cells              25,634          29,031          30,322
clock buffers            --              923             923
clock pin slew (SS)      --              47.2 ps         51.3 ps
late latency             --              272 to 347 ps   284 to 375 ps
overflow                 --              --              0
=======================  ==============  ==============  ==============

Synthesis gave 24,812 cells. After global route one setup endpoint fails.
The repair's reroute left a BUFx2 driving 41 fF towards the south edge, so
the output buffer of ``core_ref_data[64]`` sees 341 ps of slew::

     1   40.97  340.90  112.94  604.32 ^ _1771_/Y (BUFx2_ASAP7_75t_R)
     1    2.42   43.26  313.43  917.75 ^ output2468/Y (BUFx4_ASAP7_75t_R)

Hold repair at global route inserted 447 buffers and ended at +5 ps, but the
reroute that follows it left scan shift paths between neighbouring reorder
entries at -18.5 ps at FF, where the two flops' clocks differ by 54 ps.
Both kinds are left to the ECO stage, which repairs on extracted
parasitics of the routed tile.

3 Detailed route
================

Before detailed routing the stage removed the tie cell and buffer that the
first stitching had left on the two old ``scan_out`` nets (the scan shift
simulation found them as second drivers of the ports in the written
netlist). Detailed routing then ran on 8 threads, with these violations
after each pass:

=====  ===========  ============
Pass   Violations   Time
=====  ===========  ============
0      --           about 40 min
1      3,501        about 40 min
2      3,146        about 43 min
3      2,349 (at    about 40 min
       its start)
=====  ===========  ============

After pass 2 most of them were spacing on M3 (906), end-of-line keep-outs
on M2 (585) and M3 (208), and shorts on M3 (200)::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing   87     74      0    906      0     92      0     37
    eolKeepOut       0    585      0    208      0    174      0     33
    Short            0     67      5    200      1     61      1      9

Each pass took over five hours of processor time. The run was stopped in
its fourth pass, because at that rate it could not end within the session,
so the stage wrote no database. The cause is in
the placement. The unit regions share the core by cell area, but the
reorder buffer's column (20 um wide) is packed at 70% to 73% of its area
at placement while the east column and two corners stay nearly empty. The
cell density of the placed tile in bins of 16.5 x 15 um, north at the top,
is listed below (percent of the bin's area).

=======  =======  =======  =======
West     Centre   ROB      East
=======  =======  =======  =======
44.6     53.7     68.4     17.6
54.3     63.5     71.2     48.2
48.8     56.7     71.4     61.4
54.6     58.5     72.6     63.1
63.9     56.5     70.6     60.4
64.1     54.6     70.8     30.6
62.0     53.1     58.4     16.1
38.2     55.5     9.1      3.1
=======  =======  =======  =======

With the tree, repair and hold buffers still to come, the reorder column
reaches about 80% before routing. The middle column now takes a quarter
more than its share of the area (22.6 um instead of 19.7 um), taken from
the west column, and the new placement is judged at global route by the
density and congestion in that column before detailed routing starts
(section 4).

4 Wider middle column
=====================

With the middle column at 22.6 um (run 17), the tile reached global route
with setup met and a small hold miss, and M3 fell from 67.1% to 61.6% of
its capacity::

    M2   119344    64704   54.22%   0 / 0 / 0
    M3   243743   150174   61.61%   0 / 0 / 0

=======================  ==============  ==============  ==============
Figure                   Placement       Clock tree      Global route
=======================  ==============  ==============  ==============
setup WNS                +7.3 ps         -2.0 ps         +3.0 ps
hold WNS                 +10.0 (ideal)   +1.4 ps         -2.6 ps
utilization              55.5%           60.8%           61.8%
logic cells              25,591          28,528          29,254
=======================  ==============  ==============  ==============

The density at global route was still uneven. In the same bins, the middle
column held 82% to 89% in four rows, while its two southern bins stayed
under 12%, because the placer's density target of 0.70 let the reorder
entries crowd towards the responses' pins. The target is now 0.60, near the
placed utilization.

At 0.60 (run 18) global route ends with setup at -1.4 ps on one endpoint,
hold met (+2.8 ps) and 62.2% utilization, with M3 at 63.1%. The middle
column's densest bin falls only from 88.6% to 84.6%, and its two southern
bins, like the east column's, stay nearly empty (under 6%), although the
reorder region reaches the core's south edge. The next run must find why
the placer leaves the south of those regions empty before detailed routing
can be expected to converge. The bins at global route, north at the top:

=======  =======  =======  =======
West     Centre   ROB      East
=======  =======  =======  =======
63.2     61.2     67.2     19.6
70.2     70.2     66.5     48.8
63.4     65.9     70.0     56.4
60.8     65.5     79.7     60.4
57.3     59.6     84.6     60.2
59.4     61.9     77.8     43.8
72.8     69.1     60.0     21.3
77.1     74.2     2.6      5.1
=======  =======  =======  =======

Detailed routing was started on run 18 at 14 threads and stopped after its
second pass, when the session ended. Its first pass took 17 minutes and left
14,745 violations (most of them end-of-line keep-outs on M2 and spacing on
M3), and its second pass took 26 minutes and left 3,142, against 3,501 after
the same pass on the first placement. The placement change therefore helps
only a little, and the reorder column's density has to come down further
before routing can be expected to end within a session.

5 Not run
=========

The ECO stage, the final stage, the GDS, the timing views and every
``signoff`` check after placement were not run on this pass.
