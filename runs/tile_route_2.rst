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
