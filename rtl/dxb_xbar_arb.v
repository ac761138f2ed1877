// ============================================================================
// dxb_xbar_arb.v : round-robin arbiter for one crossbar output
// ============================================================================

module dxb_xbar_arb #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             enable,
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] grant
);

  localparam [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

  reg  [WIDTH-1:0] mask;

  wire [WIDTH-1:0] masked_request;
  wire [WIDTH-1:0] masked_winner;
  wire [WIDTH-1:0] plain_winner;
  wire [WIDTH-1:0] winner;

  // ---------------------------------------------------------------------------
  // Winner selection
  // ---------------------------------------------------------------------------

  // lowest request above the last grant, else lowest request
  assign masked_request = request & mask;
  assign masked_winner  = masked_request & (~masked_request + ONE);
  assign plain_winner   = request & (~request + ONE);
  assign winner         = (|masked_request) ? masked_winner : plain_winner;
  assign grant          = enable ? winner : {WIDTH{1'b0}};

  // ---------------------------------------------------------------------------
  // Priority mask
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      mask <= {WIDTH{1'b1}};
    end else if (enable && (|request)) begin
      mask <= ~(winner | (winner - ONE));
    end
  end

endmodule
