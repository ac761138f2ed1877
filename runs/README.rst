=================
Dobrich-XBAR runs
=================

1 Runs
======

Each run of the flow that decided something is listed below, with its
record. ``runs/signoff.csv`` holds the main figures of the whole sign-off runs of
tile run 42 (runs 41, 31, 30 and 25 before it) and of top run 34 (runs 32 and 24 before it), written by
``signoff run signoff/NAME.toml --record``; later runs are compared with it. Slack is at SS for setup and at FF for hold, in ps. Area is the
standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - tile
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 23,832
     - 3,422
     - ``tile_place_1.rst``
   * - 2
     - tile
     - placement
     - +1.4
     - 0
     - +9.2 (ideal clock)
     - not run
     - not run
     - 24,607
     - 3,956
     - ``tile_place_1.rst``
   * - 3
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 44,863
     - 7,697
     - ``top_place_1.rst``
   * - 4
     - top
     - placement, placeholder tile views (66 x 90 um)
     - -38.4
     - -600.7
     - -16 (not repaired)
     - not run
     - not run
     - --
     - --
     - ``top_place_1.rst``
   * - 5
     - top
     - placement, placed tile's views
     - -20.5
     - -462.6
     - +7.3 (ideal clock)
     - not run
     - not run
     - 51,321
     - 10,467
     - ``top_place_1.rst``
   * - 5b
     - top
     - placement, second setup repair after legalization
     - +0.2
     - 0
     - +7.1 (ideal clock)
     - not run
     - not run
     - 51,372
     - --
     - ``top_place_1.rst``
   * - 6
     - tile
     - placement, reorder depth 28
     - -0.5
     - -1.1
     - +9.3 (ideal clock)
     - --
     - --
     - --
     - --
     - ``tile_route_1.rst``
   * - 7
     - tile
     - clock tree
     - -54.6
     - -755
     - -8.6
     - --
     - --
     - --
     - --
     - ``tile_route_1.rst``
   * - 8
     - tile
     - global route
     - -67.3
     - -807
     - -6.4
     - 0
     - not run
     - 29,371
     - 4,654
     - ``tile_route_1.rst``
   * - 9
     - tile
     - placement, frozen RTL, 120.69 um outline
     - +0.6
     - 0
     - +9.8 (ideal clock)
     - --
     - --
     - 25,634
     - 4,176
     - ``tile_route_2.rst``
   * - 10
     - tile
     - clock tree
     - 0.0
     - 0
     - +1.2
     - --
     - --
     - 29,031
     - 4,615
     - ``tile_route_2.rst``
   * - 11
     - tile
     - global route
     - -44.7
     - -44.7
     - -18.5
     - 0
     - --
     - 30,322
     - 4,727
     - ``tile_route_2.rst``
   * - 12
     - tile
     - detailed route, stopped unfinished
     - --
     - --
     - --
     - --
     - see record
     - --
     - --
     - ``tile_route_2.rst``
   * - 13
     - top
     - placement, second pass, chains not yet stitched
     - -351
     - -2,371
     - -6.7 (ideal clock)
     - --
     - --
     - --
     - --
     - ``top_route_1.rst``
   * - 14
     - top
     - scan chains stitched
     - -8.5
     - -8.5
     - -6.7 (ideal clock)
     - --
     - --
     - --
     - --
     - ``top_route_1.rst``
   * - 15
     - top
     - clock tree
     - -82.3
     - -1,166
     - +3.3
     - --
     - --
     - 64,383
     - 11,755
     - ``top_route_1.rst``
   * - 16
     - top
     - global route, stopped in repair (GRT-0229)
     - -167 (before repair)
     - -11,151
     - --
     - 0
     - --
     - --
     - --
     - ``top_route_1.rst``
   * - 17
     - tile
     - global route, middle column 22.6 um wide
     - +3.0
     - 0
     - -2.6
     - 0
     - --
     - 29,254
     - 4,642
     - ``tile_route_2.rst``
   * - 18
     - tile
     - global route, placement density 0.60
     - -1.4
     - -1.4
     - +2.8
     - 0
     - --
     - 29,736
     - 4,676
     - ``tile_route_2.rst``
   * - 19
     - tile
     - detailed route of run 18 (extracted parasitics)
     - -32.2
     - -395
     - -1.0
     - 0
     - 0
     - 29,736
     - 4,676
     - ``tile_route_3.rst``
   * - 20
     - top
     - global route, one merged reset register for every crossbar unit
     - -76.8
     - -5,071
     - -21.6
     - 0
     - --
     - 66,929
     - 12,035
     - ``top_route_2.rst``
   * - 21
     - top
     - global route, a reset register in each crossbar unit
     - -19.4
     - -765
     - -25.0
     - 0
     - --
     - 64,730
     - 11,886
     - ``top_route_2.rst``
   * - 22
     - tile
     - ECO by threshold flavour on run 19's route, final, views
     - +0.4
     - 0
     - +2.4
     - 0
     - 0
     - 29,736
     - 4,676
     - ``tile_eco_1.rst``
   * - 23
     - top
     - detailed route of run 21, ECO by flavour, final, GDS
     - -8.4
     - -36.5
     - -10.5
     - 0
     - 0
     - 64,730
     - 11,886
     - ``top_route_3.rst``
   * - 24
     - top
     - whole sign-off of run 23, flat timing, IR sum
     - -8.4
     - -33.8
     - -10.5
     - 0
     - 0
     - 64,730
     - 11,886
     - ``top_signoff_1.rst``
   * - 25
     - tile
     - far-sink clock repair, route, ECO by flavour, final, views, sign-off
     - +0.1
     - 0
     - +1.2
     - 0
     - 0
     - 29,729
     - 4,679
     - ``tile_route_4.rst``
   * - 26
     - top
     - clock tree, shift-mode hold, global route on run 22's views
     - -43.1
     - -1,751
     - -11.1
     - 0
     - --
     - 65,638
     - 12,010
     - ``top_route_4.rst``
   * - 27
     - top
     - synthesis to GDS on run 25's views, south-strip grid, port register balance (global route: -432.3, -15,900, -11.2)
     - -354.3
     - -1,413
     - -7.0
     - 0
     - 0
     - 67,833
     - 12,212
     - ``top_route_5.rst``
   * - 28
     - top
     - scan chains to GDS on run 27's placement; hold repair off the clock-gate enables; route, flavour ECO with clock balance (global route: -114.2, -3,720, -35.3)
     - 0.0
     - 0
     - -9.1
     - 0
     - 0
     - 65,639
     - 12,053
     - ``top_route_6.rst``
   * - 29
     - top
     - floorplan to global route on run 27's synthesis: north-edge grid, port hold chains; third try of the global route stage, without the trunk balance (first and second, with it: -93.9, -3,278, -25.0 and -111.8, -2,254, -23.3); detailed route with 0 violations, flavour ECO on tile run 30's views, final, GDS (global route: -60.9, -1,880, -36.9)
     - -20.0
     - -139.6
     - -8.3
     - 0
     - 0
     - 67,239
     - 12,237
     - ``top_route_7.rst``
   * - 30
     - tile
     - global route on run 25's tree with the core, reset, response valid and credit inputs repaired for hold 30 ps beyond their budget (for the flat design), route, ECO by flavour, final, views (global route: -5.4, -109.2, +2.8)
     - +0.3
     - 0
     - +2.5
     - 0
     - 0
     - 29,957
     - 4,696
     - ``tile_route_5.rst``
   * - 31
     - tile
     - run 30's routed database through the ECO with the core inputs' setup met against budgets 40 ps tighter, for the top (128 swaps), final, views, sign-off (SIGNOFF PASS)
     - +0.3
     - 0
     - +1.0
     - 0
     - 0
     - 29,957
     - 4,696
     - ``tile_route_5.rst``
   * - 32
     - top
     - run 29's routed database through the flavour ECO again, on tile run 31's views (264 swaps), final, GDS, whole sign-off (SIGNOFF FAIL: 23 passed; crossings, macros, clocks and the IR pending row failed; slack and slew open)
     - +1.1
     - 0
     - -8.3
     - 0
     - 0
     - 67,239
     - 12,237
     - ``top_route_7.rst``
   * - 34
     - top
     - synthesis to GDS by ``make`` on tile run 31's views: chains end on core-clock registers, port clock chains aimed 10 ps before the mean, shift hold to 20 ps, repeaters on wires over 100 um; detailed route with no violation, flavour ECO (209 swaps), final, GDS; whole sign-off (SIGNOFF FAIL: 27 passed; clocks failed only on its pending row of run 32, port register skew 33.4 ps; slack open: setup -0.7 ps and hold -8.7 ps at sign-off) (global route: setup -75.5 ps, hold -5.9 ps)
     - +0.1
     - 0
     - -8.7
     - 0
     - 0
     - 66,804
     - 12,231
     - ``top_route_8.rst``
   * - 38
     - top
     - buffer ECO on run 34's flavour-ECO database (82 hold buffers, hold +5.0 ps before routing), 14 threads: DRT-1231 on untouched pins in each of three detailed route attempts, violations 1,533 after the first pass and 3,446 in the third attempt; stopped
     - +0.1
     - --
     - +5.0
     - --
     - --
     - --
     - --
     - ``top_route_8.rst``
   * - 39
     - top
     - global route on run 34's tree with an endpoint hold step: first try after the trunk balance with an incremental route (310 buffers, then 1,034 other endpoints under the margin down to -13.8 ps; stopped), second try inside the repair (no endpoint to take; same placement as run 34, a different global route)
     - -57.8
     - -1,707.8
     - -10.7
     - 0
     - --
     - 66,804
     - 12,231
     - ``top_route_9.rst``
   * - 40
     - top
     - buffer ECO on run 34's flavour-ECO database with a 12 ps hold margin (939 hold buffers, hold +12.0 ps before routing) and every signal net routed again from its guides: 44,878 violations after the first detailed route pass, ended by a stop in its second pass
     - --
     - --
     - +12.0
     - --
     - --
     - --
     - --
     - ``top_route_8.rst``
   * - 41
     - tile
     - synthesis to GDS by ``make tile`` (10 threads) on an empty build folder, a rebuild of run 31; whole sign-off (SIGNOFF PASS: 27 passed); at the peak load ``reads`` and ``writes`` fail the IR limit (0.512%, 0.528%)
     - +0.3
     - 0
     - +1.0
     - 0
     - 0
     - --
     - 4,696
     - ``peak_load_1.rst``
   * - 42
     - tile
     - floorplan to GDS by ``make tile`` (14 threads) with M5 straps over the whole core; whole sign-off (SIGNOFF PASS: 27 passed, figures recorded); IR at the peak load 0.344% to 0.368% over the three vectors
     - +0.4
     - 0
     - +1.8
     - 0
     - 0
     - 29,880
     - 4,687
     - ``peak_load_1.rst``
   * - 43
     - top
     - synthesis to the end of the global route stage by ``make grt-top`` (12 threads) on tile run 42's views, M5 pairs every 3 um for the peak load: global route without overflow, 5,977 hold buffers in the repair, tile taps spread over 116 ps at SS after global route; not routed
     - -194.4
     - -98,407.5
     - -66.3
     - 0
     - --
     - 71,876
     - 12,613
     - ``peak_load_1.rst``
   * - 44
     - top
     - clock tree and global route stages by ``make grt-top`` (12 threads) on run 43's scan database, trunk cut into runs of at most 36 um with taps four buffers deep: taps within 10 ps after a global route alone, but each full global route moved them again (the east half 27 ps early at the end), 1,058 hold buffers; not routed
     - -90.5
     - -6,116.3
     - -47.9
     - 0
     - --
     - 67,313
     - 12,284
     - ``peak_load_1.rst``
   * - 45
     - top
     - run 44's global route stage with the trunk balance after both global routes: the first pass balanced the taps to 10.3 ps, the second spread them over 61.3 ps and stopped the stage in its last placement check (DPL-0033); no database
     - --
     - --
     - --
     - 0
     - --
     - --
     - --
     - ``peak_load_1.rst``
   * - 46
     - top
     - run 44's global route stage with the trunk balance after each global route, three rounds after the first and one after the second: taps within 10.3 ps before the repair, 690 hold buffers, hold -9.3 ps after the repair; the second pass left the taps over 36.4 ps and tile 4 78.1 ps early; not routed
     - -75.1
     - -3,537.8
     - -19.7
     - 0
     - --
     - 66,960
     - 12,260
     - ``peak_load_1.rst``
   * - 47
     - top
     - run 46's global route stage with no balance round after the second global route (by hand in a worktree, 12 threads): taps over 40.8 ps at the end, tiles 30.0 to 61.0 ps before the register mean at SS; not routed
     - -61.0
     - -2,566.0
     - -14.6
     - 0
     - --
     - 66,952
     - 12,259
     - ``peak_load_1.rst``
   * - 48
     - top
     - run 47's database routed (14 threads, no violation), flavour ECO (355 cells, taps within 6.8 ps, tiles within 7.5 ps), final stage and GDS; sign-off in part: IR at the peak load passes (VDD 1.335%, VSS 1.281%, 201.3 mW), slack open
     - -9.0
     - -93.4
     - -7.4
     - 0
     - 0 (router)
     - 66,952
     - 12,259
     - ``peak_load_1.rst``
   * - 49
     - top
     - buffer ECO on run 48 (6 threads): 5 slew and 2 hold buffers, hold +4.6 ps before routing; detailed route met DRT-1231 on an untouched scan enable pin, ended unfinished
     - -9.8
     - --
     - +4.6
     - --
     - --
     - --
     - --
     - ``peak_load_1.rst``
