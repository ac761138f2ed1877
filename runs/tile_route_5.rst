===================================================================================
Run record: flat timing of top run 28, and tile inputs held for it, runs 30 and 31
===================================================================================

1 Runs
======

This record holds the project's own checks over both levels on top run 28
with tile run 25 (flat timing, IR sum), the diagnosis of the flat hold
misses at the tiles' core inputs, tile run 30, which repairs those
inputs' hold in the tile against tighter budgets, and tile run 31, whose
ECO gives the core inputs' setup a margin for the top.

2 Flat timing of top run 28 with tile run 25
============================================

``scripts/flat_timing.sh`` ran on the top's sign-off netlist and
parasitics of run 28's partial sign-off and on the tile's of run 25
(``--top-netlist`` and ``--top-spef`` set to that sign-off run's
``layout/final.v`` and ``parasitics/{corner}.spef``; 17 minutes on 4
threads). It ended::

    flat_timing FAIL func SS: hold WNS -11.8 ps (and 3 more sessions)

=====  ======  =========  ==========  ========  ==========
Mode   Corner  Setup WNS  Setup TNS   Hold WNS  Hold TNS
=====  ======  =========  ==========  ========  ==========
func   SS      0.0        0.0         -11.8     -130.0
func   FF      +208.0     0.0         -17.0     -3,608.2
shift  SS      +4,608.2   0.0         -10.1     -87.0
shift  FF      +4,766.2   0.0         -16.4     -3,334.2
=====  ======  =========  ==========  ========  ==========

Setup now passes flat (run 24, on runs 22 and 23: -19.1 ps). The hold
misses are of two kinds:

- top: the slice inputs into the response input buffers' head registers,
  -13.2 ps at FF, the same paths that the top's own sign-off of run 28
  found (-10.9 ps); run 29's delay chains are for them;
- boundary: the core inputs into the tiles' edge registers. A diagnostic
  session of its own (the same script's reading of the design, then every
  endpoint under 25 ps of hold slack through a tile pin) counted 449
  endpoints below zero at func FF: 157 from ``coreN_cmd_data``, 265 from
  ``coreN_wr_data``, 21 from ``coreN_done_data``, 5 from
  ``coreN_cmd_valid`` and one from the top's ``tile_reset_n[7]`` register
  into tile 7's reset register (-3.2 ps). They lie in tiles 4 to 7 (76,
  120, 119 and 123 endpoints), tile 1 (9) and tile 3 (2). At func SS 30
  endpoints miss, the worst ``core5_done_data[6]`` and
  ``core1_done_data[4]`` at -11.8 ps.

The worst path (``core5_cmd_data[27]`` into ``u_tile5/u_fq/u_edge/q[27]``
at FF) takes its input delay from the register nearest the mean arrival
over both levels' registers, a write buffer register of tile 1 at
411.5 ps. The capture register's clock runs through the top's trunk and
tile 5's tree to 473.0 ps, and the two clock paths share only the trunk's
first two repeaters (83 to 95 ps), so the 5% derates act on about 330 ps
and 380 ps that they do not share. In the tile's own timing they act on
the tile's tree alone, and in the top's own timing on the top's paths and
the view's arcs. A second diagnostic session read the top with the
tile's FF view, as sign-off does, and took the worst hold slack from each
input port: for the 372 core inputs in both lists, the top's own slack
stood 17.4 to 26.0 ps above the flat one (20.3 ps on average), the
largest at the ``coreN_cmd_valid`` inputs. The top's trunk also brings
tile 5's clock pin late at FF: the trunk wire into ``clock_trunk_4_7`` has
77 ps of delay and 230 ps of slew there.

The setup paths nearest zero flat are ``core0_cmd_valid`` into tile 0's
fetch queue ``held_count`` (+0.3 ps at SS) and ``core0_done_valid`` into
the ring's ``done_hold_q`` (+3.4 ps). A ``cmd_valid`` input thus has about
12 ps of hold to find flat and no setup to give, so the delay cannot go
on the top's side of the pin: in the tile, the hold path ends at the
fetch queue's ``edge_valid`` register and the setup path at
``held_count``, and only there can the two branches be told apart.

3 IR drop of both levels on top run 28
======================================

``scripts/ir_sum.py`` on the top's partial sign-off of run 28 and the
tile's sign-off of run 25 ended::

    ir_sum PASS worst 1.937% at top cells VDD (limit 2.4%)

Each tile instance's sum of the top's drop at its pins and the tile's own
worst drop lies between 0.487% and 0.750% on VDD and between 0.381% and
0.720% on VSS. The worst is the top's own cells (1.937% VDD, 1.822%
VSS), which the top's own limit of 1.9% does not yet meet on VDD (run
29's grid is for it).

