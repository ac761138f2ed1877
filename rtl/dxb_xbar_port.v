// ============================================================================
// dxb_xbar_port.v : forward port register at a slice column
// ============================================================================

module dxb_xbar_port #(
  parameter WIDTH = 80
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             cg_open,

  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data,

  input  wire             slice_credit,
  output reg              credit
);

  // ---------------------------------------------------------------------------
  // Local reset and cg_open
  // ---------------------------------------------------------------------------

  // The synchronized reset and cg_open are registered again beside this
  // unit, so the crossbar's far columns get them in a cycle of their own.
  // The crossbars then leave reset one cycle after the register file, and
  // see cg_open one cycle after the tiles.
  reg reset_n;
  reg cg_open_q;

  always @(posedge clk) begin
    reset_n   <= rst_n;
    cg_open_q <= cg_open;
  end

  wire data_clk;

  // ---------------------------------------------------------------------------
  // Flit register
  // ---------------------------------------------------------------------------

  dxb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid | cg_open_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    out_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Valid and credit registers
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      credit    <= 1'b0;
    end else begin
      out_valid <= in_valid;
      credit    <= slice_credit;
    end
  end

endmodule
