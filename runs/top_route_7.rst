==========================================================
Run record: top grid, trunk balance and port hold, run 29
==========================================================

1 Run
=====

Run 29 builds the top again from the floorplan, on run 27's synthesis
(the RTL, the synthesis script and the tile's views are unchanged), with
the fixes for the open items that runs 27 and 28 left: the drop at the
strip's north edge, the clock trunk after global route, the slice inputs'
hold and the scan inputs' functional setup. Its stages ran one by one
with the stage scripts of the working tree that this record's commit
holds, in a folder of their own, beside run 28's detailed route.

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
reads the arrival at SS at the eight tap delay buffers' inputs and at the
eight tiles' clock pins, and puts one BUFx4 in front of each pin that is
earlier than the latest of its group by more than half a buffer (9 ps),
in up to six rounds, each routed again incrementally. The trunk's own nets
are not routed again, so they keep the shape that the step measured.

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
