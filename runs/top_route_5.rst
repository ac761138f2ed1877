==========================================================
Run record: top on the final tile views, run 27
==========================================================

1 Run
=====

Run 27 builds the top again from synthesis on the views of the tile's
signed-off database (run 25), which the top's ``macros`` check asked for
(run 24), with the flow's fixes for run 23's and run 26's open items. It
ran on 8 threads in ``build/dxb_top``; the stages after placement were
started one by one with the commands of ``flow/dxb_top/top.mk``.

2 Power grid of the south port strip
====================================

In run 23 the output port buffers under the tiles dropped 64 mV (9.1%)
at the virus power. Read from sign-off's per-instance voltages (run 24),
52 mV of it lay on the channels' M5 pairs, which carried the whole south
strip's current 125 um up to the strip's M6, and about 12 mV on the M1
and M2 rails between two channels. The cells in the channels themselves
dropped up to 52 mV too.

The grid now has (``flow/dxb_top/pdn.tcl``):

- a tile halo of one row below each tile, in place of the whole south
  strip, so that the core grid's M5 and M7 pairs reach under the tiles as
  stubs every 12 um;
- a second set of M6 pairs, 10.8 um apart, from the south strip to the
  tiles' north edge: one pair runs the die's width through the south
  strip, and the others are cut to landing pads in the channels;
- an M7 pair over every channel's M5 pair.

Checked in the floorplan's database (a trial on run 23's netlist): every
south-strip rail reaches M8 through an M5 stub, the south M6 pair and an
M7 stub within 6 um, and every channel's M5 pair is joined to each M8
strap that crosses it, every 6 um. The drop itself is measured by
sign-off, which has not yet run on this layout.

3 Row-done register
===================

``done_hold_any``, which ORs the eight tiles' ``done_hold``, now has a
placement region of 20 x 10 um over the channel between tiles 3 and 4
(``flow/dxb_top/floorplan.tcl``), so that no tile is more than half the
die away from it.

4 Clock tree
============

Two steps follow the tree builder (``flow/dxb_top/cts.tcl``):

- Far sinks, as in the tile (``flow/lib/tree_repair.tcl``): a register
  more than 25 um from its leaf buffer moves to a nearer leaf of the same
  parent or gets a leaf of its own. In the first attempt the tiles' clock
  pins were taken for such sinks: each tile got a new leaf buffer at its
  centre, and its clock pin came 150 ps late with 165 ps of slew. Hardened
  blocks are no longer sinks of this step. In the run, 50 sinks moved and
  96 got 41 new leaves; the worst sink stands 56.8 um from its leaf.
- Port register balance (``flow/dxb_top/port_balance.tcl``): sign-off
  holds the registers on port paths within 47.2 ps of their mean clock
  arrival, and run 24 found them at 128.1 ps. The early registers on one
  clock net move together behind a chain of ``BUFx4`` buffers, whose
  length follows their distance from a point 20 ps before the mean and
  the delay that one buffer added in the round before (about 37 ps at
  SS).

  The step took three versions:

  1. Aimed at the mean, it also took the tiles' clock pins for early port
     registers and put seven buffers before each. The tiles are left out
     now.
  2. Aimed at the mean, it left the port registers between 20.8 ps early
     and 20.1 ps late at SS (3,148 registers), but the hold repair then
     put four buffers on each slice's ``rsp_valid`` input, whose gates
     also feed the enables of the input buffer's clock gates. Those gates
     are clocked about 90 ps before the mean, and their enables missed
     setup by up to 121 ps after the tree and 170 ps after global route
     (a side run of global route on this tree).
  3. Aimed 20 ps before the mean, as run: 85 buffers in three rounds; the
     port registers stand between 36.7 ps early and 26.9 ps late at SS
     (mean 800.5 ps, placement parasitics), and the enables miss setup by
     up to 90.3 ps after the tree.

A trial that moved the hold buffers off the enables' paths and gave each
register input that then missed hold a buffer of its own added 6,363
buffers and left the tile inputs 173 ps short of setup; it was not kept.

