======================================================================
Run record: the peak load, tile runs 41 and 42 and the top's grid
======================================================================

1 Load
======

The power-virus vector of the specification (section 9) now loads every
port at one forward flit per cycle. Port ``t`` reads and writes only lines
of slice ``7 - t``, every slice answers after 4 cycles with random data, and
``+virus=NAME`` selects one of three vectors (``reads``, ``writes`` and the
default ``mixed``). The testbench holds every port and every slice to 0.99
times each promised rate in the 1,000-cycle window. The vector before it
carried 0.645 forward flits and 0.646 responses per port per cycle, and
the new check fails on its feed with the line below.

::

    ERROR cycle 3628 (3421.204 ns): virus: port 0 carried 0.650 forward
    flits per cycle, the mixed vector promises 1.000 (bar 0.990)

The power check averaged the whole virus run, the data-checked rounds and
idle cycles with closed clock gates included. It now averages the window
(``power.from_ns`` and ``power.to_ns`` set to ``virus_start_ns`` and
``virus_end_ns``). The toggle rates below come from ``scripts/toggle_run.sh``
on the testbench of commit 251b3d6 and the RTL of commit f94ba62.

==========  =======  =========  ==========  ===========
Vector      Forward  Responses  Ring busy   Toggle rate
==========  =======  =========  ==========  ===========
old         0.645    0.646      1.000       17.64%
``reads``   1.000    1.000      1.000       20.12%
``writes``  1.000    0.111      0.448       12.89%
``mixed``   1.000    0.556      0.224       22.20%
==========  =======  =========  ==========  ===========

2 Tile run 41
=============

The machine's build folder was empty at the start, so ``make tile`` (flow
of commit 0f32111, 10 threads) built the tile again from synthesis. Its
detailed route ended with no violation after about 2 hours, and the
flavour ECO changed 128 cells. Its whole ``signoff`` run (``signoff run
signoff/dxb_tile.toml -j 4 --record``, commit 251b3d6) ended ``SIGNOFF
PASS dxb_tile: 27 passed``, with setup +0.27 ps and hold +1.0 ps, the
figures of run 31, which it repeats.

The power and IR checks were run on run 41 with each vector, the two
candidates from worktrees whose testbench default names them
(``--only power,ir``), and the old vector from the testbench of commit
1e1801b with the window set (``--only power``). The results are listed
below.

==========  ========  ==========  ==========  ================================
Vector      Power     VDD drop    VSS drop    Worst cell
==========  ========  ==========  ==========  ================================
old         14.74 mW  not run     not run     --
``reads``   15.45 mW  0.512%      0.424%      ``u_wbuf/_4495_`` (64.53, 76.95)
``writes``  13.15 mW  0.528%      0.429%      ``u_wbuf/_4495_`` (64.53, 76.95)
``mixed``   15.20 mW  0.494%      0.388%      ``u_wbuf/_4495_`` (64.53, 76.95)
==========  ========  ==========  ==========  ================================

The tile's limit is 0.5%, so ``reads`` and ``writes`` fail. Most of the
rise from run 31's 8.26 mW comes from the window: the old vector reads
14.74 mW over it. The drop rises from the west edge (0.01%) to the east
edge (0.49% to 0.53%), where the write buffer stands. Its payload
registers load their buses in every cycle under ``cg_open``, whichever
vector runs. The tile's M5 straps had a 2.7 um pitch only over the fetch
queue's and the reorder buffer's columns. The last strap pair stood at
x = 60.97 um, so the cells between it and the core's east edge at
65.02 um were fed over up to 4 um of M1 rail from the west alone.

3 Tile run 42
=============

Run 42 gives the extra M5 straps (offset 3.0 um, pitch 5.4 um) the whole
core width (``flow/dxb_tile/floorplan.tcl``), which adds one strap pair
at x = 63.48 um. No cell is then more than 1.35 um of rail from a strap.
``make tile`` (14 threads, flow of commit 1c0c278) built it from the
floorplan. Its detailed route ended with no violation, and its flavour
ECO, final stage, GDS and views were written.

