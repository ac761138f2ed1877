==================================================================
Run record: top grid, trunk balance and port hold, runs 29 and 32
==================================================================

1 Run
=====

Run 29 builds the top again from the floorplan, on run 27's synthesis
(the RTL, the synthesis script and the tile's views are unchanged), with
the fixes for the open items that runs 27 and 28 left: the drop at the
strip's north edge, the clock trunk after global route, the slice inputs'
hold and the scan inputs' functional setup. Its stages ran one by one
in a folder of their own, beside run 28's detailed route and ECO: the
floorplan to the first global route with the stage scripts of commit
cec289d, and the second global route with those of commit b12a138.

2 Power grid at the strip's north edge
======================================

Sign-off put the worst VDD drop of run 27 at 2.00% against 1.9%, at the
strip's north edge at the die's centre (``runs/top_route_5.rst``,
section 8). The strip's M6 pairs stand 10.8 um apart from its south edge,
and the last of them lay 14 um short of the north edge, so the slice
regions along that edge were fed through 14 um of M5 alone; the M7 pairs,
which join M6 to the M8 straps, stood 12 um apart.

The grid variants were compared by an own static analysis outside the
flow (a scratch script, not committed): run 27's routed database, the grid
removed and built again by ``pdngen`` with each variant, the same bump
sources as sign-off's, and power from the timer with the input ports
toggling at 0.3 (93.5 mW in all runs, at SS). The figures compare the
variants with each other; they are not sign-off's figures.

========================================  ==============  ==================
Grid                                      Worst drop      Where
========================================  ==============  ==================
as built in run 27                        4.75%           north edge, x 254
as built, removed and built again         4.75%           the same
one more M6 pair at the north edge        2.75%           --
M5 and M7 pairs every 6 um                2.48%           north edge, x 256
one more M6 pair, M7 pairs every 6 um     2.34%           y 173.6, x 265
all three                                 1.45%           y 173.6, x 264
========================================  ==============  ==================

The grid now has one more M6 pair, the last within 10.8 um of the north
edge, and M7 pairs every 6 um (``flow/dxb_top/pdn.tcl``). M5 stays at
12 um: its pairs and their via stacks down to M2 take room from the signal
routing, while M7 carried 0.1% of the signal wires in run 28's global
route.

3 Scan inputs in the functional mode
====================================

On run 28's tree database, the functional mode's worst setup slack was
-86.2 ps at SS (placement parasitics, a script outside the flow), at the
scan inputs of the chains' first registers (``u_regs/cmd_wdata[22]``,
``u_regs/cfg_op[0]``, ``u_regs/base_lo[26]``). The shift-mode hold
buffers between each scan input and its chain's first register give that
path up to about 670 ps at SS, and the functional SDC gave the scan
inputs the slice ports' 470 ps budget. No register captures its scan
input in the functional mode (``scan_en`` is held at 0), but the timer
checks every scan input all the same. The functional budget of the scan
inputs is now 100 ps (``constraints/dxb_top/func.sdc``, and the scan
ports' entry in ``signoff/dxb_top.toml``), with the hold check kept.

4 Hold at the slice inputs
==========================

The slice inputs' ``head_pending`` and ``head_select`` registers missed
hold by 31.7 ps after the tree and 35.3 ps after global route in run 28.
Their paths leave a net that also leads to a clock gate's enable, which
the hold repair leaves alone, and the resizer's buffers then went where
the registers' own setup paths join. A fourth repair step
(``repair_port_hold`` in ``flow/dxb_top/func_repair.tcl``) puts a chain
of delay buffers in front of the first gate off such a net, on that gate's
input pin alone, as long as the setup slack through the pin covers the
chain at 22 ps a buffer at SS.

On run 28's tree database (a script outside the flow), it put 304 buffers
in 144 chains; 43 chains were cut short by their setup room. The hold
misses from the slice inputs left the worst paths at FF, and the worst
hold slack there became a register-to-register path (-52.4 ps), which the
resizer's own hold repair handles.

5 Clock trunk after global route
================================

In run 28 the net from the trunk's centre buffer to the east half came
back from the second global route 20 um north of the trunk's line, partly
on M2 and M3, while the west half ran straight along it (the stage's route
guides). Taps 4 to 7 came 22 to 55 ps after taps 0 to 3 at SS.

A step after the second global route (``flow/dxb_top/trunk_balance.tcl``)
reads the arrival at SS at the eight taps' inputs and at the eight tiles'
clock pins, and balances each group to its latest pin with buffers in
front of the early pins: one in the first round, whose delay it measures,
then as many as that delay calls for, each round routed again
incrementally. Each of those pins hangs alone on the net of its own trunk
buffer, and the buffers go on that net, next to the trunk buffer, with the
trunk's buffers locked, so that the shared trunk nets would keep the shape
that was measured. In run 29 this did not hold (section 9), and the step
is switched off.

A first version put the buffers in front of the tap delay buffers and the
tiles' clock buffers, that is on the shared trunk nets. In run 29 (first
global route, section 8) each round routed those nets again: the taps'
spread at SS grew from 17.3 to 52.0 ps and the tiles' from 39.7 to
51.2 ps.