After the tree, setup repair left 6 endpoints, all from ``scan_in[4]`` and
``scan_in[6]`` to the APB registers' scan inputs (-381.7 ps). Those paths
exist only while the flow leaves ``scan_en`` free; sign-off holds it at 0
in the functional mode. Hold repair inserted 6,470 buffers (run 26:
3,528), the worst endpoint at -187.0 ps before repair being a scan input
in the response crossbar's output registers, and the shift-mode stage 629
more (shift hold -204.0 to +19.9 ps at SS, -128.2 to +5.0 ps at FF).

=======================  ==========================================================
Figure (after the tree)  Run 27
=======================  ==========================================================
setup WNS (SS)           -381.7 ps (scan inputs; then clock-gate enables, -90.3 ps)
setup TNS (SS)           -4,072 ps
hold WNS (FF)            +4.9 ps
clock pin slew (SS)      60.9 ps at most
logic cells              61,633 (16,155 sequential, as the summary counts)
=======================  ==========================================================

5 Global route
==============

Global route ended with no overflow (run 27, flow of this record's
commit, ``reports/5_1_grt_summary.txt``). ``repair_design`` found 780
slew and 6 capacitance violations and inserted 1,409 buffers on 666
nets; setup repair left 35 endpoints and hold repair inserted 17 buffers.

==========================  ============  ============
Figure                      Run 26        Run 27
==========================  ============  ============
setup WNS (SS)              -43.1 ps      -432.3 ps
setup TNS (SS)              -1,751 ps     -15,900 ps
hold WNS (FF)               -11.1 ps      -11.2 ps
overflow                    0             0
logic cells                 65,638        67,833
cell area                   12,010 um2    12,212 um2
==========================  ============  ============

The setup misses fall in three groups:

- ``scan_in[4]`` and ``scan_in[6]`` to the APB registers' scan inputs
  (-432.3 ps), which exist only while the flow leaves ``scan_en`` free;
- the slice inputs ``slcN_rsp_valid`` to the response input buffers'
  clock-gate enables (worst -181.2 ps, ``slc2_rsp_valid`` to
  ``u_xbar_rsp/u_in2/g_entry[2].u_ctrl_gate``) and to their ungated
  control registers (``head_select``, ``order_q``, worst -136.7 ps);
- none on the row-done path, which missed by 43.1 ps in run 26.

The worst hold misses, -11.2 ps at FF, are on the same slice inputs to
the same control registers (``valid``, ``head_select``, ``order_q``).

So the port balance moves the slice input paths' problem rather than
closing it: those control registers were about 100 ps early before the
balance, which gave their input paths setup room and hold margin; at 20
ps before the mean, their inputs need hold delay and have less setup
room, and the hold delay lands on gates that the clock-gate enables share.
On the worst such register path (``slc2_rsp_valid`` to
``u_xbar_rsp/u_in2/head_select[6]``), six hold buffers (about 190 ps at
SS) stand on the input's stem ahead of about 240 ps of logic; without
them the path would pass. The stem serves registers clocked from 37 ps
before to 27 ps after the mean, and the resizer sizes its delay for the
latest of them. The next run needs either a hold repair that puts that
delay on the branches to the late registers, off the enables' and the
early registers' paths, or a register on those inputs (an RTL change, for
which this record is the report).

The first global route of this run used an M2 adjustment of 0.45 in
place of 0.25, to leave more of M2 free for the detailed router (12,501
of the 42,821 markers after run 23's first pass were M2 end-of-line
keep-outs). Its first pass overflowed as at 0.25 (79,437 against 75,671),
with 390 fewer tracks across the densest cuts, and its rip-up had not
ended after 75 minutes, where it ends in 10 to 15 at 0.25; it was
stopped and the adjustment set back.

6 Trial: buffer ECO with incremental routing
============================================