Its whole ``signoff`` run (``signoff run signoff/dxb_tile.toml -j 4
--record``, commit 1c0c278) ended ``SIGNOFF PASS dxb_tile: 27 passed``,
and its figures replace run 41's in ``runs/signoff.csv``: setup +0.4 ps
(``u_agen/u_a3_cmd`` to ``u_agen/u_r4_addr``), hold +1.75 ps (a scan
shift link in the fetch queue), cell area 4,687.3 um2. The two other
vectors ran from worktrees of the same commit whose testbench default
names them (``--only power,ir``), on the same layout.

==========  ========  ==========  ==========  =============================================
Vector      Power     VDD drop    VSS drop    Worst cell (VDD)
==========  ========  ==========  ==========  =============================================
``reads``   15.43 mW  0.368%      0.338%      ``clkbuf_0_u_rob/g_entry[0].u_data/gated_clk``
``writes``  13.15 mW  0.344%      0.322%      ``clkbuf_0_u_rob/g_entry[0].u_data/gated_clk``
``mixed``   15.17 mW  0.365%      0.341%      ``clkbuf_0_u_rob/g_entry[0].u_data/gated_clk``
==========  ========  ==========  ==========  =============================================

All three pass the tile's limit of 0.5%. The worst drop moved from the
write buffer on the east edge (0.494% to 0.528% in run 41) to a clock
buffer of the reorder buffer at (45.63, 53.73), and fell by about 0.15
points. The power is that of run 41 within 0.2%. ``reads`` is the
heaviest vector for power and drop, ``mixed`` the one that the whole run
signs off (the testbench default); the two others are within 0.01 points
of it. The routed picture is ``doc/dxb_tile_routed.png``.

4 Top grid
==========

The top has not been laid out under the peak load. From the tile's
figures, the window alone raises the power about 1.8 times, so the top's
total (102.3 mW in run 34, averaged over the whole run) was estimated
near 200 mW, and at run 34's drop of 1.348% per 102.3 mW the grid as it
was would read about 2.6% against 1.9%.

