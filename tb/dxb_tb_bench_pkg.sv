// ---------------------------------------------------------------------------
// dxb_tb_bench_pkg.sv
// Core, slice and APB models, scoreboard and runs
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package dxb_tb_bench_pkg;
  import dxb_tb_pkg::*;

  localparam real DRIVE_NS       = 0.05;
  localparam real APB_DRIVE_NS   = 0.3;
  localparam int  RST_ACT_EDGES  = 5;
  localparam int  READY_EDGES    = 8;
  localparam int  MIN_FETCH_LAT  = 10;
  localparam int  MIN_READ_LAT   = 4;
  localparam int  APB_TIMEOUT    = 64;
  localparam int  APB_MAX_CYCLES = 8;
  localparam int  MAX_ERRORS     = 8;
  localparam int  VIRUS_EDGES    = 1000;
  localparam real VIRUS_MIN_RATE = 0.99;
  localparam int  SNAP_BITS      = NPORT * 76 + NSLICE * 82 + 16;

  class dxb_bench;

    virtual dxb_tb_if bus;

    function new(virtual dxb_tb_if bus);
      this.bus = bus;
    endfunction

    // -------------------------------------------------------------------------
    // Run options
    // -------------------------------------------------------------------------

    string  test_name  = "smoke";
    int     seed       = 1;
    real    period_ns  = 0.943;
    longint max_cycles = 120000;
    bit     trace      = 1'b0;
    event   seq_tick;

    // -------------------------------------------------------------------------
    // Random numbers
    // -------------------------------------------------------------------------

    longint unsigned rng_state = 64'h0123_4567_89AB_CDEF;

    function int unsigned rand32();
      rng_state = rng_state ^ (rng_state >> 12);
      rng_state = rng_state ^ (rng_state << 25);
      rng_state = rng_state ^ (rng_state >> 27);
      return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int urand(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(rand32() % 32'(hi - lo + 1));
    endfunction

    function logic [63:0] rand64();
      return {rand32(), rand32()};
    endfunction

    function bit chance(int percent);
      return urand(0, 99) < percent;
    endfunction

    // -------------------------------------------------------------------------
    // Error reporting
    // -------------------------------------------------------------------------

    int errors = 0;

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d (%.3f ns): %s", bus.cyc, $realtime, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors, stopped", errors);
        $error("testbench check failed");
        $finish;
      end
    endfunction

    function void finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
        $error("testbench check failed");
      end
      $finish;
    endfunction

    // -------------------------------------------------------------------------
    // Core model state
    // -------------------------------------------------------------------------

    fetch_cmd  cmd_q      [NPORT][$];
    fetch_cmd  cmd_cur    [NPORT];
    fetch_cmd  cmd_out    [NPORT][$];
    fetch_cmd  cmd_by_id  [NPORT][64];
    fetch_cmd  ref_cur    [NPORT];
    int        cmd_seq    [NPORT];
    int        next_cmd_id[NPORT];

    write_flit wr_q       [NPORT][$];
    bit        wr_shown   [NPORT];
    longint    wr_seq     [NPORT];
    longint    wr_acc_seq [NPORT];
    longint    last_addr_seq[NPORT];
    int        wr_gap_pct [NPORT];

    row_done   done_q     [NPORT][$];
    row_done   done_cur   [NPORT];
    row_done   done_pend  [NPORT];
    int        done_gap   [NPORT];
    int        epoch      [NPORT];
    int        burst_epoch[NPORT];
    int        bursts_out [NPORT][2];
    int        bursts_max [NPORT];

    int          ref_ready_pct [NPORT];
    bit          ref_stalled   [NPORT];
    logic [71:0] ref_stall_data[NPORT];

    // -------------------------------------------------------------------------
    // Slice model state
    // -------------------------------------------------------------------------

    logic [79:0] sbuf_flit   [NSLICE][$];
    longint      sbuf_edge   [NSLICE][$];
    int          sbuf_count  [NSLICE][$];
    slice_rsp    spend       [NSLICE][$];
    slice_rsp    rsp_shown   [NSLICE];

    longint      slc_release [NSLICE];
    int          slc_skew    [NSLICE];
    int          slc_credits [NSLICE];
    int          slc_init_left[NSLICE];
    int          slc_owed    [NSLICE];
    int          blk_credits [NSLICE];
    int          rsp_credits [NSLICE];
    int          rsp_credit_total[NSLICE];
    longint      rsp_credit_first[NSLICE];
    int          slc_lat_min [NSLICE];
    int          slc_lat_max [NSLICE];
    int          slc_service_pct[NSLICE];
    int          slc_rsp_pct [NSLICE];
    bit          slc_withhold[NSLICE];
    bit          slc_ack_hold[NSLICE];
    int          slc_ack_extra[NSLICE];
    bit          slc_random_data = 1'b0;

    bit          burst_open  [NSLICE][NPORT];
    logic [27:0] burst_line  [NSLICE][NPORT];
    int          burst_word  [NSLICE][NPORT];
    int          burst_left  [NSLICE][NPORT];
    int          burst_ep    [NSLICE][NPORT];

    bit          tag_busy    [NPORT][32];
    write_flit   exp_wr      [NPORT * NSLICE][$];

    logic [63:0] golden      [longint unsigned];
    logic [63:0] smem        [longint unsigned];

    // -------------------------------------------------------------------------
    // Pictures, tables and control
    // -------------------------------------------------------------------------

    picture      pics[$];
    picture      table_pic   [NPORT][16];
    picture      zero_pic;
    logic [27:0] line_cursor = 28'h010_0000;
    int          ctrl_margin = 3;
    bit          ctrl_cg_open = 1'b0;
    bit          data_unchecked = 1'b0;
    int          partial_pct = 15;
    int          fresh_id = 1;

    // -------------------------------------------------------------------------
    // Reset tracking and statistics
    // -------------------------------------------------------------------------

    bit          bench_in_reset = 1'b1;
    bit          noise_in_reset = 1'b0;
    bit          idle_noise     = 1'b0;
    bit          check_comb     = 1'b1;
    // Edge 1 is the first rising edge that samples the first reset, as
    // rst_fall_edge names for a later reset the first edge that samples it
    // low. Both resets are then judged RST_ACT_EDGES edges on from there.
    longint      rst_fall_edge  = 1;
    longint      rst_rise_edge  = -1000;
    bit          ready_seen     [NPORT][3];

    bit          stat_on = 1'b0;
    longint      stat_edges;
    longint      stat_fwd      [NSLICE];
    longint      stat_fwd_src  [NPORT];
    longint      stat_read_src [NPORT];
    longint      stat_rsp      [NSLICE];
    longint      stat_rsp_dst  [NPORT];
    longint      stat_ref      [NPORT];
    longint      stat_wr       [NPORT];
    longint      stat_done     [NPORT];
    longint      stat_cmd      [NPORT];
    longint      stat_cmd_idle [NPORT];
    longint      stat_done_idle[NPORT];
    longint      stat_wr_idle  [NPORT];

    longint      reads_arrived [NPORT];
    longint      words_taken   [NPORT];
    longint      cmds_done     [NPORT];
    longint      first_read_edge[NPORT];
    longint      last_rsp_edge [NPORT];
    longint      ref_edge_probe[NPORT];
    int          fwd_lat_probe = -1;
    bit          probe_reads   = 1'b0;
    longint      read_edge     [longint unsigned];
    longint      last_ack_edge [NPORT];
    int          seen_epoch    [NPORT];
    write_flit   last_addr     [NPORT];

    // -------------------------------------------------------------------------
    // Picture helpers
    // -------------------------------------------------------------------------

    function picture new_picture(int id, int last_row, int last_word, int pitch, int writer);
      picture p;
      p           = new(pics.size());
      p.id        = id;
      p.last_row  = last_row;
      p.last_word = last_word;
      p.pitch     = (pitch > 0) ? pitch : last_word / 8 + 1;
      p.writer    = writer;
      p.base      = line_cursor + 28'(urand(0, 63));
      p.live      = 1'b1;
      line_cursor = p.base + 28'((last_row + 1) * p.pitch) + 28'(urand(16, 300));
      pics.push_back(p);
      return p;
    endfunction

    function longint unsigned read_key(int src, logic [27:0] line, int word);
      return {30'd0, 3'(src), line, 3'(word)};
    endfunction

    // first arrival at a slice of the read of one word, or -1
    function longint read_seen(int src, logic [27:0] line, int word);
      if (read_edge.exists(read_key(src, line, word)))
        return read_edge[read_key(src, line, word)];
      return -1;
    endfunction

    function picture find_live_pic(logic [27:0] line);
      foreach (pics[i])
        if (pics[i].live && pics[i].row_of(line) >= 0)
          return pics[i];
      return null;
    endfunction

    function void release_rows(picture p, int row, longint edge_index);
      if (row > p.rel_row) begin
        p.rel_row = row;
        p.rel_rows.push_back(row);
        p.rel_cycles.push_back(edge_index);
      end
    endfunction

    function logic [63:0] merge_word(logic [63:0] old_value, logic [63:0] value, logic [7:0] byte_en);
      logic [63:0] result;
      result = old_value;
      for (int b = 0; b < 8; b++)
        if (byte_en[b])
          result[b*8 +: 8] = value[b*8 +: 8];
      return result;
    endfunction

    function logic [63:0] golden_word(logic [27:0] line, int word);
      longint unsigned key;
      key = mem_key(line, word);
      if (golden.exists(key))
        return golden[key];
      return unwritten_word(line, word);
    endfunction

    function logic [63:0] slice_word(logic [27:0] line, int word);
      longint unsigned key;
      key = mem_key(line, word);
      if (smem.exists(key))
        return smem[key];
      return unwritten_word(line, word);
    endfunction

    // -------------------------------------------------------------------------
    // Write and row-done generation
    // -------------------------------------------------------------------------

    function void queue_burst(int t, logic [27:0] line, int first, int count, bit checked, bit probe);
      write_flit a;
      write_flit d;
      logic [7:0] byte_en;
      a              = new();
      a.core         = t;
      a.is_addr      = 1'b1;
      a.line         = line;
      a.word         = first;
      a.count        = count;
      a.slice        = slice_of(line);
      a.checked      = checked;
      a.probe        = probe;
      a.flit         = '0;
      a.flit[79:78]  = K_WADDR;
      a.flit[69:67]  = 3'(count - 1);
      a.flit[66:64]  = 3'(first);
      a.flit[27:0]   = line;
      a.seq          = ++wr_seq[t];
      last_addr_seq[t] = a.seq;
      wr_q[t].push_back(a);
      for (int i = 0; i < count; i++) begin
        d             = new();
        d.core        = t;
        d.line        = line;
        d.word        = first + i;
        d.slice       = a.slice;
        d.checked     = checked;
        byte_en       = chance(100 - partial_pct) ? 8'hFF : 8'(rand32());
        d.flit        = '0;
        d.flit[79:78] = K_WDATA;
        d.flit[71:64] = byte_en;
        d.flit[63:0]  = rand64();
        d.seq         = ++wr_seq[t];
        wr_q[t].push_back(d);
      end
    endfunction

    // every word of the rows up to last, in bursts of random length
    function void queue_rows(picture p, int last);
      int t;
      int high;
      int word;
      int count;
      t = p.writer;
      for (int row = p.rows_queued; row <= last; row++) begin
        for (int j = 0; j < p.lines_per_row(); j++) begin
          high = p.last_word - 8 * j;
          if (high > 7)
            high = 7;
          word = 0;
          while (word <= high) begin
            count = chance(50) ? high - word + 1 : urand(1, high - word + 1);
            queue_burst(t, p.line_of(row, 8 * j), word, count, p.checked, 1'b0);
            word += count;
          end
        end
      end
      if (last + 1 > p.rows_queued)
        p.rows_queued = last + 1;
    endfunction

    function row_done queue_done(int t, picture p, int row, bit with_addr);
      row_done d;
      d           = new();
      d.core      = t;
      d.pic       = p;
      d.row       = row;
      d.with_addr = with_addr && last_addr_seq[t] > wr_acc_seq[t];
      d.after_seq = d.with_addr ? last_addr_seq[t] : wr_seq[t];
      done_q[t].push_back(d);
      return d;
    endfunction

    // rows written in chunks, each closed by a row-done
    function void queue_picture(picture p, int chunk_max, int with_addr_pct);
      int row;
      int last;
      row = p.rows_queued;
      while (row <= p.last_row) begin
        last = row + urand(0, chunk_max - 1);
        if (last > p.last_row)
          last = p.last_row;
        queue_rows(p, last);
        void'(queue_done(p.writer, p, last, chance(with_addr_pct)));
        row = last + 1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Fetch generation
    // -------------------------------------------------------------------------

    function fetch_cmd queue_fetch(int t, int slot, int x, int y, int width, int height, longint not_before);
      fetch_cmd c;
      c            = new();
      c.core       = t;
      c.slot       = slot;
      c.x          = x;
      c.y          = y;
      c.width      = width;
      c.height     = height;
      c.not_before = not_before;
      cmd_q[t].push_back(c);
      return c;
    endfunction

    function fetch_cmd queue_random_fetch(int t, int slot, picture p, int max_height, longint not_before);
      int width;
      int height;
      width  = urand(1, 8);
      height = chance(10) ? urand(1, 64) : urand(1, max_height);
      return queue_fetch(t, slot, urand(0, p.last_word + 2) % 2048, urand(0, p.last_row + 2) % 4096,
                         width, height, not_before);
    endfunction

    // -------------------------------------------------------------------------
    // Model reset
    // -------------------------------------------------------------------------

    function void reset_models();
      for (int t = 0; t < NPORT; t++) begin
        cmd_q[t].delete();
        cmd_out[t].delete();
        cmd_cur[t]       = null;
        ref_cur[t]       = null;
        for (int i = 0; i < 64; i++)
          cmd_by_id[t][i] = null;
        wr_q[t].delete();
        wr_shown[t]      = 1'b0;
        wr_acc_seq[t]    = wr_seq[t];
        done_q[t].delete();
        done_cur[t]      = null;
        done_pend[t]     = null;
        epoch[t]         = 0;
        burst_epoch[t]   = 0;
        bursts_out[t][0] = 0;
        bursts_out[t][1] = 0;
        ref_stalled[t]   = 1'b0;
        for (int g = 0; g < 32; g++)
          tag_busy[t][g] = 1'b0;
        for (int s = 0; s < NSLICE; s++)
          exp_wr[t * NSLICE + s].delete();
      end
      for (int s = 0; s < NSLICE; s++) begin
        sbuf_flit[s].delete();
        sbuf_edge[s].delete();
        sbuf_count[s].delete();
        spend[s].delete();
        rsp_shown[s]        = null;
        slc_init_left[s]    = 0;
        slc_owed[s]         = 0;
        blk_credits[s]      = 0;
        rsp_credits[s]      = 0;
        rsp_credit_total[s] = 0;
        rsp_credit_first[s] = -1;
        slc_release[s]      = 64'h7FFF_FFFF_FFFF_FFFF;
        for (int t = 0; t < NPORT; t++)
          burst_open[s][t] = 1'b0;
      end
      foreach (pics[i])
        pics[i].live = 1'b0;
      zero_pic           = new_picture(0, 0, 0, 1, -1);
      zero_pic.base      = '0;
      zero_pic.pitch     = 0;
      for (int t = 0; t < NPORT; t++)
        for (int k = 0; k < 16; k++)
          table_pic[t][k] = zero_pic;
      ctrl_margin    = 3;
      ctrl_cg_open   = 1'b0;
      fresh_id       = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Core models
    // -------------------------------------------------------------------------

    // row-done accepted and still waiting for its acknowledgements
    function bit pending_done(int t);
      if (done_pend[t] == null)
        return 1'b0;
      return !done_pend[t].released;
    endfunction

    function int alloc_cmd_id(int t);
      int id;
      for (int i = 0; i < 64; i++) begin
        id = (next_cmd_id[t] + i) % 64;
        if (cmd_by_id[t][id] == null) begin
          next_cmd_id[t] = (id + 1) % 64;
          return id;
        end
      end
      return -1;
    endfunction

    function void drive_core(int t, longint upcoming);
      row_done head;
      int      id;

      // noise or silence while the cores are in reset
      if (!bus.rst_n_d) begin
        bus.cmd_valid_d[t]  = noise_in_reset ? rand32() % 2 == 1 : 1'b0;
        bus.cmd_data_d[t]   = rand64();
        bus.done_valid_d[t] = noise_in_reset ? rand32() % 2 == 1 : 1'b0;
        bus.done_data_d[t]  = 16'(rand32());
        bus.wr_valid_d[t]   = noise_in_reset ? rand32() % 2 == 1 : 1'b0;
        bus.wr_data_d[t]    = {16'(rand32()), rand64()};
        bus.ref_ready_d[t]  = noise_in_reset ? rand32() % 2 == 1 : 1'b0;
        return;
      end

      // The simulator may evaluate both sides of && on class handles, so
      // every handle is tested in an if of its own before it is used.

      // fetch commands
      if (cmd_cur[t] == null && cmd_q[t].size() > 0) begin
        if (cmd_q[t][0].not_before <= upcoming) begin
          id = alloc_cmd_id(t);
          if (id >= 0) begin
            cmd_cur[t]        = cmd_q[t].pop_front();
            cmd_cur[t].cmd_id = id;
            cmd_by_id[t][id]  = cmd_cur[t];
          end
        end
      end
      bus.cmd_valid_d[t] = cmd_cur[t] != null;
      if (cmd_cur[t] != null)
        bus.cmd_data_d[t] = cmd_cur[t].data();
      else
        bus.cmd_data_d[t] = idle_noise ? rand64() : '0;

      // write flits
      if (!wr_shown[t] && wr_q[t].size() > 0 && !chance(wr_gap_pct[t]))
        wr_shown[t] = 1'b1;
      bus.wr_valid_d[t] = wr_shown[t];
      if (wr_shown[t])
        bus.wr_data_d[t] = wr_q[t][0].flit;
      else
        bus.wr_data_d[t] = idle_noise ? {16'(rand32()), rand64()} : '0;

      // Row-done messages follow their rows' write flits. One that closes on
      // its last address flit is shown in the same cycle as that flit while
      // wr_ready is high, to cover the same-cycle epoch rule.
      if (done_cur[t] == null && done_q[t].size() > 0) begin
        head = done_q[t][0];
        if (head.not_before <= upcoming) begin
          if (wr_acc_seq[t] >= head.after_seq) begin
            done_cur[t] = done_q[t].pop_front();
          end else if (head.with_addr && wr_shown[t] && bus.wr_ready[t]) begin
            if (wr_q[t][0].seq == head.after_seq)
              done_cur[t] = done_q[t].pop_front();
          end
        end
      end
      bus.done_valid_d[t] = done_cur[t] != null;
      if (done_cur[t] != null)
        bus.done_data_d[t] = done_cur[t].data();
      else
        bus.done_data_d[t] = idle_noise ? 16'(rand32()) : '0;

      bus.ref_ready_d[t] = chance(ref_ready_pct[t]);
    endfunction

    function void accept_write(int t, longint e);
      write_flit f;
      if (wr_q[t].size() == 0) begin
        fail($sformatf("core %0d write accepted with nothing queued", t));
        return;
      end
      f              = wr_q[t].pop_front();
      wr_shown[t]    = 1'b0;
      wr_acc_seq[t]  = f.seq;
      f.accept_cycle = e;
      if (data_unchecked)
        f.checked = 1'b0;
      if (f.is_addr) begin
        last_addr[t]   = f;
        f.epoch        = epoch[t];
        burst_epoch[t] = epoch[t];
        bursts_out[t][f.epoch]++;
        if (bursts_out[t][f.epoch] > bursts_max[t])
          bursts_max[t] = bursts_out[t][f.epoch];
        if (bursts_out[t][f.epoch] > MAX_EPOCH_BURSTS)
          fail($sformatf("core %0d: %0d bursts of epoch %0d accepted without acknowledgement, limit %0d",
                         t, bursts_out[t][f.epoch], f.epoch, MAX_EPOCH_BURSTS));
      end else begin
        f.epoch = burst_epoch[t];
        if (f.checked)
          golden[mem_key(f.line, f.word)] = merge_word(golden_word(f.line, f.word), f.flit[63:0], f.flit[71:64]);
      end
      exp_wr[t * NSLICE + f.slice].push_back(f);
      if (stat_on)
        stat_wr[t]++;
    endfunction

    function void accept_done(int t, longint e);
      row_done d;
      d           = done_cur[t];
      done_cur[t] = null;
      if (d == null) begin
        fail($sformatf("core %0d row-done accepted with nothing shown", t));
        return;
      end
      if (pending_done(t))
        fail($sformatf("core %0d row-done (pic %0d row %0d) accepted while the previous one (row %0d) still waits for write acknowledgements",
                       t, d.pic.id, d.row, done_pend[t].row));
      d.epoch        = epoch[t];
      d.accept_cycle = e;
      done_pend[t]   = d;
      done_gap[t]    = -1;
      epoch[t]       = epoch[t] ^ 1;
      if (stat_on)
        stat_done[t]++;
    endfunction

    function void accept_cmd(int t, longint e);
      fetch_cmd c;
      picture   p;
      int       bottom;
      c          = cmd_cur[t];
      cmd_cur[t] = null;
      if (c == null) begin
        fail($sformatf("core %0d command accepted with nothing shown", t));
        return;
      end
      p           = table_pic[t][c.slot];
      c.pic       = p;
      c.base      = p.base;
      c.pitch     = p.pitch;
      c.last_row  = p.last_row;
      c.last_word = p.last_word;
      bottom      = c.y + c.height - 1;
      if (bottom > c.last_row)
        bottom = c.last_row;
      c.target    = bottom + ctrl_margin;
      if (c.target > c.last_row)
        c.target = c.last_row;
      c.accept_cycle = e;
      c.seq          = cmd_seq[t]++;
      c.checked      = p.checked && !data_unchecked;
      cmd_out[t].push_back(c);
      if (stat_on)
        stat_cmd[t]++;
    endfunction

    function void retire_cmd(int t, fetch_cmd c);
      int index;
      index = -1;
      foreach (cmd_out[t][i])
        if (cmd_out[t][i] == c)
          index = i;
      if (index >= 0)
        cmd_out[t].delete(index);
      cmd_by_id[t][c.cmd_id] = null;
      ref_cur[t]             = null;
      cmds_done[t]++;
    endfunction

    function void accept_ref(int t, longint e);
      fetch_cmd    c;
      fetch_cmd    o;
      logic [27:0] line;
      int          word;
      int          id;
      bit          first;
      bit          last;
      longint      released;
      logic [63:0] expected;

      id    = int'(bus.ref_data[t][69:64]);
      first = bus.ref_data[t][70];
      last  = bus.ref_data[t][71];
      words_taken[t]++;
      ref_edge_probe[t] = e;
      if (stat_on)
        stat_ref[t]++;

      // start of a command
      c = ref_cur[t];
      if (c == null) begin
        if (!first) begin
          fail($sformatf("core %0d word of cmd_id %0d without first, no command open", t, id));
          return;
        end
        c = cmd_by_id[t][id];
        if (c == null) begin
          fail($sformatf("core %0d word with unknown cmd_id %0d", t, id));
          return;
        end
        if (c.accept_cycle == 0) begin
          fail($sformatf("core %0d word with cmd_id %0d of a command not yet accepted", t, id));
          return;
        end
        if (c.started)
          fail($sformatf("core %0d cmd_id %0d started twice", t, id));
        foreach (cmd_out[t][i]) begin
          o = cmd_out[t][i];
          if (o != c && !o.started && o.seq < c.seq && o.pic == c.pic && o.target <= c.target)
            fail($sformatf("core %0d cmd_id %0d (target %0d) issued before older cmd_id %0d (target %0d) of the same picture",
                           t, c.cmd_id, c.target, o.cmd_id, o.target));
        end
        released = c.pic.release_cycle(c.target);
        if (released < 0 || e < released + MIN_FETCH_LAT)
          fail($sformatf("core %0d cmd_id %0d returned at %0d, pic %0d row %0d released at %0d",
                         t, c.cmd_id, e, c.pic.id, c.target, released));
        c.started     = 1'b1;
        c.first_cycle = e;
        ref_cur[t]    = c;
      end else if (id != c.cmd_id || first) begin
        fail($sformatf("core %0d word of cmd_id %0d first %0d inside cmd_id %0d (word %0d of %0d)",
                       t, id, first, c.cmd_id, c.returned, c.words()));
        return;
      end

      // word value and position
      c.word_address(c.returned, line, word);
      if (c.checked && !data_unchecked) begin
        expected = golden_word(line, word);
        if (bus.ref_data[t][63:0] !== expected)
          fail($sformatf("core %0d cmd_id %0d word %0d (line %07h word %0d): data %016h, expected %016h",
                         t, c.cmd_id, c.returned, line, word, bus.ref_data[t][63:0], expected));
      end
      c.returned++;
      if (last != (c.returned == c.words()))
        fail($sformatf("core %0d cmd_id %0d word %0d of %0d: last %0d", t, c.cmd_id, c.returned - 1, c.words(), last));
      if (last || c.returned >= c.words())
        retire_cmd(t, c);
    endfunction

    function void sample_core(int t, longint e);
      if (done_pend[t] != null)
        if (done_gap[t] < 0 && e > done_pend[t].accept_cycle && bus.done_ready[t])
          done_gap[t] = int'(e - done_pend[t].accept_cycle);
      if (stat_on) begin
        if (!bus.cmd_valid_d[t])
          stat_cmd_idle[t]++;
        if (!bus.done_valid_d[t])
          stat_done_idle[t]++;
        if (!bus.wr_valid_d[t])
          stat_wr_idle[t]++;
      end
      if (bus.wr_valid_d[t] && bus.wr_ready[t])
        accept_write(t, e);
      if (bus.done_valid_d[t] && bus.done_ready[t])
        accept_done(t, e);
      if (bus.cmd_valid_d[t] && bus.cmd_ready[t])
        accept_cmd(t, e);

      // reference word held while stalled
      if (ref_stalled[t]) begin
        if (!bus.ref_valid[t])
          fail($sformatf("core %0d ref_valid dropped before ref_ready", t));
        else if (bus.ref_data[t][71:64] != ref_stall_data[t][71:64]
                 || (!data_unchecked && bus.ref_data[t][63:0] != ref_stall_data[t][63:0]))
          fail($sformatf("core %0d ref_data changed while stalled: %018h to %018h", t, ref_stall_data[t], bus.ref_data[t]));
      end
      ref_stalled[t]    = bus.ref_valid[t] && !bus.ref_ready_d[t];
      ref_stall_data[t] = bus.ref_data[t];
      if (bus.ref_valid[t] && ref_cur[t] == null && cmd_out[t].size() == 0)
        fail($sformatf("core %0d ref_valid high with no command outstanding", t));
      if (bus.ref_valid[t] && bus.ref_ready_d[t])
        accept_ref(t, e);

      // core ports open by the 8th cycle after reset
      if (e - rst_rise_edge < READY_EDGES) begin
        if (bus.cmd_ready[t])
          ready_seen[t][0] = 1'b1;
        if (bus.done_ready[t])
          ready_seen[t][1] = 1'b1;
        if (bus.wr_ready[t])
          ready_seen[t][2] = 1'b1;
        if (e - rst_rise_edge == READY_EDGES - 1 && !(ready_seen[t][0] && ready_seen[t][1] && ready_seen[t][2]))
          fail($sformatf("core %0d ports not ready by cycle %0d after reset (cmd %0d done %0d wr %0d)",
                         t, READY_EDGES, ready_seen[t][0], ready_seen[t][1], ready_seen[t][2]));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Slice models
    // -------------------------------------------------------------------------

    function void drive_slice(int s, longint upcoming);
      int     best;
      longint due;

      // noise or silence while the slice is in reset
      if (!bus.rst_n_d || upcoming < slc_release[s]) begin
        bus.fwd_credit_d[s] = (!bus.rst_n_d && noise_in_reset) ? rand32() % 2 == 1 : 1'b0;
        bus.rsp_valid_d[s]  = (!bus.rst_n_d && noise_in_reset) ? rand32() % 2 == 1 : 1'b0;
        bus.rsp_data_d[s]   = {8'(rand32()), rand64()};
        rsp_shown[s]  = null;
        return;
      end

      // initial credits after CREDIT_WAIT, then one back per freed entry
      bus.fwd_credit_d[s] = 1'b0;
      if (slc_init_left[s] > 0 && upcoming >= slc_release[s] + CREDIT_WAIT) begin
        bus.fwd_credit_d[s] = 1'b1;
        slc_init_left[s]--;
      end else if (slc_owed[s] > 0 && !slc_withhold[s]) begin
        bus.fwd_credit_d[s] = 1'b1;
        slc_owed[s]--;
      end

      // oldest due response, only while holding a response credit
      rsp_shown[s] = null;
      if (rsp_credits[s] > 0 && chance(slc_rsp_pct[s])) begin
        best = -1;
        due  = 0;
        foreach (spend[s][i])
          if (spend[s][i].ready_cycle <= upcoming && !(spend[s][i].is_ack && slc_ack_hold[s]))
            if (best < 0 || spend[s][i].ready_cycle < due) begin
              best = i;
              due  = spend[s][i].ready_cycle;
            end
        if (best >= 0)
          rsp_shown[s] = spend[s][best];
      end
      bus.rsp_valid_d[s] = rsp_shown[s] != null;
      if (rsp_shown[s] != null)
        bus.rsp_data_d[s] = rsp_shown[s].data;
      else
        bus.rsp_data_d[s] = idle_noise ? {8'(rand32()), rand64()} : '0;
    endfunction

    function void check_read(int s, logic [79:0] f, longint e);
      logic [27:0] line;
      picture      p;
      int          word;
      int          row;
      int          column_line;
      longint      released;
      line = f[27:0];
      word = int'(f[66:64]);
      if (f[63:28] != '0 || f[69:67] != '0)
        fail($sformatf("slice %0d read flit %020h has reserved bits set", s, f));
      if (slice_of(line) != s)
        fail($sformatf("slice %0d received a read of line %07h, which belongs to slice %0d", s, line, slice_of(line)));
      p = find_live_pic(line);
      if (p == null) begin
        fail($sformatf("slice %0d read of line %07h from port %0d lies outside every picture", s, line, f[77:75]));
        return;
      end
      row         = p.row_of(line);
      column_line = (p.pitch > 0) ? int'(line - p.base) % p.pitch : 0;
      if (p.pitch >= p.lines_per_row() && column_line == p.lines_per_row() - 1 && word > p.last_word % 8)
        fail($sformatf("slice %0d read of line %07h word %0d beyond the last word column %0d", s, line, word, p.last_word));
      released = p.release_cycle(row);
      if (released < 0 || e < released + MIN_READ_LAT)
        fail($sformatf("slice %0d read from port %0d of pic %0d row %0d before the row was released (at %0d)",
                       s, f[77:75], p.id, row, released));
    endfunction

    function void arrive(int s, logic [79:0] f, longint e);
      write_flit   x;
      logic [79:0] expected;
      int          kind;
      int          src;
      int          tag;
      int          count;
      kind  = int'(f[79:78]);
      src   = int'(f[77:75]);
      count = 0;
      if (blk_credits[s] <= 0)
        fail($sformatf("slice %0d received a flit without holding a credit", s));
      else
        blk_credits[s]--;
      if (stat_on) begin
        stat_fwd[s]++;
        stat_fwd_src[src]++;
      end

      case (kind)
        0: begin
          tag = int'(f[74:70]);
          if (cmd_out[src].size() == 0)
            fail($sformatf("slice %0d read from port %0d, which has no command outstanding", s, src));
          if (tag >= ROB_DEPTH)
            fail($sformatf("slice %0d read from port %0d with tag %0d", s, src, tag));
          else if (tag_busy[src][tag])
            fail($sformatf("slice %0d read from port %0d reuses tag %0d before its response", s, src, tag));
          tag_busy[src][tag] = 1'b1;
          reads_arrived[src]++;
          if (stat_on)
            stat_read_src[src]++;
          if (probe_reads && !read_edge.exists(read_key(src, f[27:0], int'(f[66:64]))))
            read_edge[read_key(src, f[27:0], int'(f[66:64]))] = e;
          if (first_read_edge[src] < 0)
            first_read_edge[src] = e;
          if (!data_unchecked)
            check_read(s, f, e);
        end
        1, 2: begin
          if (exp_wr[src * NSLICE + s].size() == 0) begin
            fail($sformatf("slice %0d unexpected write flit %020h from port %0d", s, f, src));
          end else begin
            x        = exp_wr[src * NSLICE + s].pop_front();
            expected = x.flit;
            expected[77:75] = 3'(src);
            if (x.is_addr)
              expected[74] = x.epoch[0];
            if (x.is_addr != (kind == 1))
              fail($sformatf("slice %0d write flit kind %0d from port %0d, expected kind %0d", s, kind, src, x.is_addr ? 1 : 2));
            else if (x.checked && !data_unchecked && f != expected)
              fail($sformatf("slice %0d write flit from port %0d is %020h, expected %020h", s, src, f, expected));
            else if (x.is_addr && {f[79:74], f[69:64]} != {expected[79:74], expected[69:64]})
              fail($sformatf("slice %0d write address from port %0d is %020h, expected kind, source, epoch, count and first word of %020h",
                             s, src, f, expected));
            else if (f[79:75] != expected[79:75])
              fail($sformatf("slice %0d write data from port %0d is %020h, expected kind and source of %020h", s, src, f, expected));
            count = x.count;
            if (kind == 1)
              seen_epoch[src] = int'(f[74]);
            if (x.probe)
              fwd_lat_probe = int'(e - x.accept_cycle);
          end
        end
        default: fail($sformatf("slice %0d flit of kind 3 from port %0d", s, src));
      endcase

      sbuf_flit[s].push_back(f);
      sbuf_edge[s].push_back(e);
      sbuf_count[s].push_back(count);
      if (sbuf_flit[s].size() > slc_credits[s])
        fail($sformatf("slice %0d buffer overflow", s));
    endfunction

    function void process_flit(int s, longint e);
      logic [79:0] f;
      longint      arrived;
      int          count;
      int          src;
      logic [27:0] line;
      int          word;
      slice_rsp    r;
      f       = sbuf_flit[s].pop_front();
      arrived = sbuf_edge[s].pop_front();
      count   = sbuf_count[s].pop_front();
      src     = int'(f[77:75]);
      slc_owed[s]++;
      case (f[79:78])
        K_READ: begin
          r             = new();
          r.dest        = src;
          r.tag         = int'(f[74:70]);
          line          = f[27:0];
          word          = int'(f[66:64]);
          r.data        = {3'(src), 5'(r.tag), slc_random_data ? rand64() : slice_word(line, word)};
          r.ready_cycle = arrived + urand(slc_lat_min[s], slc_lat_max[s]);
          if (r.ready_cycle <= e)
            r.ready_cycle = e + 1;
          spend[s].push_back(r);
        end
        K_WADDR: begin
          if (burst_open[s][src])
            fail($sformatf("slice %0d port %0d write address before the previous burst's data", s, src));
          burst_open[s][src] = 1'b1;
          burst_line[s][src] = f[27:0];
          burst_word[s][src] = int'(f[66:64]);
          burst_left[s][src] = count;
          burst_ep[s][src]   = int'(f[74]);
        end
        K_WDATA: begin
          if (!burst_open[s][src]) begin
            fail($sformatf("slice %0d port %0d write data outside a burst", s, src));
          end else begin
            line = burst_line[s][src];
            word = burst_word[s][src] % 8;
            smem[mem_key(line, word)] = merge_word(slice_word(line, word), f[63:0], f[71:64]);
            burst_word[s][src]++;
            burst_left[s][src]--;
            if (burst_left[s][src] <= 0) begin
              burst_open[s][src] = 1'b0;
              r             = new();
              r.is_ack      = 1'b1;
              r.dest        = src;
              r.epoch       = burst_ep[s][src];
              r.tag         = 30 + r.epoch;
              r.data        = {3'(src), 5'(r.tag), rand64()};
              r.ready_cycle = e + urand(slc_lat_min[s], slc_lat_max[s]) + slc_ack_extra[s];
              spend[s].push_back(r);
            end
          end
        end
        default: ;
      endcase
    endfunction

    function void response_sent(int s, longint e);
      slice_rsp r;
      int       index;
      r = rsp_shown[s];
      if (r == null) begin
        fail($sformatf("slice %0d response with nothing shown", s));
        return;
      end
      index = -1;
      foreach (spend[s][i])
        if (spend[s][i] == r)
          index = i;
      if (index >= 0)
        spend[s].delete(index);
      rsp_credits[s]--;
      if (r.is_ack) begin
        last_ack_edge[r.dest] = e;
        bursts_out[r.dest][r.epoch]--;
        if (bursts_out[r.dest][r.epoch] < 0)
          fail($sformatf("slice %0d acknowledgement for port %0d epoch %0d with no burst outstanding", s, r.dest, r.epoch));
      end else begin
        tag_busy[r.dest][r.tag] = 1'b0;
        last_rsp_edge[r.dest]   = e;
      end
      if (stat_on) begin
        stat_rsp[s]++;
        stat_rsp_dst[r.dest]++;
      end
    endfunction

    function void sample_slice(int s, longint e);
      if (e < slc_release[s]) begin
        if (bus.fwd_valid[s])
          fail($sformatf("slice %0d received a flit while in reset", s));
        if (bus.rsp_credit[s])
          fail($sformatf("slice %0d received a response credit while in reset", s));
        return;
      end
      if (bus.fwd_valid[s])
        arrive(s, bus.fwd_flit[s], e);
      if (bus.fwd_credit_d[s])
        blk_credits[s]++;
      if (bus.rsp_valid_d[s])
        response_sent(s, e);
      if (bus.rsp_credit[s]) begin
        if (rsp_credit_first[s] < 0)
          rsp_credit_first[s] = e;
        if (rsp_credit_total[s] < RSP_DEPTH && e < rst_rise_edge + CREDIT_WAIT)
          fail($sformatf("slice %0d response credit %0d cycles after reset, before CREDIT_WAIT", s, e - rst_rise_edge + 1));
        rsp_credits[s]++;
        rsp_credit_total[s]++;
        if (rsp_credits[s] > RSP_DEPTH)
          fail($sformatf("slice %0d holds %0d response credits, more than %0d", s, rsp_credits[s], RSP_DEPTH));
      end
      if (sbuf_flit[s].size() > 0 && sbuf_edge[s][0] < e && chance(slc_service_pct[s]))
        process_flit(s, e);
    endfunction

    // -------------------------------------------------------------------------
    // Cycle engine
    // -------------------------------------------------------------------------


    function logic [SNAP_BITS-1:0] snapshot();
      logic [SNAP_BITS-1:0] value;
      value = '0;
      for (int t = 0; t < NPORT; t++)
        value[t * 76 +: 76] = {bus.cmd_ready[t], bus.done_ready[t], bus.wr_ready[t], bus.ref_valid[t], bus.ref_data[t]};
      for (int s = 0; s < NSLICE; s++)
        value[NPORT * 76 + s * 82 +: 82] = {bus.fwd_valid[s], bus.fwd_flit[s], bus.rsp_credit[s]};
      value[SNAP_BITS - 16 +: 16] = bus.scan_out;
      return value;
    endfunction

    function void check_reset_outputs();
      for (int t = 0; t < NPORT; t++)
        if (bus.cmd_ready[t] || bus.done_ready[t] || bus.wr_ready[t] || bus.ref_valid[t])
          fail($sformatf("core %0d port active in reset (cmd_ready %0d done_ready %0d wr_ready %0d ref_valid %0d)",
                         t, bus.cmd_ready[t], bus.done_ready[t], bus.wr_ready[t], bus.ref_valid[t]));
      for (int s = 0; s < NSLICE; s++)
        if (bus.fwd_valid[s] || bus.rsp_credit[s])
          fail($sformatf("slice %0d port active in reset (fwd_valid %0d rsp_credit %0d)", s, bus.fwd_valid[s], bus.rsp_credit[s]));
    endfunction

    // every transfer of the cycle, for +trace
    function void trace_edge(longint e);
      for (int t = 0; t < NPORT; t++) begin
        if (bus.cmd_valid_d[t] && bus.cmd_ready[t])
          $display("%0d core %0d cmd  %016h", e, t, bus.cmd_data_d[t]);
        if (bus.done_valid_d[t] && bus.done_ready[t])
          $display("%0d core %0d done %04h", e, t, bus.done_data_d[t]);
        if (bus.wr_valid_d[t] && bus.wr_ready[t])
          $display("%0d core %0d wr   %020h", e, t, bus.wr_data_d[t]);
        if (bus.ref_valid[t] && bus.ref_ready_d[t])
          $display("%0d core %0d ref  %018h", e, t, bus.ref_data[t]);
      end
      for (int s = 0; s < NSLICE; s++) begin
        if (bus.fwd_valid[s])
          $display("%0d slice %0d fwd %020h", e, s, bus.fwd_flit[s]);
        if (bus.rsp_valid_d[s])
          $display("%0d slice %0d rsp %018h", e, s, bus.rsp_data_d[s]);
        if (bus.fwd_credit_d[s] || bus.rsp_credit[s])
          $display("%0d slice %0d credit fwd %0d rsp %0d", e, s, bus.fwd_credit_d[s], bus.rsp_credit[s]);
      end
    endfunction

    function void sample_edge(longint e);
      row_done d;
      if (!bus.rst_n_d) begin
        if (e - rst_fall_edge >= RST_ACT_EDGES)
          check_reset_outputs();
        return;
      end
      if (trace)
        trace_edge(e);
      for (int t = 0; t < NPORT; t++)
        sample_core(t, e);
      for (int s = 0; s < NSLICE; s++)
        sample_slice(s, e);

      // row-done released once its epoch is acknowledged
      for (int t = 0; t < NPORT; t++) begin
        if (pending_done(t)) begin
          d = done_pend[t];
          if (bursts_out[t][d.epoch] == 0) begin
            d.released = 1'b1;
            release_rows(d.pic, d.row, e);
          end
        end
      end
      if (stat_on)
        stat_edges++;
    endfunction

    // The bench acts once a cycle, at the falling edge of clk: it lets the
    // sequence run, drives the inputs for the next rising edge and then
    // takes that edge's transfers. Fewer time steps keep the design's
    // simulation fast.
    task run_engine();
      logic [SNAP_BITS-1:0] before_inputs;
      longint               upcoming;
      forever begin
        @(negedge bus.clk);
        upcoming = bus.cyc + 1;
        -> seq_tick;
        #0;
        before_inputs = snapshot();

        if (!bus.rst_n_d && !bench_in_reset) begin
          bench_in_reset = 1'b1;
          rst_fall_edge  = upcoming;
          reset_models();
        end
        if (bus.rst_n_d && bench_in_reset) begin
          bench_in_reset = 1'b0;
          rst_rise_edge  = upcoming;
          for (int s = 0; s < NSLICE; s++) begin
            slc_release[s]   = upcoming + slc_skew[s];
            slc_init_left[s] = slc_credits[s];
          end
          for (int t = 0; t < NPORT; t++)
            for (int k = 0; k < 3; k++)
              ready_seen[t][k] = 1'b0;
        end

        for (int t = 0; t < NPORT; t++)
          drive_core(t, upcoming);
        for (int s = 0; s < NSLICE; s++)
          drive_slice(s, upcoming);
        -> bus.apply;
        #0;

        if (check_comb && snapshot() != before_inputs)
          report_comb(before_inputs, snapshot());
        sample_edge(upcoming);
        if (upcoming > max_cycles) begin
          fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
          finish_run();
        end
      end
    endtask

    function void report_comb(logic [SNAP_BITS-1:0] before_inputs, logic [SNAP_BITS-1:0] after_inputs);
      for (int t = 0; t < NPORT; t++)
        if (before_inputs[t * 76 +: 76] != after_inputs[t * 76 +: 76])
          fail($sformatf("core %0d outputs changed between clock edges after the inputs changed", t));
      for (int s = 0; s < NSLICE; s++)
        if (before_inputs[NPORT * 76 + s * 82 +: 82] != after_inputs[NPORT * 76 + s * 82 +: 82])
          fail($sformatf("slice %0d outputs changed between clock edges after the inputs changed", s));
      if (before_inputs[SNAP_BITS - 16 +: 16] != after_inputs[SNAP_BITS - 16 +: 16])
        fail("scan_out changed between clock edges");
    endfunction

    // -------------------------------------------------------------------------
    // APB master
    // -------------------------------------------------------------------------

    bit      apb_lock      = 1'b0;
    longint  apb_done_cyc  = 0;
    longint  apb_setup_cyc = 0;
    int      apb_cycles    = 0;

    // clk edges up to the current pclk edge, read a little after it
    function longint clk_edges_before(realtime edge_time);
      return (bus.clk_edge_time > edge_time) ? bus.cyc - 1 : bus.cyc;
    endfunction

    task apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
      while (apb_lock)
        @(posedge bus.pclk);
      apb_lock = 1'b1;
      @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      apb_xfer_now(write, addr, wdata, rdata, err);
      apb_lock = 1'b0;
    endtask

    // setup phase in the current pclk cycle, called just after a pclk edge
    task apb_xfer_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit err);
      int      waits;
      realtime done_time;
      apb_setup_cyc     = bus.cyc;
      bus.apb_psel_d    = 1'b1;
      bus.apb_penable_d = 1'b0;
      bus.apb_pwrite_d  = write;
      bus.apb_paddr_d   = addr;
      bus.apb_pwdata_d  = wdata;
      apply_inputs();
      @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      bus.apb_penable_d = 1'b1;
      apply_inputs();

      waits = 0;
      forever begin
        @(negedge bus.pclk);
        if (bus.apb_pready)
          break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h not completed in %0d cycles", addr, APB_TIMEOUT));
          break;
        end
        @(posedge bus.pclk);
        #(APB_DRIVE_NS);
      end
      rdata = bus.apb_prdata;
      err   = bus.apb_pslverr;

      @(posedge bus.pclk);
      done_time = $realtime;
      apb_cycles = waits + 2;
      #(APB_DRIVE_NS);
      apb_done_cyc = clk_edges_before(done_time);
      bus.apb_psel_d     = 1'b0;
      bus.apb_penable_d  = 1'b0;
      apply_inputs();
    endtask

    // longest access while the core domain is out of reset
    function void check_apb_length(logic [11:0] addr);
      if (bus.rst_n_d && apb_cycles > APB_MAX_CYCLES)
        fail($sformatf("APB access to %03h took %0d pclk cycles, more than %0d", addr, apb_cycles, APB_MAX_CYCLES));
    endfunction

    task apb_write(logic [11:0] addr, logic [31:0] data, bit expect_err = 1'b0);
      logic [31:0] rdata;
      bit          err;
      apb_xfer(1'b1, addr, data, rdata, err);
      check_apb_length(addr);
      if (err != expect_err)
        fail($sformatf("APB write %03h = %08h: pslverr %0d, expected %0d", addr, data, err, expect_err));
    endtask

    task apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
      bit err;
      apb_xfer(1'b0, addr, 32'h0, data, err);
      check_apb_length(addr);
      if (err != expect_err)
        fail($sformatf("APB read %03h: pslverr %0d, expected %0d", addr, err, expect_err));
    endtask

    task apb_expect(logic [11:0] addr, logic [31:0] expected, bit expect_err = 1'b0);
      logic [31:0] data;
      apb_read(addr, data, expect_err);
      if (data !== expected)
        fail($sformatf("APB read %03h = %08h, expected %08h", addr, data, expected));
    endtask

    // presetn passes a two-stage synchronizer, so the slave may still raise
    // apb_pready at the first two pclk edges after presetn falls
    task run_apb_monitor();
      int reset_edges;
      reset_edges = 0;
      forever begin
        @(posedge bus.pclk);
        reset_edges = bus.presetn_d ? 0 : reset_edges + 1;
        @(negedge bus.pclk);
        if (bus.apb_pready && !bus.presetn_d && reset_edges > 2)
          fail($sformatf("apb_pready high %0d pclk cycles into presetn (presetn case %0d)", reset_edges, presetn_case));
        if (bus.apb_pready && bus.presetn_d && reset_edges == 0 && !(bus.apb_psel_d && bus.apb_penable_d))
          fail($sformatf("apb_pready high outside an access phase (psel %0d penable %0d)", bus.apb_psel_d, bus.apb_penable_d));
        if (bus.apb_pslverr && !bus.apb_pready && bus.presetn_d && reset_edges == 0)
          fail("apb_pslverr high outside the cycle that ends an access");
      end
    endtask

    // inputs applied, with the APB outputs checked for a combinational path
    task apply_inputs();
      logic [33:0] before_inputs;
      before_inputs = {bus.apb_prdata, bus.apb_pready, bus.apb_pslverr};
      -> bus.apply;
      #0;
      if (check_comb && bus.presetn_d && $realtime > 0 && before_inputs != {bus.apb_prdata, bus.apb_pready, bus.apb_pslverr})
        fail("APB outputs changed with the APB inputs, between pclk edges");
    endtask

    // -------------------------------------------------------------------------
    // Sequence helpers
    // -------------------------------------------------------------------------

    // cycles of the engine, each ending just before its inputs are driven
    task wait_edges(int count);
      repeat (count) @(seq_tick);
    endtask

    function bit traffic_idle();
      for (int t = 0; t < NPORT; t++) begin
        if (cmd_q[t].size() > 0 || cmd_cur[t] != null || cmd_out[t].size() > 0)
          return 1'b0;
        if (wr_q[t].size() > 0 || done_q[t].size() > 0 || done_cur[t] != null)
          return 1'b0;
        if (pending_done(t))
          return 1'b0;
        if (bursts_out[t][0] != 0 || bursts_out[t][1] != 0)
          return 1'b0;
      end
      for (int s = 0; s < NSLICE; s++)
        if (sbuf_flit[s].size() > 0 || spend[s].size() > 0 || slc_owed[s] > 0 || slc_init_left[s] > 0)
          return 1'b0;
      for (int i = 0; i < NPORT * NSLICE; i++)
        if (exp_wr[i].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void dump_state();
      for (int t = 0; t < NPORT; t++)
        $display("  core %0d: queued %0d shown %0d outstanding %0d open %0d writes %0d row-dones %0d bursts %0d/%0d ready %0d%0d%0d",
                 t, cmd_q[t].size(), cmd_cur[t] != null, cmd_out[t].size(), ref_cur[t] != null, wr_q[t].size(),
                 done_q[t].size() + (done_cur[t] != null) + pending_done(t),
                 bursts_out[t][0], bursts_out[t][1], bus.cmd_ready[t], bus.done_ready[t], bus.wr_ready[t]);
      for (int s = 0; s < NSLICE; s++)
        $display("  slice %0d: buffer %0d responses %0d owed %0d block credits %0d response credits %0d",
                 s, sbuf_flit[s].size(), spend[s].size(), slc_owed[s], blk_credits[s], rsp_credits[s]);
    endfunction

    function void check_credits_home();
      for (int s = 0; s < NSLICE; s++) begin
        if (bus.cyc < slc_release[s])
          continue;
        if (rsp_credits[s] != RSP_DEPTH)
          fail($sformatf("slice %0d holds %0d response credits at idle, expected %0d", s, rsp_credits[s], RSP_DEPTH));
        if (blk_credits[s] != slc_credits[s])
          fail($sformatf("slice %0d: block holds %0d forward credits at idle, handed %0d", s, blk_credits[s], slc_credits[s]));
      end
    endfunction

    task wait_idle(int timeout);
      int count;
      count = 0;
      while (!traffic_idle()) begin
        wait_edges(1);
        count++;
        if (count > timeout) begin
          fail($sformatf("traffic did not drain in %0d cycles", timeout));
          dump_state();
          finish_run();
        end
      end
      wait_edges(16);
      check_credits_home();
    endtask

    task wait_until_returned(int t, int timeout);
      int count;
      count = 0;
      while (cmd_q[t].size() > 0 || cmd_cur[t] != null || cmd_out[t].size() > 0) begin
        wait_edges(1);
        count++;
        if (count > timeout) begin
          fail($sformatf("core %0d fetches did not return in %0d cycles", t, timeout));
          dump_state();
          finish_run();
        end
      end
    endtask

    task core_reset(int length);
      bus.rst_n_d = 1'b0;
      apply_inputs();
      wait_edges(length);
      bus.rst_n_d = 1'b1;
      apply_inputs();
    endtask

    // rst_n low, returning once the models have been reset with it
    task enter_core_reset();
      bus.rst_n_d = 1'b0;
      apply_inputs();
      wait_edges(1);
      while (!bench_in_reset)
        wait_edges(1);
    endtask

    task apb_reset(int length);
      @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      bus.presetn_d = 1'b0;
      apply_inputs();
      repeat (length) @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      bus.presetn_d = 1'b1;
      apply_inputs();
    endtask

    task set_defaults();
      for (int t = 0; t < NPORT; t++) begin
        ref_ready_pct[t] = 100;
        wr_gap_pct[t]    = 0;
      end
      for (int s = 0; s < NSLICE; s++) begin
        slc_credits[s]     = 8;
        slc_skew[s]        = 0;
        slc_lat_min[s]     = 4;
        slc_lat_max[s]     = 12;
        slc_service_pct[s] = 100;
        slc_rsp_pct[s]     = 100;
        slc_withhold[s]    = 1'b0;
        slc_ack_hold[s]    = 1'b0;
        slc_ack_extra[s]   = 0;
      end
    endtask

    // The zero entries that every slot holds after reset name line 0, which
    // only the resets run reads, so the picture behind them is dropped here.
    task start_block();
      bus.rst_n_d = 1'b0;
      apply_inputs();
      fork
        apb_reset(5);
      join_none
      wait_edges(24);
      bus.rst_n_d = 1'b1;
      apply_inputs();
      wait_edges(32);
      zero_pic.live = 1'b0;
    endtask

    task ctrl_write(bit cg_open, int margin);
      apb_write(A_CTRL, {24'h0, 4'(margin), 3'b000, cg_open});
      ctrl_cg_open = cg_open;
      ctrl_margin  = margin;
    endtask

    // one staged entry written to the same slot of every tile in the mask
    task table_write(picture p, int tile_mask, int slot);
      logic [62:0] entry;
      entry = p.entry();
      apb_write(A_BASE_LO, entry[31:0]);
      apb_write(A_BASE_HI, {1'b0, entry[62:32]});
      for (int t = 0; t < NPORT; t++)
        if (tile_mask[t]) begin
          apb_write(A_BASE_WRITE, {25'h0, 3'(t), 4'(slot)});
          table_pic[t][slot] = p;
        end
      wait_edges(9);
    endtask

    // release rows with a row-done that closes an empty epoch
    function void release_now(int t, picture p, int row);
      void'(queue_done(t, p, row, 1'b0));
    endfunction

    function void clear_stats();
      stat_edges = 0;
      for (int i = 0; i < NPORT; i++) begin
        stat_fwd[i]       = 0;
        stat_fwd_src[i]   = 0;
        stat_read_src[i]  = 0;
        stat_rsp[i]       = 0;
        stat_rsp_dst[i]   = 0;
        stat_ref[i]       = 0;
        stat_wr[i]        = 0;
        stat_done[i]      = 0;
        stat_cmd[i]       = 0;
        stat_cmd_idle[i]  = 0;
        stat_done_idle[i] = 0;
        stat_wr_idle[i]   = 0;
      end
    endfunction

    function int lowest(int values[NPORT]);
      int result;
      result = values[0];
      for (int i = 1; i < NPORT; i++)
        if (values[i] < result)
          result = values[i];
      return result;
    endfunction

    function longint sum8(longint values[NPORT]);
      longint total;
      total = 0;
      for (int i = 0; i < NPORT; i++)
        total += values[i];
      return total;
    endfunction

    // -------------------------------------------------------------------------
    // Run: smoke
    // -------------------------------------------------------------------------

    task run_smoke();
      picture p;
      start_block();
      p = new_picture(1, 7, 15, 0, 0);
      table_write(p, 8'b0000_0010, 2);
      queue_rows(p, 3);
      void'(queue_done(0, p, 3, 1'b0));
      queue_rows(p, 7);
      void'(queue_done(0, p, 7, 1'b1));
      void'(queue_fetch(1, 2, 0, 0, 4, 4, 0));
      void'(queue_fetch(1, 2, 10, 3, 8, 5, 0));
      void'(queue_fetch(1, 2, 14, 6, 4, 4, 0));
      void'(queue_fetch(1, 2, 15, 7, 1, 1, 0));
      wait_idle(5000);
      if (cmds_done[1] != 4)
        fail($sformatf("core 1 completed %0d of 4 fetches", cmds_done[1]));
    endtask

    // -------------------------------------------------------------------------
    // Run: random
    // -------------------------------------------------------------------------

    task run_random();
      picture      p[6];
      int          ids[16];
      int          swap;
      int          other;
      int          k;
      logic [62:0] entry;
      longint      when;

      idle_noise = 1'b1;
      for (int s = 0; s < NSLICE; s++) begin
        slc_credits[s]     = urand(8, 15);
        slc_lat_min[s]     = urand(4, 8);
        slc_lat_max[s]     = urand(slc_lat_min[s], 12);
        slc_service_pct[s] = urand(60, 100);
        slc_rsp_pct[s]     = urand(50, 100);
      end
      for (int t = 0; t < NPORT; t++) begin
        ref_ready_pct[t] = urand(30, 100);
        wr_gap_pct[t]    = urand(0, 30);
      end
      start_block();
      ctrl_write(1'b0, urand(0, 5));

      // six pictures with distinct ids, each in a different slot per tile
      for (int i = 0; i < 16; i++)
        ids[i] = i;
      for (int i = 15; i > 0; i--) begin
        other      = urand(0, i);
        swap       = ids[i];
        ids[i]     = ids[other];
        ids[other] = swap;
      end
      for (int i = 0; i < 6; i++) begin
        k     = urand(3, 31);
        p[i]  = new_picture(ids[i], urand(8, 18), k, k / 8 + 1 + urand(0, 3), urand(0, NPORT - 1));
        entry = p[i].entry();
        apb_write(A_BASE_LO, entry[31:0]);
        apb_write(A_BASE_HI, {1'b0, entry[62:32]});
        for (int t = 0; t < NPORT; t++) begin
          apb_write(A_BASE_WRITE, {25'h0, 3'(t), 4'((i + 5 * t) % 16)});
          table_pic[t][(i + 5 * t) % 16] = p[i];
        end
      end
      wait_edges(9);

      for (int i = 0; i < 6; i++)
        queue_picture(p[i], urand(1, 6), 30);
      for (int t = 0; t < NPORT; t++) begin
        when = bus.cyc;
        for (int n = 0; n < 8; n++) begin
          k    = urand(0, 5);
          when = when + urand(0, 120);
          void'(queue_random_fetch(t, (k + 5 * t) % 16, p[k], 16, when));
        end
      end
      wait_idle(80000);
    endtask

    // -------------------------------------------------------------------------
    // Run: throughput
    // -------------------------------------------------------------------------

    bit feed_on = 1'b0;

    task feed_fetches(int slot, picture p, int max_height);
      while (feed_on) begin
        for (int t = 0; t < NPORT; t++)
          while (cmd_q[t].size() < 4)
            void'(queue_random_fetch(t, slot, p, max_height, 0));
        wait_edges(1);
      end
    endtask

    task run_throughput();
      picture p;
      real    rate;
      real    port_rate;
      real    low_rate;
      for (int s = 0; s < NSLICE; s++) begin
        slc_lat_min[s] = 4;
        slc_lat_max[s] = 12;
      end
      start_block();
      p = new_picture(0, 255, 255, 37, -1);
      table_write(p, 8'hFF, 0);
      release_now(0, p, 255);
      wait_idle(2000);

      feed_on = 1'b1;
      fork
        feed_fetches(0, p, 16);
      join_none
      wait_edges(100);
      clear_stats();
      stat_on = 1'b1;
      wait_edges(1500);
      stat_on = 1'b0;
      feed_on = 1'b0;
      wait_edges(1);
      for (int t = 0; t < NPORT; t++)
        cmd_q[t].delete();
      wait_idle(20000);

      rate     = real'(sum8(stat_fwd)) / real'(NSLICE * stat_edges);
      low_rate = 1.0;
      for (int t = 0; t < NPORT; t++) begin
        port_rate = real'(stat_fwd_src[t]) / real'(stat_edges);
        if (port_rate < low_rate)
          low_rate = port_rate;
      end
      $display("throughput: %0d forward flits in %0d cycles, lowest port %.3f", sum8(stat_fwd), stat_edges, low_rate);
      $display("FIGURE flits_per_port %.3f", rate);
      if (rate < 0.55)
        fail($sformatf("sustained forward rate %.3f flits per port per cycle, below 0.55", rate));
    endtask

    // -------------------------------------------------------------------------
    // Run: latency
    // -------------------------------------------------------------------------

    task run_latency();
      picture      p;
      picture      scratch;
      logic [27:0] line;
      int          fwd_worst;
      int          rsp_worst;
      int          latency;
      int          fetch_latency;
      for (int s = 0; s < NSLICE; s++) begin
        slc_lat_min[s] = 5;
        slc_lat_max[s] = 5;
      end
      start_block();
      p = new_picture(1, 63, 63, 0, -1);
      table_write(p, 8'hFF, 0);
      release_now(0, p, 63);
      scratch = new_picture(2, 63, 63, 0, -1);
      wait_idle(2000);

      // write flit, core to slice
      fwd_worst = 0;
      for (int t = 0; t < NPORT; t++) begin
        line = scratch.line_of(t, 0);
        while (slice_of(line) != (t + 3) % NSLICE)
          line++;
        fwd_lat_probe = -1;
        queue_burst(t, line, 0, 1, 1'b1, 1'b1);
        wait_idle(500);
        latency = fwd_lat_probe;
        if (latency != 7)
          fail($sformatf("write flit from core %0d to slice %0d took %0d cycles, expected 7", t, (t + 3) % NSLICE, latency));
        if (latency - 3 > fwd_worst)
          fwd_worst = latency - 3;
      end

      // response, slice to core, and the idle fetch latency for reference
      rsp_worst = 0;
      for (int t = 0; t < NPORT; t++) begin
        first_read_edge[t] = -1;
        void'(queue_fetch(t, 0, t, 2 * t, 1, 1, 0));
        wait_idle(500);
        latency       = int'(ref_edge_probe[t] - last_rsp_edge[t]);
        fetch_latency = int'(ref_edge_probe[t] - first_read_edge[t]);
        if (latency != 6)
          fail($sformatf("response to core %0d took %0d cycles from the slice, expected 6", t, latency));
        if (latency - 3 > rsp_worst)
          rsp_worst = latency - 3;
        if (t == 0)
          $display("latency: read flit at the slice to reference word %0d cycles with slice latency 5", fetch_latency);
      end
      $display("FIGURE xbar_fwd_cycles %0d", fwd_worst);
      $display("FIGURE xbar_rsp_cycles %0d", rsp_worst);
      if (fwd_worst > 4 || rsp_worst > 4)
        fail("crossbar traversal above the specification's 4 cycles");
    endtask

    // -------------------------------------------------------------------------
    // Run: ring
    // -------------------------------------------------------------------------

    // Fetches that wait on one row are released in tile order of ring distance
    // from the writer, so their read flits reach the slices d cycles apart.
    task measure_hops(int source, picture p, int row, output real hop);
      longint offset;
      int     near_tile;
      int     far_tile;
      for (int t = 0; t < NPORT; t++) begin
        first_read_edge[t] = -1;
        void'(queue_fetch(t, 0, t, row - ctrl_margin, 1, 1, 0));
      end
      wait_edges(30);
      for (int t = 0; t < NPORT; t++)
        if (first_read_edge[t] >= 0)
          fail($sformatf("tile %0d fetch of row %0d issued before the row-done", t, row));
      release_now(source, p, row);
      wait_idle(2000);
      near_tile = 0;
      far_tile  = 0;
      for (int t = 0; t < NPORT; t++) begin
        if (ring_dist(source, t) == 1)
          near_tile = t;
        if (ring_dist(source, t) == 7)
          far_tile = t;
      end
      offset = first_read_edge[source];
      for (int t = 0; t < NPORT; t++)
        if (first_read_edge[t] - ring_dist(source, t) != offset)
          fail($sformatf("row-done from tile %0d: tile %0d at ring distance %0d issued at %0d, source at %0d",
                         source, t, ring_dist(source, t), first_read_edge[t], offset));
      hop = real'(first_read_edge[far_tile] - first_read_edge[near_tile]) / 6.0;
    endtask

    // Each source's consecutive rows of one picture reach every tile at
    // least 8 cycles apart, because a tile inserts its next row-done only
    // when its own message has come back.
    task check_row_spacing(string label, picture p, int source, int first_row, int rows);
      longint      previous;
      longint      current;
      logic [27:0] line;
      for (int t = 0; t < NPORT; t++) begin
        previous = -1;
        for (int r = first_row; r < first_row + rows; r++) begin
          line    = p.line_of(r - ctrl_margin, 0);
          current = read_seen(t, line, t);
          if (current < 0)
            fail($sformatf("%s: tile %0d fetch waiting on row %0d never reached a slice", label, t, r));
          else if (previous >= 0 && current - previous < 8)
            fail($sformatf("%s: tile %0d saw rows %0d and %0d of source %0d only %0d cycles apart, expected 8 or more",
                           label, t, r - 1, r, source, current - previous));
          if (t == 2 && previous >= 0)
            $display("ring: %s, tile 2 rows %0d and %0d released %0d cycles apart", label, r - 1, r, current - previous);
          previous = current;
        end
      end
    endtask

    task run_ring();
      picture      p;
      picture      q;
      picture      two;
      picture      stream[NPORT];
      row_done     closing;
      fetch_cmd    reader;
      real         hop;
      real         worst;
      longint      low;
      longint      high;
      longint      older_last;
      longint      younger_first;
      longint      seen;
      logic [27:0] line;
      int          word;
      int          row;
      int          late_slice;
      int          stalled_reads;
      picture      aged;
      start_block();
      p = new_picture(1, 4095, 7, 1, -1);
      table_write(p, 8'hFF, 0);

      // idle ring, every source
      worst = 0.0;
      row   = 3;
      for (int w = 0; w < NPORT; w++) begin
        row += 8;
        measure_hops(w, p, row, hop);
        $display("ring: source %0d hop %.2f cycles", w, hop);
        if (hop > worst)
          worst = hop;
      end
      $display("FIGURE ring_hop_cycles %.2f", worst);
      if (worst > 1.0)
        fail($sformatf("ring hop of %.2f cycles, limit 1", worst));

      // two row-dones back to back from core 2 on an idle ring
      probe_reads = 1'b1;
      for (int t = 0; t < NPORT; t++)
        for (int r = row + 1; r <= row + 2; r++)
          void'(queue_fetch(t, 0, t, r - ctrl_margin, 1, 1, 0));
      wait_edges(30);
      release_now(2, p, row + 1);
      release_now(2, p, row + 2);
      wait_idle(2000);
      check_row_spacing("idle ring", p, 2, row + 1, 2);
      row += 2;

      // row-done in the cycle of its rows' last address flit, whose
      // acknowledgement comes 20 cycles late
      q = new_picture(3, 15, 7, 0, 0);
      table_write(q, 8'b0000_0010, 3);
      queue_rows(q, 7);
      void'(queue_done(0, q, 7, 1'b1));
      wait_idle(3000);
      late_slice = slice_of(q.line_of(8, 0));
      slc_ack_extra[late_slice] = 20;
      reader = queue_fetch(1, 3, 0, 8 - ctrl_margin, 1, 1, 0);
      wait_edges(20);
      queue_burst(0, q.line_of(8, 0), 0, 8, 1'b1, 1'b0);
      q.rows_queued = 9;
      closing = queue_done(0, q, 8, 1'b1);
      wait_idle(3000);
      slc_ack_extra[late_slice] = 0;
      reader.word_address(0, line, word);
      seen = read_seen(1, line, word);
      $display("ring: row-done with its last address flit at cycle %0d, acknowledgement at %0d, core 1 read at %0d",
               closing.accept_cycle, last_ack_edge[0], seen);
      if (!closing.with_addr || last_addr[0].accept_cycle != closing.accept_cycle)
        fail($sformatf("bench: row-done at cycle %0d not in the cycle of its address flit (%0d)",
                       closing.accept_cycle, last_addr[0].accept_cycle));
      if (last_addr[0].epoch != closing.epoch || seen_epoch[0] != closing.epoch)
        fail($sformatf("address flit accepted with the row-done carried epoch %0d, the row-done closed epoch %0d",
                       seen_epoch[0], closing.epoch));
      if (seen < last_ack_edge[0] + MIN_READ_LAT)
        fail($sformatf("core 1 read of row 8 at cycle %0d, before the acknowledgement at %0d and the ring", seen, last_ack_edge[0]));

      // two waiting commands released by one row-done issue in order, and a
      // reorder buffer stall keeps the younger one behind the older one
      two = new_picture(2, 63, 23, 0, 2);
      table_write(two, 8'b0000_0001, 4);
      ref_ready_pct[0] = 0;
      void'(queue_fetch(0, 4, 0, 0, 8, 4, 0));
      void'(queue_fetch(0, 4, 16, 0, 2, 2, 0));
      wait_edges(30);
      release_now(2, two, 6);
      wait_edges(80);
      stalled_reads = 0;
      foreach (read_edge[k])
        if (k[33:31] == 3'd0 && two.row_of(k[30:3]) >= 0)
          stalled_reads++;
      $display("ring: core 0 issued %0d reads of its two released commands with ref_ready low", stalled_reads);
      if (stalled_reads < ROB_DEPTH || stalled_reads > ROB_DEPTH + 2)
        fail($sformatf("core 0 issued %0d reads with ref_ready low, expected %0d to %0d",
                       stalled_reads, ROB_DEPTH, ROB_DEPTH + 2));
      for (int r = 0; r < 2; r++)
        for (int c = 16; c < 18; c++)
          if (read_seen(0, two.line_of(r, c), c % 8) >= 0)
            fail($sformatf("core 0 issued the younger command's word (row %0d, column %0d) while the older one was stalled", r, c));
      ref_ready_pct[0] = 100;
      wait_idle(3000);
      older_last = -1;
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 8; c++)
          if (read_seen(0, two.line_of(r, c), c) > older_last)
            older_last = read_seen(0, two.line_of(r, c), c);
      younger_first = read_seen(0, two.line_of(0, 16), 0);
      $display("ring: older command's last read at cycle %0d, younger command's first at %0d", older_last, younger_first);
      if (younger_first < older_last)
        fail($sformatf("core 0 younger command's first read at %0d, before the older one's last at %0d", younger_first, older_last));

      // busy ring: every core sends row-dones back to back, core 2 those of p
      for (int t = 0; t < NPORT; t++)
        if (t != 2)
          stream[t] = new_picture(8 + t, 4095, 7, 1, t);
      for (int k = 1; k <= 70; k++)
        for (int t = 0; t < NPORT; t++)
          void'(queue_done(t, t == 2 ? p : stream[t], t == 2 ? row + k : k, 1'b0));
      for (int t = 0; t < NPORT; t++) begin
        first_read_edge[t] = -1;
        for (int r = row + 50; r < row + 53; r++)
          void'(queue_fetch(t, 0, t, r - ctrl_margin, 1, 1, 0));
      end
      wait_edges(40);
      clear_stats();
      stat_on = 1'b1;
      wait_edges(400);
      stat_on = 1'b0;
      wait_idle(5000);
      probe_reads = 1'b0;

      low  = stat_done[0];
      high = stat_done[0];
      for (int t = 0; t < NPORT; t++) begin
        if (stat_done[t] < low)
          low = stat_done[t];
        if (stat_done[t] > high)
          high = stat_done[t];
        if (first_read_edge[t] - ring_dist(2, t) != first_read_edge[2])
          fail($sformatf("busy ring: tile %0d at distance %0d issued at %0d, source at %0d",
                         t, ring_dist(2, t), first_read_edge[t], first_read_edge[2]));
      end
      check_row_spacing("busy ring", p, 2, row + 50, 3);
      $display("ring: busy ring, row-dones accepted per core in %0d cycles: lowest %0d, highest %0d", stat_edges, low, high);
      if (low * 12 < stat_edges)
        fail($sformatf("busy ring: a core had only %0d row-dones accepted in %0d cycles", low, stat_edges));
      if (low * 100 < high * 85)
        fail($sformatf("busy ring: unfair insertion, %0d against %0d row-dones", low, high));

      // oldest first from a full queue whose places were freed in 16 orders
      aged = new_picture(6, 4095, 7, 1, 5);
      table_write(aged, 8'hFF, 5);
      age_rounds(aged, 5);
    endtask

    // -------------------------------------------------------------------------
    // Issue order of a full queue
    // -------------------------------------------------------------------------

    // Path through the 16 places in which each step moves one place further
    // each way from the start. Paths 0 to 7 and their reverses (8 to 15)
    // together hold every ordered pair of places once as neighbours.
    function void place_path(int index, output int path[16]);
      int start;
      int swap;
      start = index % 8;
      for (int m = 0; m < 16; m++)
        path[m] = (m % 2 == 1) ? (start + (m + 1) / 2) % 16 : (start - m / 2 + 16) % 16;
      if (index >= 8)
        for (int m = 0; m < 8; m++) begin
          swap         = path[m];
          path[m]      = path[15 - m];
          path[15 - m] = swap;
        end
    endfunction

    // Each round fills every queue with 16 commands on rows of their own,
    // frees the places one at a time in the order of a path and refills
    // each before the next, then releases the 16 refills with one row-done.
    // They become ready in the same cycle and must return oldest first.
    task age_rounds(picture p, int slot);
      fetch_cmd refill[NPORT][16];
      int       path[16];
      int       rank[16];
      int       row;
      int       waited;
      bit       pending;
      row = ctrl_margin;
      for (int r = 0; r < 16; r++) begin
        for (int t = 0; t < NPORT; t++) begin
          place_path((r + t) % 16, path);
          for (int m = 0; m < 16; m++)
            rank[path[m]] = m;
          for (int k = 0; k < 16; k++)
            void'(queue_fetch(t, slot, k % 8, row + rank[k] - ctrl_margin, 1, 1, 0));
          for (int k = 0; k < 16; k++)
            refill[t][k] = queue_fetch(t, slot, k % 8, row + 16 - ctrl_margin, 1, 1, 0);
        end
        wait_edges(24);

        for (int m = 0; m < 16; m++) begin
          release_now(p.writer, p, row + m);
          waited  = 0;
          pending = 1'b1;
          while (pending) begin
            wait_edges(1);
            pending = 1'b0;
            for (int t = 0; t < NPORT; t++)
              if (refill[t][m].accept_cycle == 0)
                pending = 1'b1;
            if (++waited > 200) begin
              fail($sformatf("issue order: round %0d, a queue place freed by row %0d was not refilled", r, row + m));
              dump_state();
              finish_run();
            end
          end
          wait_edges(2);
        end

        release_now(p.writer, p, row + 16);
        for (int t = 0; t < NPORT; t++)
          wait_until_returned(t, 500);
        row += 17;
      end
    endtask

    // -------------------------------------------------------------------------
    // Run: virus
    // -------------------------------------------------------------------------

    string  virus_name = "mixed";
    bit     virus_reads;
    bit     virus_writes;
    real    virus_share;
    picture virus_pic[NPORT];
    picture virus_src;

    // Port t reads and writes only lines of slice 7 - t, so no two ports
    // share a slice and every flit crosses between the crossbar's halves.
    function int virus_slice(int t);
      return NSLICE - 1 - t;
    endfunction

    // line of slice s in the aligned group of eight lines that holds line
    function logic [27:0] slice_line(logic [27:0] line, int s);
      return {line[27:3], 3'(s) ^ line[5:3] ^ line[8:6]};
    endfunction

    // The row-dones name no written rows, so each one is shown at once
    // instead of waiting behind the core's queued write flits.
    task feed_virus();
      row_done done;
      int      column;
      while (feed_on) begin
        for (int t = 0; t < NPORT; t++) begin
          while (done_q[t].size() < 2) begin
            done           = queue_done(t, virus_pic[t], virus_pic[t].rows_queued, 1'b0);
            done.after_seq = 0;
            virus_pic[t].rows_queued++;
          end
          column = 8 * int'(slice_line(virus_src.base, virus_slice(t)) - virus_src.base);
          while (virus_reads && cmd_q[t].size() < 2)
            void'(queue_fetch(t, 0, column, urand(0, virus_src.last_row), 8, urand(1, 8), 0));
          while (virus_writes && wr_q[t].size() < 18)
            queue_burst(t, slice_line(virus_pic[t].base + 28'(urand(8, 4087)), virus_slice(t)), 0, 8, 1'b0, 1'b0);
        end
        wait_edges(1);
      end
      for (int t = 0; t < NPORT; t++)
        cmd_q[t].delete();
    endtask

    task checked_round(int writer, int id, int slot);
      picture p;
      p = new_picture(id, 7, 15, 0, writer);
      table_write(p, 8'hFF, slot);
      queue_picture(p, 4, 30);
      for (int t = 0; t < NPORT; t++)
        for (int n = 0; n < 2; n++)
          void'(queue_random_fetch(t, slot, p, 4, 0));
      wait_idle(20000);
    endtask

    // A promise of 0 requires none at all.
    function void virus_bar(string what, int port, longint count, real promise);
      string place;
      real   rate;
      place = "port";
      if (port >= NPORT)
        place = "slice";
      rate = real'(count) / real'(stat_edges);
      if (promise == 0.0 && count != 0)
        fail($sformatf("virus: %s %0d carried %0d %s in the window, the %s vector has none",
                       place, port % NPORT, count, what, virus_name));
      else if (rate < VIRUS_MIN_RATE * promise)
        fail($sformatf("virus: %s %0d carried %.3f %s per cycle, the %s vector promises %.3f (bar %.3f)",
                       place, port % NPORT, rate, what, virus_name, promise, VIRUS_MIN_RATE * promise));
    endfunction

    function real lowest_rate(longint counts[NPORT]);
      longint low;
      low = counts[0];
      for (int i = 1; i < NPORT; i++)
        if (counts[i] < low)
          low = counts[i];
      return real'(low) / real'(stat_edges);
    endfunction

    // Each port and each slice is held on its own to the rates that the
    // vector promises, so one slow port cannot hide in an average.
    function void check_virus();
      longint writes[NPORT];
      longint ring[NPORT];
      real    rsp_promise;
      for (int t = 0; t < NPORT; t++) begin
        writes[t] = stat_fwd_src[t] - stat_read_src[t];
        ring[t]   = 8 * stat_done[t];
      end
      rsp_promise = virus_share + (1.0 - virus_share) / 9.0;
      $display("virus: %s vector, per cycle at the lowest port: forward %.3f (reads %.3f, writes %.3f), responses %.3f, reference words %.3f, core writes %.3f, ring slots busy %.3f",
               virus_name, lowest_rate(stat_fwd_src), lowest_rate(stat_read_src), lowest_rate(writes),
               lowest_rate(stat_rsp_dst), lowest_rate(stat_ref), lowest_rate(stat_wr), lowest_rate(ring));
      $display("virus: per cycle at the lowest slice: forward %.3f, responses %.3f; mean per port: forward %.3f, responses %.3f, ring slots busy %.3f",
               lowest_rate(stat_fwd), lowest_rate(stat_rsp), real'(sum8(stat_fwd)) / real'(NSLICE * stat_edges),
               real'(sum8(stat_rsp)) / real'(NSLICE * stat_edges), real'(sum8(ring)) / real'(NPORT * stat_edges));
      for (int t = 0; t < NPORT; t++) begin
        virus_bar("forward flits", t, stat_fwd_src[t], 1.0);
        virus_bar("read flits", t, stat_read_src[t], virus_share);
        virus_bar("write flits", t, writes[t], 1.0 - virus_share);
        virus_bar("core write flits", t, stat_wr[t], 1.0 - virus_share);
        virus_bar("responses", t, stat_rsp_dst[t], rsp_promise);
        virus_bar("reference words", t, stat_ref[t], virus_share);
        virus_bar("forward flits", NPORT + t, stat_fwd[t], 1.0);
        virus_bar("responses", NPORT + t, stat_rsp[t], rsp_promise);
        if (stat_done_idle[t] != 0 || (virus_reads && stat_cmd_idle[t] != 0) || (virus_writes && stat_wr_idle[t] != 0))
          fail($sformatf("virus: core %0d left done_valid low in %0d, cmd_valid in %0d and wr_valid in %0d window cycles",
                         t, stat_done_idle[t], stat_cmd_idle[t], stat_wr_idle[t]));

        // A full ring takes one row-done per core every 8 cycles. With
        // writes, a row-done waits for the acknowledgement of the burst in
        // flight when it was accepted, which at slice latency 4 is back
        // within two bursts of the core.
        if (!virus_writes && (stat_done[t] < stat_edges / 8 - 1 || stat_done[t] > stat_edges / 8 + 1))
          fail($sformatf("virus: core %0d had %0d row-dones accepted in %0d cycles, a full ring takes %0d",
                         t, stat_done[t], stat_edges, stat_edges / 8));
        if (virus_writes && stat_done[t] < stat_wr[t] / 18 - 1)
          fail($sformatf("virus: core %0d had %0d row-dones accepted with %0d write flits, one every two bursts is %0d",
                         t, stat_done[t], stat_wr[t], stat_wr[t] / 18));
      end
    endfunction

    task run_virus();
      realtime start_ns;
      realtime end_ns;
      void'($value$plusargs("virus=%s", virus_name));
      case (virus_name)
        "reads":  virus_share = 1.0;
        "writes": virus_share = 0.0;
        "mixed":  virus_share = 0.5;
        default: begin
          fail($sformatf("virus: unknown vector %s", virus_name));
          return;
        end
      endcase
      virus_reads  = virus_share > 0.0;
      virus_writes = virus_share < 1.0;
      for (int s = 0; s < NSLICE; s++) begin
        slc_credits[s] = 15;
        slc_lat_min[s] = 4;
        slc_lat_max[s] = 4;
      end
      start_block();

      // data checked before the window
      checked_round(1, 8, 1);

      // The source picture has pitch 0 and a base aligned to eight lines,
      // so column group g of any row is line base + g, and the eight groups
      // fall in eight different slices.
      virus_src       = new_picture(9, 63, 63, 8, -1);
      virus_src.base  = {virus_src.base[27:3] + 25'd1, 3'd0};
      virus_src.pitch = 0;
      table_write(virus_src, 8'hFF, 0);
      release_now(0, virus_src, 63);
      for (int t = 0; t < NPORT; t++) begin
        virus_pic[t]         = new_picture(t, 4095, 7, 1, t);
        virus_pic[t].checked = 1'b0;
      end
      wait_idle(3000);

      // every gate open, every port busy, random data on every idle bus
      data_unchecked  = 1'b1;
      ctrl_write(1'b1, 3);
      $display("virus: cg_open set by the APB write that completed at cycle %0d", apb_done_cyc);
      idle_noise      = 1'b1;
      slc_random_data = 1'b1;
      feed_on         = 1'b1;
      fork
        feed_virus();
      join_none
      wait_edges(100);
      clear_stats();
      stat_on  = 1'b1;
      start_ns = $realtime;
      wait_edges(VIRUS_EDGES);
      end_ns   = $realtime;
      stat_on  = 1'b0;
      feed_on  = 1'b0;
      wait_edges(2);
      wait_idle(30000);
      idle_noise      = 1'b0;
      slc_random_data = 1'b0;
      ctrl_write(1'b0, 3);
      wait_edges(20);
      data_unchecked = 1'b0;

      // data checked after the window, writes included
      partial_pct = 0;
      checked_round(6, 10, 3);

      check_virus();
      $display("FIGURE virus_start_ns %.3f", start_ns);
      $display("FIGURE virus_end_ns %.3f", end_ns);
    endtask

    // -------------------------------------------------------------------------
    // Run: limits
    // -------------------------------------------------------------------------

    task run_limits();
      picture r;
      picture edge_pic;
      picture tall;
      picture wide;
      picture last_col;
      picture unready;
      picture stream[NPORT];
      longint base_reads;
      longint base_words;
      longint most;
      int     stall[NPORT];
      int     longest[NPORT];
      int     open_epoch[NPORT];
      int     row;
      int     count;
      int     waited;
      slc_credits[6] = 1;
      slc_credits[7] = 15;
      start_block();
      r = new_picture(0, 127, 63, 0, -1);
      table_write(r, 8'b1000_0100, 0);
      release_now(0, r, 127);
      edge_pic = new_picture(1, 20, 21, 0, 1);
      table_write(edge_pic, 8'b0001_1000, 1);
      tall      = new_picture(2, 4095, 7, 1, -1);
      tall.base = 28'hFFF_F830;
      table_write(tall, 8'b0011_0000, 2);
      wide = new_picture(3, 3, 2039, 255, -1);
      table_write(wide, 8'b1100_0000, 3);
      last_col = new_picture(5, 0, 2047, 255, -1);
      table_write(last_col, 8'b1111_1111, 5);
      unready = new_picture(4, 31, 7, 0, 7);
      table_write(unready, 8'b0000_0001, 4);
      wait_idle(3000);

      // fetch queue full of commands that are not ready
      for (int n = 0; n < 20; n++)
        void'(queue_fetch(0, 4, 0, n, 1, 1, 0));
      wait_edges(150);
      $display("limits: core 0 holds %0d waiting commands, cmd_ready %0d", cmd_out[0].size(), bus.cmd_ready[0]);
      if (cmd_out[0].size() != FQ_DEPTH || bus.cmd_ready[0])
        fail($sformatf("core 0 accepted %0d commands that are not ready (cmd_ready %0d), expected %0d",
                       cmd_out[0].size(), bus.cmd_ready[0], FQ_DEPTH));
      queue_picture(unready, 8, 30);
      wait_idle(10000);

      // reorder buffer full while ref_ready is low
      ref_ready_pct[2] = 0;
      base_reads = reads_arrived[2];
      base_words = words_taken[2];
      for (int n = 0; n < 6; n++)
        void'(queue_fetch(2, 0, 8 * n, 3 * n, 8, 2, 0));
      wait_edges(200);
      most = reads_arrived[2] - base_reads;
      $display("limits: core 2 has %0d reads outstanding with ref_ready low", most);
      if (words_taken[2] != base_words)
        fail("core 2 took a word while ref_ready was low");
      if (most < ROB_DEPTH || most > ROB_DEPTH + 2)
        fail($sformatf("core 2 issued %0d reads with ref_ready low, expected %0d to %0d", most, ROB_DEPTH, ROB_DEPTH + 2));
      ref_ready_pct[2] = 100;
      wait_idle(5000);

      // Every write buffer fills while the slices withhold their credits,
      // then stays full while credits come back slowly, so that a full
      // buffer ends at every place. No flit may be lost or changed.
      for (int t = 0; t < NPORT; t++)
        stream[t] = new_picture(8 + t, 4095, 7, 1, t);
      for (int s = 0; s < NSLICE; s++)
        slc_withhold[s] = 1'b1;
      for (int t = 0; t < NPORT; t++) begin
        queue_rows(stream[t], 15);
        void'(queue_done(t, stream[t], 15, 1'b0));
        stall[t]   = 0;
        longest[t] = 0;
      end
      for (int n = 0; n < 200; n++) begin
        wait_edges(1);
        for (int t = 0; t < NPORT; t++) begin
          stall[t] = (bus.wr_valid_d[t] && !bus.wr_ready[t]) ? stall[t] + 1 : 0;
          if (stall[t] > longest[t])
            longest[t] = stall[t];
        end
      end
      for (int t = 0; t < NPORT; t++)
        if (longest[t] < 100)
          fail($sformatf("core %0d write port stalled only %0d cycles with every slice withholding credits", t, longest[t]));
      $display("limits: write ports stalled for at least %0d cycles while slices withhold credits", lowest(longest));
      for (int s = 0; s < NSLICE; s++) begin
        slc_withhold[s]    = 1'b0;
        slc_service_pct[s] = 8;
      end
      wait_edges(400);
      for (int s = 0; s < NSLICE; s++)
        slc_service_pct[s] = 100;
      wait_idle(5000);

      // 63 bursts of one epoch without acknowledgement at every port, in
      // both epochs, with bursts of every length. The data flits of every
      // accepted burst must still be taken.
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < NSLICE; s++)
          slc_ack_hold[s] = 1'b1;
        for (int t = 0; t < NPORT; t++) begin
          bursts_max[t] = 0;
          open_epoch[t] = epoch[t];
          row           = stream[t].rows_queued;
          for (int k = 0; k < MAX_EPOCH_BURSTS + 3; k++) begin
            count = urand(1, 8);
            queue_burst(t, stream[t].line_of(row + k, 0), urand(0, 8 - count), count, 1'b1, 1'b0);
          end
          stream[t].rows_queued = row + MAX_EPOCH_BURSTS + 3;
          void'(queue_done(t, stream[t], stream[t].rows_queued - 1, 1'b0));
        end
        waited = 0;
        while (waited < 3000 && lowest(bursts_max) < MAX_EPOCH_BURSTS) begin
          wait_edges(1);
          waited++;
        end
        wait_edges(40);
        for (int t = 0; t < NPORT; t++) begin
          if (bursts_max[t] != MAX_EPOCH_BURSTS || wr_q[t].size() == 0)
            fail($sformatf("core %0d reached %0d bursts of epoch %0d without acknowledgement, expected the limit %0d",
                           t, bursts_max[t], open_epoch[t], MAX_EPOCH_BURSTS));
          else if (!wr_q[t][0].is_addr)
            fail($sformatf("core %0d: a data flit of an accepted burst waits while 63 bursts are outstanding", t));
        end
        $display("limits: round %0d, every port stopped at %0d bursts of one epoch", round, lowest(bursts_max));
        for (int s = 0; s < NSLICE; s++)
          slc_ack_hold[s] = 1'b0;
        wait_idle(10000);
      end

      // largest blocks, through the slice with one credit and the one with 15
      void'(queue_fetch(7, 0, urand(0, 56), urand(0, 64), 8, 64, 0));
      wait_idle(20000);

      // bottom and right edges: the target clamps to the last row
      queue_rows(edge_pic, 19);
      void'(queue_done(1, edge_pic, 19, 1'b0));
      base_words = words_taken[3];
      void'(queue_fetch(3, 1, 0, 15, 2, 4, 0));
      void'(queue_fetch(3, 1, 20, 18, 4, 8, 0));
      wait_edges(200);
      if (cmd_out[3].size() != 2 || words_taken[3] != base_words)
        fail("fetch near the bottom edge returned before the last row was released");
      queue_rows(edge_pic, 20);
      void'(queue_done(1, edge_pic, 20, 1'b1));
      void'(queue_fetch(3, 1, 21, 20, 1, 1, 0));
      void'(queue_fetch(3, 1, 0, 0, 2, 64, 0));
      void'(queue_fetch(4, 1, 16, 10, 8, 20, 0));
      wait_idle(10000);

      // row 4095, a line address that wraps, and the last word column
      release_now(2, tall, 4095);
      void'(queue_fetch(4, 2, 0, 4090, 8, 16, 0));
      void'(queue_fetch(4, 2, 7, 4095, 1, 1, 0));
      void'(queue_fetch(5, 2, 0, 4064, 8, 32, 0));
      void'(queue_fetch(5, 2, 0, 1990, 8, 20, 0));
      release_now(3, wide, 3);
      void'(queue_fetch(6, 3, 2040, 0, 8, 4, 0));
      void'(queue_fetch(6, 3, 2047, 3, 1, 1, 0));
      void'(queue_fetch(7, 3, 2032, 1, 8, 3, 0));
      wait_idle(10000);

      // columns past word 2047 on every port: x + c reaches 2048 to 2054,
      // beyond the 11 bits of x, and clamps to the last word column 2047
      release_now(1, last_col, 0);
      for (int t = 0; t < NPORT; t++) begin
        void'(queue_fetch(t, 5, 2047, 0, 8, 2, 0));
        void'(queue_fetch(t, 5, 2041 + t % 7, 0, 8, 1, 0));
      end
      wait_idle(10000);
    endtask

    // -------------------------------------------------------------------------
    // Run: reuse
    // -------------------------------------------------------------------------

    // Software retires an id before it clears it: every command that names
    // the id has returned its last word, and its writer's last row-done has
    // been accepted.
    function void check_retired(int id);
      for (int t = 0; t < NPORT; t++) begin
        foreach (cmd_q[t][i])
          if (table_pic[t][cmd_q[t][i].slot].id == id)
            fail($sformatf("bench: WM_CLEAR of id %0d while core %0d still queues a command that names it", id, t));
        if (cmd_cur[t] != null)
          if (table_pic[t][cmd_cur[t].slot].id == id)
            fail($sformatf("bench: WM_CLEAR of id %0d while core %0d shows a command that names it", id, t));
        foreach (cmd_out[t][i])
          if (cmd_out[t][i].pic.id == id)
            fail($sformatf("bench: WM_CLEAR of id %0d before core %0d cmd_id %0d returned its last word",
                           id, t, cmd_out[t][i].cmd_id));
        foreach (done_q[t][i])
          if (done_q[t][i].pic.id == id)
            fail($sformatf("bench: WM_CLEAR of id %0d before core %0d had its row-done accepted", id, t));
        if (done_cur[t] != null)
          if (done_cur[t].pic.id == id)
            fail($sformatf("bench: WM_CLEAR of id %0d before core %0d had its row-done accepted", id, t));
      end
    endfunction

    // a cleared id starts a new picture object in every slot that names it
    task clear_id(int id, bit expect_err);
      picture cleared[$];
      check_retired(id);
      apb_write(A_WM_CLEAR, 32'(id), expect_err);
      if (expect_err)
        return;
      foreach (pics[i])
        if (pics[i].live && pics[i].id == id && pics[i] != zero_pic)
          cleared.push_back(pics[i]);
      foreach (cleared[i])
        clear_after_race(cleared[i], 64'h7FFF_FFFF_FFFF_FFFF);
    endtask

    function int returned_count();
      int count;
      count = 0;
      for (int t = 0; t < NPORT; t++)
        if (cmd_out[t].size() == 0 && cmd_q[t].size() == 0 && cmd_cur[t] == null)
          count++;
      return count;
    endfunction

    // Row-done of row accepted k cycles from the start of a WM_CLEAR setup
    // phase. The setup cycle is predicted from the clock periods, so that k
    // can be negative, and checked afterwards.
    task clear_at_offset(picture p, int row, int k, output bit err, output longint accept_edge,
                         output longint setup_edge);
      localparam int LEAD = 2;
      row_done     d;
      logic [31:0] rdata;
      longint      predicted;
      while (apb_lock)
        @(posedge bus.pclk);
      apb_lock = 1'b1;
      @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      check_retired(p.id);
      predicted    = bus.cyc + longint'($floor((LEAD * PCLK_NS + $realtime - bus.clk_edge_time) / period_ns));
      d            = queue_done(p.writer, p, row, 1'b0);
      d.not_before = predicted + k;
      repeat (LEAD)
        @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      apb_xfer_now(1'b1, A_WM_CLEAR, 32'(p.id), rdata, err);
      apb_lock    = 1'b0;
      setup_edge  = apb_setup_cyc;
      accept_edge = d.accept_cycle;
      if (setup_edge != predicted)
        fail($sformatf("bench: WM_CLEAR setup phase at cycle %0d, predicted %0d", setup_edge, predicted));
    endtask

    task run_reuse();
      picture      a;
      picture      b;
      picture      c;
      picture      e;
      picture      stream;
      logic [31:0] status;
      bit          err;
      string       outcome;
      int          gap;
      int          row;
      int          held_slice;
      int          run_length = 0;
      int          longest    = 0;
      int          returned;
      longint      accept_edge;
      longint      setup_edge;
      start_block();

      // picture A, id 5, written by core 0 and read by the other tiles
      a = new_picture(5, 7, 15, 0, 0);
      table_write(a, 8'hFE, 0);
      queue_picture(a, 4, 30);
      for (int t = 1; t < NPORT; t++)
        for (int n = 0; n < 2; n++)
          void'(queue_random_fetch(t, 0, a, 8, 0));
      wait_idle(10000);

      // retire, clear, reassign: B takes A's id and lines
      check_retired(5);
      apb_write(A_WM_CLEAR, 32'd5);
      a.live = 1'b0;
      b      = new_picture(5, 7, 15, a.pitch, 1);
      b.base = a.base;
      table_write(b, 8'hFF, 1);
      for (int t = 2; t < NPORT; t++) begin
        void'(queue_fetch(t, 1, 0, 0, 2, 4, 0));
        void'(queue_fetch(t, 1, 4, 0, 1, 1, 0));
      end
      wait_edges(100);
      for (int t = 2; t < NPORT; t++)
        if (cmd_out[t].size() != 2 || ref_cur[t] != null)
          fail($sformatf("tile %0d fetch of the reused id returned before the new picture's first row-done", t));
      queue_rows(b, 3);
      void'(queue_done(1, b, 3, 1'b1));
      queue_rows(b, 6);
      void'(queue_done(1, b, 6, 1'b0));
      wait_idle(5000);

      // B's last row waits for a held acknowledgement, and a clear 4 cycles
      // after its row-done is refused with the watermark kept
      held_slice = slice_of(b.line_of(7, 0));
      slc_ack_hold[held_slice] = 1'b1;
      queue_rows(b, 7);
      void'(queue_done(1, b, 7, 1'b0));
      while (!pending_done(1))
        wait_edges(1);
      while (bus.cyc < done_pend[1].accept_cycle + 4)
        wait_edges(1);
      $display("reuse: row-done of id 5 row 7 accepted at cycle %0d, WM_CLEAR from cycle %0d", done_pend[1].accept_cycle, bus.cyc);
      clear_id(5, 1'b1);
      apb_expect(A_STATUS, 32'h0000_0020);
      void'(queue_fetch(0, 1, 0, 0, 4, 4, 0));
      wait_until_returned(0, 500);
      if (!pending_done(1))
        fail("reuse: row-done of id 5 released while its acknowledgement is held");
      slc_ack_hold[held_slice] = 1'b0;
      status = 32'h20;
      while (status[5]) begin
        apb_read(A_STATUS, status);
        if (status != 32'h0 && status != 32'h20)
          fail($sformatf("reuse: STATUS %08h, expected 00000020 or 0", status));
      end
      clear_id(5, 1'b0);
      wait_idle(3000);

      // C takes id 5 on new lines, and core 0 waits for its first row-done
      c = new_picture(5, 7, 15, 0, 3);
      table_write(c, 8'hFF, 1);
      void'(queue_fetch(0, 1, 0, 0, 1, 1, 0));
      wait_edges(100);
      if (cmd_out[0].size() != 1 || ref_cur[0] != null)
        fail("reuse: core 0 fetch of id 5 row 0 returned before the new picture's first row-done");
      queue_picture(c, 4, 30);
      wait_idle(5000);

      // clear refused while row-dones of the id circulate
      stream = new_picture(7, 4095, 7, 1, 4);
      for (int k = 1; k <= 16; k++)
        void'(queue_done(4, stream, k, 1'b0));
      wait_edges(8);
      apb_read(A_STATUS, status);
      if (status != 32'h0000_0080)
        fail($sformatf("STATUS %08h with row-dones of id 7 on the ring, expected 00000080", status));
      apb_write(A_WM_CLEAR, 32'd7, 1'b1);
      wait_idle(3000);
      apb_expect(A_STATUS, 32'h0);
      clear_id(7, 1'b0);

      // Row-done with no writes accepted k cycles after the start of a
      // WM_CLEAR setup phase. The clear reaches the register file while the
      // message waits at the port, travels the ring or is gone. A refused
      // clear leaves the row in every tile. An accepted clear whose row-done
      // was accepted first leaves no row in any tile. A row-done accepted
      // after the clear was written breaks the retire rule, so for k >= 0
      // only a refusal is checked.
      e = new_picture(8, 4095, 7, 1, 6);
      table_write(e, 8'hFF, 2);
      row = 10;
      release_now(6, e, row);
      wait_idle(3000);
      gap     = -1;
      outcome = "";
      for (int k = -4; k <= 6; k++) begin
        row += 2;
        clear_at_offset(table_pic[6][2], row, k, err, accept_edge, setup_edge);
        if (gap < 0)
          gap = done_gap[6];
        if (accept_edge - setup_edge != k)
          fail($sformatf("bench: row-done at setup + %0d, intended %0d", accept_edge - setup_edge, k));
        if (!err)
          clear_after_race(table_pic[6][2], setup_edge);
        wait_edges(6);
        for (int t = 0; t < NPORT; t++)
          void'(queue_fetch(t, 2, t, err ? row - ctrl_margin : 0, 1, 1, 0));
        for (int n = 0; n < 120 && (n < 40 || err) && returned_count() != NPORT; n++)
          wait_edges(1);
        returned = returned_count();
        if (err && returned != NPORT)
          fail($sformatf("refused clear, row-done at setup + %0d: %0d of %0d tiles without the row",
                         k, NPORT - returned, NPORT));
        if (!err && k < 0 && returned != 0)
          fail($sformatf("accepted clear, row-done at setup - %0d: %0d of %0d tiles released a fetch of row 0",
                         -k, returned, NPORT));
        if (!err && k >= 0)
          $display("reuse: accepted clear, row-done at setup + %0d: %0d of %0d tiles kept the row", k, returned, NPORT);
        if (!err)
          release_now(6, table_pic[6][2], row + 1);
        while (!traffic_idle())
          wait_edges(1);
        outcome    = {outcome, err ? "R" : "a"};
        run_length = err ? run_length + 1 : 0;
        if (run_length > longest)
          longest = run_length;
      end

      // Every clear that reaches the register file while the message is on
      // the ring, and at least 4 cycles after the row-done, is refused. The
      // message spends 8 cycles on the ring and enters it at least one cycle
      // after its row-done, so at least 5 offsets in a row are refused.
      $display("reuse: WM_CLEAR against a row-done at setup -4 to +6: %s (R refused, a accepted)", outcome);
      $display("reuse: done_ready high again %0d cycles after the row-done; clear refused at %0d offsets in a row",
               gap, longest);
      if (longest < 5)
        fail($sformatf("clear refused at only %0d offsets in a row around a travelling row-done, expected 5 or more", longest));
      wait_idle(3000);
    endtask

    // The bench follows a clear that the block accepted with a new picture
    // object for the id. In a race the row-done may reach the tiles after the
    // clear, so releases from the race's start are carried over.
    function void clear_after_race(picture old, longint race_start);
      picture fresh;
      fresh         = new_picture(old.id, old.last_row, old.last_word, old.pitch, old.writer);
      fresh.base    = old.base;
      fresh.checked = old.checked;
      old.live      = 1'b0;
      for (int t = 0; t < NPORT; t++) begin
        foreach (cmd_out[t][i])
          if (!cmd_out[t][i].started && cmd_out[t][i].pic == old)
            cmd_out[t][i].pic = fresh;
        foreach (done_q[t][i])
          if (done_q[t][i].pic == old)
            done_q[t][i].pic = fresh;
        if (done_cur[t] != null)
          if (done_cur[t].pic == old)
            done_cur[t].pic = fresh;
        if (pending_done(t))
          if (done_pend[t].pic == old)
            done_pend[t].pic = fresh;
      end
      foreach (old.rel_rows[i])
        if (old.rel_cycles[i] >= race_start)
          release_rows(fresh, old.rel_rows[i], old.rel_cycles[i]);
      for (int t = 0; t < NPORT; t++)
        for (int k = 0; k < 16; k++)
          if (table_pic[t][k] == old)
            table_pic[t][k] = fresh;
    endfunction

    // -------------------------------------------------------------------------
    // Run: apb
    // -------------------------------------------------------------------------

    task run_apb();
      logic [31:0] value;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] rdata;
      logic [11:0] addr;
      logic [11:0] unmapped[$];
      bit          err;
      picture      p;
      picture      q;
      picture      m;
      fetch_cmd    timed;
      longint      due;
      start_block();

      // reset values
      apb_expect(A_ID, ID_VALUE);
      apb_expect(A_CTRL, 32'h0000_0030);
      apb_expect(A_STATUS, 32'h0);
      apb_expect(A_BASE_LO, 32'h0);
      apb_expect(A_BASE_HI, 32'h0);
      apb_expect(A_BASE_WRITE, 32'h0);
      apb_expect(A_WM_CLEAR, 32'h0);

      // writable fields read back, other bits read as 0
      repeat (3) begin
        value = rand32();
        apb_write(A_CTRL, value);
        apb_expect(A_CTRL, value & 32'h0000_00F1);
      end
      apb_write(A_CTRL, 32'h0000_0030);
      repeat (2) begin
        low  = rand32();
        high = rand32();
        apb_write(A_BASE_LO, low);
        apb_write(A_BASE_HI, high);
        apb_expect(A_BASE_LO, low);
        apb_expect(A_BASE_HI, high & 32'h7FFF_FFFF);
      end

      // read-only registers keep their value
      apb_xfer(1'b1, A_ID, 32'hFFFF_FFFF, rdata, err);
      apb_expect(A_ID, ID_VALUE);
      apb_xfer(1'b1, A_STATUS, 32'hFFFF_FFFF, rdata, err);
      apb_expect(A_STATUS, 32'h0);

      // unmapped addresses end with pslverr, read 0 and change nothing
      low  = 32'h1234_5678;
      high = 32'h0765_4321;
      apb_write(A_BASE_LO, low);
      apb_write(A_BASE_HI, high);
      unmapped = '{12'h00C, 12'h01C, 12'h024, 12'h040, 12'h800, 12'hFFC};
      repeat (2) begin
        addr = 12'(rand32()) & 12'hFFC;
        if (addr > 12'h020)
          unmapped.push_back(addr);
      end
      foreach (unmapped[i]) begin
        apb_expect(unmapped[i], 32'h0, 1'b1);
        apb_write(unmapped[i], rand32(), 1'b1);
      end
      apb_expect(A_ID, ID_VALUE);
      apb_expect(A_CTRL, 32'h0000_0030);
      apb_expect(A_BASE_LO, low);
      apb_expect(A_BASE_HI, high);

      // a base table write applies to the named tile only
      p = new_picture(1, 15, 31, 0, -1);
      q = new_picture(2, 15, 31, 0, -1);
      table_write(q, 8'hFF, 3);
      table_write(p, 8'b0000_0100, 3);
      release_now(0, p, 15);
      release_now(1, q, 15);
      wait_idle(2000);
      for (int t = 0; t < NPORT; t++)
        void'(queue_fetch(t, 3, t, t, 4, 4, 0));
      wait_idle(3000);

      // the entry is in use from the 8th cycle after the write completes
      apb_write(A_BASE_WRITE, {25'h0, 3'd5, 4'd3});
      table_pic[5][3] = p;
      due   = apb_done_cyc + 8;
      timed = queue_fetch(5, 3, 0, 0, 8, 4, due);
      void'(queue_fetch(4, 3, 0, 0, 8, 4, due));
      wait_idle(3000);
      if (timed.accept_cycle != due)
        fail($sformatf("timed fetch accepted at cycle %0d, not at the 8th cycle %0d", timed.accept_cycle, due));

      // margin: the target row is the bottom row plus the margin, clamped
      ctrl_write(1'b0, 0);
      m = new_picture(4, 40, 7, 0, 3);
      table_write(m, 8'hFF, 4);
      release_now(3, m, 5);
      wait_idle(2000);
      void'(queue_fetch(0, 4, 0, 5, 1, 1, 0));
      wait_idle(2000);
      ctrl_write(1'b0, 2);
      void'(queue_fetch(0, 4, 0, 4, 1, 1, 0));
      wait_edges(100);
      if (cmd_out[0].size() != 1)
        fail("fetch with margin 2 returned before its target row");
      release_now(3, m, 6);
      wait_idle(2000);
      ctrl_write(1'b0, 15);
      void'(queue_fetch(1, 4, 0, 30, 1, 1, 0));
      release_now(3, m, 39);
      wait_edges(100);
      if (cmd_out[1].size() != 1)
        fail("fetch with margin 15 returned before the last row");
      release_now(3, m, 40);
      wait_idle(2000);
      ctrl_write(1'b0, 3);

      // a clear at idle is accepted, and fetches on the id wait again
      apb_expect(A_STATUS, 32'h0);
      clear_id(4, 1'b0);
      void'(queue_fetch(2, 4, 0, 0, 1, 1, 0));
      wait_edges(100);
      if (cmd_out[2].size() != 1)
        fail("fetch on a cleared id returned before a new row-done");
      release_now(3, table_pic[2][4], 3);
      wait_idle(2000);
      void'(queue_fetch(2, 3, 0, 0, 1, 1, 0));
      wait_idle(2000);

      // every slot of every tile, each picture id with fetches waiting
      sweep_tables();
    endtask

    // -------------------------------------------------------------------------
    // Base table sweep
    // -------------------------------------------------------------------------

    function picture sweep_picture(int id, logic [27:0] base, int pitch, int last_row, int last_word);
      picture p;
      p           = new(pics.size());
      p.id        = id;
      p.base      = base;
      p.pitch     = pitch;
      p.last_row  = last_row;
      p.last_word = last_word;
      p.writer    = id % NPORT;
      p.live      = 1'b1;
      return p;
    endfunction

    // spans of two pictures on the circle of 2^28 lines
    function bit spans_overlap(picture a, picture b);
      logic [27:0] a_to_b;
      logic [27:0] b_to_a;
      a_to_b = b.base - a.base;
      b_to_a = a.base - b.base;
      return int'(a_to_b) < a.span() || int'(b_to_a) < b.span();
    endfunction

    // block over the last two rows and columns of the slot's picture
    function void queue_edge_fetch(int t, int slot);
      picture p;
      int     x;
      int     y;
      p = table_pic[t][slot];
      x = p.last_word - 1 - t % 2;
      y = p.last_row - 1;
      void'(queue_fetch(t, slot, (x < 0) ? 0 : x, (y < 0) ? 0 : y, 3, 2 + t % 2, 0));
    endfunction

    // Every id is retired and cleared, the 16 slots of every tile are written
    // in the given order, and each tile queues one fetch per slot over the
    // last rows and columns. The fetches must wait with the ring idle, until
    // the row-done of their own id.
    task sweep_pass(picture entries[16], bit descending);
      int          slot;
      int          order[16];
      int          swap;
      int          other;
      logic [62:0] entry;
      wait_idle(5000);
      for (int id = 0; id < 16; id++) begin
        check_retired(id);
        apb_write(A_WM_CLEAR, 32'(id));
      end
      foreach (pics[i])
        pics[i].live = 1'b0;

      for (int n = 0; n < 16; n++) begin
        slot  = descending ? 15 - n : n;
        entry = entries[slot].entry();
        entries[slot].live = 1'b1;
        pics.push_back(entries[slot]);
        apb_write(A_BASE_LO, entry[31:0]);
        apb_write(A_BASE_HI, {1'b0, entry[62:32]});
        for (int t = 0; t < NPORT; t++) begin
          apb_write(A_BASE_WRITE, {25'h0, 3'(t), 4'(slot)});
          table_pic[t][slot] = entries[slot];
        end
      end
      wait_edges(9);

      // each tile starts at its own slot, so over the tiles and both passes
      // every queue place waits on every id
      for (int t = 0; t < NPORT; t++)
        for (int k = 0; k < 16; k++)
          queue_edge_fetch(t, (k + 2 * t) % 16);
      wait_edges(60);
      for (int t = 0; t < NPORT; t++)
        if (cmd_out[t].size() != FQ_DEPTH)
          fail($sformatf("table sweep: tile %0d holds %0d waiting fetches, expected %0d", t, cmd_out[t].size(), FQ_DEPTH));

      for (int i = 0; i < 16; i++)
        order[i] = i;
      for (int i = 15; i > 0; i--) begin
        other        = urand(0, i);
        swap         = order[i];
        order[i]     = order[other];
        order[other] = swap;
      end
      foreach (order[i])
        foreach (entries[k])
          if (entries[k].id == order[i])
            release_now(entries[k].writer, entries[k], 4095);
      wait_idle(8000);
    endtask

    // Two passes with complementary entries, so that every bit of every
    // field takes both values in every slot. The second pass writes the
    // slots in the opposite order.
    task sweep_tables();
      picture first[16];
      picture second[16];
      bit     clash;
      for (int slot = 0; slot < 16; slot++) begin
        do begin
          first[slot]  = sweep_picture(slot, 28'(rand32()), urand(0, 255), urand(0, 4095), urand(0, 2047));
          second[slot] = sweep_picture(15 - slot, ~first[slot].base, 255 - first[slot].pitch,
                                       4095 - first[slot].last_row, 2047 - first[slot].last_word);
          clash = 1'b0;
          for (int k = 0; k < slot; k++)
            if (spans_overlap(first[k], first[slot]) || spans_overlap(second[k], second[slot]))
              clash = 1'b1;
        end while (clash);
      end
      sweep_pass(first, 1'b0);
      sweep_pass(second, 1'b1);
      sweep_reuse();
    endtask

    // The id of each core's last row-done is cleared, and the fetch of that
    // id in the core's own tile must wait with the ring idle. The previous
    // core on the ring order of indices then writes the id's next picture,
    // so the ids move one core on at every step. After 8 steps the cores
    // take the 8 ids that they have not held yet.
    task sweep_reuse();
      int     held[NPORT];
      int     moved[NPORT];
      bit     used[16];
      int     next;
      int     slot;
      picture p;
      wait_idle(5000);
      for (int id = 0; id < 16; id++)
        used[id] = 1'b0;
      for (int t = 0; t < NPORT; t++) begin
        held[t]       = done_pend[t].pic.id;
        used[held[t]] = 1'b1;
      end

      for (int step = 0; step < 16; step++) begin
        if (step == 8) begin
          next = 0;
          for (int t = 0; t < NPORT; t++) begin
            while (used[next])
              next++;
            held[t] = next++;
            clear_id(held[t], 1'b0);
            p        = table_pic[t][15 - held[t]];
            p.writer = t;
            release_now(t, p, 4095);
          end
          wait_idle(3000);
        end

        for (int t = 0; t < NPORT; t++) begin
          clear_id(held[t], 1'b0);
          slot = 15 - held[t];
          table_pic[t][slot].writer = (t + NPORT - 1) % NPORT;
          queue_edge_fetch(t, slot);
        end
        wait_edges(40);
        for (int t = 0; t < NPORT; t++)
          if (cmd_out[t].size() != 1 || ref_cur[t] != null)
            fail($sformatf("id reuse: tile %0d fetch of id %0d did not wait after the clear", t, held[t]));
        for (int t = 0; t < NPORT; t++) begin
          slot = 15 - held[t];
          release_now(table_pic[t][slot].writer, table_pic[t][slot], 4095);
          moved[(t + NPORT - 1) % NPORT] = held[t];
        end
        wait_idle(3000);
        held = moved;
      end
    endtask

    // -------------------------------------------------------------------------
    // Run: resets
    // -------------------------------------------------------------------------

    logic [31:0] staged_lo    = 32'h0;
    int          presetn_case = -1;

    task traffic_round(bit wait_done, output int writer);
      picture p;
      longint when;
      p = new_picture(fresh_id, urand(5, 9), urand(7, 15), 0, urand(0, NPORT - 1));
      writer = p.writer;
      fresh_id++;
      table_write(p, 8'hFF, 1);
      queue_picture(p, 4, 30);
      for (int t = 0; t < NPORT; t++) begin
        when = bus.cyc;
        for (int n = 0; n < 3; n++) begin
          when = when + urand(0, 60);
          void'(queue_random_fetch(t, 1, p, 8, when));
        end
      end
      if (wait_done)
        wait_idle(20000);
    endtask

    function bit reads_at_every_slice();
      bit found;
      for (int s = 0; s < NSLICE; s++) begin
        found = 1'b0;
        foreach (spend[s][i])
          if (!spend[s][i].is_ack)
            found = 1'b1;
        foreach (sbuf_flit[s][i])
          if (sbuf_flit[s][i][79:78] == K_READ)
            found = 1'b1;
        if (!found)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit all_ref_valid();
      for (int t = 0; t < NPORT; t++)
        if (!bus.ref_valid[t])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit bursts_at_every_slice();
      bit found;
      for (int s = 0; s < NSLICE; s++) begin
        found = 1'b0;
        foreach (spend[s][i])
          if (spend[s][i].is_ack)
            found = 1'b1;
        if (!found)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // shown in the first cycle after rst_n ends, through the zero entries
    function void first_cycle_traffic();
      for (int t = 0; t < NPORT; t++)
        void'(queue_fetch(t, 0, 0, 0, 1, 1, 0));
      queue_burst(0, 28'h000_0055, 0, 1, 1'b1, 1'b0);
      void'(queue_done(0, zero_pic, 0, 1'b0));
    endfunction

    task reset_with_first_cycle(int length);
      for (int s = 0; s < NSLICE; s++)
        slc_skew[s] = urand(0, 4);
      enter_core_reset();
      first_cycle_traffic();
      wait_edges(length - 1);
      bus.rst_n_d = 1'b1;
      apply_inputs();
    endtask

    task presetn_in_transfer(int k, logic [31:0] new_value);
      logic [31:0] value;
      bit          err;
      bit          done;
      apb_read(A_BASE_LO, staged_lo);
      presetn_case = k;
      while (apb_lock)
        @(posedge bus.pclk);
      apb_lock = 1'b1;
      @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      bus.apb_psel_d    = 1'b1;
      bus.apb_penable_d = 1'b0;
      bus.apb_pwrite_d  = 1'b1;
      bus.apb_paddr_d   = A_BASE_LO;
      bus.apb_pwdata_d  = new_value;
      apply_inputs();
      done        = 1'b0;
      for (int cycle = 0; cycle < k; cycle++) begin
        @(negedge bus.pclk);
        if (bus.apb_psel_d && bus.apb_penable_d && bus.apb_pready)
          done = 1'b1;
        @(posedge bus.pclk);
        #(APB_DRIVE_NS);
        if (done) begin
          bus.apb_psel_d    = 1'b0;
          bus.apb_penable_d = 1'b0;
          apply_inputs();
        end else begin
          bus.apb_penable_d = 1'b1;
          apply_inputs();
        end
      end

      // presetn within pclk cycle k of the transfer, then an access in the
      // first pclk cycle after it ends
      #(0.5);
      bus.presetn_d     = 1'b0;
      bus.apb_psel_d    = 1'b0;
      bus.apb_penable_d = 1'b0;
      apply_inputs();
      repeat (4) @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      bus.presetn_d = 1'b1;
      apply_inputs();
      apb_xfer_now(1'b0, A_BASE_LO, 32'h0, value, err);
      apb_lock = 1'b0;
      if (err)
        fail($sformatf("first APB access after presetn in cycle %0d ended with pslverr", k));
      if (value != staged_lo && value != new_value)
        fail($sformatf("BASE_LO reads %08h after presetn in cycle %0d of its write, expected %08h or %08h",
                       value, k, staged_lo, new_value));
      apb_expect(A_BASE_LO, value);
      staged_lo = value;
    endtask

    task rst_during_apb(int offset);
      logic [31:0] rdata;
      logic [31:0] value;
      bit          err;
      int          cycles;
      fork
        begin
          apb_xfer(1'b1, A_CTRL, 32'h0000_0050, rdata, err);
          cycles = apb_cycles;
        end
        begin
          wait_edges(offset);
          for (int s = 0; s < NSLICE; s++)
            slc_skew[s] = urand(0, 4);
          core_reset(16);
        end
      join
      wait_edges(24);
      apb_read(A_CTRL, value);
      if (cycles > APB_MAX_CYCLES)
        fail($sformatf("APB write meeting a core reset at offset %0d took %0d pclk cycles", offset, cycles));
      if (value != 32'h30)
        fail($sformatf("CTRL reads %08h after a core reset at offset %0d of its write (pslverr %0d)", value, offset, err));
      if (value != 32'h30)
        apb_write(A_CTRL, 32'h0000_0030);
    endtask

    task run_resets();
      picture      scratch;
      picture      stream;
      int          writer;
      logic [27:0] line;
      logic [31:0] rdata;
      logic [31:0] value;
      bit          err;
      bit          first_err;
      int          length;
      longint      start;
      noise_in_reset = 1'b1;

      // random start state, both resets at their minimum lengths
      for (int s = 0; s < NSLICE; s++)
        slc_skew[s] = urand(0, 4);
      wait_edges(2);
      fork
        apb_reset(4);
      join_none
      first_cycle_traffic();
      wait_edges(14);
      bus.rst_n_d = 1'b1;
      apply_inputs();
      wait_idle(3000);
      zero_pic.live = 1'b0;

      // rst_n alone in mid-traffic, with reads and unacknowledged bursts at
      // every slice and row-dones on the ring
      for (int s = 0; s < NSLICE; s++) begin
        slc_lat_min[s] = 10;
        slc_lat_max[s] = 12;
      end
      traffic_round(1'b0, writer);
      start  = bus.cyc;
      while (!reads_at_every_slice()) begin
        wait_edges(1);
        if (bus.cyc - start > 5000) begin
          fail("no cycle with reads outstanding at every slice");
          break;
        end
      end
      for (int s = 0; s < NSLICE; s++)
        slc_ack_hold[s] = 1'b1;
      scratch = new_picture(13, 63, 63, 0, -1);
      for (int s = 0; s < NSLICE; s++) begin
        line = scratch.line_of(s, 0);
        while (slice_of(line) != s)
          line++;
        queue_burst((writer + 2 + s % 7) % NPORT, line, 0, 4, 1'b0, 1'b0);
      end
      stream = new_picture(12, 4095, 7, 1, (writer + 1) % NPORT);
      for (int k = 0; k < 40; k++)
        void'(queue_done(stream.writer, stream, k, 1'b0));
      start = bus.cyc;
      while (!bursts_at_every_slice()) begin
        wait_edges(1);
        if (bus.cyc - start > 200) begin
          fail("no cycle with bursts outstanding at every slice");
          break;
        end
      end
      $display("resets: rst_n at cycle %0d with reads at %0s slice, bursts at every slice, %0d row-dones of id 12 accepted",
               bus.cyc, reads_at_every_slice() ? "every" : "some", 40 - done_q[stream.writer].size());
      for (int s = 0; s < NSLICE; s++)
        slc_ack_hold[s] = 1'b0;
      reset_with_first_cycle(16);
      wait_idle(3000);
      zero_pic.live = 1'b0;

      // every watermark is invalid after the reset
      stream = new_picture(12, 63, 7, 0, stream.writer);
      table_write(stream, 8'hFF, 2);
      for (int t = 0; t < NPORT; t++)
        void'(queue_fetch(t, 2, t, 0, 1, 1, 0));
      wait_edges(60);
      if (returned_count() != 0)
        fail($sformatf("%0d tiles released a fetch of id 12 after rst_n without a new row-done", returned_count()));
      release_now(stream.writer, stream, 3);
      wait_idle(3000);

      // rst_n while every core holds a reference word and keeps ref_ready
      // low, through the reset and after it
      noise_in_reset = 1'b0;
      for (int t = 0; t < NPORT; t++) begin
        ref_ready_pct[t] = 0;
        void'(queue_fetch(t, 2, 0, 0, 8, 1, 0));
      end
      start = bus.cyc;
      while (!all_ref_valid()) begin
        wait_edges(1);
        if (bus.cyc - start > 500) begin
          fail("no cycle with a reference word waiting at every core");
          break;
        end
      end
      core_reset(16);
      wait_edges(40);
      for (int t = 0; t < NPORT; t++)
        ref_ready_pct[t] = 100;
      noise_in_reset = 1'b1;
      zero_pic.live  = 1'b0;
      for (int s = 0; s < NSLICE; s++) begin
        slc_lat_min[s] = 4;
        slc_lat_max[s] = 12;
      end
      traffic_round(1'b1, writer);

      // presetn alone in each pclk cycle of an APB write, with core traffic
      apb_write(A_BASE_LO, 32'h0);
      staged_lo = 32'h0;
      length    = apb_cycles;
      $display("resets: an APB write takes %0d pclk cycles", length);
      traffic_round(1'b0, writer);
      for (int k = 0; k <= length + 1; k++)
        presetn_in_transfer(k, 32'hA5A5_0000 + 32'(k));
      wait_idle(20000);

      // rst_n alone in each clk cycle of an APB write
      for (int offset = 2; offset <= length * 5 + 1; offset++)
        rst_during_apb(offset);
      zero_pic.live = 1'b0;

      // APB accesses during a long rst_n end in their 3rd cycle with pslverr
      bus.rst_n_d = 1'b0;
      apply_inputs();
      start = bus.cyc;
      repeat (4) @(posedge bus.pclk);
      apb_xfer(1'b0, A_CTRL, 32'h0, rdata, err);
      if (!err || apb_cycles != 3 || rdata != 32'h0)
        fail($sformatf("APB read during rst_n: pslverr %0d, prdata %08h, %0d pclk cycles", err, rdata, apb_cycles));
      apb_xfer(1'b1, A_CTRL, 32'h0000_0051, rdata, err);
      if (!err || apb_cycles != 3)
        fail($sformatf("APB write during rst_n: pslverr %0d after %0d pclk cycles", err, apb_cycles));
      wait_edges(1);
      while (bus.cyc - start < 16)
        wait_edges(1);
      bus.rst_n_d = 1'b1;
      apply_inputs();
      wait_edges(40);
      apb_expect(A_CTRL, 32'h0000_0030);
      zero_pic.live = 1'b0;

      // both resets together, then an access in the first cycle after each
      bus.presetn_d = 1'b0;
      apply_inputs();
      enter_core_reset();
      first_cycle_traffic();
      fork
        begin
          wait_edges(15);
          bus.rst_n_d = 1'b1;
          apply_inputs();
        end
        begin
          repeat (4) @(posedge bus.pclk);
          #(APB_DRIVE_NS);
          bus.presetn_d  = 1'b1;
          apply_inputs();
          apb_lock = 1'b1;
          apb_xfer_now(1'b1, A_BASE_LO, 32'hC0DE_0001, rdata, first_err);
          apb_lock = 1'b0;
        end
      join
      wait_edges(40);
      apb_read(A_BASE_LO, value);
      if (value != (first_err ? 32'h0 : 32'hC0DE_0001))
        fail($sformatf("BASE_LO %08h after the first access following both resets (pslverr %0d)", value, first_err));
      wait_idle(3000);
      zero_pic.live = 1'b0;

      // an APB access in the first pclk cycle after rst_n alone ends
      reset_with_first_cycle(16);
      @(posedge bus.pclk);
      #(APB_DRIVE_NS);
      apb_lock = 1'b1;
      apb_xfer_now(1'b1, A_BASE_LO, 32'hC0DE_0002, rdata, first_err);
      apb_lock = 1'b0;
      if (first_err && apb_cycles != 3)
        fail($sformatf("refused APB access after rst_n took %0d pclk cycles", apb_cycles));
      wait_edges(40);
      apb_read(A_BASE_LO, value);
      if (value != (first_err ? 32'h0 : 32'hC0DE_0002))
        fail($sformatf("BASE_LO %08h after the first access following rst_n (pslverr %0d)", value, first_err));
      wait_idle(3000);
      zero_pic.live = 1'b0;

      // traffic after every reset, data checked
      traffic_round(1'b1, writer);
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    task main();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "smoke";
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("max_cycles=%d", max_cycles));
      trace = $test$plusargs("trace");
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      repeat (4)
        void'(rand32());

      for (int t = 0; t < NPORT; t++) begin
        cmd_seq[t]         = 0;
        next_cmd_id[t]     = 0;
        wr_seq[t]          = 0;
        wr_acc_seq[t]      = 0;
        last_addr_seq[t]   = 0;
        bursts_max[t]      = 0;
        reads_arrived[t]   = 0;
        words_taken[t]     = 0;
        cmds_done[t]       = 0;
        first_read_edge[t] = -1;
        last_rsp_edge[t]   = -1;
        last_ack_edge[t]   = -1;
        seen_epoch[t]      = -1;
        ref_edge_probe[t]  = -1;
        bus.cmd_valid_d[t]       = 1'b0;
        bus.cmd_data_d[t]        = '0;
        bus.done_valid_d[t]      = 1'b0;
        bus.done_data_d[t]       = '0;
        bus.wr_valid_d[t]        = 1'b0;
        bus.wr_data_d[t]         = '0;
        bus.ref_ready_d[t]       = 1'b0;
        apply_inputs();
        for (int k = 0; k < 3; k++)
          ready_seen[t][k] = 1'b0;
      end
      for (int s = 0; s < NSLICE; s++) begin
        bus.fwd_credit_d[s] = 1'b0;
        bus.rsp_valid_d[s]  = 1'b0;
        bus.rsp_data_d[s]   = '0;
        apply_inputs();
      end
      set_defaults();
      reset_models();
      clear_stats();

      $display("run %s, seed %0d, clk %.3f ns, pclk phase %.3f ns", test_name, seed, period_ns, bus.pclk_phase_ns);
      fork
        run_engine();
        run_apb_monitor();
      join_none

      case (test_name)
        "smoke":      run_smoke();
        "random":     run_random();
        "throughput": run_throughput();
        "virus":      run_virus();
        "limits":     run_limits();
        "reuse":      run_reuse();
        "resets":     run_resets();
        "apb":        run_apb();
        "ring":       run_ring();
        "latency":    run_latency();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      $display("run %s finished at cycle %0d", test_name, bus.cyc);
      finish_run();
    endtask

  endclass

endpackage