``flow/lib/eco_route.tcl`` repairs slew and hold on the routed database
with buffers and routes only the touched nets. It was tried on run 23's
ECO database with the views of tile run 25: it inserted 240 slew and
444 hold buffers (hold -10.5 to +2.8 ps at the extracted parasitics),
moved no other cell, destroyed the wires of 641 nets, and its incremental
global route took 1.4 s. The detailed router's track assignment took every
net, it reported DRT-1231 (no access point) on the scan-enable pin of a
register that no change touched, and its first pass had done 20% with
1,132 violations after 22 minutes on 4 threads, at 23 GB, when it was
stopped to leave the memory to this run's route. The stage is a separate
target (``eco-route-top``), not in the chain to the final stage.

7 Detailed route, ECO and final stage
=====================================

Run 27's global route database was routed, repaired and finished in the
next session, on 11 threads, with the stage scripts of commit 76d20ed
(``route.tcl``, ``flow/lib/eco.tcl``, ``final.tcl`` and ``stream.py``
are unchanged since this record's first commit).

- Detailed route: 0 violations after 3 h 5 min (42,160 after the first
  pass, 6,922 after the second, then 299, 4 and 0), peak memory 25.3 GB.
- ECO by threshold flavour (30 minutes a step at most): 392 cells changed
  flavour, no cell was added, removed or moved. The hold step ran out of
  time with 104 candidates left.
- Final stage and GDS: written (``6_final.gds``, 255 MB with the tiles).

===================  ======================  ======================
Figure               Before the ECO          Final stage
===================  ======================  ======================
setup WNS (SS)       -373.4 ps               -354.3 ps
setup TNS (SS)       -9,571.6 ps             -1,413.1 ps
hold WNS (FF)        -23.2 ps                -7.0 ps
slew violations      103                     23
===================  ======================  ======================

The two worst setup paths are the ``scan_in`` crossings of section 5
(-354.3 ps); next come the clock-gate enables of the response input
buffers, worst -61.7 ps (``u_xbar_rsp/u_in2/g_entry[2].u_ctrl_gate``).
Run 28 (``runs/top_route_6.rst``) removes both causes.

8 Partial sign-off of the routed layout
=======================================

``signoff run signoff/dxb_top.toml`` ran on run 27's final database and
GDS in two parts, each with its own folder: ``--only
timing,placement,macros,grid,power,ir -j 9`` and ``--only drc,lvs -j 6``
(signoff 1.6d). The session's stop ended it before the timing audit
(``clocks``, ``sdc``, ``constrained``, ``exceptions``), the VSS solve of
``ir`` and the checks left out (function, logic, ``routing``,
``antenna``) had run.

===========  =======  ========================================================
Check        Result   Figure
===========  =======  ========================================================
placement    PASS
grid         PASS     the new south-strip and channel grid is in one piece
macros       PASS     every item; run 24's pending row is removed
power        PASS     each tile counted with 8.207 mW of its own run
lvs          PASS     metal and vias traced to the cells' pins (no deck)
drc          PASS     236 of the die's 1,180 windows, drawn by the tool
parasitics   PASS
corners      PASS
slack        OPEN     func SS setup -354.3 ps (``scan_in[6]`` crossing, 59
                      endpoints); func FF hold -7.0 ps (5 endpoints);
                      shift hold -112.1 ps at SS (``scan_in[4]`` to an APB
                      scan input)
electrical   OPEN     23 pins over 320 ps at SS, worst 575 ps
                      (``wire17102/A``), wire repeaters and tile feed
                      buffers of the global route's repair
ir           not out  VDD solve: worst 2.00% (14.0 mV) against 1.9%
===========  =======  ========================================================

The VDD solve (``ir/VDD.log`` of the first part) puts the worst drop at
the strip's north edge at the die's centre, at ``clkbuf_port_16`` (290.2,
192.0 um); the cells over 1.9% lie within about 40 x 20 um there. The output
port buffers on the south edge, 9.135% in run 24, are no longer the
worst. The grid's rows along the north edge are the next place to reach.
