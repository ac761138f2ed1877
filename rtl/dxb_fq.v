// ============================================================================
// dxb_fq.v : fetch queue, wake-up compare, oldest-ready select
// ============================================================================

module dxb_fq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   margin,

  // core fetch port
  input  wire         core_cmd_valid,
  output wire         core_cmd_ready,
  input  wire [41:0]  core_cmd_data,

  // base table lookup at enqueue
  output wire [3:0]   table_slot,
  input  wire [3:0]   table_pic,
  input  wire [11:0]  table_last_row,

  // watermark table
  input  wire [15:0]  wm_valid,
  input  wire [191:0] wm_row,

  // issue to the address generator
  output wire         issue_valid,
  input  wire         issue_ready,
  output wire [3:0]   issue_slot,
  output wire [10:0]  issue_x,
  output wire [11:0]  issue_y,
  output wire [2:0]   issue_width_m1,
  output wire [5:0]   issue_height_m1,
  output wire [5:0]   issue_cmd_id,
  output wire [11:0]  issue_last_row
);

  // Entry layout: command bits 41:0, then pic, last_row and target row
  localparam ENTRY_W    = 70;
  localparam PIC_LSB    = 42;
  localparam LAST_LSB   = 46;
  localparam TARGET_LSB = 58;

  integer i;
  integer j;
  genvar  e;
  genvar  k;

  // --------------------------------------------------------------------------
  // Command edge register
  // --------------------------------------------------------------------------

  // Ready counts the edge register as one of the 16 places, so the edge
  // register always finds a free entry and the tile never holds more than
  // 16 commands.
  reg         cmd_ready_q;
  reg         edge_valid;
  reg  [4:0]  held_count;
  wire [41:0] edge_cmd;
  wire        accept;
  wire        issue;
  wire [4:0]  held_count_next;

  assign accept          = core_cmd_valid & cmd_ready_q;
  assign held_count_next = held_count + {4'd0, accept} - {4'd0, issue};
  assign core_cmd_ready  = cmd_ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_q <= 1'b0;
      edge_valid  <= 1'b0;
      held_count  <= 5'd0;
    end else begin
      cmd_ready_q <= (held_count_next != 5'd16);
      edge_valid  <= accept;
      held_count  <= held_count_next;
    end
  end

  dxb_gated_register #(.WIDTH(42)) u_edge (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .d           (core_cmd_data),
    .q           (edge_cmd)
  );

  // --------------------------------------------------------------------------
  // Target row at enqueue
  // --------------------------------------------------------------------------

  // min(min(y + h, last) + margin, last) reduces to min(y + h + margin, last)
  wire [12:0] reach;
  wire [11:0] target;

  assign table_slot = edge_cmd[3:0];
  assign reach      = {1'b0, edge_cmd[26:15]} + {7'd0, edge_cmd[35:30]} + {9'd0, margin};
  assign target     = (reach > {1'b0, table_last_row}) ? table_last_row : reach[11:0];

  // --------------------------------------------------------------------------
  // Entry allocation
  // --------------------------------------------------------------------------

  reg  [15:0] entry_valid;
  reg  [15:0] free_sel;
  reg         free_found;
  wire [15:0] entry_write;
  wire [ENTRY_W-1:0] entry_new;

  always @* begin
    free_sel   = 16'd0;
    free_found = 1'b0;
    for (i = 0; i < 16; i = i + 1) begin
      if (!entry_valid[i] && !free_found) begin
        free_sel[i] = 1'b1;
        free_found  = 1'b1;
      end
    end
  end

  assign entry_write = free_sel & {16{edge_valid}};
  assign entry_new   = {target, table_last_row, table_pic, edge_cmd};

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  wire [ENTRY_W*16-1:0] entry_flat;

  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      dxb_gated_register #(.WIDTH(ENTRY_W)) u_entry (
        .clk         (clk),
        .enable      (entry_write[e]),
        .test_enable (scan_en),
        .d           (entry_new),
        .q           (entry_flat[e*ENTRY_W +: ENTRY_W])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Age matrix
  // --------------------------------------------------------------------------

  // older[j*16+i] is set when entry j was accepted before entry i
  wire [255:0] older;

  generate
    for (e = 0; e < 16; e = e + 1) begin : g_age_row
      for (k = 0; k < 16; k = k + 1) begin : g_age_col
        if (e == k) begin : g_self
          assign older[e*16+k] = 1'b0;
        end else if (e < k) begin : g_pair
          reg first_older;
          always @(posedge clk) begin
            if (!rst_n) begin
              first_older <= 1'b0;
            end else if (entry_write[e]) begin
              first_older <= 1'b0;
            end else if (entry_write[k]) begin
              first_older <= 1'b1;
            end
          end
          assign older[e*16+k] = first_older;
          assign older[k*16+e] = ~first_older;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Wake-up compare, registered per entry
  // --------------------------------------------------------------------------

  reg  [15:0] entry_ready;
  reg  [15:0] wake;
  reg  [3:0]  wait_pic;
  reg  [11:0] wait_target;
  wire [15:0] entry_pop;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      wait_pic    = entry_flat[i*ENTRY_W+PIC_LSB +: 4];
      wait_target = entry_flat[i*ENTRY_W+TARGET_LSB +: 12];
      wake[i]     = wm_valid[wait_pic] & (wm_row[wait_pic*12 +: 12] >= wait_target);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
      entry_ready <= 16'd0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~entry_pop);
      entry_ready <= entry_valid & ~entry_pop & wake;
    end
  end

  // --------------------------------------------------------------------------
  // Oldest-ready select
  // --------------------------------------------------------------------------

  reg  [15:0] grant;
  reg  [53:0] issue_entry;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      grant[i] = entry_ready[i];
      for (j = 0; j < 16; j = j + 1) begin
        if (entry_ready[j] && older[j*16+i]) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  always @* begin
    issue_entry = 54'd0;
    for (i = 0; i < 16; i = i + 1) begin
      issue_entry = issue_entry | ({entry_flat[i*ENTRY_W+LAST_LSB +: 12], entry_flat[i*ENTRY_W +: 42]} & {54{grant[i]}});
    end
  end

  assign issue_valid     = |entry_ready;
  assign issue           = issue_valid & issue_ready;
  assign entry_pop       = grant & {16{issue_ready}};

  assign issue_slot      = issue_entry[3:0];
  assign issue_x         = issue_entry[14:4];
  assign issue_y         = issue_entry[26:15];
  assign issue_width_m1  = issue_entry[29:27];
  assign issue_height_m1 = issue_entry[35:30];
  assign issue_cmd_id    = issue_entry[41:36];
  assign issue_last_row  = issue_entry[53:42];

endmodule
