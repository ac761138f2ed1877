=============================
Dobrich-XBAR design review
=============================

1 Findings
==========

The plan was worked through with concrete cases before design work began.
Each finding below was shown by a failing case, and the plan was changed as
stated. The last column names the testbench run or the flow run that covers
the fix. Runs are named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``ring_in`` and ``ring_out`` both registered at the tile edge, a
       message leaves tile 0 in cycle n, enters tile 2 in n+1 and leaves it
       in n+2, so a hop takes two cycles against the limit of one.
     - serious
     - One slot register per stop drives ``ring_out``, and ``ring_in`` feeds
       the stop logic without a register.
     - ``+test=ring`` prints ``ring_hop_cycles`` from fetch release times at
       two ring distances; top placement timing of the tile 0 to tile 2 hop.
   * - 2
     - Picture id 5 ends picture A at row 1079. Once id 5 names picture B, a
       fetch of B's rows 0 to 15 wakes at once on A's watermark and returns
       A's pixels.
     - serious
     - Valid bit per watermark entry. Reuse in the order retire, clear
       (broadcast to every tile), assign. The clear is refused while a
       row-done for the id is held.
     - ``+test=reuse``; the message model in Murphi covers id reuse.
   * - 3
     - Arrays hold most of the tile's flip-flops and load one entry a cycle,
       so full-rate random traffic toggles about 7% of the flip-flops against
       the target of 10%. Under a no-refill rule only 8 of 9 ring slots are
       busy.
     - serious
     - Fine clock gating of data registers without hold multiplexers.
       ``cg_open`` opens every payload gate, so each entry loads its write
       bus every cycle. A stop may refill the slot that its own message
       frees, so all 8 slots can be busy.
     - ``+test=virus`` (rates, credits, handshakes and a full ring in the
       window, data before and after); the toggle-rate script on its
       activity.
   * - 4
     - The slice is a hash of the line, so a row of up to 8 words goes to one
       slice. With 4-entry buffers and a fixed credit split per half, aligned
       rows reach only 0.45 to 0.49 flits per port per cycle.
     - serious
     - One pooled credit count per input buffer, up to two credits back a
       cycle, and a column-first walk so that consecutive words fall in
       different lines. The reference model sets the buffer depth.
     - Reference model on the address generator's word stream;
       ``+test=throughput``.
   * - 5
     - A core reset alone leaves a slice holding response credits that it
       spends while the fabric is in reset. Either the slice is left with no
       credits or a stale tag reaches a reallocated reorder entry.
     - serious
     - ``rst_n`` resets the fabric together with the cores and slices, and
       every receiver hands out its initial credits after its reset ends.
     - ``+test=resets`` (``rst_n`` at its minimum length with reads
       outstanding at every slice, then data-checked traffic).
   * - 6
     - An APB access during a core reset is never acknowledged, so
       ``apb_pready`` stays low for the whole reset.
     - serious
     - The core domain's reset state is synchronized into ``pclk``, and such
       an access ends at once with ``apb_pslverr``.
     - ``+test=resets`` (pready within 3 pclk cycles with pslverr).
   * - 7
     - With output multiplexers at their own columns, about 1,870 wires cross
       the densest cut of the strip, which needs about 78 um of height, not
       56.
     - serious
     - Each half's arbiters, multiplexers and output registers sit at the
       half's centre, which leaves about 1,370 data wires at the densest cut.
       The strip height is confirmed at the first global route.
     - Global route of the placed top, overflow read at the densest cuts.
   * - 8
     - At SS the arbitration takes about 1,050 ps and a 504 um data wire
       about 720 ps on RVT, so grant and select do not fit in one cycle.
     - serious
     - Multiplexers at each half's centre cut the head wire to about 400 um.
       Arbiters and repeaters are budgeted for SLVT. See also finding 12.
     - Placed SS timing of the top; SLVT share script.
   * - 9
     - The top's storage implies 20,000 to 27,000 cells, not 16,000.
     - minor
     - The planned size is corrected from the first synthesis count, without
       padding or cutting.
     - First synthesis count in the runs table.
   * - 10
     - A tile outline of 66 x 90 um is too small for 62% with hold
       multiplexers on every array bit.
     - minor
     - Fine gating removes the hold multiplexers, and the outline is set from
       the area at first synthesis.
     - Utilization check after placement.
   * - 11
     - One response credit wire per slice cannot return two credits when both
       heads of its buffer leave in one cycle, so the slice loses credits.
     - minor
     - The top counts credits still to be returned to each slice and returns
       at most one a cycle.
     - ``+test=random`` and ``+test=throughput`` check that every slice holds
       its initial credits again once traffic is idle.

2 Findings of the second pass
=============================

A second pass over the plan produced the four cases below. Each held for the
plan and was fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The input buffer of tile 7 sits at its own column and the west
       arbiters about 400 um away. A head must send its request, be
       arbitrated and learn the grant within one 915 ps cycle, which the
       wire alone exceeds. The response crossbar has the same loop.
     - serious
     - A relay FIFO for each input at each half's centre, filled over a
       registered credit loop from the input buffer. The arbiters choose
       only among local relay heads. Forward traversal becomes 4 cycles and
       response traversal 3, within the limit of 4. The reference model sets
       the relay depth.
     - ``+test=latency`` prints ``xbar_fwd_cycles`` and ``xbar_rsp_cycles``;
       ``+test=throughput``; placed SS timing of the top.
   * - 13
     - The slices and the block synchronize ``rst_n`` separately. A slice
       that leaves reset two cycles before the block hands out credits that
       the block's counter, still in reset, never sees.
     - serious
     - Every receiver waits 8 cycles after its own reset ends before it hands
       out credits. Release skew of up to 4 cycles is covered, and the slices
       follow the same rule.
     - ``+test=resets`` with skewed releases of the slice models.
   * - 14
     - A core's last row-done for id 5 is accepted but waits in its tile for
       a write acknowledgement. No ring hop carries id 5, so a clear is
       accepted. The message then enters the ring and marks id 5 valid at
       row 1079, and a fetch of the next picture with that id is released
       before its rows are written.
     - serious
     - Each tile reports the ids of the row-done that it holds at its port
       and of its message on the ring (``done_hold``). The clear is refused
       while any tile reports the id.
     - ``+test=reuse`` (clear refused while the acknowledgement is held
       back); the Murphi message model.
   * - 15
     - With ``cg_open`` set, an input buffer entry that loses arbitration is
       overwritten by the next flit, so a tag is lost, the reorder buffer
       waits for it forever and the port stops.
     - serious
     - ``cg_open`` forces only the gates of payload bits. Kind, source,
       destination, tag and epoch fields, and every table and queue entry,
       keep their own enables.
     - ``+test=virus`` (every tag returned and data checked after the
       window).