Grid variants were compared on a placed top (``make place-top`` on the
flow of commit 251b3d6 with tile run 41's views, 2 and 3 threads) with
``flow/dxb_top/grid_trial.tcl``. It builds the grid again from
``flow/dxb_top/pdn.tcl`` with the settings given, gives every cell the
timer's power at a uniform activity of 0.2 (SS) and every tile 15.2 mW,
and solves VDD and VSS from the bump points. Each variant ran twice, the
second time with ``GRID_TILE_MW=0``, so that
``flow/dxb_top/grid_trial_scale.py`` gives the drop with the top's own
cells' power (30.8 mW in the trial) scaled by a weight ``w``. Two faults
of the trial script were mended first: the placement's repair buffers
(5,422) have no supply pins until the scan stage, so the trial now runs
``global_connect``, and VSS is solved as well as VDD.

The weight was read from run 34. Its top cells drew 36.2 mW (102.3 mW
less eight tiles at 8.26 mW), ``w`` = 1.18, at which the trial puts the
worst VDD drop of the grid as it was at 9.19 mV; sign-off read 9.44 mV,
1.03 times as much (the trial's tiles at 15.2 mW rather than 8.26 mW
add under 0.4 mV there). VSS does not agree: the trial reads 13.41 mV,
sign-off read 8.16 mV, and the trial's worst VSS cell sits on the rail
of the fault described below, which run 34's placement may not have
loaded as heavily; the VSS figures below are therefore less sure than
the VDD figures. Under the peak load the top's own power is estimated
from run 34's at 1.8 times (the window, as in the tile) and 1.26 times
(the toggle rate of ``mixed`` over the old vector), ``w`` = 2.65, and up
to ``w`` = 3 for ``reads``, which doubles the response traffic. This is
an estimate, not a sign-off figure.

The worst drop among the top's own cells, at ``w`` = 2.65 and 3:

=============================================  ===============  ===============  ===============
Grid                                           VDD (2.65 / 3)   VSS (2.65 / 3)   Global route
=============================================  ===============  ===============  ===============
as it was (M5 every 12 um, halo of 2 rows)     2.88% / 3.25%    4.19% / 4.73%    no overflow
M5 every 6 um, halo of 1 row                   1.90% / 2.14%    1.80% / 2.04%    no overflow, +0.09% wire
M5 every 6 um, M6 every 5.4 um, halo 1 row     1.65% / 1.86%    1.48% / 1.67%    no overflow, +0.24% wire
M5 every 4 um, M6 every 5.4 um, halo 1 row     1.18% / 1.33%    1.15% / 1.30%    no overflow, +2.24% wire
M5 every 3 um, halo of 1 row                   1.25% / 1.41%    1.24% / 1.41%    no overflow, +0.31% wire
=============================================  ===============  ===============  ===============

The global routes are ``flow/dxb_top/grid_route_trial.tcl`` with 30
congestion iterations and pin access (``GRID_ITERATIONS=30``), as the
flow's global route stage runs them. Without the iterations, the grid
as it was and the 3 um pitch both read about 74,000 overflows, so a
first-pass figure does not judge a variant.

The worst VSS drop of the grid as it was came from a fault: the ground
rail of the strip's first row lies at y = 125.28 um, on the edge of the
tiles' two-row placement halo, where the tile grid's halo of two rows
left it without a via to M5. A grid halo of one row above the tile mends
it. The worst VDD cell of every variant is a clock gate of the forward
crossbar's relays (``u_xbar_fwd/u_half0/g_relay[4]``, at 267.84,
141.75), fed over the thin M1 and M2 rails to the nearest M5 pair; the
tiles' own drop at their pins stays 0.81% to 0.83% in every variant.

