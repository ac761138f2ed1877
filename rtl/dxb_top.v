// ============================================================================
// dxb_top.v : crossbar strip, ring wiring and register file
// ============================================================================

module dxb_top (
  input  wire        core0_cmd_valid,
  output wire        core0_cmd_ready,
  input  wire [63:0] core0_cmd_data,
  input  wire        core0_done_valid,
  output wire        core0_done_ready,
  input  wire [15:0] core0_done_data,
  input  wire        core0_wr_valid,
  output wire        core0_wr_ready,
  input  wire [79:0] core0_wr_data,
  output wire        core0_ref_valid,
  input  wire        core0_ref_ready,
  output wire [71:0] core0_ref_data,
  input  wire        core1_cmd_valid,
  output wire        core1_cmd_ready,
  input  wire [63:0] core1_cmd_data,
  input  wire        core1_done_valid,
  output wire        core1_done_ready,
  input  wire [15:0] core1_done_data,
  input  wire        core1_wr_valid,
  output wire        core1_wr_ready,
  input  wire [79:0] core1_wr_data,
  output wire        core1_ref_valid,
  input  wire        core1_ref_ready,
  output wire [71:0] core1_ref_data,
  input  wire        core2_cmd_valid,
  output wire        core2_cmd_ready,
  input  wire [63:0] core2_cmd_data,
  input  wire        core2_done_valid,
  output wire        core2_done_ready,
  input  wire [15:0] core2_done_data,
  input  wire        core2_wr_valid,
  output wire        core2_wr_ready,
  input  wire [79:0] core2_wr_data,
  output wire        core2_ref_valid,
  input  wire        core2_ref_ready,
  output wire [71:0] core2_ref_data,
  input  wire        core3_cmd_valid,
  output wire        core3_cmd_ready,
  input  wire [63:0] core3_cmd_data,
  input  wire        core3_done_valid,
  output wire        core3_done_ready,
  input  wire [15:0] core3_done_data,
  input  wire        core3_wr_valid,
  output wire        core3_wr_ready,
  input  wire [79:0] core3_wr_data,
  output wire        core3_ref_valid,
  input  wire        core3_ref_ready,
  output wire [71:0] core3_ref_data,
  input  wire        core4_cmd_valid,
  output wire        core4_cmd_ready,
  input  wire [63:0] core4_cmd_data,
  input  wire        core4_done_valid,
  output wire        core4_done_ready,
  input  wire [15:0] core4_done_data,
  input  wire        core4_wr_valid,
  output wire        core4_wr_ready,
  input  wire [79:0] core4_wr_data,
  output wire        core4_ref_valid,
  input  wire        core4_ref_ready,
  output wire [71:0] core4_ref_data,
  input  wire        core5_cmd_valid,
  output wire        core5_cmd_ready,
  input  wire [63:0] core5_cmd_data,
  input  wire        core5_done_valid,
  output wire        core5_done_ready,
  input  wire [15:0] core5_done_data,
  input  wire        core5_wr_valid,
  output wire        core5_wr_ready,
  input  wire [79:0] core5_wr_data,
  output wire        core5_ref_valid,
  input  wire        core5_ref_ready,
  output wire [71:0] core5_ref_data,
  input  wire        core6_cmd_valid,
  output wire        core6_cmd_ready,
  input  wire [63:0] core6_cmd_data,
  input  wire        core6_done_valid,
  output wire        core6_done_ready,
  input  wire [15:0] core6_done_data,
  input  wire        core6_wr_valid,
  output wire        core6_wr_ready,
  input  wire [79:0] core6_wr_data,
  output wire        core6_ref_valid,
  input  wire        core6_ref_ready,
  output wire [71:0] core6_ref_data,
  input  wire        core7_cmd_valid,
  output wire        core7_cmd_ready,
  input  wire [63:0] core7_cmd_data,
  input  wire        core7_done_valid,
  output wire        core7_done_ready,
  input  wire [15:0] core7_done_data,
  input  wire        core7_wr_valid,
  output wire        core7_wr_ready,
  input  wire [79:0] core7_wr_data,
  output wire        core7_ref_valid,
  input  wire        core7_ref_ready,
  output wire [71:0] core7_ref_data,
  output wire        slc0_fwd_valid,
  output wire [79:0] slc0_fwd_flit,
  input  wire        slc0_fwd_credit,
  input  wire        slc0_rsp_valid,
  input  wire [71:0] slc0_rsp_data,
  output wire        slc0_rsp_credit,
  output wire        slc1_fwd_valid,
  output wire [79:0] slc1_fwd_flit,
  input  wire        slc1_fwd_credit,
  input  wire        slc1_rsp_valid,
  input  wire [71:0] slc1_rsp_data,
  output wire        slc1_rsp_credit,
  output wire        slc2_fwd_valid,
  output wire [79:0] slc2_fwd_flit,
  input  wire        slc2_fwd_credit,
  input  wire        slc2_rsp_valid,
  input  wire [71:0] slc2_rsp_data,
  output wire        slc2_rsp_credit,
  output wire        slc3_fwd_valid,
  output wire [79:0] slc3_fwd_flit,
  input  wire        slc3_fwd_credit,
  input  wire        slc3_rsp_valid,
  input  wire [71:0] slc3_rsp_data,
  output wire        slc3_rsp_credit,
  output wire        slc4_fwd_valid,
  output wire [79:0] slc4_fwd_flit,
  input  wire        slc4_fwd_credit,
  input  wire        slc4_rsp_valid,
  input  wire [71:0] slc4_rsp_data,
  output wire        slc4_rsp_credit,
  output wire        slc5_fwd_valid,
  output wire [79:0] slc5_fwd_flit,
  input  wire        slc5_fwd_credit,
  input  wire        slc5_rsp_valid,
  input  wire [71:0] slc5_rsp_data,
  output wire        slc5_rsp_credit,
  output wire        slc6_fwd_valid,
  output wire [79:0] slc6_fwd_flit,
  input  wire        slc6_fwd_credit,
  input  wire        slc6_rsp_valid,
  input  wire [71:0] slc6_rsp_data,
  output wire        slc6_rsp_credit,
  output wire        slc7_fwd_valid,
  output wire [79:0] slc7_fwd_flit,
  input  wire        slc7_fwd_credit,
  input  wire        slc7_rsp_valid,
  input  wire [71:0] slc7_rsp_data,
  output wire        slc7_rsp_credit,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets and APB clock
  // --------------------------------------------------------------------------

  wire apb_clk;

  dxb_clock_mux u_apb_clock_mux (
    .clk_func  (pclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  wire core_reset_sync_n;
  wire apb_reset_sync_n;

  dxb_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_sync_n)
  );

  dxb_sync u_apb_reset_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_reset_sync_n)
  );

  // In test mode both resets bypass their synchronizers, so scan capture
  // controls them directly.
  wire core_rst_n = test_mode ? rst_n   : core_reset_sync_n;
  wire apb_rst_n  = test_mode ? presetn : apb_reset_sync_n;

  // Tile resets
  // One register per tile is placed near its tile, so the reset crosses the
  // block's width in a cycle of its own.
  reg [7:0] tile_reset_n;

  always @(posedge clk) begin
    tile_reset_n <= {8{core_rst_n}};
  end

  // --------------------------------------------------------------------------
  // APB slave and register file
  // --------------------------------------------------------------------------

  wire        apb_req;
  wire [11:0] apb_req_addr;
  wire        apb_req_write;
  wire [31:0] apb_req_wdata;
  wire        regs_ack;
  wire        regs_core_up;
  wire [31:0] regs_ack_rdata;
  wire        regs_ack_err;

  dxb_apb u_apb (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .core_up    (regs_core_up),
    .req        (apb_req),
    .req_addr   (apb_req_addr),
    .req_write  (apb_req_write),
    .req_wdata  (apb_req_wdata),
    .ack        (regs_ack),
    .ack_rdata  (regs_ack_rdata),
    .ack_err    (regs_ack_err)
  );

  reg  [15:0] done_hold_any;
  wire        regs_cfg_valid;
  wire [1:0]  regs_cfg_op;
  wire [2:0]  regs_cfg_port;
  wire [3:0]  regs_cfg_index;
  wire [62:0] regs_cfg_data;
  wire        regs_cg_open;
  wire [3:0]  regs_margin;

  dxb_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req         (apb_req),
    .req_addr    (apb_req_addr),
    .req_write   (apb_req_write),
    .req_wdata   (apb_req_wdata),
    .ack         (regs_ack),
    .core_up     (regs_core_up),
    .ack_rdata   (regs_ack_rdata),
    .ack_err     (regs_ack_err),
    .done_hold   (done_hold_any),
    .cfg_valid   (regs_cfg_valid),
    .cfg_op      (regs_cfg_op),
    .cfg_port    (regs_cfg_port),
    .cfg_index   (regs_cfg_index),
    .cfg_data    (regs_cfg_data),
    .cfg_cg_open (regs_cg_open),
    .cfg_margin  (regs_margin)
  );

  // --------------------------------------------------------------------------
  // Configuration bus and row-done status
  // --------------------------------------------------------------------------

  // Two register stages on the way to the tiles and the crossbars, because
  // the bus and the crossbars' gate enables span the whole row of tiles. The
  // first sits by the register file and the second at the strip's centre,
  // where its loads pull it.
  reg         cfg_valid_q;
  reg  [1:0]  cfg_op_q;
  reg  [2:0]  cfg_port_q;
  reg  [3:0]  cfg_index_q;
  reg  [62:0] cfg_data_q;
  reg         cg_open_q;
  reg  [3:0]  margin_q;

  reg         tile_cfg_valid;
  reg  [1:0]  tile_cfg_op;
  reg  [2:0]  tile_cfg_port;
  reg  [3:0]  tile_cfg_index;
  reg  [62:0] tile_cfg_data;
  reg         tile_cg_open;
  reg  [3:0]  tile_margin;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid_q    <= 1'b0;
      cg_open_q      <= 1'b0;
      margin_q       <= 4'd3;
      tile_cfg_valid <= 1'b0;
      tile_cg_open   <= 1'b0;
      tile_margin    <= 4'd3;
    end else begin
      cfg_valid_q    <= regs_cfg_valid;
      cg_open_q      <= regs_cg_open;
      margin_q       <= regs_margin;
      tile_cfg_valid <= cfg_valid_q;
      tile_cg_open   <= cg_open_q;
      tile_margin    <= margin_q;
    end
  end

  always @(posedge clk) begin
    cfg_op_q       <= regs_cfg_op;
    cfg_port_q     <= regs_cfg_port;
    cfg_index_q    <= regs_cfg_index;
    cfg_data_q     <= regs_cfg_data;
    tile_cfg_op    <= cfg_op_q;
    tile_cfg_port  <= cfg_port_q;
    tile_cfg_index <= cfg_index_q;
    tile_cfg_data  <= cfg_data_q;
  end

  // Row-done status
  wire [127:0] tile_done_hold;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      done_hold_any <= 16'd0;
    end else begin
      done_hold_any <= tile_done_hold[15:0] | tile_done_hold[31:16] | tile_done_hold[47:32] | tile_done_hold[63:48]
                     | tile_done_hold[79:64] | tile_done_hold[95:80] | tile_done_hold[111:96] | tile_done_hold[127:112];
    end
  end

  // --------------------------------------------------------------------------
  // Port tiles
  // --------------------------------------------------------------------------

  // Crossbar lanes, lane t for tile t
  wire [7:0]   tile_fwd_valid;
  wire [23:0]  tile_fwd_dest;
  wire [639:0] tile_fwd_flit;
  wire [15:0]  tile_fwd_credit;
  wire [7:0]   tile_rsp_valid;
  wire [575:0] tile_rsp_data;

  // Ring slots, lane t driven by tile t
  wire [7:0]   ring_valid;
  wire [23:0]  ring_src;
  wire [31:0]  ring_pic;
  wire [95:0]  ring_row;

  // The ring runs 0, 2, 4, 6, 7, 5, 3, 1 and back to 0, so no hop spans
  // more than two tiles. Each tile takes its ring input from the tile before it.

  dxb_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_reset_n[0]),
    .port_id         (3'd0),
    .core_cmd_valid  (core0_cmd_valid),
    .core_cmd_ready  (core0_cmd_ready),
    .core_cmd_data   (core0_cmd_data),
    .core_done_valid (core0_done_valid),
    .core_done_ready (core0_done_ready),
    .core_done_data  (core0_done_data),
    .core_wr_valid   (core0_wr_valid),
    .core_wr_ready   (core0_wr_ready),
    .core_wr_data    (core0_wr_data),
    .core_ref_valid  (core0_ref_valid),
    .core_ref_ready  (core0_ref_ready),
    .core_ref_data   (core0_ref_data),
    .xb_fwd_valid    (tile_fwd_valid[0]),
    .xb_fwd_dest     (tile_fwd_dest[2:0]),
    .xb_fwd_flit     (tile_fwd_flit[79:0]),
    .xb_fwd_credit   (tile_fwd_credit[1:0]),
    .xb_rsp_valid    (tile_rsp_valid[0]),
    .xb_rsp_data     (tile_rsp_data[71:0]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_src     (ring_src[5:3]),
    .ring_in_pic     (ring_pic[7:4]),
    .ring_in_row     (ring_row[23:12]),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_src    (ring_src[2:0]),
    .ring_out_pic    (ring_pic[3:0]),
    .ring_out_row    (ring_row[11:0]),
    .done_hold       (tile_done_hold[15:0]),
    .cfg_valid       (tile_cfg_valid),
    .cfg_op          (tile_cfg_op),
    .cfg_port        (tile_cfg_port),
    .cfg_index       (tile_cfg_index),
    .cfg_data        (tile_cfg_data),
    .cfg_cg_open     (tile_cg_open),
    .cfg_margin      (tile_margin),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  dxb_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_reset_n[1]),
    .port_id         (3'd1),
    .core_cmd_valid  (core1_cmd_valid),
    .core_cmd_ready  (core1_cmd_ready),
    .core_cmd_data   (core1_cmd_data),
    .core_done_valid (core1_done_valid),
    .core_done_ready (core1_done_ready),
    .core_done_data  (core1_done_data),
    .core_wr_valid   (core1_wr_valid),
    .core_wr_ready   (core1_wr_ready),
    .core_wr_data    (core1_wr_data),
    .core_ref_valid  (core1_ref_valid),
    .core_ref_ready  (core1_ref_ready),
    .core_ref_data   (core1_ref_data),
    .xb_fwd_valid    (tile_fwd_valid[1]),
    .xb_fwd_dest     (tile_fwd_dest[5:3]),
    .xb_fwd_flit     (tile_fwd_flit[159:80]),
    .xb_fwd_credit   (tile_fwd_credit[3:2]),
    .xb_rsp_valid    (tile_rsp_valid[1]),
    .xb_rsp_data     (tile_rsp_data[143:72]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_src     (ring_src[11:9]),
    .ring_in_pic     (ring_pic[15:12]),
    .ring_in_row     (ring_row[47:36]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_src    (ring_src[5:3]),
    .ring_out_pic    (ring_pic[7:4]),
    .ring_out_row    (ring_row[23:12]),
    .done_hold       (tile_done_hold[31:16]),
    .cfg_valid       (tile_cfg_valid),
    .cfg_op          (tile_cfg_op),
    .cfg_port        (tile_cfg_port),
    .cfg_index       (tile_cfg_index),
    .cfg_data        (tile_cfg_data),
    .cfg_cg_open     (tile_cg_open),
    .cfg_margin      (tile_margin),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  dxb_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_reset_n[2]),
    .port_id         (3'd2),
    .core_cmd_valid  (core2_cmd_valid),
    .core_cmd_ready  (core2_cmd_ready),
    .core_cmd_data   (core2_cmd_data),
    .core_done_valid (core2_done_valid),
    .core_done_ready (core2_done_ready),
    .core_done_data  (core2_done_data),
    .core_wr_valid   (core2_wr_valid),
    .core_wr_ready   (core2_wr_ready),
    .core_wr_data    (core2_wr_data),
    .core_ref_valid  (core2_ref_valid),
    .core_ref_ready  (core2_ref_ready),
    .core_ref_data   (core2_ref_data),
    .xb_fwd_valid    (tile_fwd_valid[2]),
    .xb_fwd_dest     (tile_fwd_dest[8:6]),
    .xb_fwd_flit     (tile_fwd_flit[239:160]),
    .xb_fwd_credit   (tile_fwd_credit[5:4]),
    .xb_rsp_valid    (tile_rsp_valid[2]),
    .xb_rsp_data     (tile_rsp_data[215:144]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_src     (ring_src[2:0]),
    .ring_in_pic     (ring_pic[3:0]),
    .ring_in_row     (ring_row[11:0]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_src    (ring_src[8:6]),
    .ring_out_pic    (ring_pic[11:8]),
    .ring_out_row    (ring_row[35:24]),
    .done_hold       (tile_done_hold[47:32]),
    .cfg_valid       (tile_cfg_valid),
    .cfg_op          (tile_cfg_op),
    .cfg_port        (tile_cfg_port),
    .cfg_index       (tile_cfg_index),
    .cfg_data        (tile_cfg_data),
    .cfg_cg_open     (tile_cg_open),
    .cfg_margin      (tile_margin),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  dxb_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_reset_n[3]),
    .port_id         (3'd3),
    .core_cmd_valid  (core3_cmd_valid),
    .core_cmd_ready  (core3_cmd_ready),
    .core_cmd_data   (core3_cmd_data),
    .core_done_valid (core3_done_valid),
    .core_done_ready (core3_done_ready),
    .core_done_data  (core3_done_data),
    .core_wr_valid   (core3_wr_valid),
    .core_wr_ready   (core3_wr_ready),
    .core_wr_data    (core3_wr_data),
    .core_ref_valid  (core3_ref_valid),
    .core_ref_ready  (core3_ref_ready),
    .core_ref_data   (core3_ref_data),
    .xb_fwd_valid    (tile_fwd_valid[3]),
    .xb_fwd_dest     (tile_fwd_dest[11:9]),
    .xb_fwd_flit     (tile_fwd_flit[319:240]),
    .xb_fwd_credit   (tile_fwd_credit[7:6]),
    .xb_rsp_valid    (tile_rsp_valid[3]),
    .xb_rsp_data     (tile_rsp_data[287:216]),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_src     (ring_src[17:15]),
    .ring_in_pic     (ring_pic[23:20]),
    .ring_in_row     (ring_row[71:60]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_src    (ring_src[11:9]),
    .ring_out_pic    (ring_pic[15:12]),
    .ring_out_row    (ring_row[47:36]),
    .done_hold       (tile_done_hold[63:48]),
    .cfg_valid       (tile_cfg_valid),
    .cfg_op          (tile_cfg_op),
    .cfg_port        (tile_cfg_port),
    .cfg_index       (tile_cfg_index),
    .cfg_data        (tile_cfg_data),
    .cfg_cg_open     (tile_cg_open),
    .cfg_margin      (tile_margin),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  dxb_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_reset_n[4]),
    .port_id         (3'd4),
    .core_cmd_valid  (core4_cmd_valid),
    .core_cmd_ready  (core4_cmd_ready),
    .core_cmd_data   (core4_cmd_data),
    .core_done_valid (core4_done_valid),
    .core_done_ready (core4_done_ready),
    .core_done_data  (core4_done_data),
    .core_wr_valid   (core4_wr_valid),
    .core_wr_ready   (core4_wr_ready),
    .core_wr_data    (core4_wr_data),
    .core_ref_valid  (core4_ref_valid),
    .core_ref_ready  (core4_ref_ready),
    .core_ref_data   (core4_ref_data),
    .xb_fwd_valid    (tile_fwd_valid[4]),
    .xb_fwd_dest     (tile_fwd_dest[14:12]),
    .xb_fwd_flit     (tile_fwd_flit[399:320]),
    .xb_fwd_credit   (tile_fwd_credit[9:8]),
    .xb_rsp_valid    (tile_rsp_valid[4]),
    .xb_rsp_data     (tile_rsp_data[359:288]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_src     (ring_src[8:6]),
    .ring_in_pic     (ring_pic[11:8]),
    .ring_in_row     (ring_row[35:24]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_src    (ring_src[14:12]),
    .ring_out_pic    (ring_pic[19:16]),
    .ring_out_row    (ring_row[59:48]),
    .done_hold       (tile_done_hold[79:64]),
    .cfg_valid       (tile_cfg_valid),
    .cfg_op          (tile_cfg_op),
    .cfg_port        (tile_cfg_port),
    .cfg_index       (tile_cfg_index),
    .cfg_data        (tile_cfg_data),
    .cfg_cg_open     (tile_cg_open),
    .cfg_margin      (tile_margin),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  dxb_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_reset_n[5]),
    .port_id         (3'd5),
    .core_cmd_valid  (core5_cmd_valid),
    .core_cmd_ready  (core5_cmd_ready),
    .core_cmd_data   (core5_cmd_data),
    .core_done_valid (core5_done_valid),
    .core_done_ready (core5_done_ready),
    .core_done_data  (core5_done_data),
    .core_wr_valid   (core5_wr_valid),
    .core_wr_ready   (core5_wr_ready),
    .core_wr_data    (core5_wr_data),
    .core_ref_valid  (core5_ref_valid),
    .core_ref_ready  (core5_ref_ready),
    .core_ref_data   (core5_ref_data),
    .xb_fwd_valid    (tile_fwd_valid[5]),
    .xb_fwd_dest     (tile_fwd_dest[17:15]),
    .xb_fwd_flit     (tile_fwd_flit[479:400]),
    .xb_fwd_credit   (tile_fwd_credit[11:10]),
    .xb_rsp_valid    (tile_rsp_valid[5]),
    .xb_rsp_data     (tile_rsp_data[431:360]),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_src     (ring_src[23:21]),
    .ring_in_pic     (ring_pic[31:28]),
    .ring_in_row     (ring_row[95:84]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_src    (ring_src[17:15]),
    .ring_out_pic    (ring_pic[23:20]),
    .ring_out_row    (ring_row[71:60]),
    .done_hold       (tile_done_hold[95:80]),
    .cfg_valid       (tile_cfg_valid),
    .cfg_op          (tile_cfg_op),
    .cfg_port        (tile_cfg_port),
    .cfg_index       (tile_cfg_index),
    .cfg_data        (tile_cfg_data),
    .cfg_cg_open     (tile_cg_open),
    .cfg_margin      (tile_margin),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  dxb_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_reset_n[6]),
    .port_id         (3'd6),
    .core_cmd_valid  (core6_cmd_valid),
    .core_cmd_ready  (core6_cmd_ready),
    .core_cmd_data   (core6_cmd_data),
    .core_done_valid (core6_done_valid),
    .core_done_ready (core6_done_ready),
    .core_done_data  (core6_done_data),
    .core_wr_valid   (core6_wr_valid),
    .core_wr_ready   (core6_wr_ready),
    .core_wr_data    (core6_wr_data),
    .core_ref_valid  (core6_ref_valid),
    .core_ref_ready  (core6_ref_ready),
    .core_ref_data   (core6_ref_data),
    .xb_fwd_valid    (tile_fwd_valid[6]),
    .xb_fwd_dest     (tile_fwd_dest[20:18]),
    .xb_fwd_flit     (tile_fwd_flit[559:480]),
    .xb_fwd_credit   (tile_fwd_credit[13:12]),
    .xb_rsp_valid    (tile_rsp_valid[6]),
    .xb_rsp_data     (tile_rsp_data[503:432]),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_src     (ring_src[14:12]),
    .ring_in_pic     (ring_pic[19:16]),
    .ring_in_row     (ring_row[59:48]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_src    (ring_src[20:18]),
    .ring_out_pic    (ring_pic[27:24]),
    .ring_out_row    (ring_row[83:72]),
    .done_hold       (tile_done_hold[111:96]),
    .cfg_valid       (tile_cfg_valid),
    .cfg_op          (tile_cfg_op),
    .cfg_port        (tile_cfg_port),
    .cfg_index       (tile_cfg_index),
    .cfg_data        (tile_cfg_data),
    .cfg_cg_open     (tile_cg_open),
    .cfg_margin      (tile_margin),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  dxb_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_reset_n[7]),
    .port_id         (3'd7),
    .core_cmd_valid  (core7_cmd_valid),
    .core_cmd_ready  (core7_cmd_ready),
    .core_cmd_data   (core7_cmd_data),
    .core_done_valid (core7_done_valid),
    .core_done_ready (core7_done_ready),
    .core_done_data  (core7_done_data),
    .core_wr_valid   (core7_wr_valid),
    .core_wr_ready   (core7_wr_ready),
    .core_wr_data    (core7_wr_data),
    .core_ref_valid  (core7_ref_valid),
    .core_ref_ready  (core7_ref_ready),
    .core_ref_data   (core7_ref_data),
    .xb_fwd_valid    (tile_fwd_valid[7]),
    .xb_fwd_dest     (tile_fwd_dest[23:21]),
    .xb_fwd_flit     (tile_fwd_flit[639:560]),
    .xb_fwd_credit   (tile_fwd_credit[15:14]),
    .xb_rsp_valid    (tile_rsp_valid[7]),
    .xb_rsp_data     (tile_rsp_data[575:504]),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_src     (ring_src[20:18]),
    .ring_in_pic     (ring_pic[27:24]),
    .ring_in_row     (ring_row[83:72]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_src    (ring_src[23:21]),
    .ring_out_pic    (ring_pic[31:28]),
    .ring_out_row    (ring_row[95:84]),
    .done_hold       (tile_done_hold[127:112]),
    .cfg_valid       (tile_cfg_valid),
    .cfg_op          (tile_cfg_op),
    .cfg_port        (tile_cfg_port),
    .cfg_index       (tile_cfg_index),
    .cfg_data        (tile_cfg_data),
    .cfg_cg_open     (tile_cg_open),
    .cfg_margin      (tile_margin),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  // --------------------------------------------------------------------------
  // Crossbars
  // --------------------------------------------------------------------------

  // Slice lanes, lane s for slice s
  wire [7:0]   slice_fwd_valid;
  wire [639:0] slice_fwd_flit;
  wire [7:0]   slice_fwd_credit;
  wire [7:0]   slice_rsp_valid;
  wire [575:0] slice_rsp_data;
  wire [7:0]   slice_rsp_credit;

  dxb_xbar_fwd u_xbar_fwd (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cg_open    (tile_cg_open),
    .in_valid   (tile_fwd_valid),
    .in_dest    (tile_fwd_dest),
    .in_flit    (tile_fwd_flit),
    .in_credit  (tile_fwd_credit),
    .out_valid  (slice_fwd_valid),
    .out_flit   (slice_fwd_flit),
    .out_credit (slice_fwd_credit)
  );

  dxb_xbar_rsp u_xbar_rsp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cg_open   (tile_cg_open),
    .in_valid  (slice_rsp_valid),
    .in_data   (slice_rsp_data),
    .in_credit (slice_rsp_credit),
    .out_valid (tile_rsp_valid),
    .out_data  (tile_rsp_data)
  );

  // --------------------------------------------------------------------------
  // Slice ports
  // --------------------------------------------------------------------------

  // Forward channels
  assign slc0_fwd_valid = slice_fwd_valid[0];
  assign slc0_fwd_flit  = slice_fwd_flit[79:0];
  assign slc1_fwd_valid = slice_fwd_valid[1];
  assign slc1_fwd_flit  = slice_fwd_flit[159:80];
  assign slc2_fwd_valid = slice_fwd_valid[2];
  assign slc2_fwd_flit  = slice_fwd_flit[239:160];
  assign slc3_fwd_valid = slice_fwd_valid[3];
  assign slc3_fwd_flit  = slice_fwd_flit[319:240];
  assign slc4_fwd_valid = slice_fwd_valid[4];
  assign slc4_fwd_flit  = slice_fwd_flit[399:320];
  assign slc5_fwd_valid = slice_fwd_valid[5];
  assign slc5_fwd_flit  = slice_fwd_flit[479:400];
  assign slc6_fwd_valid = slice_fwd_valid[6];
  assign slc6_fwd_flit  = slice_fwd_flit[559:480];
  assign slc7_fwd_valid = slice_fwd_valid[7];
  assign slc7_fwd_flit  = slice_fwd_flit[639:560];

  assign slice_fwd_credit = {slc7_fwd_credit, slc6_fwd_credit, slc5_fwd_credit, slc4_fwd_credit, slc3_fwd_credit, slc2_fwd_credit, slc1_fwd_credit, slc0_fwd_credit};

  // Response channels
  assign slice_rsp_valid = {slc7_rsp_valid, slc6_rsp_valid, slc5_rsp_valid, slc4_rsp_valid, slc3_rsp_valid, slc2_rsp_valid, slc1_rsp_valid, slc0_rsp_valid};
  assign slice_rsp_data  = {slc7_rsp_data, slc6_rsp_data, slc5_rsp_data, slc4_rsp_data, slc3_rsp_data, slc2_rsp_data, slc1_rsp_data, slc0_rsp_data};

  assign slc0_rsp_credit = slice_rsp_credit[0];
  assign slc1_rsp_credit = slice_rsp_credit[1];
  assign slc2_rsp_credit = slice_rsp_credit[2];
  assign slc3_rsp_credit = slice_rsp_credit[3];
  assign slc4_rsp_credit = slice_rsp_credit[4];
  assign slc5_rsp_credit = slice_rsp_credit[5];
  assign slc6_rsp_credit = slice_rsp_credit[6];
  assign slc7_rsp_credit = slice_rsp_credit[7];

endmodule
