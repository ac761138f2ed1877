===================================
Run record: top placement, first
===================================

1 Run
=====

The top's flow was run from synthesis through floorplan, power grid and
placement with repair (``make place-top``, at most 6 threads on pinned cores). The
tile entered as views written from its placed database
(``make tile-views``): an abstract LEF and Liberty models at SS, FF and TT,
each corner in a session of its own and with no driving cell on the clock.
The tile had no clock tree yet, so its views carry ideal clocks and
estimated wires, and every figure below that crosses a tile is a
placement-level estimate. Timing is at SS with estimated parasitics, 5%
derates and 28 ps of setup uncertainty, and hold is at FF with ideal clocks.

The run before it used a placeholder tile of 66 x 90 um and a patched copy
of the RTL. This one reads ``rtl/`` as it stands.

2 Outline
=========

The placed tile is 66.096 x 111.51 um, 21.5 um taller than the plan's tile,
so the die grows by the same amount. The height stacks the south port strip
(15 rows), the tile and the crossbar strip, rounded up to a whole row::

    4.05 + 111.51 + 70.0 + 0.54 = 186.10 um, rounded to 186.30 um (690 rows)

The width stays 590 um, since the tile pitch of 72 um and the channel of
5.904 um do not change. The strip runs from 115.56 to 185.76 um. The bump
grid now reaches four rows (y = 25, 75, 125 and 175 um) of twelve columns,
which is 24 VDD and 24 VSS pads with 432 feed points.

3 Failures and fixes
====================

The floorplan stopped on a setting that the flow library had gained since
the last run::

    Error: floorplan.tcl, 192 can't read "::util_growth": no such variable

The top's settings now give ``util_growth`` (1.12, as in the tile).

The APB registers were clocked by both clocks in functional mode::

    Warning: There are 87 register/latch pins with multiple clocks.
      u_apb/prdata[0]$_SDFFE_PN0P_/CLK

Case analysis on ``test_mode`` disables the scan clock's arc of
``u_apb_clock_mux/u_mux`` for data, but the timer still carries ``clk``
through it as a clock. The functional SDC now disables that arc (B1 to Y)
with its reason, and ``check_setup -multiple_clock`` is then clean.

Synthesis folded the eight tile reset registers ``tile_reset_n`` into one
flop. A ``keep`` attribute on the 8-bit register did not stop it, because
word reduction (``wreduce``) merges equal bits of one register::

    Removed top 7 bits (of 8) from FF cell dxb_top.$procdff$1366 ($dff).

The synthesis script now maps that register to single-bit flops right after
``proc`` and sets ``keep`` on them, and asserts that eight remain. The
netlist holds ``tile_reset_n[0]$_DFF_P_`` to ``tile_reset_n[7]$_DFF_P_``,
one per tile.

Legalization moved cells by up to 26.5 um and took setup from +0.2 ps after
repair to -20.5 ps, mostly on the core reset's fanout (section 4). The
placement script now repairs setup once more on the legal placement, which
took the slack from -46.7 ps after the first legalization back to +0.2 ps,
and the final legalization kept it.

4 Results
=========

The top has 44,456 cells at synthesis (15,646 flops and 344 clock gates)
against the plan's 16,000 and the specification's ceiling of 32,000.
The results of the placeholder run, the first pass on the placed tile and
the final pass with the second repair are listed below.

===========================  ==================  ==================  ==================
Figure                       Placeholder tile    First pass          Final
===========================  ==================  ==================  ==================
die                          590 x 164.7 um      590 x 186.3 um      590 x 186.3 um
logic cells after repair     51,623              51,321              51,372
setup WNS / TNS at SS        -38.4 / -600.7 ps   -20.5 / -462.6 ps   +0.2 / 0 ps
hold WNS at FF               -16.4 ps            +7.3 ps             +7.1 ps
SLVT share                   0.9%                1.0%                1.1%
===========================  ==================  ==================  ==================

The worst slack of each segment in the final pass is listed below (ps, at
SS).

===========================  ========  ==========================================
Segment                      Slack     Endpoint
===========================  ========  ==========================================
forward head to centre       +69.9     ``u_xbar_fwd/u_half1`` relay head request
response head to centre      +21.1     ``u_xbar_rsp/u_half0`` relay head request
forward centre               +1.1      ``u_xbar_fwd/u_half1`` output register
response centre              +0.6      ``u_xbar_rsp/u_half1`` output register
forward centre to port       +484.3    ``u_xbar_fwd/u_port0/out_data``
response centre to tile      +472.6    ``u_tile7/xb_rsp_data[54]``
tile to forward input        +493.1    ``u_xbar_fwd/u_in1/head_select``
ring hop                     +533.2    ``u_tile1/ring_in_src[2]``
configuration to tile        +0.6      ``u_tile7/cfg_data[34]``
slice inputs / outputs       +65.9     / +222.6
core inputs / outputs        +163.4    / +413.9
===========================  ========  ==========================================

The worst path is not a crossbar segment. The synchronized core reset
(``u_core_reset_sync/stage2``, then the test-mode bypass) is a synchronous
reset for every register of the crossbar and register file, and it crosses
the strip through about 15 buffers in one cycle. In the first pass it missed
by 20 ps::

    u_core_reset_sync/stage2$_DFF_P_/QN     72.49
    ...                                     (17 buffers)
    u_xbar_fwd/u_in1/pending[0]/D          877.42   slack -20.45

In the final pass the same fanout ends at ``done_hold_any[9]`` with +0.2 ps.

5 Early sign-off
================

``signoff run signoff/dxb_top.toml --early build/dxb_top/3_place.odb`` gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, sdc (21 of 21) and
constrained (12 of 12, both modes) passed. It noted that 15,662 scan inputs
have no driver yet, which an early run allows, and that the tile's paths,
unconstrained endpoints and unclocked registers were not judged, since the
configuration's Liberty for the tile is the routed view, which does not
exist yet. On the first pass the sdc check had failed for want of port
entries in the limits for the scan ports and the shift mode.

6 Open
======

- The core reset's fanout meets setup by 0.2 ps. It needs reset registers
  near each crossbar region, as the tiles already have, which is an RTL
  change.
- The top has 44,456 cells at synthesis, over the ceiling of 32,000.
- The scan chains are not stitched. Functional ``check_setup`` in the flow
  reports the 15,646 open scan inputs as unconstrained endpoints until they
  are, so the placement script does not yet stop on it.
- Hold was not repaired, and the tile's views have ideal clocks, so hold
  across the tile boundary is not yet meaningful.
- The congestion at the strip's cuts was not measured. With the router's
  default settings, global routing of the placed top was still in maze
  routing after 75 minutes. With the extra passes capped at 20, it had
  reached the fourth after 11 minutes (about 2.5 minutes each) and was
  stopped. Both runs needed extra passes after the first routing, so the
  first routing left overflow, but its size and place are not known. The
  strip's height of 70 um is still the plan's estimate.