4 Input hold beyond the budget (tile run 30)
============================================

The global route stage (``flow/lib/grt.tcl``) gained a step for a block
that has a ``port_hold.tcl``: after the two repair rounds, the inputs
that the file names get their minimum input delay lowered by its margin,
hold is repaired once more with no margin of its own, and the SDC is read
again. ``flow/dxb_tile/port_hold.tcl`` names the core inputs, the reset
and the crossbar's response valid and credit inputs, with 30 ps: the
largest difference above (26.0 ps) with 4 ps to spare. The Makefile
lists the file among the global route stage's inputs, so the tile's
placement and tree stand.

Run 30 took run 25's tree database (``4_cts.odb``) through the new
global route stage on 4 threads. Its two repair rounds gave the same
counts as run 25's (45 and 13 slew violations, 158 and 140 hold
buffers).

A first try repaired the step's hold with the stage's 5 ps margin. It
inserted 244 buffers for 142 endpoints, and hold went from -17.3 ps to
+5.0 ps at FF against the tightened budgets. Setup went to -5.4 ps at SS
(TNS -109.2 ps, 20 endpoints in the ring's ``row_q`` registers from
``ring_in_pic[2]``), against +1.1 ps in run 25. The data path is the same
as run 25's, cell for cell and delay for delay: the input delay's
reference register stands 6.5 ps later (837.0 ps against 830.5 ps at
SS), since the SDC, read again after the step, picks the register nearest
the mean arrival anew. The flavour ECO met run 25's -34.1 ps after
extraction. The step's repair now has no margin of its own, so that it
takes only the named inputs' paths, and the margin is 30 ps instead of
25 ps with the stage's 5 ps folded in.

The second try (4 threads, 19 minutes) read -22.3 ps at FF against the
tightened budgets before the step's repair, inserted 228 buffers, and
left those inputs at +0.2 ps against the tightened budgets, so at least
30 ps above the SDC's. Against the SDC the stage ended at setup -5.4 ps
at SS (the same 20 ring endpoints, for the reason above) and hold +2.8 ps
at FF, as in run 25; 29,957 logic cells (228 more than run 25's global
route), 4,695.9 um2, 62.5% utilization. The detailed route, the flavour
ECO and the final stage followed on 6 threads, beside the top's detailed
route of run 29 on 9.

5 Detailed route (tile run 30)
==============================

The detailed route took 3 hours 19 minutes on 6 threads (16.0 hours of
processor time, 12.6 GB at its peak), beside the top's on 9, and ended
with no violation after 10 passes:

=====  ===========
Pass   Violations
=====  ===========
0      14,572
1      3,042
2      2,502
3      182
4      32
5      11
6      8
7      7
8      7
9      0
=====  ===========

Wire: 227,402 um and 362,996 vias (run 25: 225,637 um, 360,146 vias).

6 ECO and final (tile run 30)
=============================

The flavour ECO (6 threads, 8 minutes) found setup -22.5 ps at SS (TNS
-222.8 ps), hold +0.9 ps at FF and 41 slew misses on its extraction (run
25: -34.1 ps, +1.2 ps, 40). Its swaps took setup to +0.3 ps, the slew
misses to none (14 drivers made faster) and hold to +2.5 ps; no cell was
added, removed or moved. The final stage reads setup +0.3 ps at SS, hold
+2.5 ps at FF, 29,957 logic cells, 4,695.9 um2 and 62.5% utilization.
Run 30's files then replaced run 25's in ``build/dxb_tile`` (run 25's are
kept outside the checkout), and the views were written from them.

7 Sign-off (tile run 30)
========================