``flow/dxb_top/pdn.tcl`` now has M5 pairs every 3 um (a twenty-fourth of
the tile pitch, one still in the middle of each channel) and the tile
grid's halo of one row above the tile. The 4 um pitch with M6 every
5.4 um reads a little lower but routes 2.2% more wire. Top run 43
builds the top with it from synthesis (``make grt-top TOP_THREADS=12``,
tile run 42's views, flow of commit bfaaca7); two starts with the 6 um
variants were stopped in their placement and clock tree stages when the
trials above reported. The same trial on run 43's own placement, with
the grid that its floorplan stage built (no settings), reads the 3 um
row of the table to the hundredth of a millivolt (VDD 8.79 mV, VSS
8.70 mV at ``w`` = 2.65), so the flow's grid and placement give the
trial's figures.

5 Top run 43, to global route
=============================

Run 43 (``make grt-top TOP_THREADS=12``, flow of commit bfaaca7, tile run
42's views) built the top with the 3 um grid from synthesis to the end of
the global route stage: the floorplan at 17:07, the global route stage
from 17:27 to 19:46, 2 hours 2 minutes of it in the repair. Its global
route had no overflow (1,205,632 um of wire; 1,224,555 um after the
repair). The stage ended far from run 34's:

=======================  ================  ================
item                     run 34            run 43
=======================  ================  ================
setup, SS                -75.5 ps          -194.4 ps
setup TNS, SS            -1,177.0 ps       -98,407.5 ps
hold, FF                 -5.9 ps           -66.3 ps
hold buffers (repair)    1,441             5,977
logic cells              66,804            71,876
=======================  ================  ================

Before the hold repair, hold read -94.2 ps at FF. The resizer's three
rounds put in 5,922, 51 and 4 buffers and left -60.6 ps, and the endpoint
step put 262 buffers in front of 225 pins and found 506 pins short of
setup room. The worst hold endpoint is ``slc3_rsp_data[71]`` into
``u_xbar_rsp/u_in3/g_entry[2].dest_q[2]`` (-66.3 ps): the input's
reference register is clocked at 538.5 ps at FF, the capture register at
646.9 ps. The chain link of runs 32 to 39 (``head_request[1]`` into
``g_entry[1].ctrl_q[15]`` in the forward crossbar's relay 3) reads a
capture clock 151 ps after its launch clock at FF (run 34: 89 ps).

The clock moved. At the end of the clock tree stage, on placement
parasitics, the tiles' clock pins stood 12.9 ps before to 4.7 ps after
the top's register mean at SS and the eight taps within 6.3 ps. At the
end of the global route stage the taps spread over 116 ps at SS (614.7 to
730.8 ps, taps 6 and 7 earliest) and the tiles over 136 ps (571.2 to
706.8 ps), 110.0 ps before to 25.5 ps after the register mean. The trunk
balance step has no rounds (``flow/dxb_top/trunk_balance.tcl``), so
nothing corrected it.

To separate the grid from the rest, ``flow/dxb_top/clock_route_trial.tcl``
took run 43's clock tree database, built each grid on it, and ran the
flow's global route without any repair (7 threads each):

=======================================  ===========  ==========  ==========  =========
Grid                                     Register     Tile taps   Hold, FF    Wire
                                         mean, SS     spread, SS
=======================================  ===========  ==========  ==========  =========
as it was (M5 12 um, halo of 2 rows)     858.9 ps     50.9 ps     -39.0 ps    1,188,401
M5 6 um, halo 1 row                      912.0 ps     56.1 ps     -54.8 ps    1,198,332
M5 6 um, M6 5.4 um, halo 1 row           934.2 ps     113.1 ps    -75.5 ps    1,204,615
M5 3 um, halo 1 row (run 43)             972.7 ps     77.4 ps     -54.8 ps    1,197,303
=======================================  ===========  ==========  ==========  =========

On placement parasitics every variant reads a register mean of 938.9 ps.
Every denser grid lengthens the clock on the global route's parasitics
(by 53 to 114 ps at the register mean) and worsens hold before any repair
by 16 to 37 ps, and the spread of the tile taps follows the shape of the
trunk's route, which the grid changes. The clock tree stage balances on
placement parasitics and cannot see it. So the grid that the peak load
needs takes the top's clock out of balance, and the flow has no step
that balances the trunk on routed parasitics (its last version moved
pins that it had not touched, runs 28 and 29).

The same trial with every clock net kept to M6 and M7
(``MIN_CLOCK_LAYER=M6``) did not converge. On the grid as it was it
still had overflow after 30 congestion iterations, dropped the clock's
non-default rule on some nets to reduce it, and was stopped in a second
round of iterations; on the 3 um grid it was stopped after 23 iterations.
The leaf nets cannot all climb to M6, so only the trunk can be moved up.

Run 43 is not routed: its detailed route would start from setup
-194.4 ps and hold -66.3 ps, and would not end within this stop. Its
global route database is kept in the build folder. Next:

- a trunk that the grid cannot bend: the trunk nets routed first on M7
  (or with a non-default rule), or their routes fixed before the rest,
  and the clock tree stage given the trunk's routed delay;
- then the 3 um grid again, judged at global route on its clock
  figures, setup, hold and hold buffers against run 34's, before a
  detailed route.

6 The top's clock trunk
=======================

The trunk of runs 23 to 43 (``flow/dxb_top/cts.tcl`` before commit
2d420fa) splits at the strip's centre into one tap per column, with
BUFx16f buffers up to 144 um apart. Routed alone on run 43's placement
(``set_nets_to_route``, the flow's layers), its nets run straight on M4:
``clock_trunk_0_7_net``, the split into the two halves, takes 289 um. In
run 43's global route, among every other net, the same net's guides
cover 463 um, 148 um of them on M2 and 87 um on M3, in steps that climb
30 um north of the trunk's line and back. So the global route bends the
trunk around the crossbar's congestion, the trunk's delay follows the
bend, and every full global route bends it another way.

The trunk is now cut into runs of at most ``trunk_segment`` um by
repeaters, the same number on every branch of one level. Each tile's
clock buffer stands on its column's net just above the tile, and each
tap is ``trunk_tap_depth`` buffers deep behind that net. Four clock tree
stages ran on run 43's scan database (commit c36a4ff with the trunk
changed; 6, 6, 4 and 3 threads), and two of them were routed without
repair by ``flow/dxb_top/clock_route_trial.tcl`` on the 3 um grid:

======  =======  =====  ==========  ================  ==============  ============  ============
Trial   Segment  Tap    Register    Tiles against     Clock tree      Taps' spread  Hold at FF
        (um)     depth  mean at SS  the mean at       stage end:      at SS after   after global
                                    SS / FF (ps)      setup / hold    global route  route
                                                      (ps)
======  =======  =====  ==========  ================  ==============  ============  ============
A       24       2      977.8 ps    +42..+47 /        -15.8 / -15.9   9.9 ps        -21.9 ps
                                    +53..+57
B       24       4      1,035.9 ps  -18..-13 /        -28.0 / -43.6   9.4 ps        -40.4 ps
                                    +20..+23
C       36       4      934.3 ps    -19..-15 /        -12.2 / +2.0    --            --
                                    +20..+22
D       36       3      909.2 ps    +7..+10 /         -19.6 / +3.5    --            --
                                    +32..+34
run 43  144      2      796.9 ps    -13..+5 /         -1.3 / +5.0     77.4 ps       -54.8 ps
                                    +23..+37
======  =======  =====  ==========  ================  ==============  ============  ============

The tiles' clocks (clk pin arrival plus the view's insertion delay) are
given against the top's register mean at the end of the clock tree
stage, on placement parasitics; trial A's tiles' buffers stood on the
trunk's line, 36 um above their pins. The
short runs hold the taps together after a global route (9.9 ps against
77.4 ps on the same placement and grid), but each repeater adds about
20 ps at SS to every register's clock. The port budgets count from the
mean arrival, so the derated latency costs the port paths slack: 24 um
ended the clock tree stage 16 ps (setup) and 46 ps (hold) worse than
36 um. The flow takes 36 um and four buffers (trial C, commit f2076b6).
Trial D's stage printed setup -1,490.8 ps after its port hold repair and
-19.6 ps in its report: the buffers that ``repair_port_hold``
(``flow/dxb_top/func_repair.tcl``) inserts get no new estimate of
parasitics, and the worst setup printed after it is not valid (run 44:
-1,756.1 ps, against -90.5 ps at the end of the stage). The endpoint hold
step reads each endpoint's own setup room, which stayed between -28.0 ps
and +25.6 ps in run 44. That fault is not mended.

Run 44 (``make grt-top TOP_THREADS=12``, commit f2076b6, run 43's
database through the scan stage, whose inputs did not change) built the
clock tree (the same figures as trial C) and the global route stage in
43 minutes (run 43: 2 hours 19 minutes), with no overflow in either
global route (1,205,908 um and 1,202,972 um). It ended at setup -90.5 ps
(TNS -6,116.3 ps) at SS and hold -47.9 ps at FF, with 1,058 hold buffers
from the resizer, 28 in port chains and 67,313 logic cells (run 34:
-75.5 ps, -5.9 ps, 1,441 and 66,804; run 43: -194.4 ps, -66.3 ps, 5,977
and 71,876). The trunk still moved with each route: after the first,
columns 4 and 5 stood about 28 ps after the others at SS; after the
second, the east half stood 27 ps before the west, and the worst hold
path runs from ``u_xbar_fwd/u_in4`` into relay 4 of ``u_half0``, from
the east half into the west.

Run 45 (commit d36234e) put the trunk balance step back
(``flow/dxb_top/trunk_balance.tcl``): buffers in front of each early
tap's input and each early tile's clk pin, each of which hangs alone on
its net, after the first global route and again after the one that
follows the repair. After the first route its one round brought the
taps from a spread of 32.7 ps to 10.3 ps and the tiles from 32.1 ps to
7.4 ps. After the second, the taps stood over 49.6 ps. Its two rounds
left them over 61.3 ps: tap 0, which got no buffer, moved by 14.2 ps,
and tap 4, with three buffers in front of it, went from 684.1 ps to
762.8 ps against a target of 711.0 ps. The second pass's buffers stood on the
first pass's, which it had locked, and the stage stopped in its last
placement check (DPL-0033), with no database.

Run 46 (``make grt-top TOP_THREADS=12``, commit 89214ce, run 44's clock
tree database) ran the global route stage with three rounds of the
balance after the first global route and one after the second, in 46
minutes, with no overflow (1,205,908 um and 1,198,546 um). The first
pass repeated run 45's (one round, 12 buffers; taps over 10.3 ps, tiles
over 7.4 ps). The repair then put in 690 hold buffers and 22 in port
chains (run 44: 1,058 and 28), and left hold at -9.3 ps at FF. After the
second global route the taps stood over 36.3 ps; the second pass's one
round (8 buffers) left them over 36.4 ps: taps 0 and 1 and tile 4,
which got no buffer, came 16 to 18 ps and 30 ps earlier. The stage ended
at:

=======================  ==============  ==============  ==============
item                     run 34          run 44          run 46
=======================  ==============  ==============  ==============
setup, SS                -75.5 ps        -90.5 ps        -75.1 ps
setup TNS, SS            -1,177.0 ps     -6,116.3 ps     -3,537.8 ps
hold, FF                 -5.9 ps         -47.9 ps        -19.7 ps
logic cells              66,804          67,313          66,960
=======================  ==============  ==============  ==============

The worst setup path is ``core4_cmd_valid`` into tile 4, whose clock the
second pass left 78.1 ps before the top's register mean at SS (the
tiles stand 31.0 ps to 78.1 ps before it). The worst hold path is a
chain link from relay 1 of the response crossbar's second half into the
scan input of ``u_xbar_fwd/u_half1/g_output[1].item_q[45]``. So the
balance holds after a global route that the repair follows, and does
not hold after the last one: its incremental route changes the shared
trunk nets it measured.

