==========================================================
Run record: top repair off the clock-gate enables, run 28
==========================================================

1 Run
=====

Run 28 takes run 27's placement (same synthesis, floorplan, power grid
and tile views) and builds the scan chains, the clock tree and the global
route again with the fixes for the faults that run 27's record names
("Run record: top on the final tile views, run 27", section 5). It ran on
4 threads in a folder of its own, beside run 27's detailed route, with
the stage scripts of commit 76d20ed started one by one as in
``flow/dxb_top/top.mk``.

2 Causes found in run 27
========================

Both come from the resizer's hold repair, read in its source:

- It keeps a hold buffer unless the design's worst setup slack gets worse
  and is below the setup margin. In run 27 the worst setup slack was
  -432 ps on two paths from ``scan_in[4]`` and ``scan_in[6]`` to APB
  registers, so every hold buffer that cost less than that on another
  path was kept. Those two chains started on APB registers, and the path
  from the scan input, which the functional mode times against the core
  clock, into the APB clock domain counts the input budget from the core
  registers' clock arrival. Sign-off times the same scan inputs in the
  functional mode (its run 24 timing lists setup slacks at APB registers'
  scan inputs), so the path would have been timed there too.
- It puts its buffer on the first net of the worst hold path whose loads
  miss hold. On the slice inputs that net is the input's stem, which also
  leads to the enables of the response input buffer's clock gates.

3 Fixes
=======

- Scan chains (``flow/dxb_top/scan.tcl``): a chain starts on the nearest
  register of the core clock. Chain 4 now starts on
  ``u_regs/base_lo[26]`` ahead of 3 APB registers, and chain 6 on
  ``u_regs/cmd_wdata[22]`` ahead of 1.
- Repair after the tree and at global route
  (``flow/dxb_top/func_repair.tcl``): setup and hold are repaired with
  ``scan_en`` held at 0, as sign-off times the functional mode. Hold is
  repaired in three rounds. In the first two, the 1,991 nets on the paths
  into the 344 clock gates' enables are marked do-not-touch. The third
  round keeps the marks only on the 119 of those nets that an input port
  reaches.

A first trial of the three rounds lifted every mark in the last round. It
put two hold buffers back on the stem of ``slc7_rsp_valid``, for a
``head_pending`` register, and the enables missed setup by 33 ps after
the tree. That trial also ran with the old scan chains, so its worst setup
slack was still -381.9 ps.

4 Clock tree
============

The tree, the far-sink repair and the port balance are as in run 27. The
port registers stand between 36.7 ps early and 26.9 ps late at SS after
the balance (placement parasitics).

Measured on the tree stage's database with placement parasitics (a script
outside the flow), the 3,150 port registers stand between 31.0 ps early
and 26.0 ps late of their mean at SS, and between 18.9 ps early and
22.2 ps late at FF.

Hold repair after the tree:

=======================  =========  ============================================
Round                    Buffers    Hold WNS at FF after the round
=======================  =========  ============================================
1 (all enable nets)      6,166      -103.7 ps
2 (all enable nets)      0          -103.7 ps
3 (nets from ports)      445        -31.6 ps
=======================  =========  ============================================

The shift-mode stage added 617 hold buffers (shift hold +19.9 ps at SS,
+5.0 ps at FF).

=======================  =================================  ==========================
Figure (after the tree)  Run 27                             Run 28
=======================  =================================  ==========================
setup WNS (SS)           -381.7 ps (scan inputs);           -2.0 ps (tile pins)
                         enables -90.3 ps
setup TNS (SS)           -4,072 ps                          -6.3 ps
hold WNS (FF)            +4.9 ps                            -31.7 ps (slice inputs)
logic cells              61,633                             61,777
=======================  =================================  ==========================

The remaining hold misses are all from ``slcN_rsp_valid`` to the input
buffers' ``head_pending`` and ``head_select`` registers. The worst
(``slc3_rsp_valid`` to ``u_xbar_rsp/u_in3/head_pending[1]``, -31.7 ps)
runs through the input buffer, an AND3, one hold buffer and an OA21. It
needs about 85 ps at FF: at FF the capture register's clock comes 69 ps
after the reference register's that the input budget counts from. The
same gates carry the register's setup path, which has almost no slack at
SS (``head_select[1]`` -1.5 ps), so the resizer adds no more delay there.

5 Global route
==============