The whole sign-off run (``signoff run signoff/dxb_tile.toml -j 8``, 13
minutes beside run 29's ECO and CI) on run 30's final database, GDS and
views ended::

    SIGNOFF PASS dxb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==========================  ==========================================
Figure                      Result
==========================  ==========================================
setup at SS                 +0.27 ps
hold at FF                  +2.5 ps (SS +12.6 ps)
clock pin slew              35.8 ps at TT (limit 60 ps)
port skew                   21.4 ps at SS (limit 47.15 ps)
clock latency               288.0 ps at SS
DRC                         0 violations (36 of 91 windows)
static IR drop (virus)      0.259% VDD (1.81 mV), 0.216% VSS
power (virus, TT)           8.24 mW
utilization                 62.5%
wire                        227,402 um, 362,996 vias
gate-level runs             20 of 20
==========================  ==========================================

The scan shift simulation of the final netlist (``make -f
scripts/scan_shift.mk scan-shift-tile``, 96 s) passes: 2 chains of 3,005
flops, each inverting. A second whole run with ``--record`` wrote these
figures to ``runs/signoff.csv`` in place of run 25's.

8 Core input setup at the top (tile run 31)
===========================================

Top run 29's ECO on run 30's views left setup at -20.0 ps at SS on the
``coreN_cmd_valid`` inputs into the tiles (``runs/top_route_7.rst``
section 12). Two diagnostic STA sessions on the final files measured the
cause:

- The tile alone (run 30's final database and parasitics, its SDC): the
  worst path from ``core_cmd_valid``, into the fetch queue's
  ``held_count[4]``, has +11.3 ps at SS. The top, through the tile's SS
  view, reads -20.3 ps on the same input of tile 2 (``sta`` on run 29's
  final netlist and parasitics): the two stand 31.3 ps apart. The top
  counts the input from its reference register, and the 5% derates act
  on the whole clock path below the trunk's first stages, which the
  reference register and the tile's clock pin do not share; the tile's
  budget counts from its own registers.
- Run 30's view holds a setup arc 13.8 ps longer than run 25's on that
  input (210.4 ps against 196.6 ps, falling data at SS) and a hold arc
  13.1 ps shorter (82.8 ps against 95.9 ps). The port hold step of run
  30's global route had put two buffers (71 ps at SS) between the port
  and its port buffer, on the stem that the ``held_count`` path shares,
  not on the branch into the ``edge_valid`` register that needs the hold.
- At the top after run 29's ECO, every other core input has at least
  +1.8 ps of setup at SS (``core0_wr_data[78]``) and +12.7 ps of hold at
  FF (``core7_cmd_valid``).

The ECO stage (``flow/lib/eco.tcl``) gained a step for a block that has a
``port_setup.tcl``: its flavour repairs read an SDC of the stage's own
(``5_2_eco.sdc``, written from the block's SDC), in which the named
inputs' maximum delay is the file's and, where the block has a
``port_hold.tcl``, their minimum delay is the global route stage's
tightened one, so that a setup swap on an input's stem does not spend
the hold margin bought there. The block's SDC is read again before the
stage's report. ``flow/dxb_tile/port_setup.tcl`` sets 420 ps on the core
inputs: the SDC's 380 ps and 40 ps, which covers the 31.3 ps with 8.7 ps
to spare. The Makefile lists both files among the ECO stage's inputs.

Run 31 is run 30's routed database through that ECO (4 threads, 10
minutes). Against the ECO's budgets it read setup -28.9 ps at SS, hold
-2.3 ps at FF and 41 slew misses; setup repair reached +0.3 ps, slew
repair no misses, and hold repair +0.2 ps. 128 cells changed flavour
(run 30's ECO: 97), and no cell was added, removed or moved. Against the
SDC the stage and the final stage read setup +0.3 ps at SS and hold
+1.0 ps at FF (run 30: +0.3 ps, +2.5 ps), 29,957 logic cells, 4,695.9 um2
and 62.5% utilization. In the SS view the ``core_cmd_valid`` setup arc
falls from 210.4 ps to 177.6 ps and its hold arc from 105.5 ps to
90.1 ps (falling data); the abstract is unchanged. Run 31's files
replaced run 30's in ``build/dxb_tile`` (run 30's are kept outside the
checkout), and the views were written from them.

The scan shift simulation of the final netlist (``make -f
scripts/scan_shift.mk scan-shift-tile``, 102 s) passes: 2 chains of 3,005
flops, each inverting.

9 Sign-off (tile run 31)
========================

The whole sign-off run with ``--record`` (``signoff run
signoff/dxb_tile.toml -j 7 --record``, 15 minutes beside top run 32's
ECO) on run 31's final database, GDS and views ended::

    SIGNOFF PASS dxb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv`` in place of run 30's.

==========================  ==========================================
Figure                      Result (run 30)
==========================  ==========================================
setup at SS                 +0.27 ps (+0.27 ps)
hold at FF                  +1.0 ps, SS +13.0 ps (+2.5 ps, +12.6 ps)
clock pin slew              35.8 ps at TT, limit 60 ps (35.8 ps)
port skew                   30.3 ps at SS, limit 47.15 ps (21.4 ps)
clock latency               287.7 ps at SS (288.0 ps)
DRC                         0 violations, 36 of 91 windows (0)
static IR drop (virus)      0.259% VDD, 0.216% VSS (the same)
power (virus, TT)           8.26 mW (8.24 mW)
utilization                 62.5% (62.5%)
gate-level runs             20 of 20 (20 of 20)
==========================  ==========================================

The port skew rose by 8.9 ps: the write buffer's edge payload register
``q[10]`` now has its clock 30.3 ps before the mean at SS; why the
flavour ECO moved it has not been looked into.
