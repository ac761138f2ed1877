========================================================
Run record: tile from the clock tree to sign-off, run 25
========================================================

1 Run
=====

Run 25 took run 18's placed tile (``3_place.odb``, whose stamps match)
through ``make tile THREADS=12`` on the flow of commit 2805098: the clock
tree with the new far-sink repair, global route, detailed route, the
flavour ECO, the final stage, GDS and views. It ran in a second checkout of
that commit, whose ``build/`` is a folder of its own, so that the top's
sign-off of run 24, which read the tile's files of run 22, ran undisturbed
beside it. Its results then replaced run 22's in ``build/dxb_tile``.

2 Clock tree
============

The tree builder again left sinks far from their leaf buffer, the worst
54.7 um away. ``repair_far_clock_sinks`` (``flow/lib/tree_repair.tcl``,
25 um) moved 24 sinks to the nearest leaf of the same parent and gave 9
sinks 5 new leaves of their own, among them the two flip-flops of
reorder entry 15 whose clock pin slew was 102.3 ps at TT in run 22. The
worst sink then lies 24.7 um from its leaf. The tree stage's figures did
not move: setup +1.4 ps and hold +1.7 ps, latency 292 to 344 ps at SS.

3 Route
=======

Global route gave setup +1.1 ps and hold +2.8 ps with no overflow. The
detailed route took 2 hours 25 minutes on 12 threads (21 hours of
processor time, 17.6 GB at its peak) and ended with no violation after 9
passes:

=====  ===========
Pass   Violations
=====  ===========
0      14,768
1      3,019
2      2,580
3      113
4      17
5      17
6      2
7      2
8      0
=====  ===========

It followed run 19's route closely (14,745, 3,142, 2,494, 136 after the
first four passes).

4 ECO and final
===============

The flavour ECO found setup -34.1 ps, hold +1.2 ps and 40 slew misses on
its extraction, and swapped 108 cells (setup to +0.1 ps, slew to none);
hold stayed at +1.2 ps, above zero and short of its 5 ps margin. No cell
was added, removed or moved. The final stage reads setup +0.1 ps and hold
+1.2 ps at FF (``6_final_summary.txt``), utilization 62.3%.

5 Sign-off
==========

The first whole run (``signoff run signoff/dxb_tile.toml -j 8 --record``
in the second checkout, commit 2805098) passed every check but one item:
the pending row of the clock pin slew, under which nothing failed any
more. With that row removed, the second whole run, with the same command
and the same layout (commit 2805098 with the pending list of the commit
that brings this record, 16 minutes on 8 jobs beside the CI run), ended::

    SIGNOFF PASS dxb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``:

==========================  ==========================================
Figure                      Result
==========================  ==========================================
setup at SS                 +0.06 ps
hold at FF                  +1.2 ps
clock pin slew              36.5 ps at worst (limit 60 ps at TT)
clock skew, port skew       55.1 ps, 21.2 ps at SS
clock latency               287.8 ps at SS
LVS, routing                pass, 0 router markers, no open net
DRC                         0 violations
static IR drop (virus)      0.259% (1.82 mV), limit 0.5%
power (virus, TT)           8.21 mW
utilization                 62.3%
wire                        225,637 um, 360,146 vias
coverage                    lines 100%, branches 100%
gate-level runs             20 of 20
mutants                     29 of 30, control 20 of 20
==========================  ==========================================

On this layout's final netlist the project's scan shift simulation passes
both chains (3,005 flip-flops each, inverting, ``make scan-shift-tile``),
and the SLVT share is 14.75% (4,384 of 29,729 cells,
``scripts/slvt_share.py``).

The top's layout (run 23) and its sign-off (run 24) hold the tile of
run 22, whose views the top was not rebuilt on; the top's next run reads
this run's views.
