// ============================================================================
// dxb_apb.v : APB3 slave, APB clock side
// ============================================================================

module dxb_apb (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  input  wire        core_up,
  output reg         req,
  output reg  [11:0] req_addr,
  output reg         req_write,
  output reg  [31:0] req_wdata,
  input  wire        ack,
  input  wire [31:0] ack_rdata,
  input  wire        ack_err
);

  // --------------------------------------------------------------------------
  // Core domain synchronizers
  // --------------------------------------------------------------------------

  // Neither synchronizer is reset by presetn. Each keeps tracking the core
  // domain through an APB reset, so the slave knows at once afterwards
  // whether the core domain takes requests and whether an old request is
  // still open.
  wire core_up_sync;
  wire ack_sync;

  dxb_sync u_core_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_sync)
  );

  dxb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  reg serving;

  wire waiting = rst_n & psel & ~serving & ~pready;
  wire start   = waiting & core_up_sync & ~req & ~ack_sync;
  wire refuse  = waiting & penable & ~core_up_sync;
  wire finish  = serving & ack_sync;
  wire abort   = serving & ~ack_sync & ~core_up_sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
    end else if (start) begin
      serving <= 1'b1;
    end else if (finish | abort) begin
      serving <= 1'b0;
    end
  end

  // Request flag
  // The request is not cleared by presetn. A request already raised runs its
  // four-phase handshake to the end, so the core domain acts on it exactly
  // once and the next request cannot overtake it.
  always @(posedge clk) begin
    if (!core_up_sync | ack_sync) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end
  end

  // Held request
  always @(posedge clk) begin
    if (start) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= finish | abort | refuse;
      pslverr <= finish ? ack_err : (abort | refuse);
      if (finish) begin
        prdata <= ack_rdata;
      end else if (abort | refuse) begin
        prdata <= 32'd0;
      end
    end
  end

endmodule
