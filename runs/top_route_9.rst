===================================================================
Run record: top run 39, hold chains at global route
===================================================================

1 Run
=====

Run 39 takes run 34's clock tree (``build/dxb_top/4_cts.odb`` of
``runs/top_route_8.rst``) through the global route stage again, with the
two changes below, on 12 threads as run 34's stage ran, in a folder of
its own (``OUT_DIR`` outside ``build/dxb_top``, the tree's database
linked in), so that run 34's files stay as its sign-off read them. It
answers the open slack of run 34's whole sign-off (that record, section
12):

- hold -8.7 ps at FF on two chain links of the forward crossbar, the
  worst already -5.9 ps at the end of run 34's global route stage,
  where the resizer's hold repair had left it (RSZ-0064);
- setup -0.7 ps at func SS on the input ``slc6_rsp_data[71]``, which
  the final stage read at +1.3 ps, counting the input's budget from a
  reference register 2.0 ps earlier than sign-off's.

2 Changes
=========

- **Endpoint hold chains** (``flow/dxb_top/endpoint_hold.tcl``, sourced
  by ``flow/dxb_top/grt.tcl``). After the resizer's hold rounds and the
  slice inputs' delay chains, every endpoint still under the hold margin
  (5 ps) at FF gets a chain of BUFx2 in front of its own data pin,
  aimed at 15 ps, as far as the setup slack through that pin at SS
  allows (22 ps a buffer). The stage's legalisation and second global
  route follow as before.
- **Input setup margin in the flavour ECO** (``flow/dxb_top/port_setup.tcl``,
  read by ``flow/lib/eco.tcl`` as the tile's is). The flavour repair
  meets the core and slice inputs' setup against maximum delays 5 ps
  above the SDC's (335 and 475 ps). It acts from the ECO stage on, so
  run 39 has not used it yet.

3 First try
===========

The first try put the step after the trunk balance, at the end of the
stage, with the existing cells locked, the touched nets routed again by
the incremental global route, and a second round on the measured
buffers. Up to the step it reproduced run 34's stage figure for figure
(1,437 and 4 hold buffers in the resizer's rounds, 33 chains of 49
buffers on the slice inputs, hold -3.1 ps at FF after them). Its first
round found hold -5.9 ps at FF, as run 34's stage report, 156 endpoints
under the margin, and put 310 buffers in front of 155 of them (2 were
short of setup room, one of them with no room for a buffer).
After the incremental route, hold read -13.8 ps at FF and setup
-36.0 ps at SS, and 1,034 endpoints that the round had not touched were
under the margin, in whole groups behind the same clock branches: the
response crossbar's relays 2 and 3 of its second half (209), tiles 4 and
7 (208), the forward crossbar's relay 2 of its second half (68). The
same kind of spread after an incremental route was seen in run 29's
trunk balance and is not explained. The try was stopped in its second
round, and the step moved into the repair, ahead of the stage's own
legalisation and second global route (section 2).

4 Second try
============

The second try (commit 53f4c25, 57 minutes on 12 threads) ran the step
inside the repair, after the slice inputs' delay chains and ahead of the
stage's legalisation. Up to the step it again matched run 34 figure for
figure (hold -3.1 ps at FF). The step found three endpoints under the
margin, all in the response crossbar's input 5 and all short of setup
room, and inserted nothing::

    endpoint hold: 0 buffers in front of 0 pins, 3 short of setup room; hold -3.1 ps at FF, setup -1453.6 ps at SS

(the setup figure at that point is the repair's own state, as in run
34's log, not the stage's result). The chain link into
``u_xbar_fwd/u_half1/g_relay[3].u_relay/g_entry[1].ctrl_q[15]`` was over
the margin there. The stage ended:

=======================  ===============  ===============
item                     run 34           run 39
=======================  ===============  ===============
setup, SS                -75.5 ps         -57.8 ps
setup TNS, SS            -1,177.0 ps      -1,707.8 ps
hold, FF                 -5.9 ps          -10.7 ps
hold, SS                 +6.6 ps          +3.4 ps
global route overflow    0                0
global route wire        1,186,989 um     1,192,818 um
global route vias        709,774          714,512
logic cells              66,804           66,804
=======================  ===============  ===============

The worst hold endpoint is the same chain link at -10.7 ps, its capture
clock 96 ps after its launch clock (run 34: 90 ps on the routed
extraction), with the same three
hold buffers. The legalisation after the repair wrote the same placement
as run 34's (legalised HPWL 944,680.8 um in both), yet the second global
route differs (4,738 more vias), so the same netlist and placement gave
hold -5.9 ps in run 34 and -10.7 ps here. The only difference in the
session is the step's timing queries ahead of the legalisation; why they
change the global route is not known.

So the chain link loses 10 to 16 ps of hold between the repair and the
end of the stage, and about 4 ps more to the routed extraction, mostly
in the clock: it crosses from the relay's ungated head register into
its gated control entry, whose clock comes 90 to 96 ps later. Neither
place for the step holds that link: before the second global route it
is still over the margin, and after it the incremental route moved the
clock branches (section 3). Run 39 is not routed. Its global route
database and this record are kept; the detailed route on it would
start from hold -10.7 ps.

5 Next
======

- The buffer ECO on the routed database repairs the two links (runs 37
  and 38) but its detailed route does not converge around the untouched
  pins. The sign-off tool's notes on closing (``signoff help closing``)
  report that destroying every wire and routing again from the kept
  guides converged where the incremental route did not; on this top that
  is a whole detailed route (3 hours 15 minutes on 14 threads), after
  which the flavour ECO runs again.
- Or the scan chain avoids links from a relay's ungated register into
  its gated entries, which needs the chain order to know the clock
  gates.
