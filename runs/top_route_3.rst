===============================================
Run record: top detailed route and ECO, run 23
===============================================

1 Run
=====

Run 23 routed the global route of run 21 (flow of commit 95be7a9, tile
views of tile run 18's clock tree) with the detailed router on 11 threads,
while the tile's ECO and sign-off ran beside it. The stages were started
one by one with the environment of ``flow/dxb_top/top.mk``
(``BLOCK_DIR=flow/dxb_top OUT_DIR=build/dxb_top``), since make would have
rebuilt the top from synthesis on the newer tile views. The ECO, final
and GDS stages ran on the flow of commit a51b256 with the views of the
tile's final database of run 22 (``make tile-views``).

2 Detailed route
================

The route ended with no violation after 8 passes, in 3 hours 15 minutes
(32 hours of processor time, 25 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 32:03:30, elapsed time = 03:15:00, memory = 19665.56 (MB), peak = 24992.55 (MB)

=====  ===========  ========
Pass   Violations   Time
=====  ===========  ========
0      42,821       55 min
1      6,460        68 min
2      4,990        38 min
3      316          24 min
4      4            5 min
5      2            1 min
6      1            1 min
7      1            0 min
8      0            4 min
=====  ===========  ========

After the first pass, most markers lay on M2 (12,501 end-of-line
keep-outs, 3,753 shorts). The wire is 1,017,849 um long with 841,010 vias;
M7 carries almost none of it, so the strip's own layers take the
crossbars' wiring.

3 ECO
=====

The ECO stage swapped threshold flavours only (``runs/tile_eco_1.rst``),
with 10 minutes for each repair (``ECO_MINUTES=10``). Its figures on the
stage's own extraction, with the routed tile's views, are listed below.

========================  ===========  =========  =========
Step                      Setup (SS)   Hold (FF)  Slew
========================  ===========  =========  =========
before repair             -58.9 ps     -17.1 ps   425 pins
setup, 82 swaps           -6.5 ps      -17.1 ps   412 pins
slew, 113 drivers to SL   -6.5 ps      -17.1 ps   91 pins
hold                      -8.4 ps      -10.5 ps   91 pins
========================  ===========  =========  =========

Hold repair spent its 10 minutes with 170 candidates left untried. In all
379 cells changed flavour, and every routed net kept its wires. The worst
hold paths are scan shifts between relay entries of the response
crossbar (``u_xbar_rsp/u_half1/g_relay[*]``), and the 91 slew misses left
are on nets whose drivers are SL already or are ports, such as
``test_mode``. They need buffers, which the flavour ECO cannot add. The
final stage (``6_final_summary.txt``) reads setup -8.4 ps (TNS -36.5 ps) and
hold -10.5 ps.

The GDS holds 379 cells and the eight tiles (``stream.py``), and the routed
top is shown below (``make image-routed-top``, scaled to 1,200 pixels by
ImageMagick for the repository).

.. image:: ../doc/dxb_top_routed.png
   :width: 600
   :alt: routed top with its eight tiles

4 Sign-off
==========

The whole sign-off run (``signoff run signoff/dxb_top.toml -j 15
--record``) was started at commit c0a9957 on the database above, with the
tile's final views and GDS of run 22. The results that it had given when
this record was written are listed below.
The run had not ended: routing, macros, power, IR drop, clocks and the
SDC checks were still to come.

==============  ======  =====================================================
Check           Result  Figure
==============  ======  =====================================================
size            pass
design          pass
bench           pass
coverage        pass
gatesim         pass    20 of 20 (synthesised and final netlists, 4 starts)
mutants         pass
lvs             pass    7 of 7 items
drc             pass    3 of 3 items
grid            pass
crossings       pass
parasitics      pass
corners         pass
placement       pass
structure       fail    32 lockup latches not listed (see below)
equiv, rtl      fail    16 tile scan inputs differ (see below)
electrical      fail    91 pins over 320 ps at SS, worst 2.51 ns
slack           fail    setup -8.4 ps (SS), hold -10.5 ps (FF), shift-mode
                        hold -92.5 ps (``presetn``)
==============  ======  =====================================================

The 32 lockup latches (``scan_lockup_in_*``, ``scan_lockup_out_*``) are
now listed under ``[[allow]]``, and the tile's scan inputs, which the RTL
wires to the top's ``scan_in`` ports and the flow rewires to the chains,
are held low under ``[[inserted]]`` with the scan enable. With both,
``signoff run --only structure,equiv,rtl`` passes (7, 6 and 6 items). A
first try that listed the tiles' pins under ``ports`` was refused, since
that key takes only ports.

The slew misses start at one TIELO cell whose net reaches 32 of the feed
buffers that ``flow/dxb_top/tile_feeds.tcl`` places beside the tiles; a
tie cell beside each buffer would end them. The shift-mode hold miss is
``presetn`` against its budget at the APB reset synchronizer's first
stage. Both, and the hold misses in the relays, need new cells and so a
route of their nets.

5 Own checks on the final netlists
==================================

- Scan shift (``make scan-shift-top``): the 16 chains of 3,992 flip-flops,
  each with its 2 lockup latches, shift a pattern through the final top and
  tile netlists in 4,248 cycles: PASS.
- SLVT share (``make slvt-share`` on the final netlists, the tile counted
  8 times): 11.83% of 302,618 cells, limit 28%: PASS.
- Flat timing (``make flat-timing``, sign-off's netlists and parasitics):
  FAIL in each of its four sessions, since 5,782 of 304,591 drivers lack
  parasitics. Its figures (func SS setup -19.1 ps, hold -17.8 ps) are
  therefore no result, and the cause is not yet found.
