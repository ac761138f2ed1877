===================================================================
Run record: top rebuilt on tile run 31's views, run 34
===================================================================

1 Run
=====

Run 34 builds the top again with ``make final-top TOP_THREADS=12``, from
synthesis, in an empty ``build/dxb_top``, on the flow of commit f0c1a9a
and the views of tile run 31 (``runs/tile_route_5.rst`` section 8). It is
the first top layout since run 27 that ``make`` made from committed files
alone: run 32 was run 29's placement, tree and routing, made on tile run
25's views, with an ECO on run 31's. Synthesis wrote the same netlist as
run 27's, byte for byte.

It answers four of the items that run 32's whole sign-off left open
(``runs/top_route_7.rst`` section 15):

- **crossings**: ``scan_out[4]`` was driven by an APB register;
- **macros**: the tile's abstract in the top's database was run 25's;
- **clocks**: port register skew 50.5 ps against 47.15 ps;
- **slack** and **electrical**: hold -8.3 ps at FF on nine chain links,
  and nine slew misses on the tile configuration nets.

2 Changes
=========

- **Scan chain ends** (``flow/dxb_top/scan.tcl``). Since run 28 a chain
  starts on a register of the core clock; it now ends on one as well,
  the nearest to the tile's scan pin along the chain's second band that
  is also no synchronizer's first stage. In run 34 chain 4 starts on
  ``u_regs/base_lo[26]`` ahead of 3 APB registers and ends on
  ``u_regs/cfg_valid`` after one; chain 6 starts on
  ``u_regs/cmd_wdata[22]`` ahead of one.
- **Port balance lead** (``flow/dxb_top/setup.tcl``). The chains of
  clock buffers behind early port registers aim 10 ps before the mean
  instead of 20 ps, so that every register more than about 29 ps early
  gets one. Run 29's tree had left the earliest at 36.7 ps before the
  mean, and run 32's sign-off read 50.5 ps on the routed layout.
- **Shift-mode hold margin** (``flow/dxb_top/shift_hold.tcl``). The
  shift-mode hold repair after the tree works to 20 ps instead of 5 ps.
  Run 32's nine hold misses (-8.3 ps at FF in both modes) were chain
  links, a scan flop's QN straight into the next one's SI in the forward
  crossbar's relays, which this stage had repaired to 5 ps; a chain link
  has about a cycle of setup room in both modes.
- **Wire length** (``flow/dxb_top/grt.tcl``). The global route stage
  first buffers every wire over 100 um, on placement parasitics, before
  its first global route. Run 32's nine slew misses (up to 388 ps against
  320 ps at SS) were wire repeaters and tile feed buffers on the tile
  configuration nets (``tile_cfg_data``), each driven by a BUFx16f
  repeater about 147 um away. A first try (commit f0c1a9a) gave the limit
  to the electrical repair on global route parasitics instead; there each
  new repeater routed its nets again (a stack trace showed the repair
  inside the incremental global router), 2,088 of the tree's 61,127
  signal nets span more than 100 um by their pins' bounding box, and the
  stage was stopped 38 minutes after its start and started again from
  the tree's database, with the step moved ahead of the global route.

3 Synthesis to the tree (run 34)
================================

Synthesis, floorplan and placement took 25 minutes on 12 threads. The
placement stage ends at setup -260.0 ps at SS, as run 27's did; the scan
stage at +0.1 ps (16 chains of 3,991 or 3,992 flops, 2 lockup latches
each, ``build/dxb_top/reports/scan_chains.txt``).

The port balance after the tree (SS, placement parasitics):

=====  ==========  ======  =======  ===============  ==============
Round  Registers   Nets    Buffers  Earliest before  Latest after
=====  ==========  ======  =======  ===============  ==============
0      311         55      94       115.6 ps         32.7 ps
1      13          4       4        34.0 ps          26.7 ps
2      26          4       4        28.6 ps          26.6 ps
3      0           0       0        26.7 ps          26.3 ps
=====  ==========  ======  =======  ===============  ==============

