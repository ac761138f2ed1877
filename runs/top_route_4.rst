==========================================================
Run record: top clock tree and global route, run 26
==========================================================

1 Run
=====

Run 26 took the top's scan-stitched placement of run 21
(``3_scan.odb``) through the clock tree, the new shift-mode hold stage and
global route, on the flow of commit 2805098 with the shift-hold stage as
committed after it, and on the views of the tile's final database of
run 22. It ran in a folder of its own (``OUT_DIR`` outside ``build/``) on
4 threads at low priority, beside the top's sign-off (run 24) and the
tile's route (run 25). It tests the flow's fixes for run 23's open items
up to global route; it was not routed.

2 Shift-mode hold stage
=======================

The new stage (``flow/dxb_top/shift_hold.tcl``) reads the functional
clock tree database and repairs hold with the shift mode's constraints.
It took three tries:

1. Read before the parasitics and without the tree flag, the SDC's
   reference register fell back to an ideal clock, and hold read -931 ps;
   the resizer stopped at its buffer limit after 14,735 buffers. The
   stage now reads the SDC with ``read_sdc_after_tree`` once the
   parasitics are in place, and sets ``scan_en`` to 1 again.
2. Read so, hold read -188.5 ps at SS on 1,461 endpoints, most of them
   tile pins behind the core inputs, whose reference register in this
   stage stands later than sign-off's. The repair put 4,005 buffers on the
   core input paths, which are setup-critical in the functional mode.
3. With the core and slice inputs left to the functional repair, 211
   endpoints missed (worst ``presetn`` to ``u_apb_reset_sync/stage1``,
   -188.5 ps at SS): the APB and reset inputs and the chains between the
   core and APB registers. 649 hold buffers took hold to +6.2 ps (SS) and
   +5.0 ps (FF) in shift mode, at 0.1% of the area.

3 Global route
==============

The tile feed stage left the tie nets alone and split them: 32 TIELO and
24 TIEHI cells now drive one tile input each, where run 23 had one TIELO
on 32 feed buffers across the strip (2.5 ns slew at sign-off) and one
TIEHI on 24. ``repair_design``, with ``test_mode``'s case lifted and a 20%
slew margin, found 643 slew and 7 capacitance violations and inserted
1,152 buffers on 551 nets. Global route ended with no overflow.

==========================  ============  ============
Figure                      Run 21        Run 26
==========================  ============  ============
setup WNS (SS)              -19.4 ps      -43.1 ps
setup TNS (SS)              -765 ps       -1,751 ps
hold WNS (FF)               -25.0 ps      -11.1 ps
overflow                    0             0
cells                       64,730        65,638
==========================  ============  ============

The worst setup path, -43.1 ps, runs from tile 7's ``done_hold[9]`` output
(511 ps after the tile's clock pin in the final views) through an OR of
the eight tiles and six wire repeaters across the die to
``done_hold_any[9]`` beside tile 0. Flat timing on run 23's routed data
shows the same path at -9.8 ps (run 24). The register that gathers the
eight tiles' row-done holds sits at one end of the strip; this stays open
for the next top run, together with the route, ECO and sign-off of this
flow.

The run's log and reports are in its own folder and were not kept in the
checkout; the figures above are from ``reports/5_1_grt_summary.txt``,
``reports/5_1_grt_setup_paths.txt`` and the stage logs.
