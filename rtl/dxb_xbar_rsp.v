// ============================================================================
// dxb_xbar_rsp.v : response crossbar, slices to tiles
// ============================================================================

module dxb_xbar_rsp #(
  parameter DEPTH       = 4,
  parameter RELAY_DEPTH = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         cg_open,

  input  wire [7:0]   in_valid,
  input  wire [575:0] in_data,
  output wire [7:0]   in_credit,

  output wire [7:0]   out_valid,
  output wire [575:0] out_data
);

  localparam CTRL_WIDTH = 5;
  localparam DATA_WIDTH = 64;

  wire [7:0]              west_valid;
  wire [15:0]             west_dest;
  wire [8*CTRL_WIDTH-1:0] west_ctrl;
  wire [8*DATA_WIDTH-1:0] west_data;
  wire [7:0]              west_credit;

  wire [7:0]              east_valid;
  wire [15:0]             east_dest;
  wire [8*CTRL_WIDTH-1:0] east_ctrl;
  wire [8*DATA_WIDTH-1:0] east_data;
  wire [7:0]              east_credit;

  wire [8*CTRL_WIDTH-1:0] centre_ctrl;
  wire [8*DATA_WIDTH-1:0] centre_data;

  // ---------------------------------------------------------------------------
  // Input buffers at the slice columns
  // ---------------------------------------------------------------------------

  // Bits 71:69 are the destination and 68:64 the tag. Both keep their value
  // while cg_open is set.
  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (1),
    .CREDIT_MAX   (1)
  ) u_in0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[0]),
    .in_dest     (in_data[71:69]),
    .in_ctrl     (in_data[68:64]),
    .in_data     (in_data[63:0]),
    .in_credit   (in_credit[0]),
    .west_valid  (west_valid[0]),
    .west_dest   (west_dest[1:0]),
    .west_ctrl   (west_ctrl[4:0]),
    .west_data   (west_data[63:0]),
    .west_credit (west_credit[0]),
    .east_valid  (east_valid[0]),
    .east_dest   (east_dest[1:0]),
    .east_ctrl   (east_ctrl[4:0]),
    .east_data   (east_data[63:0]),
    .east_credit (east_credit[0])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (1),
    .CREDIT_MAX   (1)
  ) u_in1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[1]),
    .in_dest     (in_data[143:141]),
    .in_ctrl     (in_data[140:136]),
    .in_data     (in_data[135:72]),
    .in_credit   (in_credit[1]),
    .west_valid  (west_valid[1]),
    .west_dest   (west_dest[3:2]),
    .west_ctrl   (west_ctrl[9:5]),
    .west_data   (west_data[127:64]),
    .west_credit (west_credit[1]),
    .east_valid  (east_valid[1]),
    .east_dest   (east_dest[3:2]),
    .east_ctrl   (east_ctrl[9:5]),
    .east_data   (east_data[127:64]),
    .east_credit (east_credit[1])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (1),
    .CREDIT_MAX   (1)
  ) u_in2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[2]),
    .in_dest     (in_data[215:213]),
    .in_ctrl     (in_data[212:208]),
    .in_data     (in_data[207:144]),
    .in_credit   (in_credit[2]),
    .west_valid  (west_valid[2]),
    .west_dest   (west_dest[5:4]),
    .west_ctrl   (west_ctrl[14:10]),
    .west_data   (west_data[191:128]),
    .west_credit (west_credit[2]),
    .east_valid  (east_valid[2]),
    .east_dest   (east_dest[5:4]),
    .east_ctrl   (east_ctrl[14:10]),
    .east_data   (east_data[191:128]),
    .east_credit (east_credit[2])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (1),
    .CREDIT_MAX   (1)
  ) u_in3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[3]),
    .in_dest     (in_data[287:285]),
    .in_ctrl     (in_data[284:280]),
    .in_data     (in_data[279:216]),
    .in_credit   (in_credit[3]),
    .west_valid  (west_valid[3]),
    .west_dest   (west_dest[7:6]),
    .west_ctrl   (west_ctrl[19:15]),
    .west_data   (west_data[255:192]),
    .west_credit (west_credit[3]),
    .east_valid  (east_valid[3]),
    .east_dest   (east_dest[7:6]),
    .east_ctrl   (east_ctrl[19:15]),
    .east_data   (east_data[255:192]),
    .east_credit (east_credit[3])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (1),
    .CREDIT_MAX   (1)
  ) u_in4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[4]),
    .in_dest     (in_data[359:357]),
    .in_ctrl     (in_data[356:352]),
    .in_data     (in_data[351:288]),
    .in_credit   (in_credit[4]),
    .west_valid  (west_valid[4]),
    .west_dest   (west_dest[9:8]),
    .west_ctrl   (west_ctrl[24:20]),
    .west_data   (west_data[319:256]),
    .west_credit (west_credit[4]),
    .east_valid  (east_valid[4]),
    .east_dest   (east_dest[9:8]),
    .east_ctrl   (east_ctrl[24:20]),
    .east_data   (east_data[319:256]),
    .east_credit (east_credit[4])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (1),
    .CREDIT_MAX   (1)
  ) u_in5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[5]),
    .in_dest     (in_data[431:429]),
    .in_ctrl     (in_data[428:424]),
    .in_data     (in_data[423:360]),
    .in_credit   (in_credit[5]),
    .west_valid  (west_valid[5]),
    .west_dest   (west_dest[11:10]),
    .west_ctrl   (west_ctrl[29:25]),
    .west_data   (west_data[383:320]),
    .west_credit (west_credit[5]),
    .east_valid  (east_valid[5]),
    .east_dest   (east_dest[11:10]),
    .east_ctrl   (east_ctrl[29:25]),
    .east_data   (east_data[383:320]),
    .east_credit (east_credit[5])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (1),
    .CREDIT_MAX   (1)
  ) u_in6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[6]),
    .in_dest     (in_data[503:501]),
    .in_ctrl     (in_data[500:496]),
    .in_data     (in_data[495:432]),
    .in_credit   (in_credit[6]),
    .west_valid  (west_valid[6]),
    .west_dest   (west_dest[13:12]),
    .west_ctrl   (west_ctrl[34:30]),
    .west_data   (west_data[447:384]),
    .west_credit (west_credit[6]),
    .east_valid  (east_valid[6]),
    .east_dest   (east_dest[13:12]),
    .east_ctrl   (east_ctrl[34:30]),
    .east_data   (east_data[447:384]),
    .east_credit (east_credit[6])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (1),
    .CREDIT_MAX   (1)
  ) u_in7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[7]),
    .in_dest     (in_data[575:573]),
    .in_ctrl     (in_data[572:568]),
    .in_data     (in_data[567:504]),
    .in_credit   (in_credit[7]),
    .west_valid  (west_valid[7]),
    .west_dest   (west_dest[15:14]),
    .west_ctrl   (west_ctrl[39:35]),
    .west_data   (west_data[511:448]),
    .west_credit (west_credit[7]),
    .east_valid  (east_valid[7]),
    .east_dest   (east_dest[15:14]),
    .east_ctrl   (east_ctrl[39:35]),
    .east_data   (east_data[511:448]),
    .east_credit (east_credit[7])
  );

  // ---------------------------------------------------------------------------
  // Halves at the strip centres
  // ---------------------------------------------------------------------------

  dxb_xbar_half #(
    .CTRL_WIDTH     (CTRL_WIDTH),
    .DATA_WIDTH     (DATA_WIDTH),
    .RELAY_DEPTH    (RELAY_DEPTH),
    .OUTPUT_CREDITS (0)
  ) u_half0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .push         (west_valid),
    .push_dest    (west_dest),
    .push_ctrl    (west_ctrl),
    .push_data    (west_data),
    .relay_credit (west_credit),
    .out_valid    (out_valid[3:0]),
    .out_ctrl     (centre_ctrl[19:0]),
    .out_data     (centre_data[255:0]),
    .out_credit   (4'b0000)
  );

  dxb_xbar_half #(
    .CTRL_WIDTH     (CTRL_WIDTH),
    .DATA_WIDTH     (DATA_WIDTH),
    .RELAY_DEPTH    (RELAY_DEPTH),
    .OUTPUT_CREDITS (0)
  ) u_half1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .push         (east_valid),
    .push_dest    (east_dest),
    .push_ctrl    (east_ctrl),
    .push_data    (east_data),
    .relay_credit (east_credit),
    .out_valid    (out_valid[7:4]),
    .out_ctrl     (centre_ctrl[39:20]),
    .out_data     (centre_data[511:256]),
    .out_credit   (4'b0000)
  );

  // ---------------------------------------------------------------------------
  // Outputs to the tiles
  // ---------------------------------------------------------------------------

  // Every response on output t carries destination t, so the field is
  // rebuilt from the output number instead of being stored.
  assign out_data[71:0]     = {3'd0, centre_ctrl[4:0], centre_data[63:0]};
  assign out_data[143:72]   = {3'd1, centre_ctrl[9:5], centre_data[127:64]};
  assign out_data[215:144]  = {3'd2, centre_ctrl[14:10], centre_data[191:128]};
  assign out_data[287:216]  = {3'd3, centre_ctrl[19:15], centre_data[255:192]};
  assign out_data[359:288]  = {3'd4, centre_ctrl[24:20], centre_data[319:256]};
  assign out_data[431:360]  = {3'd5, centre_ctrl[29:25], centre_data[383:320]};
  assign out_data[503:432]  = {3'd6, centre_ctrl[34:30], centre_data[447:384]};
  assign out_data[575:504]  = {3'd7, centre_ctrl[39:35], centre_data[511:448]};

endmodule