Run 29 ended at 36.7 ps before and 26.9 ps after. The functional hold
repair added 5,383, 0 and 447 buffers in its three rounds (run 29: 6,166,
0 and 445) and the port hold step 38 buffers in 18 chains (run 29: 27 in
14), none short of setup room, and the tree stage ended at setup -1.3 ps at SS (TNS
-1.8 ps) and hold +5.0 ps at FF. The shift-mode stage added 956 hold
buffers (run 29: 617) and ended at +44.0 ps at SS and +20.0 ps at FF in
shift mode.

4 Global route (run 34)
=======================

The stage ran on 12 threads, 1 h 32 min, 64 minutes of it in the repair.
The long-wire step put 1,122 buffers on 665 nets (664 long wires, 77
slew misses on placement parasitics). The first global route ended with
no overflow (23.5% of the resources in use). On its parasitics
``repair_design`` found 1,223 slew and 8 capacitance misses and put
1,509 buffers on 677 nets (run 29: 2,737 on 1,166); setup repair left
-28.0 ps at SS (run 29: -40.7 ps). The hold rounds added 509, 0 and 4
buffers, and the port hold step 49 buffers in 33 chains (2 short of
setup room), for hold -3.1 ps at FF. After the second global route (no
overflow) the stage ended at:

=====================  ===============  ===============
Figure                 Run 34           Run 29 (third)
=====================  ===============  ===============
setup WNS at SS        -75.5 ps         -60.9 ps
setup TNS at SS        -1,177 ps        -1,880 ps
hold WNS at FF         -5.9 ps          -36.9 ps
logic cells            66,804           67,239
cell area              12,230.5 um2     12,236.7 um2
=====================  ===============  ===============

The worst setup path is ``tile_cg_open`` into tile 7's ``cfg_cg_open``
(-75.5 ps): a register clocked from tap 0, whose net crosses the strip
through 11 BUFx16f repeaters to tile 7, and
tile 7's clock pin stands 29 ps earlier than in run 29 (543.5 against
572.4 ps at SS). Then come ``slc5_rsp_valid`` into slice 5's response
input buffer (-47.2 ps) and ``tile_cg_open`` into the crossbars'
``cg_open_q`` registers of port 7 (-38.4 ps). The flavour ECOs of runs 28
and 29 recovered 114 and 61 ps from their global route figures, so the
detailed route started.

The worst hold path is the chain link that missed in run 32's sign-off:
``u_xbar_fwd/u_half1/g_relay[3].u_relay/head_request[1]`` into the scan
input of ``g_entry[1].ctrl_q[15]`` (-5.9 ps at FF), three hold buffers
on the link and the capture clock 91 ps behind the launch clock at FF
(an ungated register into a gated entry). The register's QN net also
leads to a clock gate's enable, so the functional hold rounds that mark
those nets leave it to the third round, which did not mend it.

5 Detailed route, started (run 34)
==================================

The detailed route started on 14 threads at 08:20. Pin access took 3
minutes; the first pass took 48.5 minutes (10.3 hours of processor time,
24.5 GB at its peak) and ended with 42,784 violations (run 29: 42,729).
The second pass had done 20% after 17 minutes when the run was stopped,
at 09:33: at that pace the route would have ended after this stop, and
a stop ends every run. It starts again from ``build/dxb_top/5_1_grt.odb``
in the next session.

6 Buffer ECO trials on run 32's database (runs 35 and 36)
=========================================================

The buffer ECO with incremental routing (``flow/lib/eco_route.tcl``) is
the stage for hold and slew misses that need a new cell; on run 32's
database (run 33, ``runs/top_route_7.rst`` section 16) its detailed
route stopped on DRT-1231, no access point, at the scan input of
``u_xbar_fwd/u_in1/g_entry[2].data_q[56]``. It ran again on run 32's
database while run 34 was stopped, on 14 threads:

- **Run 35**, new cells kept 3 sites clear on each side (1 before): the
  same 126 hold buffers, no other cell moved, the wires of 123 nets
  destroyed, and the router stopped on the same pin 13 minutes into the
  detailed route. The database ahead of the detailed route shows that
  register at (98.982, 135.81) um among other flops of the same input
  buffer, with no new cell within 3 um; its scan input's net
  (``_02266_``, from ``g_entry[1].data_q[56]``) was not touched and
  still had its wires. The router misses an access point on a pin that
  the repair did not change, and the pin access step before it had
  reported no pin without one.