6 Other changes
===============

- The global route's electrical repair runs with a 40% slew margin and a
  25% capacitance margin (20% and 20% before): 23 pins of run 27 missed
  slew after routing by up to 255 ps, 22 of them wire repeaters and tile
  feed buffers.
- The flavour ECO on the routed database balances the same two groups
  first (``eco_balance_clock`` in ``flow/lib/eco_util.tcl``): a member later
  than its group's earliest by more than 8 ps at SS is brought forward by a
  faster flavour of a buffer that serves only late members.
- ``flow/dxb_top/top.mk`` now lists ``func_repair.tcl`` among the inputs
  of the tree and global route stages, and ``trunk_balance.tcl`` among
  those of global route.

7 Clock tree (run 29)
=====================

The placement is run 27's: the grid lies above the rows and the placer
does not read it, and the stage's summary is the same, figure for figure.
The tree stage (2 threads):

=======================  =========  ============================================
Round                    Buffers    Hold WNS at FF after the round
=======================  =========  ============================================
1 (all enable nets)      6,166      -103.7 ps
2 (all enable nets)      0          -103.7 ps
3 (nets from ports)      445        -31.6 ps
4 (port hold chains)     27         +5.0 ps (14 chains, none short of room)
=======================  =========  ============================================

After the tree: setup -2.0 ps at SS (TNS -6.3 ps), hold +4.9 ps at FF,
61,804 logic cells. The shift-mode stage added 617 hold buffers (shift
hold +19.9 ps at SS, +5.0 ps at FF). The tiles' clock pins stand between
14.1 ps before and 3.4 ps after the top's register mean at SS.

8 Global route, first try (run 29)
==================================

Global route ended with no overflow; M7 carried 0.06% of the demand.
``repair_design`` found 1,714 slew and 8 capacitance violations with the
40% margin and inserted 2,737 buffers on 1,166 nets (run 28: 1,408 on 668
nets at 20%). Setup repair left -40.7 ps; hold repair added 1,301, 0 and 4
buffers in its three rounds, and the port hold step 84 buffers in 51
chains (16 short of setup room), for -19.2 ps at FF. The repair step took
76 minutes on 4 threads.

The trunk balance of the first version (section 5) then spread the taps
and tiles, and the stage ended at setup -93.9 ps at SS (TNS -3,278 ps),
from ``slc5_rsp_valid`` and ``slc5_rsp_data[71]`` into the head registers
of slice 5's response input buffer, under tap 5, which the step had left
52 ps before the latest tap, and hold -25.0 ps at FF; 67,262 logic cells and 12,239 um2. The database is
kept outside the flow, and the stage ran again with the second version.

9 Global route, second try (run 29)
===================================

