===================================
Run record: top placement, first
===================================

1 Run
=====

The top's flow was run from synthesis through floorplan, power grid and
placement with repair (``make place-top``, 6 threads pinned to 6 cores). The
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
repair to -20.5 ps. The placement script now repairs setup once more on the
legal placement.

4 Results
=========

The top has 44,456 cells at synthesis (15,646 flops and 344 clock gates)
against the plan's 16,000 and the specification's ceiling of 32,000.
The results of the placeholder run and this run are listed below.

===========================  =====================  =====================
Figure                       Placeholder tile       Placed tile views
===========================  =====================  =====================
die                          590 x 164.7 um         590 x 186.3 um
logic cells after repair     51,623                 51,321
setup WNS / TNS at SS        -38.4 / -600.7 ps      -20.5 / -462.6 ps
hold WNS at FF               -16.4 ps               +7.3 ps
SLVT share                   0.9%                   1.0%
===========================  =====================  =====================

The worst slack of each segment is listed below (ps, at SS).

===========================  ========  ==========================================
Segment                      Slack     Endpoint
===========================  ========  ==========================================
forward head to centre       +75.0     ``u_xbar_fwd/u_half1`` relay head request
response head to centre      +31.4     ``u_xbar_rsp/u_half0`` relay head request
forward centre               -3.3      ``u_xbar_fwd/u_half0`` output register
response centre              -3.4      ``u_xbar_rsp/u_half0`` relay head request
forward centre to port       +499.3    ``u_xbar_fwd/u_port0/out_data``
response centre to tile      +471.6    ``u_tile7/xb_rsp_data[64]``
tile to forward input        +579.5    ``u_xbar_fwd/u_in1/head_select``
ring hop                     +543.1    ``u_tile1/ring_in_src[2]``
configuration to tile        -1.9      ``u_tile7/cfg_data[12]``
slice inputs / outputs       +69.3     / +227.7
core inputs / outputs        +164.9    / +418.7
===========================  ========  ==========================================

The worst path is not a crossbar segment. The synchronized core reset
(``u_core_reset_sync/stage2``, then the test-mode bypass) is a synchronous
reset for every register of the crossbar and register file, and it crosses
the strip through 17 buffers in one cycle::

    u_core_reset_sync/stage2$_DFF_P_/QN     72.49
    ...                                     (17 buffers)
    u_xbar_fwd/u_in1/pending[0]/D          877.42   slack -20.45

5 Early sign-off
================

``signoff run signoff/dxb_top.toml --early`` on this database passed lock,
placement (taps), exceptions and constrained in both modes. It noted that
15,662 scan inputs have no driver yet, which an early run allows, and that
the tile's paths were not judged, since the configuration names no Liberty
for the tile that exists yet. It failed sdc: the limits give no
``[[timing.port]]`` for the scan ports, for any port in shift mode, or any
driver or load, so the SDC's values have nothing to be held to.

6 Open
======

- The core reset's fanout misses setup by 20 ps. It needs reset registers
  near each crossbar region, as the tiles already have, which is an RTL
  change.
- The top has 44,456 cells at synthesis, over the ceiling of 32,000.
- The scan chains are not stitched. Functional ``check_setup`` reports the
  15,646 open scan inputs as unconstrained endpoints until they are.
- Hold was not repaired, and the tile's views have no clock tree, so hold
  across the tile boundary is not yet meaningful.
- The global-route congestion at the strip's cuts was not measured in this
  run.