- **Run 36**, with ``pin_access`` run ahead of the detailed route and
  the router told to read its access points (``ECO_PIN_ACCESS=separate``,
  ``-no_pin_access``), was started twice. The first exited with status
  1 ten minutes in, after its hold repair (123 hold buffers, and 3 slew
  buffers that run 35 had not inserted), with no message in its log: its
  standard output was discarded, and the cause is not known. The second
  had legalised its 126 new cells when this stop came, and was stopped
  before its detailed route. Whether the router gets past DRT-1231 this
  way is still not known.

7 Detailed route (run 34)
=========================

The detailed route ran again from ``build/dxb_top/5_1_grt.odb`` with
``make final-top TOP_THREADS=14`` on the flow of commit ea99961, whose
stages are those of commit ec1512e: the commits between changed only the
buffer ECO trial, outside the chain, and ``make`` judged every stage up
to global route current and began at the route. It started at 11:19 and ended with no violation at 14:39:
3 hours 15 minutes in the router (40.2 hours of processor time, 26.8 GB
at its peak), in eight passes:

====  ==========  ===========
pass  violations  run 29
====  ==========  ===========
0     42,784      42,729
1     6,936       6,894
2     5,142       5,152
3     334         328
4     19          10
5     8           3
6     8           3
7     0           0
====  ==========  ===========

The first pass gave the same count as the stopped route of section 5,
on the same thread count. Wire: 1,031,289 um and 869,556 vias (run 29:
1,030,113 um and 867,430).

8 ECO and final (run 34)
========================

The flavour ECO (``flow/lib/eco.tcl``, 14 threads, 42 minutes) read the
routed database's extraction: setup -41.9 ps at SS (TNS -388.2 ps),
hold -10.0 ps at FF and one slew miss (run 29: -30.5 ps, -14.2 ps and
10). The worst setup path was ``tile_cg_open`` into ``u_tile7/cfg_cg_open``,
as at global route. The clock balance made 4 swaps (setup -45.5 ps,
hold -11.8 ps); setup repair reached +0.1 ps, five of its first swaps
being the BUFx16f repeaters on that net; slew repair left no miss; hold
repair reached -8.7 ps within its 30 minutes. 209 cells changed flavour,
and no cell was added, removed or moved.

The final stage (6 minutes) reads:

=======================  ===============
item                     run 34
=======================  ===============
setup, SS                +0.1 ps (TNS 0)
hold, FF                 -8.7 ps
hold, SS                 +6.5 ps
logic cells              66,804
cell area                12,230.5 um2
flavours R / L / SL      88.0 / 10.4 / 1.6 %
clock pin slew, SS       60.8 ps
clock buffers            2,605
=======================  ===============

