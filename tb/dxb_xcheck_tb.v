// ============================================================================
// dxb_xcheck_tb.v : four-state reset check of dxb_top
// ============================================================================

`timescale 1ns/1ps

module dxb_xcheck_tb;

  localparam real CLK_HIGH_NS   = 0.471;
  localparam real CLK_LOW_NS    = 0.472;
  localparam real PCLK_HALF_NS  = 2.0;
  localparam real PCLK_PHASE_NS = 1.3;
  localparam      RST_CYCLES    = 16;
  localparam      PRST_CYCLES   = 4;
  localparam      QUIET_CYCLE   = 5;
  localparam      RUN_CYCLES    = 300;
  localparam      MAX_REPORTS   = 20;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  reg  [7:0]  cmd_valid;
  wire [7:0]  cmd_ready;
  reg  [63:0] cmd_data [0:7];
  reg  [7:0]  done_valid;
  wire [7:0]  done_ready;
  reg  [15:0] done_data [0:7];
  reg  [7:0]  wr_valid;
  wire [7:0]  wr_ready;
  reg  [79:0] wr_data [0:7];
  wire [7:0]  ref_valid;
  reg  [7:0]  ref_ready;
  wire [71:0] ref_data [0:7];
  wire [7:0]  fwd_valid;
  wire [79:0] fwd_flit [0:7];
  reg  [7:0]  fwd_credit;
  reg  [7:0]  rsp_valid;
  reg  [71:0] rsp_data [0:7];
  wire [7:0]  rsp_credit;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  reg         clk;
  reg         rst_n;
  reg         pclk;
  reg         presetn;
  reg         scan_en;
  reg         test_mode;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  dxb_top dut (
    .core0_cmd_valid  (cmd_valid[0]),
    .core0_cmd_ready  (cmd_ready[0]),
    .core0_cmd_data   (cmd_data[0]),
    .core0_done_valid (done_valid[0]),
    .core0_done_ready (done_ready[0]),
    .core0_done_data  (done_data[0]),
    .core0_wr_valid   (wr_valid[0]),
    .core0_wr_ready   (wr_ready[0]),
    .core0_wr_data    (wr_data[0]),
    .core0_ref_valid  (ref_valid[0]),
    .core0_ref_ready  (ref_ready[0]),
    .core0_ref_data   (ref_data[0]),
    .core1_cmd_valid  (cmd_valid[1]),
    .core1_cmd_ready  (cmd_ready[1]),
    .core1_cmd_data   (cmd_data[1]),
    .core1_done_valid (done_valid[1]),
    .core1_done_ready (done_ready[1]),
    .core1_done_data  (done_data[1]),
    .core1_wr_valid   (wr_valid[1]),
    .core1_wr_ready   (wr_ready[1]),
    .core1_wr_data    (wr_data[1]),
    .core1_ref_valid  (ref_valid[1]),
    .core1_ref_ready  (ref_ready[1]),
    .core1_ref_data   (ref_data[1]),
    .core2_cmd_valid  (cmd_valid[2]),
    .core2_cmd_ready  (cmd_ready[2]),
    .core2_cmd_data   (cmd_data[2]),
    .core2_done_valid (done_valid[2]),
    .core2_done_ready (done_ready[2]),
    .core2_done_data  (done_data[2]),
    .core2_wr_valid   (wr_valid[2]),
    .core2_wr_ready   (wr_ready[2]),
    .core2_wr_data    (wr_data[2]),
    .core2_ref_valid  (ref_valid[2]),
    .core2_ref_ready  (ref_ready[2]),
    .core2_ref_data   (ref_data[2]),
    .core3_cmd_valid  (cmd_valid[3]),
    .core3_cmd_ready  (cmd_ready[3]),
    .core3_cmd_data   (cmd_data[3]),
    .core3_done_valid (done_valid[3]),
    .core3_done_ready (done_ready[3]),
    .core3_done_data  (done_data[3]),
    .core3_wr_valid   (wr_valid[3]),
    .core3_wr_ready   (wr_ready[3]),
    .core3_wr_data    (wr_data[3]),
    .core3_ref_valid  (ref_valid[3]),
    .core3_ref_ready  (ref_ready[3]),
    .core3_ref_data   (ref_data[3]),
    .core4_cmd_valid  (cmd_valid[4]),
    .core4_cmd_ready  (cmd_ready[4]),
    .core4_cmd_data   (cmd_data[4]),
    .core4_done_valid (done_valid[4]),
    .core4_done_ready (done_ready[4]),
    .core4_done_data  (done_data[4]),
    .core4_wr_valid   (wr_valid[4]),
    .core4_wr_ready   (wr_ready[4]),
    .core4_wr_data    (wr_data[4]),
    .core4_ref_valid  (ref_valid[4]),
    .core4_ref_ready  (ref_ready[4]),
    .core4_ref_data   (ref_data[4]),
    .core5_cmd_valid  (cmd_valid[5]),
    .core5_cmd_ready  (cmd_ready[5]),
    .core5_cmd_data   (cmd_data[5]),
    .core5_done_valid (done_valid[5]),
    .core5_done_ready (done_ready[5]),
    .core5_done_data  (done_data[5]),
    .core5_wr_valid   (wr_valid[5]),
    .core5_wr_ready   (wr_ready[5]),
    .core5_wr_data    (wr_data[5]),
    .core5_ref_valid  (ref_valid[5]),
    .core5_ref_ready  (ref_ready[5]),
    .core5_ref_data   (ref_data[5]),
    .core6_cmd_valid  (cmd_valid[6]),
    .core6_cmd_ready  (cmd_ready[6]),
    .core6_cmd_data   (cmd_data[6]),
    .core6_done_valid (done_valid[6]),
    .core6_done_ready (done_ready[6]),
    .core6_done_data  (done_data[6]),
    .core6_wr_valid   (wr_valid[6]),
    .core6_wr_ready   (wr_ready[6]),
    .core6_wr_data    (wr_data[6]),
    .core6_ref_valid  (ref_valid[6]),
    .core6_ref_ready  (ref_ready[6]),
    .core6_ref_data   (ref_data[6]),
    .core7_cmd_valid  (cmd_valid[7]),
    .core7_cmd_ready  (cmd_ready[7]),
    .core7_cmd_data   (cmd_data[7]),
    .core7_done_valid (done_valid[7]),
    .core7_done_ready (done_ready[7]),
    .core7_done_data  (done_data[7]),
    .core7_wr_valid   (wr_valid[7]),
    .core7_wr_ready   (wr_ready[7]),
    .core7_wr_data    (wr_data[7]),
    .core7_ref_valid  (ref_valid[7]),
    .core7_ref_ready  (ref_ready[7]),
    .core7_ref_data   (ref_data[7]),
    .slc0_fwd_valid   (fwd_valid[0]),
    .slc0_fwd_flit    (fwd_flit[0]),
    .slc0_fwd_credit  (fwd_credit[0]),
    .slc0_rsp_valid   (rsp_valid[0]),
    .slc0_rsp_data    (rsp_data[0]),
    .slc0_rsp_credit  (rsp_credit[0]),
    .slc1_fwd_valid   (fwd_valid[1]),
    .slc1_fwd_flit    (fwd_flit[1]),
    .slc1_fwd_credit  (fwd_credit[1]),
    .slc1_rsp_valid   (rsp_valid[1]),
    .slc1_rsp_data    (rsp_data[1]),
    .slc1_rsp_credit  (rsp_credit[1]),
    .slc2_fwd_valid   (fwd_valid[2]),
    .slc2_fwd_flit    (fwd_flit[2]),
    .slc2_fwd_credit  (fwd_credit[2]),
    .slc2_rsp_valid   (rsp_valid[2]),
    .slc2_rsp_data    (rsp_data[2]),
    .slc2_rsp_credit  (rsp_credit[2]),
    .slc3_fwd_valid   (fwd_valid[3]),
    .slc3_fwd_flit    (fwd_flit[3]),
    .slc3_fwd_credit  (fwd_credit[3]),
    .slc3_rsp_valid   (rsp_valid[3]),
    .slc3_rsp_data    (rsp_data[3]),
    .slc3_rsp_credit  (rsp_credit[3]),
    .slc4_fwd_valid   (fwd_valid[4]),
    .slc4_fwd_flit    (fwd_flit[4]),
    .slc4_fwd_credit  (fwd_credit[4]),
    .slc4_rsp_valid   (rsp_valid[4]),
    .slc4_rsp_data    (rsp_data[4]),
    .slc4_rsp_credit  (rsp_credit[4]),
    .slc5_fwd_valid   (fwd_valid[5]),
    .slc5_fwd_flit    (fwd_flit[5]),
    .slc5_fwd_credit  (fwd_credit[5]),
    .slc5_rsp_valid   (rsp_valid[5]),
    .slc5_rsp_data    (rsp_data[5]),
    .slc5_rsp_credit  (rsp_credit[5]),
    .slc6_fwd_valid   (fwd_valid[6]),
    .slc6_fwd_flit    (fwd_flit[6]),
    .slc6_fwd_credit  (fwd_credit[6]),
    .slc6_rsp_valid   (rsp_valid[6]),
    .slc6_rsp_data    (rsp_data[6]),
    .slc6_rsp_credit  (rsp_credit[6]),
    .slc7_fwd_valid   (fwd_valid[7]),
    .slc7_fwd_flit    (fwd_flit[7]),
    .slc7_fwd_credit  (fwd_credit[7]),
    .slc7_rsp_valid   (rsp_valid[7]),
    .slc7_rsp_data    (rsp_data[7]),
    .slc7_rsp_credit  (rsp_credit[7]),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS) pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // --------------------------------------------------------------------------
  // Idle values
  // --------------------------------------------------------------------------

  integer t;

  task core_idle;
    begin
      cmd_valid  = 8'd0;
      done_valid = 8'd0;
      wr_valid   = 8'd0;
      ref_ready  = 8'd0;
      fwd_credit = 8'd0;
      rsp_valid  = 8'd0;
      scan_in    = 16'd0;
      for (t = 0; t < 8; t = t + 1) begin
        cmd_data[t]  = 64'd0;
        done_data[t] = 16'd0;
        wr_data[t]   = 80'd0;
        rsp_data[t]  = 72'd0;
      end
    end
  endtask

  task apb_idle;
    begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = 12'd0;
      apb_pwdata  = 32'd0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Control output checks
  // --------------------------------------------------------------------------

  reg     core_check;
  reg     apb_check;
  integer unknown_count;
  integer sample_count;
  integer early_unknown;

  task check_bits(input [8*16-1:0] name, input [7:0] value);
    integer b;
    begin
      for (b = 0; b < 8; b = b + 1) begin
        sample_count = sample_count + 1;
        if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
          unknown_count = unknown_count + 1;
          if (unknown_count <= MAX_REPORTS)
            $display("XCHECK unknown %0s[%0d] = %b at %.3f ns", name, b, value[b], $realtime);
        end
      end
    end
  endtask

  task check_bit(input [8*16-1:0] name, input value);
    begin
      sample_count = sample_count + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= MAX_REPORTS)
          $display("XCHECK unknown %0s = %b at %.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Outputs must be unknown before reset, or the run is not four-state
  always @(negedge clk) begin
    if (rst_n === 1'bx && (^{cmd_ready, done_ready, wr_ready, ref_valid, fwd_valid, rsp_credit}) === 1'bx)
      early_unknown = early_unknown + 1;
  end

  always @(negedge clk) begin
    if (core_check) begin
      check_bits("cmd_ready", cmd_ready);
      check_bits("done_ready", done_ready);
      check_bits("wr_ready", wr_ready);
      check_bits("ref_valid", ref_valid);
      check_bits("fwd_valid", fwd_valid);
      check_bits("rsp_credit", rsp_credit);
    end
  end

  always @(negedge pclk) begin
    if (apb_check) begin
      check_bit("apb_pready", apb_pready);
      check_bit("apb_pslverr", apb_pslverr);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Functional mode is static, so test_mode and scan_en are held at 0 from
  // the start. Every other input is unknown until its domain's reset ends.
  initial begin
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    rst_n         = 1'bx;
    presetn       = 1'bx;
    core_check    = 1'b0;
    apb_check     = 1'b0;
    unknown_count = 0;
    sample_count  = 0;
    early_unknown = 0;

    repeat (4) @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;

    // The synchronized reset reaches the tiles 4 cycles after rst_n falls,
    // and the clk outputs must be low from then on, inputs still unknown.
    fork
      begin
        repeat (QUIET_CYCLE) @(posedge clk);
        core_check = 1'b1;
        repeat (RST_CYCLES - QUIET_CYCLE) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_idle;
      end
      begin
        repeat (PRST_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_idle;
        apb_check = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(negedge clk);
    #1;
    if (sample_count == 0) begin
      $display("XCHECK FAIL: no samples taken");
    end else if (early_unknown == 0) begin
      $display("XCHECK FAIL: no control output unknown before reset, so the run is not four-state");
    end else if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d of %0d control output samples unknown",
               unknown_count, sample_count);
    end else begin
      $display("XCHECK PASS: %0d control output samples known from cycle 5 of rst_n on", sample_count);
    end
    $finish;
  end

endmodule