The stage ran again from the tree's database with the second version of
the trunk balance (5 threads, 1 h 52 min beside the ECO and sign-off of
run 28; 69 minutes in the repair). After the repair and the second global
route, the taps' inputs stood between 535.9 and 553.1 ps at SS (17.2 ps
apart) and the tiles' clock pins between 492.8 and 532.5 ps (39.7 ps).
The step put 8 buffers in front of 8 pins in its first round and 18 in
front of 12 pins in its second, and then found every pin at or past its
group's target, so it stopped. The taps then stood between 562.8 and
594.6 ps (31.8 ps apart) and the tiles between 527.9 and 597.1 ps
(69.2 ps). Pins that got no buffer moved as well (``clock_tap_2``, the
taps' target, by +41.5 ps; ``u_tile3``, the tiles' target, by +20.0 ps),
so the shared trunk nets' delays changed although none of their pins
did. The cause was not found before this stop; the incremental global
route may route other nets again to clear the overflow that the new
buffers bring.

The stage ended at setup -111.8 ps at SS (TNS -2,254 ps) and hold
-23.3 ps at FF. The step is switched off in ``flow/dxb_top/setup.tcl``
(no rounds; its report of the arrivals stays), and this database is not
to be routed: the next run takes the global route stage again without
it, and the ECO's balance by flavour (run 28: taps from 44.6 to 14.8 ps
apart) is left to bring the taps together on the routed parasitics.

10 Global route, third try (run 29)
===================================

The stage ran again from the tree's database with the trunk balance
switched off (8 threads, 1 h 33 min, beside the flat timing and the
clock check of run 28; 71 minutes in the repair). It followed the second
try up to the repair, figure for figure: 2,737 slew buffers on 1,166
nets, setup -40.7 ps at SS after setup repair, 1,301, 0 and 4 hold
buffers in the three rounds, and 84 buffers in 51 port hold chains (16
short of setup room), for hold -19.2 ps at FF. After the second global
route the taps' inputs stood between 542.2 and 590.2 ps at SS (48.0 ps
apart) and the tiles' clock pins between 501.3 and 572.4 ps (71.1 ps);
at FF the tiles' registers stood 17.6 to 35.7 ps after the top's
register mean.

The stage ended at setup -60.9 ps at SS (TNS -1,880 ps), from
``slc5_rsp_valid`` and ``slc5_rsp_data[71]`` into slice 5's response
input buffer head registers under tap 5, one of the two earliest taps,
and ``core5_cmd_valid`` into tile 5 (-39.7 ps), whose clock pin is the
earliest; hold -36.9 ps at FF, between the two crossbars' output
registers under different taps; 67,239 logic cells, 12,236.7 um2, no
overflow. Run 28's global route had ended at -114.2 ps and -35.3 ps, and
its ECO's clock balance by flavour then met setup. The detailed route
started on 9 threads, beside tile run 30's on 6 (``runs/tile_route_5.rst``).

11 Detailed route (run 29)
==========================

The detailed route took 3 hours 18 minutes on 9 threads (27.2 hours of
processor time, 24.3 GB at its peak), beside tile run 30's on 6, and
ended with no violation after 8 passes (42,729, 6,894, 5,152, 328, 10, 3,
3 and 0; run 28: 42,710, 6,931, 4,993, 309, 17, 0). Wire: 1,030,113 um
and 867,430 vias. The ECO's extraction followed (4 threads, 2 minutes).

The tile's abstract of run 30, against run 25's, has the same pins, and
its blockage on every layer reaches 65.333 um from the tile's west edge
instead of 65.297 um, 36 nm nearer the east edge. Run 29 was routed
against run 25's abstract, so the top's wires in the channels east of
each tile may stand nearer the tile's own metal than the router allowed
for; the top's DRC on the merged GDS has not run yet.

12 ECO and final on tile run 30's views (run 29)
================================================

