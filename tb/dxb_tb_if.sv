// ---------------------------------------------------------------------------
// dxb_tb_if.sv
// Testbench clocks and signals of every design port
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

interface dxb_tb_if;
  import dxb_tb_pkg::*;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic    clk           = 1'b0;
  logic    pclk          = 1'b0;
  real     period_ns     = 0.943;
  real     pclk_phase_ns = 1.0;
  longint  cyc           = 0;
  realtime clk_edge_time = 0;

  // pclk phase from the seed; its ratio to clk sweeps every phase anyway
  initial begin
    int  seed;
    real fraction;
    real high_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    fraction      = real'(seed) * 0.6180339887;
    fraction      = fraction - $floor(fraction);
    pclk_phase_ns = $floor((0.137 + fraction * 3.7) * 1000.0) / 1000.0;
    high_ns       = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(period_ns - high_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #(PCLK_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_NS / 2.0);
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cyc           <= cyc + 1;
    clk_edge_time <= $realtime;
  end

  // -------------------------------------------------------------------------
  // Design inputs
  // -------------------------------------------------------------------------

  // The bench class writes the *_d copies and then triggers apply. The
  // design sees values written here, in the interface's own process, because
  // logic fed by a net that a class writes through a virtual interface is not
  // always evaluated again.
  event        apply;

  logic        rst_n_d      = 1'b0;
  logic        presetn_d    = 1'b0;
  logic        cmd_valid_d  [NPORT];
  logic [63:0] cmd_data_d   [NPORT];
  logic        done_valid_d [NPORT];
  logic [15:0] done_data_d  [NPORT];
  logic        wr_valid_d   [NPORT];
  logic [79:0] wr_data_d    [NPORT];
  logic        ref_ready_d  [NPORT];
  logic        fwd_credit_d [NSLICE];
  logic        rsp_valid_d  [NSLICE];
  logic [71:0] rsp_data_d   [NSLICE];
  logic        apb_psel_d    = 1'b0;
  logic        apb_penable_d = 1'b0;
  logic        apb_pwrite_d  = 1'b0;
  logic [11:0] apb_paddr_d   = '0;
  logic [31:0] apb_pwdata_d  = '0;

  logic        rst_n      = 1'b0;
  logic        presetn    = 1'b0;
  logic        cmd_valid  [NPORT];
  logic [63:0] cmd_data   [NPORT];
  logic        done_valid [NPORT];
  logic [15:0] done_data  [NPORT];
  logic        wr_valid   [NPORT];
  logic [79:0] wr_data    [NPORT];
  logic        ref_ready  [NPORT];
  logic        fwd_credit [NSLICE];
  logic        rsp_valid  [NSLICE];
  logic [71:0] rsp_data   [NSLICE];
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in   = '0;

  always @(apply) begin
    rst_n       = rst_n_d;
    presetn     = presetn_d;
    apb_psel    = apb_psel_d;
    apb_penable = apb_penable_d;
    apb_pwrite  = apb_pwrite_d;
    apb_paddr   = apb_paddr_d;
    apb_pwdata  = apb_pwdata_d;
    for (int t = 0; t < NPORT; t++) begin
      cmd_valid[t]  = cmd_valid_d[t];
      cmd_data[t]   = cmd_data_d[t];
      done_valid[t] = done_valid_d[t];
      done_data[t]  = done_data_d[t];
      wr_valid[t]   = wr_valid_d[t];
      wr_data[t]    = wr_data_d[t];
      ref_ready[t]  = ref_ready_d[t];
    end
    for (int s = 0; s < NSLICE; s++) begin
      fwd_credit[s] = fwd_credit_d[s];
      rsp_valid[s]  = rsp_valid_d[s];
      rsp_data[s]   = rsp_data_d[s];
    end
  end

  // -------------------------------------------------------------------------
  // Design outputs
  // -------------------------------------------------------------------------

  logic        cmd_ready  [NPORT];
  logic        done_ready [NPORT];
  logic        wr_ready   [NPORT];
  logic        ref_valid  [NPORT];
  logic [71:0] ref_data   [NPORT];
  logic        fwd_valid  [NSLICE];
  logic [79:0] fwd_flit   [NSLICE];
  logic        rsp_credit [NSLICE];
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

endinterface