Run 47 (commit 7de04a8 with no round after the second global route, the
global route stage run by hand in a worktree on run 44's clock tree
database, 12 threads, 41 minutes) repeated run 46 up to the end of the
repair. Its second global route (1,202,441 um; run 46's, from the same
database at the same thread count, 1,198,546 um, so the stage does not
repeat exactly) left the taps over 40.8 ps at SS, and the stage
ended at setup -61.0 ps (TNS -2,566.0 ps) and hold -14.6 ps at FF, with
66,952 logic cells. Its worst setup path is ``slc5_rsp_data[71]`` into
``u_xbar_rsp/u_in5/head_pending[1]``, and the tiles stand 30.0 ps to
61.0 ps before the register mean at SS (tile 5 earliest). The flow now
has no round after the second global route (commit of this record), and
run 47's database is the top's current global route database. Runs 46
and 47 are not routed. Still to do: a trunk route that the stage's last
global route keeps (or a balance on the routed parasitics in the ECO),
then the detailed route, the ECO, the final stage and the whole
sign-off with the IR drop at the peak load.

7 Top run 48: routed under the peak load
========================================

Run 48 routed run 47's global route database (``flow/dxb_top/route.tcl``
on 14 threads, commit 91c788c's flow, started by hand at 03:56 since
``make route-top`` remade the top's synthesis first; commit 6ff93e1 mends
that). The detailed route ended at 05:45 (1 hour 47 minutes, 27.1 GB at
its peak) with no violation, 933,451 um of wire. ``make eco-top
final-top gds-top`` (14 threads) followed: the flavour ECO changed 355
cells and added, removed or moved none, and its clock balance (13 swaps
to faster flavours) brought the trunk's taps from 676.5 to 709.8 ps to
676.5 to 683.3 ps at SS, and the tiles' clock pins from 604.7 to 627.3 ps
to 604.7 to 612.2 ps. The ECO's setup repair took setup from -55.5 to
-14.2 ps, and its hold repair hold from -11.7 to -7.4 ps, against its own
budgets. The final stage read setup -9.8 ps (TNS -112.5 ps) at SS and
hold -7.4 ps at FF; the tiles stand 10.8 to 18.3 ps before the top's
register mean at SS and 17.1 to 21.4 ps after it at FF. The GDS holds the
eight tiles of run 42.