Two endpoints miss hold at FF, both chain links: a scan flop's QN into
the next one's scan input in the forward crossbar,
``u_xbar_fwd/u_half1/g_relay[3].u_relay/head_request[1]`` into
``g_entry[1].ctrl_q[15]`` (-8.7 ps, three hold buffers already on it,
the capture clock 89 ps after the launch's) and ``u_xbar_fwd/u_half0/out_valid[0]``
into ``g_output[0].item_q[4]`` (-2.6 ps). Each needs a buffer, which the
flavour ECO cannot add. At SS the tiles' registers stand 15.8 ps before
to 5.1 ps after the top's register mean, and at FF 26.2 to 43.9 ps
after it. ``make gds-top`` streamed the GDS with the eight tiles of run
31 in 38 s, and the README shows the routed picture of run 34.

9 Sign-off in part (run 34)
===========================

``signoff run signoff/dxb_top.toml --only
slack,electrical,clocks,corners,parasitics,crossings,macros,placement
-j 8 --out build/so34`` started at 15:32 on run 34's final database and
GDS, beside the buffer ECO of section 10, on the pending list of commit
ea99961 (run 32's rows). By 16:20 it had judged seven of its eight
checks; ``clocks`` was still in its audit sessions, one for each mode,
which took about an hour each in run 32's whole run.

===========  ======  ==========================================================
check        result  items
===========  ======  ==========================================================
placement    pass    4 of 4
crossings    pass    every item; only the pending row of run 32 fails (nothing
                     under it fails: chain 4 now ends on ``u_regs/cfg_valid``)
parasitics   pass    3 of 3
electrical   pass    every item (worst slew 276.9 ps against 320 ps at SS,
                     ``_46515_/A2``); only the pending row of run 32 fails
corners      pass    11 of 11
macros       pass    every item (the tile's LEF now agrees); only the pending
                     row of run 32 fails
slack        open    25 of 30: setup func SS -0.7 ps on 1 of 34,400 endpoints
                     (``slc6_rsp_data[71]`` into ``u_xbar_rsp/u_in6/
                     head_select[0]``); hold func and shift FF -8.7 ps on 2
                     endpoints (11.3 ps in all), TT -2.8 ps on 1, the two chain
                     links of section 8
clocks       --      not judged by 16:20
===========  ======  ==========================================================

So three of run 32's open items close on run 34's layout: the scan
output's crossing, the slew misses (the repeaters on long wires) and
the tile abstract. The rows for crossings, electrical and macros leave ``signoff/pending``
and the slack row takes run 34's figures. A partial run is no sign-off:
DRC, LVS, routing, grid, power, IR drop, the logic checks and the
constraint checks have not run on run 34's layout.

10 Buffer ECO on run 34 (run 37)
================================

The buffer ECO (``flow/lib/eco_route.tcl``, outside the chain; 6
threads, new cells padded one site a side) started at 15:26 on run 34's
flavour-ECO database and its extraction, beside the sign-off of section
9. It read hold -8.7 ps at FF and no slew miss, so repair_design added
nothing; the hold repair found 84 endpoints under its margin and
inserted 82 hold buffers, for hold +5.0 ps at FF and setup +0.1 ps at
SS. Legalisation moved no other cell. No touched net still had wires to
destroy (0 of 168, where run 35 destroyed those of 123): the incremental
global route rerouted 62 nets (166 in all). The detailed route started
at 15:33 on all 798,591 guides. Its first pass ended after 62 minutes
(6.0 hours of processor time, 26.1 GB at its peak) with 1,533
violations, and no DRT-1231 had been reported, where runs 33 and 35 on
run 32's database stopped on it 13 to 35 minutes in. Its second pass
was under way when this stop came, and ended the run; the stage starts
again from run 34's flavour-ECO database, on more threads, in the next
session.

11 Buffer ECO on run 34, again (run 38)
=======================================

The buffer ECO of section 10 started again at 17:18 on run 34's
flavour-ECO database, on 14 threads, with the same script and padding.
Its repair was the same (82 hold buffers, hold +5.0 ps at FF, no other
cell moved). From 18:06 it ran at the lowest priority beside the whole
sign-off of section 12.

=======  ======================================================================
attempt  detailed route
=======  ======================================================================
1        first pass 27 minutes, 1,533 violations; the second pass stopped on
         DRT-1231 at the scan input of
         ``u_xbar_rsp/u_half1/g_relay[1].u_relay/g_entry[2].data_q[11]``
         (its net ``_01212_`` was not touched by the repair)
2        the script destroyed that net's wires and routed again: passes
         ended with 3,013 and 2,903 violations; the third pass stopped on
         DRT-1231 at the scan input of ``u_xbar_rsp/u_in2/g_entry[1].data_q[59]``
         and the scan enable of ``u_xbar_fwd/u_port4/out_data[62]``
3        3,446 violations at 30% of the first pass when it was stopped at
         19:35, 2 hours 17 minutes after the start
=======  ======================================================================

Each attempt met DRT-1231 on other pins that the repair had not
touched, and the violations grew from one attempt to the next, so the
run was stopped as not converging. The stage stays outside the chain.
Hold on run 34's two chain links is taken up before the detailed route
instead, at the end of the global route stage (run 39,
``runs/top_route_9.rst``).

12 Sign-off (run 34)
====================

The whole sign-off run with ``--record`` (``signoff run
signoff/dxb_top.toml -j 8 --record``, commit 4680387) started at 18:06
on run 34's final database and GDS with tile run 31's views and GDS,
beside run 38 (section 11, at the lowest priority until 19:35) and the
global route stage of run 39. It took 2 hours 40 minutes; the timing
audit, one session a mode on one thread, took 52 minutes in the
functional mode and 44 in the shift mode. It ended::

    SIGNOFF FAIL dxb_top (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ==============================================
Check                            Result
===============================  ==============================================
lock, size, design               pass
structure, bench, coverage       pass
equiv, rtl, gatesim              pass (20 of 20 gate-level runs)
mutants                          pass
placement                        pass
lvs                              pass (metal and vias traced to the cells' pins)
drc                              pass, no violation in the 236 of the die's
                                 1,180 windows that the deck ran on
parasitics, corners              pass
crossings                        pass (``scan_out[4]`` no longer takes an APB
                                 register)
macros                           pass (the tile's abstract agrees with run 31's
                                 LEF)
electrical                       pass: no slew or capacitance miss, worst slew
                                 276.9 ps at SS against 320 ps
slack                            open: setup func SS -0.7 ps on 1 of 34,400
                                 endpoints (``slc6_rsp_data[71]`` into
                                 ``u_xbar_rsp/u_in6/head_select[0]``); hold
                                 -8.7 ps at FF in both modes on 2 endpoints
                                 (11.3 ps in all) and -2.8 ps at TT on 1, the
                                 chain links of section 8; hold at SS +6.5 ps
clocks                           every item passes: port register skew 33.4 ps
                                 at SS against 47.15 ps (run 32: 50.5 ps), 23.2
                                 ps at TT, 21.0 ps at FF, clock pin slew 52.8 ps
                                 at TT against 60 ps; the check fails only
                                 because the ``dxb_top:clocks`` pending row has
                                 nothing left to cover, and the row is removed
exceptions, constrained, sdc     pass
power                            pass, 102.3 mW (TT) at the virus workload
grid, routing                    pass (0 opens of 68,875 nets, 0 shorts, 0 rule
                                 violations)
ir                               pass: VDD 1.348% (9.44 mV), VSS 1.166% (8.16
                                 mV) against 1.9%
levels, goals                    pass
===============================  ==============================================

Of run 32's seven open items, five close on run 34's layout: the scan
output's crossing, the tile abstract, the slew misses, the port
register skew and the stale IR row. Slack stays open. The setup miss
is an input: the SDC counts the slice inputs' budget from a reference
register that it picks from the clock arrivals that it sees, and
sign-off's reference stands 2.0 ps later than the final stage's (751.2
against 749.2 ps at SS), where the same path read +1.3 ps. The
figures are in ``runs/signoff.csv`` (19 of them).

13 The project's own checks on run 34
=====================================

- ``scripts/ir_sum.py`` on the top's sign-off of run 34 and the tile's
  of run 31 (``make ir-sum IR_SUM_OUT=build/ir_sum34``, under a minute)
  ended ``ir_sum PASS worst 1.348% at top cells VDD (limit 2.4%)``. Each
  tile instance's sum lies between 0.488% and 0.751% on VDD and between
  0.382% and 0.721% on VSS; the top's own cells read 1.348% (VDD) and
  1.166% (VSS). The maps at 1.25 times the power in ``doc/ir_vdd.png``
  and ``doc/ir_vss.png`` are now this run's.
- ``scripts/slvt_share.py build/dxb_top/6_final.v
  build/dxb_tile/6_final.v:8`` ended ``slvt_share: PASS 11.82% SLVT,
  36231 of 306460 standard cells``.
- ``make flat-timing FLAT_OUT=build/flat_timing34`` (``scripts/flat_timing.sh``
  on the netlists and parasitics of the top's sign-off of run 34 and the
  tile's of run 31; four one-thread sessions, 12 minutes) ended
  ``flat_timing FAIL func FF: hold WNS -8.7 ps (and 1 more sessions)``:

  =====  ======  =========  =========  ========  =========
  Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
  =====  ======  =========  =========  ========  =========
  func   SS      +0.1       0.0        +6.5      0.0
  func   FF      +212.2     0.0        -8.7      -13.3
  shift  SS      +4,594.5   0.0        +6.1      0.0
  shift  FF      +4,756.9   0.0        -8.7      -12.7
  =====  ======  =========  =========  ========  =========

  At func FF five endpoints miss: the top's two chain links of section
  8 (-8.7 and -2.6 ps) and three core inputs into the tiles' edge
  registers, ``core3_wr_data[79]`` into tile 3's write buffer (-1.6 ps),
  ``core7_cmd_data[4]`` (-0.4 ps) and ``core7_cmd_valid`` (-0.1 ps) into
  tile 7's fetch queue. Run 32 with the same tile read -8.3 ps on 18
  endpoints (TNS -38.5 ps), nine of them core inputs down to -6.8 ps.
- ``make scan-shift-top`` (``scripts/scan_shift.sh top`` on run 34's
  and tile run 31's final netlists, 28 minutes, 4,248 cycles) ended
  ``scan_shift: PASS dxb_top (build/dxb_top/6_final.v,
  build/dxb_tile/6_final.v), 16 chains, 63859 scan flops``: 13 chains of
  3,991 flops inverting and 3 of 3,992 flops not inverting, each with 2
  lockup latches.

14 Flavour ECO with the input setup margin (trial on run 34)
============================================================

``flow/lib/eco.tcl`` with the top's new ``flow/dxb_top/port_setup.tcl``
(core and slice inputs met 5 ps inside their budgets, commit 53f4c25)
ran on run 34's routed database and extraction in a folder of its own
(10 threads, 42 minutes, its repair step only). It started as run 34's
did (setup -41.9 ps, hold -10.0 ps, one slew miss) and ended against
the SDC at setup +0.1 ps at SS and hold -8.7 ps at FF, with 225 cells
changed in flavour (run 34: 209). A query of the setup of the inputs at
SS on its database, with the routed extraction:

=======================================================================  ========  ========
path                                                                     run 34    trial
=======================================================================  ========  ========
``slc6_rsp_data[71]`` into ``u_xbar_rsp/u_in6/head_select[0]``           +1.3 ps   +10.0 ps
worst slice input                                                        +1.3 ps   +6.8 ps
worst core input (``u_tile6/core_cmd_valid``)                            +12.3 ps  +12.3 ps
=======================================================================  ========  ========

So every slice input now has the 5 ps (sign-off read that input 2.0 ps
worse than the flow). Its arrival is the same in both (1,530.85 ps); the
required time moved by 8.7 ps with the clock cells that the repair
swapped. The hold repair's 30-minute limit stops it at a point that
depends on the machine's load, so the swaps differ from run to run. The
database stays outside ``build/dxb_top``; the chain uses the margin from
its next ECO stage on.

15 Buffer ECO with every signal net routed again (run 40)
=========================================================

``flow/lib/eco_route.tcl`` has two new options. ``ECO_HOLD_MARGIN``
raises the hold repair's margin above the stage's 5 ps; ``ECO_REROUTE=all``
destroys the wires of every signal net but the clock nets after the
incremental global route, so that the detailed router routes them all
from their guides, as the full detailed route of run 34 did, while the
tree keeps its wires and its arrivals. The margin of 12 ps is the
stage's 5 ps and the 7 ps by which slack moved in a reroute of that
kind reported in the sign-off tool's notes on closing.

A first start on 4 threads (21:53) checked the script up to the
detailed route and was stopped there: the hold repair found 4,403
endpoints under 12 ps and inserted 939 hold buffers (4,382 new or
resized cells, no other cell moved), for hold +12.0 ps at FF and setup
+0.3 ps at SS; the wires of 61,539 signal nets were destroyed and those
of 2,951 clock nets kept. Run 40 started again at 22:09 on 14 threads.

The detailed route of run 40 started at 22:23. Its first pass ended
after 36 minutes (7.7 hours of processor time, 28.0 GB at its peak)
with 44,878 violations and no DRT-1231 (run 34's full route: 42,784
after 45 minutes). Its second pass was under way when this stop came,
and ended the run; it starts again from run 34's flavour-ECO database
in the next session.