Global route ended with no overflow (``reports/5_1_grt_summary.txt``).
``repair_design`` inserted 1,408 buffers on 668 nets for 781 slew and 6
capacitance violations. Before hold repair the worst setup slack was
-36.0 ps. Hold repair inserted 899 buffers in the first round, none in the
second and 3 in the third.

==========================  ==============  ==============
Figure                      Run 27          Run 28
==========================  ==============  ==============
setup WNS (SS)              -432.3 ps       -114.2 ps
setup TNS (SS)              -15,900 ps      -3,720 ps
hold WNS (FF)               -11.2 ps        -35.3 ps
overflow                    0               0
logic cells                 67,833          65,639
cell area                   12,212 um2      12,053 um2
repair step                 68 min (8 th)   42 min (4 th)
==========================  ==============  ==============

- No path from ``scan_in`` misses, and no clock-gate enable is among the
  worst setup paths.
- The worst setup paths (-114.2 ps) run between neighbouring forward
  relays, for example from ``u_xbar_fwd/u_half1/g_relay[0]`` to
  ``g_relay[1]``. The launching relay hangs off tap 4 and the capturing
  one off tap 3.
- The trunk is unbalanced after the second global route (the one after
  repair). The buffer ``clock_trunk_4_7`` and its net take 189.2 ps at SS,
  against 93.8 ps on placement parasitics. ``clock_trunk_0_3``, the same
  buffer for the west half, with the same load (55 fF), takes 130.9 ps.
  Taps 4 to 7 come at 636 to 645 ps, and taps 0 to 3 at 590 to 614 ps.
  In run 27 all eight taps stood between 592 and 598 ps. The tiles' clock
  pins hang off the same trunk nets: at SS they now stand between 65.6 ps
  before and 12.5 ps after the top's mean (run 27: 32.7 ps before to
  7.4 ps before).