``signoff run signoff/dxb_top.toml --only
slack,electrical,corners,parasitics,placement,macros,grid,power,ir -j 8
--out build/so48`` ran from 06:28 to 07:05 on the pending list of commit
91c788c. The verdict line was ``SIGNOFF FAIL dxb_top (not signed off): 7
passed; failed: ir; open: slack``; ``ir`` failed only on its pending row,
under which nothing failed any more, and the row is removed.

===========  ======  ==========================================================
check        result  items
===========  ======  ==========================================================
placement    pass    4 of 4
grid         pass    7 of 7
macros       pass    7 of 7
power        pass    201.3 mW on ``test=virus`` (``mixed``), func, TT, each
                     tile counted at 15.17 mW of its own run 42
parasitics   pass    3 of 3
electrical   pass    13 of 13, worst slew 303.4 ps against 320 ps at SS
corners      pass    11 of 11
slack        open    27 of 30: setup func SS -9.0 ps on 24 of 34,400
                     endpoints (93.4 ps in all), worst ``core5_cmd_valid``
                     into tile 5; hold func and shift FF -7.4 ps on 39
                     endpoints (89.3 ps in all), worst the scan link from
                     ``u_xbar_fwd/u_half0/g_output[2].item_q[2]`` into
                     ``u_xbar_rsp/u_half0/g_output[2].item_q[48]``; TT hold
                     +3.9 ps
