// ============================================================================
// dxb_xbar_fwd.v : forward crossbar, tiles to slices
// ============================================================================

module dxb_xbar_fwd #(
  parameter DEPTH       = 4,
  parameter RELAY_DEPTH = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         cg_open,

  input  wire [7:0]   in_valid,
  input  wire [23:0]  in_dest,
  input  wire [639:0] in_flit,
  output wire [15:0]  in_credit,

  output wire [7:0]   out_valid,
  output wire [639:0] out_flit,
  input  wire [7:0]   out_credit
);

  localparam FLIT_WIDTH = 80;
  localparam CTRL_WIDTH = 16;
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

  wire [7:0]              centre_valid;
  wire [8*CTRL_WIDTH-1:0] centre_ctrl;
  wire [8*DATA_WIDTH-1:0] centre_data;
  wire [7:0]              slice_credit;

  // ---------------------------------------------------------------------------
  // Input buffers at the tile columns
  // ---------------------------------------------------------------------------

  // Flit bits 79:64 (kind, source, tag or epoch, and a write's first word
  // and count) travel as the header, which keeps its value while cg_open is
  // set.
  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (2),
    .CREDIT_MAX   (2)
  ) u_in0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[0]),
    .in_dest     (in_dest[2:0]),
    .in_ctrl     (in_flit[79:64]),
    .in_data     (in_flit[63:0]),
    .in_credit   (in_credit[1:0]),
    .west_valid  (west_valid[0]),
    .west_dest   (west_dest[1:0]),
    .west_ctrl   (west_ctrl[15:0]),
    .west_data   (west_data[63:0]),
    .west_credit (west_credit[0]),
    .east_valid  (east_valid[0]),
    .east_dest   (east_dest[1:0]),
    .east_ctrl   (east_ctrl[15:0]),
    .east_data   (east_data[63:0]),
    .east_credit (east_credit[0])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (2),
    .CREDIT_MAX   (2)
  ) u_in1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[1]),
    .in_dest     (in_dest[5:3]),
    .in_ctrl     (in_flit[159:144]),
    .in_data     (in_flit[143:80]),
    .in_credit   (in_credit[3:2]),
    .west_valid  (west_valid[1]),
    .west_dest   (west_dest[3:2]),
    .west_ctrl   (west_ctrl[31:16]),
    .west_data   (west_data[127:64]),
    .west_credit (west_credit[1]),
    .east_valid  (east_valid[1]),
    .east_dest   (east_dest[3:2]),
    .east_ctrl   (east_ctrl[31:16]),
    .east_data   (east_data[127:64]),
    .east_credit (east_credit[1])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (2),
    .CREDIT_MAX   (2)
  ) u_in2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[2]),
    .in_dest     (in_dest[8:6]),
    .in_ctrl     (in_flit[239:224]),
    .in_data     (in_flit[223:160]),
    .in_credit   (in_credit[5:4]),
    .west_valid  (west_valid[2]),
    .west_dest   (west_dest[5:4]),
    .west_ctrl   (west_ctrl[47:32]),
    .west_data   (west_data[191:128]),
    .west_credit (west_credit[2]),
    .east_valid  (east_valid[2]),
    .east_dest   (east_dest[5:4]),
    .east_ctrl   (east_ctrl[47:32]),
    .east_data   (east_data[191:128]),
    .east_credit (east_credit[2])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (2),
    .CREDIT_MAX   (2)
  ) u_in3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[3]),
    .in_dest     (in_dest[11:9]),
    .in_ctrl     (in_flit[319:304]),
    .in_data     (in_flit[303:240]),
    .in_credit   (in_credit[7:6]),
    .west_valid  (west_valid[3]),
    .west_dest   (west_dest[7:6]),
    .west_ctrl   (west_ctrl[63:48]),
    .west_data   (west_data[255:192]),
    .west_credit (west_credit[3]),
    .east_valid  (east_valid[3]),
    .east_dest   (east_dest[7:6]),
    .east_ctrl   (east_ctrl[63:48]),
    .east_data   (east_data[255:192]),
    .east_credit (east_credit[3])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (2),
    .CREDIT_MAX   (2)
  ) u_in4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[4]),
    .in_dest     (in_dest[14:12]),
    .in_ctrl     (in_flit[399:384]),
    .in_data     (in_flit[383:320]),
    .in_credit   (in_credit[9:8]),
    .west_valid  (west_valid[4]),
    .west_dest   (west_dest[9:8]),
    .west_ctrl   (west_ctrl[79:64]),
    .west_data   (west_data[319:256]),
    .west_credit (west_credit[4]),
    .east_valid  (east_valid[4]),
    .east_dest   (east_dest[9:8]),
    .east_ctrl   (east_ctrl[79:64]),
    .east_data   (east_data[319:256]),
    .east_credit (east_credit[4])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (2),
    .CREDIT_MAX   (2)
  ) u_in5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[5]),
    .in_dest     (in_dest[17:15]),
    .in_ctrl     (in_flit[479:464]),
    .in_data     (in_flit[463:400]),
    .in_credit   (in_credit[11:10]),
    .west_valid  (west_valid[5]),
    .west_dest   (west_dest[11:10]),
    .west_ctrl   (west_ctrl[95:80]),
    .west_data   (west_data[383:320]),
    .west_credit (west_credit[5]),
    .east_valid  (east_valid[5]),
    .east_dest   (east_dest[11:10]),
    .east_ctrl   (east_ctrl[95:80]),
    .east_data   (east_data[383:320]),
    .east_credit (east_credit[5])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (2),
    .CREDIT_MAX   (2)
  ) u_in6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[6]),
    .in_dest     (in_dest[20:18]),
    .in_ctrl     (in_flit[559:544]),
    .in_data     (in_flit[543:480]),
    .in_credit   (in_credit[13:12]),
    .west_valid  (west_valid[6]),
    .west_dest   (west_dest[13:12]),
    .west_ctrl   (west_ctrl[111:96]),
    .west_data   (west_data[447:384]),
    .west_credit (west_credit[6]),
    .east_valid  (east_valid[6]),
    .east_dest   (east_dest[13:12]),
    .east_ctrl   (east_ctrl[111:96]),
    .east_data   (east_data[447:384]),
    .east_credit (east_credit[6])
  );

  dxb_xbar_inbuf #(
    .CTRL_WIDTH   (CTRL_WIDTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .DEPTH        (DEPTH),
    .RELAY_DEPTH  (RELAY_DEPTH),
    .CREDIT_WIDTH (2),
    .CREDIT_MAX   (2)
  ) u_in7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_open     (cg_open),
    .in_valid    (in_valid[7]),
    .in_dest     (in_dest[23:21]),
    .in_ctrl     (in_flit[639:624]),
    .in_data     (in_flit[623:560]),
    .in_credit   (in_credit[15:14]),
    .west_valid  (west_valid[7]),
    .west_dest   (west_dest[15:14]),
    .west_ctrl   (west_ctrl[127:112]),
    .west_data   (west_data[511:448]),
    .west_credit (west_credit[7]),
    .east_valid  (east_valid[7]),
    .east_dest   (east_dest[15:14]),
    .east_ctrl   (east_ctrl[127:112]),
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
    .OUTPUT_CREDITS (1)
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
    .out_valid    (centre_valid[3:0]),
    .out_ctrl     (centre_ctrl[63:0]),
    .out_data     (centre_data[255:0]),
    .out_credit   (slice_credit[3:0])
  );

  dxb_xbar_half #(
    .CTRL_WIDTH     (CTRL_WIDTH),
    .DATA_WIDTH     (DATA_WIDTH),
    .RELAY_DEPTH    (RELAY_DEPTH),
    .OUTPUT_CREDITS (1)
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
    .out_valid    (centre_valid[7:4]),
    .out_ctrl     (centre_ctrl[127:64]),
    .out_data     (centre_data[511:256]),
    .out_credit   (slice_credit[7:4])
  );

  // ---------------------------------------------------------------------------
  // Port registers at the slice columns
  // ---------------------------------------------------------------------------

  dxb_xbar_port #(
    .WIDTH (FLIT_WIDTH)
  ) u_port0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .in_valid     (centre_valid[0]),
    .in_data      ({centre_ctrl[15:0], centre_data[63:0]}),
    .out_valid    (out_valid[0]),
    .out_data     (out_flit[79:0]),
    .slice_credit (out_credit[0]),
    .credit       (slice_credit[0])
  );

  dxb_xbar_port #(
    .WIDTH (FLIT_WIDTH)
  ) u_port1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .in_valid     (centre_valid[1]),
    .in_data      ({centre_ctrl[31:16], centre_data[127:64]}),
    .out_valid    (out_valid[1]),
    .out_data     (out_flit[159:80]),
    .slice_credit (out_credit[1]),
    .credit       (slice_credit[1])
  );

  dxb_xbar_port #(
    .WIDTH (FLIT_WIDTH)
  ) u_port2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .in_valid     (centre_valid[2]),
    .in_data      ({centre_ctrl[47:32], centre_data[191:128]}),
    .out_valid    (out_valid[2]),
    .out_data     (out_flit[239:160]),
    .slice_credit (out_credit[2]),
    .credit       (slice_credit[2])
  );

  dxb_xbar_port #(
    .WIDTH (FLIT_WIDTH)
  ) u_port3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .in_valid     (centre_valid[3]),
    .in_data      ({centre_ctrl[63:48], centre_data[255:192]}),
    .out_valid    (out_valid[3]),
    .out_data     (out_flit[319:240]),
    .slice_credit (out_credit[3]),
    .credit       (slice_credit[3])
  );

  dxb_xbar_port #(
    .WIDTH (FLIT_WIDTH)
  ) u_port4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .in_valid     (centre_valid[4]),
    .in_data      ({centre_ctrl[79:64], centre_data[319:256]}),
    .out_valid    (out_valid[4]),
    .out_data     (out_flit[399:320]),
    .slice_credit (out_credit[4]),
    .credit       (slice_credit[4])
  );

  dxb_xbar_port #(
    .WIDTH (FLIT_WIDTH)
  ) u_port5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .in_valid     (centre_valid[5]),
    .in_data      ({centre_ctrl[95:80], centre_data[383:320]}),
    .out_valid    (out_valid[5]),
    .out_data     (out_flit[479:400]),
    .slice_credit (out_credit[5]),
    .credit       (slice_credit[5])
  );

  dxb_xbar_port #(
    .WIDTH (FLIT_WIDTH)
  ) u_port6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .in_valid     (centre_valid[6]),
    .in_data      ({centre_ctrl[111:96], centre_data[447:384]}),
    .out_valid    (out_valid[6]),
    .out_data     (out_flit[559:480]),
    .slice_credit (out_credit[6]),
    .credit       (slice_credit[6])
  );

  dxb_xbar_port #(
    .WIDTH (FLIT_WIDTH)
  ) u_port7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cg_open      (cg_open),
    .in_valid     (centre_valid[7]),
    .in_data      ({centre_ctrl[127:112], centre_data[511:448]}),
    .out_valid    (out_valid[7]),
    .out_data     (out_flit[639:560]),
    .slice_credit (out_credit[7]),
    .credit       (slice_credit[7])
  );

endmodule