The flavour ECO ran on the routed database with the views of tile run 30
(8 threads, 44 minutes, beside the tile's sign-off and CI). On the
extraction it found setup -30.5 ps at SS, hold -14.2 ps at FF and 10
slew misses (run 28: -100.2 ps, -25.5 ps, 138). The clock balance made
12 swaps; setup repair reached -20.8 ps, slew repair left 9 misses, and
hold repair -8.3 ps. 266 cells changed flavour, and no cell was added,
removed or moved. The final stage (6 minutes) reads setup -20.0 ps at SS
(TNS -139.6 ps), hold -8.3 ps at FF, 67,239 logic cells and 12,236.7 um2;
the GDS holds all eight tiles, and the README shows the routed picture.

After the ECO the taps stand within 18.8 ps at SS and the tiles' clock
pins within 16.4 ps, with the tiles' registers 6.5 to 22.9 ps before the
top's register mean. The setup misses are the ``coreN_cmd_valid`` inputs
into the tiles (-20.0 ps into tile 2, -19.5 ps into tile 6), through
tile run 30's view: the tile's budget for them (380 ps) assumes the
tile's mean arrival 15 ps after the top's, and the tile's new hold
repair on its core inputs may have delayed the ``cmd_valid`` setup
branch as well; neither has been checked yet. Run 28, on tile run 25's
views, met setup on these inputs after its ECO.

13 ECO and final on tile run 31's views (run 32)
================================================

Tile run 31 (``runs/tile_route_5.rst`` section 8) gives the core inputs
40 ps of setup beyond their budget, for the top, and leaves the tile's
abstract as it was. Run 32 is run 29's routed database (and its
extraction) through the flavour ECO again, on run 31's views, on the
flow of commit 84b2b53 (7 threads, 50 minutes, beside the tile's
sign-off and CI). It found setup -30.5 ps at SS, hold -14.2 ps at FF and
10 slew misses, as run 29 did: the worst setup path before repair is not
a core input. The clock balance made 12 swaps; setup repair reached
+0.9 ps, slew repair left 9 misses, and hold repair -8.3 ps. 264 cells
changed flavour (run 29: 266), and no cell was added, removed or moved.

The final stage (8 minutes) reads setup +1.1 ps at SS (TNS 0), hold
-8.3 ps at FF, 15.8 ps at SS, 67,239 logic cells and 12,236.7 um2; the
tiles' clock pins and registers stand where run 29 put them (the ECO
swaps the same trunk buffers). The hold misses are the forward crossbar's
relay registers (``u_xbar_fwd/u_half1/g_relay[3]``), between registers of
the top, which a flavour swap cannot mend; the 9 slew misses are wire
repeaters and tile feed buffers on long nets (worst ``wire18484/A``,
388 ps against 320 ps at SS). Both need buffers, which the flavour ECO
cannot add: the buffer ECO with incremental routing
(``flow/lib/eco_route.tcl``) is the stage for them, and is still a trial
outside the chain to the final stage.