ir           pass    VDD 1.335% (9.35 mV) at a relay's clock buffer of the
                     response crossbar (264.4, 173.6 um); VSS 1.281%
                     (8.96 mV) at (335.7, 166.9 um); limit 1.9%
===========  ======  ==========================================================

``make ir-sum`` on that run and tile run 42's sign-off (``mixed``) passes
at 1.335% (the top's own cells, VDD) against 2.4%; the tile instances
read 0.788% to 1.274% on VDD and 0.648% to 1.263% on VSS. The maps at
1.25 times the power are ``doc/ir_vdd.png`` and ``doc/ir_vss.png``, and
the routed picture is ``doc/dxb_top_routed.png``. The grid trial of
section 4 estimated about 1.25% for VDD with this grid.

The setup misses are core command and write inputs into the tiles: the
tiles' clock pins stand before the top's register mean, from which the
input budgets count. The hold misses are scan links whose capture clock
comes 86 ps after the launch; each needs a delay buffer, which the
flavour ECO cannot add.

Not run on run 48: the ``reads`` and ``writes`` vectors at the top, the
timing audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``),
``drc``, ``lvs``, ``antenna``, ``routing``, the function and logic
checks, ``levels``, flat timing and the scan shift check.

Run 49 ran the buffer ECO (``flow/lib/eco_route.tcl``, 6 threads, the
stage's 5 ps hold margin, output outside the build chain) on run 48's
flavour-ECO database beside the sign-off run. It inserted 5 slew and 2
hold buffers (hold -7.4 to +4.6 ps before routing, setup -9.8 ps
unchanged), with 312 new or resized cells and no other cell moved, and
destroyed the wires of 308 of the 620 touched nets. Its detailed route
met DRT-1231 on the scan enable pin of
``u_xbar_fwd/u_half0/g_relay[3].u_relay/g_entry[0].data_q[38]``, which
no change touched; in its second attempt the first pass ended with
3,943 violations. It was ended at this record's commit, unfinished.
