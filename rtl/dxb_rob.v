// ============================================================================
// dxb_rob.v : reorder buffer with in-order return to the core
// ============================================================================

module dxb_rob #(
  parameter ROB_DEPTH = 28
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cg_open,

  // tag allocation at issue
  input  wire        alloc,
  input  wire [5:0]  alloc_cmd_id,
  input  wire        alloc_first,
  input  wire        alloc_last,
  output wire [4:0]  alloc_tag,
  output wire        alloc_free,

  // read responses
  input  wire        rsp_valid,
  input  wire [4:0]  rsp_tag,
  input  wire [63:0] rsp_data,

  // core reference port
  output wire        core_ref_valid,
  input  wire        core_ref_ready,
  output wire [71:0] core_ref_data
);

  localparam [4:0] DEPTH    = ROB_DEPTH[4:0];
  localparam [4:0] LAST_TAG = DEPTH - 5'd1;

  integer i;
  genvar  e;

  // --------------------------------------------------------------------------
  // Tag pointers
  // --------------------------------------------------------------------------

  reg  [4:0]           tail;
  reg  [ROB_DEPTH-1:0] head;
  reg  [4:0]           used;
  reg  [ROB_DEPTH-1:0] filled;
  reg                  skid_valid;
  wire                 head_filled;
  wire                 pop;

  assign alloc_tag   = tail;
  assign alloc_free  = (used != DEPTH);
  assign head_filled = |(filled & head);
  assign pop         = head_filled & ~skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
      head <= {{(ROB_DEPTH-1){1'b0}}, 1'b1};
      used <= 5'd0;
    end else begin
      if (alloc) begin
        tail <= (tail == LAST_TAG) ? 5'd0 : tail + 5'd1;
      end
      if (pop) begin
        head <= {head[ROB_DEPTH-2:0], head[ROB_DEPTH-1]};
      end
      used <= used + {4'd0, alloc} - {4'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  wire [ROB_DEPTH-1:0] ctl_write;
  wire [ROB_DEPTH-1:0] data_write;
  wire [72*ROB_DEPTH-1:0] entry_flat;

  generate
    for (e = 0; e < ROB_DEPTH; e = e + 1) begin : g_entry
      localparam [4:0] TAG = e;

      assign ctl_write[e]  = alloc & (tail == TAG);
      assign data_write[e] = rsp_valid & (rsp_tag == TAG);

      dxb_gated_register #(.WIDTH(64)) u_data (
        .clk         (clk),
        .enable      (data_write[e] | cg_open),
        .test_enable (scan_en),
        .d           (rsp_data),
        .q           (entry_flat[e*72 +: 64])
      );

      dxb_gated_register #(.WIDTH(8)) u_ctl (
        .clk         (clk),
        .enable      (ctl_write[e]),
        .test_enable (scan_en),
        .d           ({alloc_last, alloc_first, alloc_cmd_id}),
        .q           (entry_flat[e*72+64 +: 8])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      filled <= {ROB_DEPTH{1'b0}};
    end else begin
      filled <= data_write | (filled & ~(head & {ROB_DEPTH{pop}}));
    end
  end

  // --------------------------------------------------------------------------
  // Head read
  // --------------------------------------------------------------------------

  reg [71:0] head_entry;

  always @* begin
    head_entry = 72'd0;
    for (i = 0; i < ROB_DEPTH; i = i + 1) begin
      head_entry = head_entry | (entry_flat[i*72 +: 72] & {72{head[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------

  // core_ref_ready only steers loads into these registers. The skid takes
  // the popped word when the output register is held, and the pop waits
  // while the skid is full.
  reg         out_valid;
  wire        out_take;
  wire        out_load;
  wire        skid_load;
  wire [71:0] out_next;
  wire [71:0] out_word;
  wire [71:0] skid_word;

  assign out_take  = ~out_valid | core_ref_ready;
  assign out_load  = out_take & (skid_valid | pop);
  assign skid_load = pop & ~out_take;
  assign out_next  = skid_valid ? skid_word : head_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_take) begin
        out_valid <= skid_valid | pop;
      end
      skid_valid <= skid_load | (skid_valid & ~out_take);
    end
  end

  dxb_gated_register #(.WIDTH(64)) u_out_data (
    .clk         (clk),
    .enable      (out_load | cg_open),
    .test_enable (scan_en),
    .d           (out_next[63:0]),
    .q           (out_word[63:0])
  );

  dxb_gated_register #(.WIDTH(8)) u_out_ctl (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .d           (out_next[71:64]),
    .q           (out_word[71:64])
  );

  dxb_gated_register #(.WIDTH(64)) u_skid_data (
    .clk         (clk),
    .enable      (skid_load | cg_open),
    .test_enable (scan_en),
    .d           (head_entry[63:0]),
    .q           (skid_word[63:0])
  );

  dxb_gated_register #(.WIDTH(8)) u_skid_ctl (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .d           (head_entry[71:64]),
    .q           (skid_word[71:64])
  );

  assign core_ref_valid = out_valid;
  assign core_ref_data  = out_word;

endmodule
