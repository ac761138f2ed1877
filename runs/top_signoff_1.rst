========================================================
Run record: top sign-off, flat timing and IR sum, run 24
========================================================

1 Run
=====

Run 24 is the first whole ``signoff`` run of the top's layout of run 23
(routed, repaired by flavour, streamed with its eight tiles of run 22):
``signoff run signoff/dxb_top.toml -j 10 --record`` at commit f54a101,
which holds the top's scan and lockup entries of its configuration. It ran
from 17:10 to 20:52 (3 hours 42 minutes), beside the tile's route of
run 25. The timing audit behind the ``exceptions``, ``constrained`` and
``sdc`` checks took most of it: one session of about an hour for each mode,
on one thread. The IR drop ran after the audits. Its figures for the
top are in ``runs/signoff.csv``.

2 Verdict
=========

``SIGNOFF FAIL dxb_top (not signed off): 23 passed; failed: macros, ir,
clocks; open: slack, electrical, levels``. Every failing and open item
stands in ``signoff/pending`` with its figure; ``levels`` is open because
the tile's own run 22 was open.

==========================  ===============================================
Check                       Result
==========================  ===============================================
size, design, structure     pass
bench, coverage             pass; lines 100%, branches 99.1%
equiv, rtl                  pass (scan inputs of the tiles held low)
gatesim, mutants            pass; 20 of 20 runs; 100% and control 100%
placement                   pass; utilization 66.4% with the tiles
grid, lvs, routing          pass; no open, no short, 0 router markers
drc                         pass; 0 violations on 236 of 1,180 windows
parasitics, corners         pass
crossings, constrained      pass
sdc, exceptions             pass; 14 exceptions on 358 endpoints
power                       pass; 101.04 mW at the virus load (TT), the
                            eight tiles at 8.19 mW each of it
slack                       open; setup -8.4 ps (SS), hold -10.5 ps (FF),
                            -92.5 ps in shift mode (``presetn``)
electrical                  open; 91 pins over 320 ps slew at SS, worst
                            2.51 ns at the tile feed buffers of one TIELO
macros                      fail; the tile master in the layout is the
                            abstract of tile run 18 (obstructions 1.008 to
                            65.064 um), the final tile's LEF spans 0.205 to
                            65.225 um
clocks                      fail; port register skew 128.1 ps at SS against
                            47.2 ps (308 of 3,152), 74.3 ps clock pin slew
                            at TT on ``u_regs/cmd_wdata[31]``
ir                          fail; 9.135% on VDD and 9.083% on VSS, at
                            output port buffers on the south edge
==========================  ===============================================

The IR check feeds each rail at the 216 points of ``power.sources``. The
worst cells are the output port buffers that stand between the tiles on
the die's south edge, under the strip's grid; the strip itself stays
under about 2% at 1.25 times the power (the map of the IR sum below).

3 Flat timing
=============

``make flat-timing`` (``scripts/flat_timing.sh``) ran on sign-off's
netlists and parasitics of the top (run 23, in the folder of the first
partial sign-off run, commit c0a9957) and of the tile (run 22), four
sessions of one thread, 22 minutes. The 5,782 drivers without parasitics
of the last session's runs were the outputs of the clock tree's dummy
loads (``clkload*``), which drive no net; they are now counted apart, and
every driver on a net is annotated.

======  ======  ==========  ==========  ======================================
Mode    Corner  Setup WNS   Hold WNS    Worst path
======  ======  ==========  ==========  ======================================
func    SS      -19.1 ps    -17.8 ps    setup: ``core6_cmd_valid`` to tile 6's
                                        fetch queue ``held_count[4]``
func    FF      +193.7 ps   -19.1 ps    hold: ``core5_wr_data[67]`` to tile 5's
                                        write buffer edge register
shift   SS      +4,584 ps   -99.3 ps    hold: ``presetn`` to
                                        ``u_apb_reset_sync/stage1``
shift   FF      +4,753 ps   -57.4 ps    hold: as at SS
======  ======  ==========  ==========  ======================================

Inside the tiles the worst setup slack is +0.4 ps and the worst hold
slack +1.6 ps. The boundary paths that fail here pass in each level's own
sign-off, where the top sees the tile through its Liberty view; the
tile's view and budget therefore do not cover these paths by 10 to 20 ps.
The third bad input (a tile SPEF without nets) was added to
``make flat-timing-bad``.

4 IR sum
========

``make ir-sum`` (``scripts/ir_sum.py``) added the top's drop at each tile
instance's pins to the tile's own (run 22) at the virus power:

==========  ================  ==============  ========================
Rail        Tile instances    Top cells       Limit
==========  ================  ==============  ========================
VDD         0.495 to 0.759%   9.135%          2.4% (3% at 1.25 times)
VSS         0.400 to 0.743%   9.083%          2.4% (3% at 1.25 times)
==========  ================  ==============  ========================

Each tile instance passes; the top's own cells fail, as in sign-off. The
maps at 1.25 times the power, ``doc/ir_vdd.png`` and ``doc/ir_vss.png``,
are written by ``make ir-sum`` and copied into ``doc/`` from this run.