Run 32's files, with run 29's earlier stages, replaced run 28's in
``build/dxb_top`` (run 28's are kept outside the checkout), and the
GDS with all eight tiles of run 31 was streamed.

14 Flat timing of top run 32 with tile run 31
=============================================

``scripts/flat_timing.sh --out build/flat_timing32`` ran on the netlist
and parasitics that the top's whole sign-off run of run 32 wrote
(``build/signoff/dxb_top``) and on the tile's of run 31's sign-off (4
threads, 25 minutes, beside both). It ended::

    flat_timing FAIL func FF: hold WNS -8.3 ps (and 1 more sessions)

=====  ======  =========  ==========  ========  ==========
Mode   Corner  Setup WNS  Setup TNS   Hold WNS  Hold TNS
=====  ======  =========  ==========  ========  ==========
func   SS      0.0        0.0         +4.7      0.0
func   FF      +207.8     0.0         -8.3      -38.5
shift  SS      +4,600.6   0.0         +5.2      0.0
shift  FF      +4,757.9   0.0         -8.3      -26.1
=====  ======  =========  ==========  ========  ==========

On top run 28 with tile run 25 the same check read hold -17.0 ps at func
FF on 449 endpoints (TNS -3,608.2 ps) and -11.8 ps at func SS
(``runs/tile_route_5.rst`` section 2). At func FF the 18 endpoints left
(the sum of the ten worst of each kind equals the TNS) are:

- nine of the top's own, the worst -8.3 ps from
  ``u_xbar_fwd/u_half1/g_relay[3].u_relay/head_request[1]`` into the
  scan input of the same relay's ``g_entry[1].ctrl_q[15]``, the misses
  of the top's own final stage;
- nine at the tiles' core inputs, most into tile 7, whose clock stands
  latest at FF (41.2 ps after the top's register mean): ``core7_cmd_valid``
  into the fetch queue's ``edge_valid`` -6.8 ps, ``core3_wr_data[79]``
  -2.4 ps, ``core7_wr_valid`` -2.1 ps, ``core7_done_data[15]`` -1.8 ps and
  five more down to -0.1 ps.

Setup meets with nothing to spare at the boundary: ``core0_wr_data[78]``
into tile 0's write buffer ``wr_ready_q`` reads 0.0 ps at func SS, and
the tiles' inside paths +0.3 ps.

15 Sign-off (run 32)
====================

The whole sign-off run with ``--record`` (``signoff run
signoff/dxb_top.toml -j 8 --record``, 4 hours 23 minutes, beside flat timing, the
scan shift simulation and run 33) on run 32's final database and GDS with
tile run 31's views and GDS ended::

    SIGNOFF FAIL dxb_top (not signed off): 23 passed; failed: crossings, macros, ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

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
crossings                        fail: ``scan_out[4]`` from ``u_apb.req_addr``
                                 (APB clock), no qualifier in the functional
                                 mode
slack                            open: setup met at every corner in both
                                 modes; hold -8.3 ps at FF in both modes, 9 of
                                 34,294 endpoints, 21.5 ps in all
electrical                       open: 9 pins over the 320 ps slew limit at
                                 each corner, worst 388 ps at ``wire18484/A``
clocks                           fail: port register skew 50.5 ps at SS
                                 against 47.15 ps, 8 of 3,150 port registers
exceptions, constrained, sdc     pass
power                            pass, 102.4 mW (TT) at the virus workload
grid, routing                    pass (0 opens, 0 shorts, 0 rule violations)
ir                               VDD 1.348% (9.44 mV), VSS 1.187% against
                                 1.9%: the drop passes; the check fails only
                                 because the ``dxb_top:ir`` pending row had
                                 nothing left to cover, and the row is removed
macros                           fail: the tile's abstract in the top's
                                 database differs from run 31's LEF in 12
                                 ways, the obstructions on the threshold
                                 implant layers among them (run 29 was routed
                                 with run 25's abstract)
levels, goals                    pass
===============================  ==============================================

Run 28's partial sign-off had read setup -2.4 ps at SS, hold -10.9 ps at
FF on 25 endpoints and 35 slew misses; its clock check passed with a port
register skew of 46.3 ps. The top's timing audit, one session a mode on
one thread, took 85 minutes in the functional mode and 70 in the shift
mode.

16 IR sum of top run 32 with tile run 31
========================================

``scripts/ir_sum.py`` on the top's sign-off of run 32 and the tile's of
run 31 (1 minute, with the maps) ended::

    ir_sum PASS worst 1.348% at top cells VDD (limit 2.4%)

Each tile instance's sum of the top's drop at its pins and the tile's own
lies between 0.488% and 0.751% on VDD and between 0.382% and 0.721% on
VSS; the top's own cells read 1.348% (VDD) and 1.187% (VSS). The maps at
1.25 times the power are ``doc/ir_vdd.png`` and ``doc/ir_vss.png``.
