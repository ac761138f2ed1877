=================================================
Run record: tile ECO by threshold flavour, run 22
=================================================

1 Run
=====

Run 22 repaired the routed tile of run 19 with the ECO stage of commit
a51b256 (``make final-tile views-tile THREADS=3``). The routed database,
its extracted parasitics and every earlier stage are those of run 19.

The stage of run 19 repaired timing with the resizer and with hold buffers,
and then had to route the changed nets again. The detailed router passes
over the whole tile in its first three passes, so that route could not end
in a session. The kit draws each cell alike in its three threshold
flavours (R, L and SL): only the threshold implant differs. The stage now
repairs by swapping flavours alone, so that no pin moves and no wire
changes:

- setup: for each endpoint under the margin at SS, the data path's cells
  take the next faster flavour, from the endpoint back;
- slew: the driver of each pin over its limit at SS takes SL;
- hold: for each endpoint under the 5 ps margin at FF, the data path's
  cells take a slower flavour, or the clock buffer before the capturing
  register a faster one.

Each swap is tried on the timer and kept only if it helps its endpoint and
worsens neither the other check nor the worst slack. Before the database is
written, the stage checks that no cell was added, removed or moved, that
each changed cell keeps its outline, pins and routing obstructions, and
that every net that held wires still holds them.

2 Resizer removed wires
=======================

The first version of this stage repaired setup with the resizer
(``repair_timing -sequence vt_swap``). It met setup with 22 swaps, but the
resizer removed the wires of the 65 nets that it touched. The stage wrote
that database, and the whole sign-off run on it found the nets open::

    FAIL  lvs          6 of 7 items passed
            fail opens: 65 of 29546 nets open: u_agen/_40_ (u_agen/u_a3_cmd/q[44]$_DFF_P_/QN on M1 at 7.085 66.186 um does not reach u_agen/_11786_/A), ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 65 of 29512 loaded nets have no or partial parasitics (unrouted or open?): ...

Setup is now repaired by the stage's own swaps, as hold is, and the wire
check was run once on that database::

    FLOW-ERROR: eco: 65 nets lost their wires, such as {issue_slot\[1\]} {issue_slot\[2\]} {u_agen\/_1195_} {u_agen\/_1263_} {u_agen\/_1343_}

The layout check was seen to fail too: with the implant obstructions
counted, BUFx2 in R and SL differed. On the routing and cut layers all
424 pairs of flavours in the kit's LEFs are equal, and two different cells
(BUFx2 and BUFx3) are not.

3 Repair
========

The stage's figures, on the SPEF that its own session extracted from the
routed database (``build/dxb_tile/5_2_eco.log``), are listed below.

========================  ===========  =========  ======
Step                      Setup (SS)   Hold (FF)  Slew
========================  ===========  =========  ======
before repair             -32.2 ps     -1.0 ps    37 pins
setup, 51 swaps           +0.1 ps      -1.0 ps    37 pins
slew, 12 drivers to SL    +0.1 ps      -1.0 ps    0
hold                      +0.4 ps      +2.4 ps    0
========================  ===========  =========  ======

Every setup swap lies in the address generator, on the paths from
``u_a3_cmd`` to ``u_r4_addr``. The slew swaps took ten INVx1 inverters of
the ring, whose nets reach the fetch queue's entries, and two BUFx2 of the
tile's top level to SL. Hold repair made 114 swaps,
mostly clock buffers before scan-shift captures taking L (82), and some of
them undone later by a swap at the launching side (29 to R). In all 116
cells changed flavour. Repair took 6 minutes on 3 threads, and the stage
with its extraction 8 minutes; the final stage and the views followed in
7 minutes. The final stage's report (``6_final_summary.txt``) reads setup
+0.4 ps and hold +2.4 ps.

4 Sign-off
==========

The whole sign-off run at commit a51b256
(``signoff run signoff/dxb_tile.toml -j 4 --record``, 24 minutes) ended
``SIGNOFF OPEN dxb_tile (not signed off): 26 passed; open: clocks``. Its
figures are in ``runs/signoff.csv``:

==========================  ==========================================
Figure                      Result
==========================  ==========================================
setup at SS                 +0.4 ps
hold at FF                  +2.4 ps
signal slew at SS           0 pins over, worst 318.2 ps
LVS, routing, parasitics    pass (no open net)
DRC                         0 violations
static IR drop (virus)      0.268% (1.87 mV), limit 0.5%
power (virus, TT)           8.19 mW
gate-level runs             20 of 20 (seeds 1 to 3 and all ones)
mutants                     29 of 30, control 20 of 20
clock pin slew at TT        102.3 ps against 60 ps, 2 pins (open)
==========================  ==========================================

The gate-level runs pass since the bench counts the first reset from
edge 1, the first edge that samples it, as it counts every later reset
(commit 291fc07). The two clock pins over the slew limit, flip-flops 32 and
57 of reorder entry 15, sit about 50 um from the leaf buffer that drives
them and its six other flip-flops. A faster flavour of that buffer cannot
take 102 ps to 60 ps; it needs a buffer near them or another leaf, and so
a new route of their clock nets. This stays open.
