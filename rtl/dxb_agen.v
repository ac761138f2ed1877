// ============================================================================
// dxb_agen.v : picture base table and block address walk
// ============================================================================

module dxb_agen (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cg_open,

  // base table write
  input  wire        table_write,
  input  wire [3:0]  table_index,
  input  wire [62:0] table_data,

  // base table lookup for the fetch queue
  input  wire [3:0]  lookup_slot,
  output wire [3:0]  lookup_pic,
  output wire [11:0] lookup_last_row,

  // command from the fetch queue
  input  wire        issue_valid,
  output wire        issue_ready,
  input  wire [3:0]  issue_slot,
  input  wire [10:0] issue_x,
  input  wire [11:0] issue_y,
  input  wire [2:0]  issue_width_m1,
  input  wire [5:0]  issue_height_m1,
  input  wire [5:0]  issue_cmd_id,
  input  wire [11:0] issue_last_row,

  // read flit to the forward select
  output wire        flit_valid,
  input  wire        flit_grant,
  output wire [27:0] flit_line,
  output wire [2:0]  flit_word,
  output wire [2:0]  flit_slice,
  output wire [5:0]  flit_cmd_id,
  output wire        flit_first,
  output wire        flit_last
);

  // Table entry fields
  localparam ENTRY_W   = 63;
  localparam BASE_LSB  = 0;
  localparam PITCH_LSB = 28;
  localparam LAST_LSB  = 36;
  localparam WORD_LSB  = 48;
  localparam PIC_LSB   = 59;

  genvar e;

  // --------------------------------------------------------------------------
  // Picture base table
  // --------------------------------------------------------------------------

  // The table must read 0 after reset, so each entry's gate also opens
  // during reset and loads zeros.
  wire [ENTRY_W*16-1:0] table_flat;
  wire [ENTRY_W-1:0]    table_load;

  assign table_load = table_data & {ENTRY_W{rst_n}};

  generate
    for (e = 0; e < 16; e = e + 1) begin : g_table
      dxb_gated_register #(.WIDTH(ENTRY_W)) u_entry (
        .clk         (clk),
        .enable      (~rst_n | (table_write & (table_index == e))),
        .test_enable (scan_en),
        .d           (table_load),
        .q           (table_flat[e*ENTRY_W +: ENTRY_W])
      );
    end
  endgenerate

  assign lookup_pic      = table_flat[lookup_slot*ENTRY_W+PIC_LSB +: 4];
  assign lookup_last_row = table_flat[lookup_slot*ENTRY_W+LAST_LSB +: 12];

  // --------------------------------------------------------------------------
  // Stall chain
  // --------------------------------------------------------------------------

  reg  a3_valid;
  reg  r4_valid;
  reg  r5_valid;
  wire r5_free;
  wire r4_free;
  wire r4_move;
  wire emit;
  wire walk_last;
  wire load;

  assign r5_free     = ~r5_valid | flit_grant;
  assign r4_free     = ~r4_valid | r5_free;
  assign r4_move     = r4_valid & r5_free;
  assign emit        = a3_valid & r4_free;
  assign issue_ready = ~a3_valid | (r4_free & walk_last);
  assign load        = issue_valid & issue_ready;

  // --------------------------------------------------------------------------
  // Stage 3: command register, walk and table read
  // --------------------------------------------------------------------------

  reg  [5:0]  walk_row;
  reg  [2:0]  walk_col;
  wire [53:0] a3_cmd;
  wire [3:0]  a3_slot;
  wire [10:0] a3_x;
  wire [11:0] a3_y;
  wire [2:0]  a3_width_m1;
  wire [5:0]  a3_height_m1;
  wire [5:0]  a3_cmd_id;
  wire [11:0] a3_last_row;

  dxb_gated_register #(.WIDTH(54)) u_a3_cmd (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .d           ({issue_last_row, issue_cmd_id, issue_height_m1, issue_width_m1,
                   issue_y, issue_x, issue_slot}),
    .q           (a3_cmd)
  );

  assign a3_slot      = a3_cmd[3:0];
  assign a3_x         = a3_cmd[14:4];
  assign a3_y         = a3_cmd[26:15];
  assign a3_width_m1  = a3_cmd[29:27];
  assign a3_height_m1 = a3_cmd[35:30];
  assign a3_cmd_id    = a3_cmd[41:36];
  assign a3_last_row  = a3_cmd[53:42];

  // Column order: every row of one word column, then the next column
  wire row_end;

  assign row_end   = (walk_row == a3_height_m1);
  assign walk_last = row_end & (walk_col == a3_width_m1);

  always @(posedge clk) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
      walk_row <= 6'd0;
      walk_col <= 3'd0;
    end else if (load) begin
      a3_valid <= 1'b1;
      walk_row <= 6'd0;
      walk_col <= 3'd0;
    end else if (emit) begin
      a3_valid <= ~walk_last;
      walk_row <= row_end ? 6'd0 : walk_row + 6'd1;
      walk_col <= row_end ? walk_col + 3'd1 : walk_col;
    end
  end

  // The row clamp uses the last_row copied at enqueue. Base, pitch and
  // last_word are read from the table at issue.
  wire [12:0] row_sum;
  wire [11:0] row_clamped;
  wire [11:0] col_sum;
  wire [27:0] s3_base;
  wire [7:0]  s3_pitch;
  wire [10:0] s3_last_word;
  wire        s3_first;

  assign row_sum      = {1'b0, a3_y} + {7'd0, walk_row};
  assign row_clamped  = (row_sum > {1'b0, a3_last_row}) ? a3_last_row : row_sum[11:0];
  assign col_sum      = {1'b0, a3_x} + {9'd0, walk_col};
  assign s3_base      = table_flat[a3_slot*ENTRY_W+BASE_LSB +: 28];
  assign s3_pitch     = table_flat[a3_slot*ENTRY_W+PITCH_LSB +: 8];
  assign s3_last_word = table_flat[a3_slot*ENTRY_W+WORD_LSB +: 11];
  assign s3_first     = (walk_row == 6'd0) & (walk_col == 3'd0);

  // --------------------------------------------------------------------------
  // Stage 4: column clamp and row offset
  // --------------------------------------------------------------------------

  wire [70:0] r4_addr;
  wire [7:0]  r4_ctl;

  dxb_gated_register #(.WIDTH(71)) u_r4_addr (
    .clk         (clk),
    .enable      (emit | cg_open),
    .test_enable (scan_en),
    .d           ({col_sum, row_clamped, s3_last_word, s3_pitch, s3_base}),
    .q           (r4_addr)
  );

  dxb_gated_register #(.WIDTH(8)) u_r4_ctl (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .d           ({walk_last, s3_first, a3_cmd_id}),
    .q           (r4_ctl)
  );

  wire [27:0] r4_base;
  wire [7:0]  r4_pitch;
  wire [10:0] r4_last_word;
  wire [11:0] r4_row;
  wire [11:0] r4_col_sum;
  wire [10:0] column;
  wire [19:0] line_offset;

  assign r4_base      = r4_addr[27:0];
  assign r4_pitch     = r4_addr[35:28];
  assign r4_last_word = r4_addr[46:36];
  assign r4_row       = r4_addr[58:47];
  assign r4_col_sum   = r4_addr[70:59];
  assign column       = (r4_col_sum > {1'b0, r4_last_word}) ? r4_last_word : r4_col_sum[10:0];
  assign line_offset  = r4_row * r4_pitch + {12'd0, column[10:3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= emit | (r4_valid & ~r5_free);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: line add and slice hash
  // --------------------------------------------------------------------------

  wire [50:0] r5_addr;
  wire [7:0]  r5_ctl;

  dxb_gated_register #(.WIDTH(51)) u_r5_addr (
    .clk         (clk),
    .enable      (r4_move | cg_open),
    .test_enable (scan_en),
    .d           ({column[2:0], line_offset, r4_base}),
    .q           (r5_addr)
  );

  dxb_gated_register #(.WIDTH(8)) u_r5_ctl (
    .clk         (clk),
    .enable      (r4_move),
    .test_enable (scan_en),
    .d           (r4_ctl),
    .q           (r5_ctl)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_move | (r5_valid & ~flit_grant);
    end
  end

  assign flit_valid  = r5_valid;
  assign flit_line   = r5_addr[27:0] + {8'd0, r5_addr[47:28]};
  assign flit_word   = r5_addr[50:48];
  assign flit_slice  = flit_line[2:0] ^ flit_line[5:3] ^ flit_line[8:6];
  assign flit_cmd_id = r5_ctl[5:0];
  assign flit_first  = r5_ctl[6];
  assign flit_last   = r5_ctl[7];

endmodule
