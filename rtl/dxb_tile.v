// ============================================================================
// dxb_tile.v : port tile, edge registers and forward select
// ============================================================================

module dxb_tile #(
  parameter ROB_DEPTH = 28
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   port_id,

  // core fetch, bits 63:42 reserved and not registered
  input  wire         core_cmd_valid,
  output wire         core_cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  core_cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // core row-done
  input  wire         core_done_valid,
  output wire         core_done_ready,
  input  wire [15:0]  core_done_data,

  // core write
  input  wire         core_wr_valid,
  output wire         core_wr_ready,
  input  wire [79:0]  core_wr_data,

  // core reference
  output wire         core_ref_valid,
  input  wire         core_ref_ready,
  output wire [71:0]  core_ref_data,

  // crossbar
  output wire         xb_fwd_valid,
  output wire [2:0]   xb_fwd_dest,
  output wire [79:0]  xb_fwd_flit,
  input  wire [1:0]   xb_fwd_credit,
  input  wire         xb_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [71:0]  xb_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ring
  input  wire         ring_in_valid,
  input  wire [2:0]   ring_in_src,
  input  wire [3:0]   ring_in_pic,
  input  wire [11:0]  ring_in_row,
  output wire         ring_out_valid,
  output wire [2:0]   ring_out_src,
  output wire [3:0]   ring_out_pic,
  output wire [11:0]  ring_out_row,
  output wire [15:0]  done_hold,

  // configuration
  input  wire         cfg_valid,
  input  wire [1:0]   cfg_op,
  input  wire [2:0]   cfg_port,
  input  wire [3:0]   cfg_index,
  input  wire [62:0]  cfg_data,
  input  wire         cfg_cg_open,
  input  wire [3:0]   cfg_margin,

  // test, chains stitched in the flow
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]   scan_out
);

  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Reset and static inputs
  // --------------------------------------------------------------------------

  reg       reset_n;
  reg [2:0] port;

  always @(posedge clk) begin
    reset_n <= rst_n;
    port    <= port_id;
  end

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------

  reg        cfg_valid_q;
  reg        cg_open;
  reg  [3:0] margin;
  wire [71:0] cfg_q;
  wire [1:0]  cfg_op_q;
  wire [2:0]  cfg_port_q;
  wire [3:0]  cfg_index_q;
  wire [62:0] cfg_data_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
      cg_open     <= 1'b0;
      margin      <= 4'd0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cg_open     <= cfg_cg_open;
      margin      <= cfg_margin;
    end
  end

  dxb_gated_register #(.WIDTH(72)) u_cfg (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .d           ({cfg_op, cfg_port, cfg_index, cfg_data}),
    .q           (cfg_q)
  );

  assign cfg_data_q  = cfg_q[62:0];
  assign cfg_index_q = cfg_q[66:63];
  assign cfg_port_q  = cfg_q[69:67];
  assign cfg_op_q    = cfg_q[71:70];

  wire table_write;
  wire wm_clear;

  assign table_write = cfg_valid_q & (cfg_op_q == 2'd0) & (cfg_port_q == port);
  assign wm_clear    = cfg_valid_q & (cfg_op_q == 2'd1);

  // --------------------------------------------------------------------------
  // Response edge register
  // --------------------------------------------------------------------------

  reg         rsp_valid_q;
  wire [4:0]  rsp_tag_q;
  wire [63:0] rsp_data_q;
  wire        ack_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= xb_rsp_valid;
    end
  end

  dxb_gated_register #(.WIDTH(5)) u_rsp_tag (
    .clk         (clk),
    .enable      (xb_rsp_valid),
    .test_enable (scan_en),
    .d           (xb_rsp_data[68:64]),
    .q           (rsp_tag_q)
  );

  dxb_gated_register #(.WIDTH(64)) u_rsp_data (
    .clk         (clk),
    .enable      (xb_rsp_valid | cg_open),
    .test_enable (scan_en),
    .d           (xb_rsp_data[63:0]),
    .q           (rsp_data_q)
  );

  assign ack_valid = rsp_valid_q & (rsp_tag_q[4:1] == 4'b1111);

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  wire [3:0]   lookup_slot;
  wire [3:0]   lookup_pic;
  wire [11:0]  lookup_last_row;
  wire [15:0]  wm_valid;
  wire [191:0] wm_row;
  wire         issue_valid;
  wire         issue_ready;
  wire [3:0]   issue_slot;
  wire [10:0]  issue_x;
  wire [11:0]  issue_y;
  wire [2:0]   issue_width_m1;
  wire [5:0]   issue_height_m1;
  wire [5:0]   issue_cmd_id;
  wire [11:0]  issue_last_row;
  wire         read_valid;
  wire         read_grant;
  wire [27:0]  read_line;
  wire [2:0]   read_word;
  wire [2:0]   read_slice;
  wire [5:0]   read_cmd_id;
  wire         read_first;
  wire         read_last;
  wire [4:0]   read_tag;
  wire         tag_free;
  wire         write_valid;
  wire         write_grant;
  wire [79:0]  write_flit;
  wire [2:0]   write_dest;
  wire         done_accept;
  wire         current_epoch;
  wire [1:0]   epoch_idle;

  dxb_fq u_fq (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .margin          (margin),
    .core_cmd_valid  (core_cmd_valid),
    .core_cmd_ready  (core_cmd_ready),
    .core_cmd_data   (core_cmd_data[41:0]),
    .table_slot      (lookup_slot),
    .table_pic       (lookup_pic),
    .table_last_row  (lookup_last_row),
    .wm_valid        (wm_valid),
    .wm_row          (wm_row),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_slot      (issue_slot),
    .issue_x         (issue_x),
    .issue_y         (issue_y),
    .issue_width_m1  (issue_width_m1),
    .issue_height_m1 (issue_height_m1),
    .issue_cmd_id    (issue_cmd_id),
    .issue_last_row  (issue_last_row)
  );

  dxb_agen u_agen (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cg_open         (cg_open),
    .table_write     (table_write),
    .table_index     (cfg_index_q),
    .table_data      (cfg_data_q),
    .lookup_slot     (lookup_slot),
    .lookup_pic      (lookup_pic),
    .lookup_last_row (lookup_last_row),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_slot      (issue_slot),
    .issue_x         (issue_x),
    .issue_y         (issue_y),
    .issue_width_m1  (issue_width_m1),
    .issue_height_m1 (issue_height_m1),
    .issue_cmd_id    (issue_cmd_id),
    .issue_last_row  (issue_last_row),
    .flit_valid      (read_valid),
    .flit_grant      (read_grant),
    .flit_line       (read_line),
    .flit_word       (read_word),
    .flit_slice      (read_slice),
    .flit_cmd_id     (read_cmd_id),
    .flit_first      (read_first),
    .flit_last       (read_last)
  );

  dxb_rob #(.ROB_DEPTH(ROB_DEPTH)) u_rob (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cg_open        (cg_open),
    .alloc          (read_grant),
    .alloc_cmd_id   (read_cmd_id),
    .alloc_first    (read_first),
    .alloc_last     (read_last),
    .alloc_tag      (read_tag),
    .alloc_free     (tag_free),
    .rsp_valid      (rsp_valid_q),
    .rsp_tag        (rsp_tag_q),
    .rsp_data       (rsp_data_q),
    .core_ref_valid (core_ref_valid),
    .core_ref_ready (core_ref_ready),
    .core_ref_data  (core_ref_data)
  );

  dxb_wbuf u_wbuf (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cg_open       (cg_open),
    .port_id       (port),
    .core_wr_valid (core_wr_valid),
    .core_wr_ready (core_wr_ready),
    .core_wr_data  (core_wr_data),
    .done_accept   (done_accept),
    .current_epoch (current_epoch),
    .ack_valid     (ack_valid),
    .ack_epoch     (rsp_tag_q[0]),
    .epoch_idle    (epoch_idle),
    .flit_valid    (write_valid),
    .flit_grant    (write_grant),
    .flit_data     (write_flit),
    .flit_dest     (write_dest)
  );

  dxb_ring u_ring (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .port_id         (port),
    .core_done_valid (core_done_valid),
    .core_done_ready (core_done_ready),
    .core_done_data  (core_done_data),
    .done_accept     (done_accept),
    .current_epoch   (current_epoch),
    .epoch_idle      (epoch_idle),
    .ring_in_valid   (ring_in_valid),
    .ring_in_src     (ring_in_src),
    .ring_in_pic     (ring_in_pic),
    .ring_in_row     (ring_in_row),
    .ring_out_valid  (ring_out_valid),
    .ring_out_src    (ring_out_src),
    .ring_out_pic    (ring_out_pic),
    .ring_out_row    (ring_out_row),
    .done_hold       (done_hold),
    .wm_clear        (wm_clear),
    .wm_clear_pic    (cfg_index_q),
    .wm_valid        (wm_valid),
    .wm_row          (wm_row)
  );

  // --------------------------------------------------------------------------
  // Forward credits
  // --------------------------------------------------------------------------

  // Credits registered at the edge may be spent in the same cycle, which
  // keeps the credit loop to the top's input buffer one cycle shorter.

  reg  [1:0] credit_in;
  reg  [3:0] credits;
  wire       send;

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 2'd0;
      credits   <= 4'd0;
    end else begin
      credit_in <= xb_fwd_credit;
      credits   <= credits + {2'd0, credit_in} - {3'd0, send};
    end
  end

  // --------------------------------------------------------------------------
  // Forward select
  // --------------------------------------------------------------------------

  // Round robin between the read and write streams. A read also needs a
  // free reorder tag.
  reg         prefer_write;
  reg         fwd_valid_q;
  wire        read_ready;
  wire        pick_write;
  wire [79:0] read_flit;
  wire [79:0] fwd_flit_next;
  wire [2:0]  fwd_dest_next;
  wire [18:0] fwd_ctl;
  wire [63:0] fwd_payload;

  assign read_ready  = read_valid & tag_free;
  assign pick_write  = write_valid & (prefer_write | ~read_ready);
  assign send        = ((credits != 4'd0) | (credit_in != 2'd0)) & (read_ready | write_valid);
  assign write_grant = send & pick_write;
  assign read_grant  = send & ~pick_write;

  always @(posedge clk) begin
    if (!reset_n) begin
      prefer_write <= 1'b0;
      fwd_valid_q  <= 1'b0;
    end else begin
      if (send) begin
        prefer_write <= ~pick_write;
      end
      fwd_valid_q <= send;
    end
  end

  assign read_flit     = {2'd0, port, read_tag, 3'd0, read_word, 36'd0, read_line};
  assign fwd_flit_next = pick_write ? write_flit : read_flit;
  assign fwd_dest_next = pick_write ? write_dest : read_slice;

  dxb_gated_register #(.WIDTH(19)) u_fwd_ctl (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .d           ({fwd_dest_next, fwd_flit_next[79:64]}),
    .q           (fwd_ctl)
  );

  dxb_gated_register #(.WIDTH(64)) u_fwd_payload (
    .clk         (clk),
    .enable      (send | cg_open),
    .test_enable (scan_en),
    .d           (fwd_flit_next[63:0]),
    .q           (fwd_payload)
  );

  assign xb_fwd_valid = fwd_valid_q;
  assign xb_fwd_dest  = fwd_ctl[18:16];
  assign xb_fwd_flit  = {fwd_ctl[15:0], fwd_payload};

endmodule
