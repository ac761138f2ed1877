// ============================================================================
// dxb_gated_register.v : register behind its own clock gate
// ============================================================================

module dxb_gated_register #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             enable,
  input  wire             test_enable,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  wire gated_clk;

  dxb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    q <= d;
  end

endmodule
