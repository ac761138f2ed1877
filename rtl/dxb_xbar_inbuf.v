// ============================================================================
// dxb_xbar_inbuf.v : crossbar input buffer with west and east heads
// ============================================================================

module dxb_xbar_inbuf #(
  parameter CTRL_WIDTH   = 10,
  parameter DATA_WIDTH   = 70,
  parameter DEPTH        = 4,
  parameter RELAY_DEPTH  = 3,
  parameter CREDIT_WIDTH = 2,
  parameter CREDIT_MAX   = 2,
  parameter CREDIT_WAIT  = 8
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    cg_open,

  input  wire                    in_valid,
  input  wire [2:0]              in_dest,
  input  wire [CTRL_WIDTH-1:0]   in_ctrl,
  input  wire [DATA_WIDTH-1:0]   in_data,
  output reg  [CREDIT_WIDTH-1:0] in_credit,

  output wire                    west_valid,
  output wire [1:0]              west_dest,
  output wire [CTRL_WIDTH-1:0]   west_ctrl,
  output wire [DATA_WIDTH-1:0]   west_data,
  input  wire                    west_credit,

  output wire                    east_valid,
  output wire [1:0]              east_dest,
  output wire [CTRL_WIDTH-1:0]   east_ctrl,
  output wire [DATA_WIDTH-1:0]   east_data,
  input  wire                    east_credit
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

  localparam RELAY_WIDTH   = $clog2(RELAY_DEPTH + 1);
  localparam PENDING_WIDTH = $clog2(DEPTH + 3);
  localparam WAIT_WIDTH    = $clog2(CREDIT_WAIT + 1);

  localparam [DEPTH-1:0]         ONE_ENTRY   = {{(DEPTH-1){1'b0}}, 1'b1};
  localparam [RELAY_WIDTH-1:0]   RELAY_ONE   = {{(RELAY_WIDTH-1){1'b0}}, 1'b1};
  localparam [RELAY_WIDTH-1:0]   RELAY_FULL  = RELAY_DEPTH[RELAY_WIDTH-1:0];
  localparam [PENDING_WIDTH-1:0] PENDING_ONE = {{(PENDING_WIDTH-1){1'b0}}, 1'b1};
  localparam [PENDING_WIDTH-1:0] INITIAL     = DEPTH[PENDING_WIDTH-1:0];
  localparam [PENDING_WIDTH-1:0] RETURN_MAX  = CREDIT_MAX[PENDING_WIDTH-1:0];
  localparam [WAIT_WIDTH-1:0]    WAIT_ONE    = {{(WAIT_WIDTH-1){1'b0}}, 1'b1};
  localparam [WAIT_WIDTH-1:0]    WAIT_LAST   = CREDIT_WAIT[WAIT_WIDTH-1:0] - WAIT_ONE;

  reg  [DEPTH-1:0]            valid;
  reg  [DEPTH*2-1:0]          head_select;
  reg  [1:0]                  head_pending;
  reg  [RELAY_WIDTH*2-1:0]    relay_count;
  reg  [PENDING_WIDTH-1:0]    pending;
  reg  [WAIT_WIDTH-1:0]       wait_count;

  wire [DEPTH*3-1:0]          entry_dest;
  wire [DEPTH*CTRL_WIDTH-1:0] entry_ctrl;
  wire [DEPTH*DATA_WIDTH-1:0] entry_data;
  wire [DEPTH*DEPTH-1:0]      older;

  wire [DEPTH-1:0]            free;
  wire [DEPTH-1:0]            write_select;
  wire                        write;
  wire [1:0]                  send;
  wire [DEPTH-1:0]            leave;
  wire [PENDING_WIDTH-1:0]    available;
  wire [PENDING_WIDTH-1:0]    returned;
  wire                        credit_open;

  reg  [DEPTH*2-1:0]          select_next;
  reg  [1:0]                  pending_next;
  reg  [DEPTH-1:0]            member;
  reg  [DEPTH-1:0]            remain;
  reg  [DEPTH-1:0]            oldest;
  reg                         blocked;
  reg  [CTRL_WIDTH*2-1:0]     head_ctrl;
  reg  [DATA_WIDTH*2-1:0]     head_data;
  reg  [3:0]                  head_dest;

  integer                     h;
  integer                     i;
  integer                     j;

  // ---------------------------------------------------------------------------
  // Entry allocation
  // ---------------------------------------------------------------------------

  // A sender only sends with a credit, so a free entry always exists.
  assign free         = ~valid;
  assign write_select = in_valid ? (free & (~free + ONE_ENTRY)) : {DEPTH{1'b0}};
  assign write        = |write_select;

  genvar k;
  genvar m;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire                  ctrl_clk;
      wire                  data_clk;
      reg  [2:0]            dest_q;
      reg  [CTRL_WIDTH-1:0] ctrl_q;
      reg  [DATA_WIDTH-1:0] data_q;

      // The header gate ignores cg_open, so destinations and tags are kept.
      dxb_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (write_select[k]),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
      );

      dxb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_select[k] | cg_open_q),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge ctrl_clk) begin
        dest_q <= in_dest;
        ctrl_q <= in_ctrl;
      end

      always @(posedge data_clk) begin
        data_q <= in_data;
      end

      assign entry_dest[k*3 +: 3]                   = dest_q;
      assign entry_ctrl[k*CTRL_WIDTH +: CTRL_WIDTH] = ctrl_q;
      assign entry_data[k*DATA_WIDTH +: DATA_WIDTH] = data_q;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------

  // One bit per pair of entries. older[i*DEPTH+j] is set when entry i was
  // written before entry j.
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_age_row
      assign older[k*DEPTH+k] = 1'b0;
      for (m = k + 1; m < DEPTH; m = m + 1) begin : g_age_column
        reg order_q;

        always @(posedge clk) begin
          if (!reset_n) begin
            order_q <= 1'b0;
          end else if (write_select[m]) begin
            order_q <= 1'b1;
          end else if (write_select[k]) begin
            order_q <= 1'b0;
          end
        end

        assign older[k*DEPTH+m] = order_q;
        assign older[m*DEPTH+k] = ~order_q;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Head selection
  // ---------------------------------------------------------------------------

  assign send[0]     = head_pending[0] & (|relay_count[0 +: RELAY_WIDTH]);
  assign send[1]     = head_pending[1] & (|relay_count[RELAY_WIDTH +: RELAY_WIDTH]);
  assign leave       = (head_select[0 +: DEPTH] & {DEPTH{send[0]}}) | (head_select[DEPTH +: DEPTH] & {DEPTH{send[1]}});

  // The next head of each half is chosen a cycle ahead and held as a one-hot
  // select, so the head read and the wire to the centre start from flops.
  always @* begin
    select_next  = {DEPTH*2{1'b0}};
    pending_next = 2'b00;
    member       = {DEPTH{1'b0}};
    remain       = {DEPTH{1'b0}};
    oldest       = {DEPTH{1'b0}};
    blocked      = 1'b0;
    for (h = 0; h < 2; h = h + 1) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        member[i] = valid[i] & (entry_dest[i*3+2] == h[0]);
      end
      remain = member & ~leave;
      for (i = 0; i < DEPTH; i = i + 1) begin
        blocked = 1'b0;
        for (j = 0; j < DEPTH; j = j + 1) begin
          blocked = blocked | (remain[j] & older[j*DEPTH+i]);
        end
        oldest[i] = remain[i] & ~blocked;
      end
      if (|remain) begin
        select_next[h*DEPTH +: DEPTH] = oldest;
        pending_next[h]               = 1'b1;
      end else if (write && (in_dest[2] == h[0])) begin
        select_next[h*DEPTH +: DEPTH] = write_select;
        pending_next[h]               = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      valid        <= {DEPTH{1'b0}};
      head_select  <= {DEPTH*2{1'b0}};
      head_pending <= 2'b00;
    end else begin
      valid        <= (valid & ~leave) | write_select;
      head_select  <= select_next;
      head_pending <= pending_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Head read
  // ---------------------------------------------------------------------------

  always @* begin
    head_ctrl = {CTRL_WIDTH*2{1'b0}};
    head_data = {DATA_WIDTH*2{1'b0}};
    head_dest = 4'd0;
    for (h = 0; h < 2; h = h + 1) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        head_ctrl[h*CTRL_WIDTH +: CTRL_WIDTH] = head_ctrl[h*CTRL_WIDTH +: CTRL_WIDTH] | (entry_ctrl[i*CTRL_WIDTH +: CTRL_WIDTH] & {CTRL_WIDTH{head_select[h*DEPTH+i]}});
        head_data[h*DATA_WIDTH +: DATA_WIDTH] = head_data[h*DATA_WIDTH +: DATA_WIDTH] | (entry_data[i*DATA_WIDTH +: DATA_WIDTH] & {DATA_WIDTH{head_select[h*DEPTH+i]}});
        head_dest[h*2 +: 2]                   = head_dest[h*2 +: 2] | (entry_dest[i*3 +: 2] & {2{head_select[h*DEPTH+i]}});
      end
    end
  end

  assign west_valid = send[0];
  assign west_dest  = head_dest[1:0];
  assign west_ctrl  = head_ctrl[0 +: CTRL_WIDTH];
  assign west_data  = head_data[0 +: DATA_WIDTH];

  assign east_valid = send[1];
  assign east_dest  = head_dest[3:2];
  assign east_ctrl  = head_ctrl[CTRL_WIDTH +: CTRL_WIDTH];
  assign east_data  = head_data[DATA_WIDTH +: DATA_WIDTH];

  // ---------------------------------------------------------------------------
  // Relay credits
  // ---------------------------------------------------------------------------

  // The relay returns one credit per pop through a register at the centre.
  always @(posedge clk) begin
    if (!reset_n) begin
      relay_count <= {2{RELAY_FULL}};
    end else begin
      if (send[0] != west_credit) begin
        relay_count[0 +: RELAY_WIDTH] <= send[0] ? relay_count[0 +: RELAY_WIDTH] - RELAY_ONE : relay_count[0 +: RELAY_WIDTH] + RELAY_ONE;
      end
      if (send[1] != east_credit) begin
        relay_count[RELAY_WIDTH +: RELAY_WIDTH] <= send[1] ? relay_count[RELAY_WIDTH +: RELAY_WIDTH] - RELAY_ONE : relay_count[RELAY_WIDTH +: RELAY_WIDTH] + RELAY_ONE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sender credits
  // ---------------------------------------------------------------------------

  // The initial credits wait in the pending count until CREDIT_WAIT cycles
  // after reset, then leave with the credits of freed entries.
  assign credit_open = (wait_count == WAIT_LAST);
  assign available   = pending + (send[0] ? PENDING_ONE : {PENDING_WIDTH{1'b0}}) + (send[1] ? PENDING_ONE : {PENDING_WIDTH{1'b0}});
  assign returned    = !credit_open ? {PENDING_WIDTH{1'b0}} : (available > RETURN_MAX) ? RETURN_MAX : available;

  always @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= {WAIT_WIDTH{1'b0}};
      pending    <= INITIAL;
      in_credit  <= {CREDIT_WIDTH{1'b0}};
    end else begin
      if (!credit_open) begin
        wait_count <= wait_count + WAIT_ONE;
      end
      pending   <= available - returned;
      in_credit <= returned[CREDIT_WIDTH-1:0];
    end
  end

endmodule