- A global route run again on the stage's database, with the stage's
  settings, by a script outside the flow, gave the two nets that
  ``clock_trunk_0_3`` and ``clock_trunk_4_7`` drive 236.6 um and 228.0 um
  of wire, each about two thirds on M4 and the rest on M5 and M6, and the
  buffers' own arcs 69.1 ps and 73.4 ps at SS. Length and layers then do
  not explain 58 ps between the halves; the wire from the driver to the
  one sink on the timed path, ``clock_trunk_4_5``, was not reported
  apart. Each of these nets has six sinks spread over 216 um (two trunk
  buffers and the four tiles' clock buffers), so the delay to one sink
  depends on the shape of the route.
- Hold misses by up to 35.3 ps at FF, on the slice inputs of section 4.

6 Next
======

- Keep the trunk balanced after routing. The trunk nets need a route that
  does not depend on the router's choices: fewer sinks on each trunk net
  (the tiles' clock buffers on nets of their own), a non-default rule and
  higher layers for them, or a step after global route that balances the
  taps against the routed parasitics. The delay of each trunk wire to
  each of its sinks has to be read after global route before one is
  chosen.
- Slice inputs: the head registers need about 85 ps of minimum delay at
  FF on paths with no setup room at SS. The input budget counts from one
  reference register's clock, whose arrival at FF stands 69 ps before
  theirs.
- Route, ECO, final stage and sign-off of run 28, or of its successor.

7 Detailed route and ECO
========================

Run 28 was routed after all, on 11 threads beside run 29's stages, with
the route stage of the flow as in run 27: 0 violations after 3 h 9 min
(peak 24.7 GB; 6,931 violations after the first repair pass, 309 after
the fourth).

The flavour ECO then ran with the flow of the commit that brings this
section, which reads the functional SDC with the scan inputs' 100 ps
budget (``runs/top_route_7.rst``, section 3) and balances the clock trunk
by flavour first. On the extracted parasitics before any repair:

==========================  ==================
Figure                      Run 28, routed
==========================  ==================
setup WNS (SS)              -100.2 ps
setup TNS (SS)              -2,214 ps
hold WNS (FF)               -25.5 ps
slew violations (SS)        138
==========================  ==================

The clock balance swapped 9 trunk buffers to faster flavours
(``clock_trunk_4_7``, ``clock_trunk_2_3``, two taps and five tiles' clock
buffers). At SS the taps went from 531.3 to 575.9 ps (44.6 ps apart) to
525.3 to 538.8 ps, and the tiles' clk pins from 463.2 to 512.8 ps to
463.5 to 470.0 ps. The worst setup slack went from -100.2 to -87.1 ps and
hold from -25.5 to -21.4 ps; the setup misses left were between relays of
the forward crossbar.

The ECO's later steps (each with its 30-minute budget; 10 threads):

=========================  ==========  ==========  ===============
After                      Setup WNS   Hold WNS    Slew violations
=========================  ==========  ==========  ===============
extraction                 -100.2 ps   -25.5 ps    138
clock balance (9 swaps)    -87.1 ps    -21.4 ps    138
setup repair               0.0 ps      -18.1 ps    138
slew repair                0.0 ps      -18.1 ps    29
hold repair                0.0 ps      -9.1 ps     35
=========================  ==========  ==========  ===============

297 cells changed flavour, and no cell was added, removed or moved. The
hold step spent its budget with 398 candidates left. Extraction took
2 minutes and the ECO 65; the final stage 7 minutes and the GDS (381
cells, the eight tiles placed) 1 minute.

At the final stage (``reports/6_final_summary.txt``): setup 0.0 ps at SS,
hold -9.1 ps at FF and +7.6 ps at SS, 65,639 logic cells, 12,053 um2.
The worst hold path is still from ``slc3_rsp_valid`` into
``u_xbar_rsp/u_in3/head_pending[1]`` (run 29's port hold chains are not
in this run). Of the 35 slew misses at SS (worst 477 ps at
``wire17232/A``), 10 are wire repeaters and 12 tile feed buffers of the
global route's repair, at its 20% margin. The taps stand between 525.3
and 540.1 ps at SS, and the tiles' clock pins 6.1 to 12.6 ps before the
top's register mean with their views' insertion delay.

The README's picture of the routed top is this run's final stage.

8 Partial sign-off of the routed layout
=======================================

Run 28's final database and GDS were signed off in part, in two runs with
folders of their own, with the configuration and pending list of the
commit that brings this section (``--only
slack,electrical,parasitics,corners,placement,grid,power,ir`` on 7 jobs,
and ``--only drc,lvs`` on 3):

===========  =======  ========================================================
Check        Verdict  Figure
===========  =======  ========================================================
placement    PASS     4 of 4 items
grid         PASS     7 of 7 items
power        PASS     4 of 4 items
lvs          PASS     7 of 7 items (traced to the cells' and the tile's pins)
parasitics   PASS     3 of 3 items
corners      PASS     11 of 11 items
slack        OPEN     func SS setup -2.4 ps (1 endpoint, ``slc6_rsp_valid``
                      to a response input buffer's clock-gate enable); func
                      FF hold -10.9 ps (25 endpoints, 94.8 ps in all), TT
                      -3.0 ps (1); shift FF hold -9.7 ps (22), TT -4.1 ps (1)
electrical   OPEN     slew: 35 pins at SS, 20 at TT and FF, worst 477 ps at
                      ``wire17232/A``
ir           OPEN     VDD 1.937% (13.6 mV) against 1.9%, at 280.6, 191.4 um
                      on the strip's north edge; VSS 1.822% passes
===========  =======  ========================================================

The hold misses are the slice inputs' head registers of section 4 and a
few relay-to-relay paths.

9 Clock check of the routed layout
==================================

The ``clocks`` check ran alone on run 28's final database (``--only
clocks`` on 3 jobs in a folder of its own, 2 hours 46 minutes, most of it
in the single-threaded timing audit at func SS), with the pending list of
commit ed3f95f. All 13 of its own items passed, and the check failed only
on the pending row ``dxb_top:clocks``, under which nothing failed any
more; the row is removed.

=====================================  =========================================
Item                                   Figure
=====================================  =========================================
port register skew, func SS            46.3 ps against 47.15 ps (0 of 3,150
                                       over), ``u_xbar_rsp/u_in7`` dest
                                       register 46.3 ps before the mean
port register skew, func TT and FF     33.3 ps and 30.2 ps
port register skew, shift SS           118.9 ps against 500 ps
clock pin slew, TT                     55.3 ps against 60 ps (0 of 15,811 over)
pclk port register skew                2.9 ps against 200 ps
=====================================  =========================================

The port register skew at SS passes by 0.9 ps, so run 29's layout, whose
tree and ECO differ, has to be measured again.
