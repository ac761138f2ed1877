// ============================================================================
// dxb_xbar_half.v : relays, arbiters and outputs of one crossbar half
// ============================================================================

module dxb_xbar_half #(
  parameter CTRL_WIDTH     = 10,
  parameter DATA_WIDTH     = 70,
  parameter RELAY_DEPTH    = 3,
  parameter OUTPUT_CREDITS = 1
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    cg_open,

  input  wire [7:0]              push,
  input  wire [8*2-1:0]          push_dest,
  input  wire [8*CTRL_WIDTH-1:0] push_ctrl,
  input  wire [8*DATA_WIDTH-1:0] push_data,
  output wire [7:0]              relay_credit,

  output reg  [3:0]              out_valid,
  output wire [4*CTRL_WIDTH-1:0] out_ctrl,
  output wire [4*DATA_WIDTH-1:0] out_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]              out_credit
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam ITEM_WIDTH = CTRL_WIDTH + DATA_WIDTH;

  wire [8*4-1:0]          head_request;
  wire [8*CTRL_WIDTH-1:0] head_ctrl;
  wire [8*DATA_WIDTH-1:0] head_data;
  wire [4*8-1:0]          grant;
  wire [3:0]              out_enable;
  wire [3:0]              load;

  reg  [7:0]              pop;

  integer                 i;
  integer                 o;

  // ---------------------------------------------------------------------------
  // Relay FIFOs
  // ---------------------------------------------------------------------------

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_relay
      dxb_xbar_relay #(
        .CTRL_WIDTH (CTRL_WIDTH),
        .DATA_WIDTH (DATA_WIDTH),
        .DEPTH      (RELAY_DEPTH)
      ) u_relay (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .cg_open      (cg_open_q),
        .push         (push[r]),
        .push_dest    (push_dest[r*2 +: 2]),
        .push_ctrl    (push_ctrl[r*CTRL_WIDTH +: CTRL_WIDTH]),
        .push_data    (push_data[r*DATA_WIDTH +: DATA_WIDTH]),
        .pop          (pop[r]),
        .head_request (head_request[r*4 +: 4]),
        .head_ctrl    (head_ctrl[r*CTRL_WIDTH +: CTRL_WIDTH]),
        .head_data    (head_data[r*DATA_WIDTH +: DATA_WIDTH]),
        .credit       (relay_credit[r])
      );
    end
  endgenerate

  always @* begin
    pop = 8'd0;
    for (o = 0; o < 4; o = o + 1) begin
      pop = pop | grant[o*8 +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_output
      wire [7:0]            request;
      wire                  out_clk;
      reg  [ITEM_WIDTH-1:0] selected;
      reg  [ITEM_WIDTH-1:0] item_q;

      for (r = 0; r < 8; r = r + 1) begin : g_request
        assign request[r] = head_request[r*4 + p];
      end

      dxb_xbar_arb #(
        .WIDTH (8)
      ) u_arb (
        .clk     (clk),
        .rst_n   (reset_n),
        .enable  (out_enable[p]),
        .request (request),
        .grant   (grant[p*8 +: 8])
      );

      assign load[p] = |grant[p*8 +: 8];

      always @* begin
        selected = {ITEM_WIDTH{1'b0}};
        for (i = 0; i < 8; i = i + 1) begin
          selected = selected | ({head_ctrl[i*CTRL_WIDTH +: CTRL_WIDTH], head_data[i*DATA_WIDTH +: DATA_WIDTH]} & {ITEM_WIDTH{grant[p*8+i]}});
        end
      end

      dxb_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load[p] | cg_open_q),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
      );

      always @(posedge out_clk) begin
        item_q <= selected;
      end

      assign out_ctrl[p*CTRL_WIDTH +: CTRL_WIDTH] = item_q[DATA_WIDTH +: CTRL_WIDTH];
      assign out_data[p*DATA_WIDTH +: DATA_WIDTH] = item_q[0 +: DATA_WIDTH];
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 4'd0;
    end else begin
      out_valid <= load;
    end
  end

  // ---------------------------------------------------------------------------
  // Output credits
  // ---------------------------------------------------------------------------

  generate
    if (OUTPUT_CREDITS != 0) begin : g_credit
      for (p = 0; p < 4; p = p + 1) begin : g_count
        reg [3:0] count;

        // Starts empty, because the receiver hands out its own credits
        // after reset.
        always @(posedge clk) begin
          if (!reset_n) begin
            count <= 4'd0;
          end else if (load[p] != out_credit[p]) begin
            count <= load[p] ? count - 4'd1 : count + 4'd1;
          end
        end

        assign out_enable[p] = |count;
      end
    end else begin : g_no_credit
      assign out_enable = 4'b1111;
    end
  endgenerate

endmodule
