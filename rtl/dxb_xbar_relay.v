// ============================================================================
// dxb_xbar_relay.v : relay FIFO for one input at a half's centre
// ============================================================================

module dxb_xbar_relay #(
  parameter CTRL_WIDTH = 10,
  parameter DATA_WIDTH = 70,
  parameter DEPTH      = 3
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  cg_open,

  input  wire                  push,
  input  wire [1:0]            push_dest,
  input  wire [CTRL_WIDTH-1:0] push_ctrl,
  input  wire [DATA_WIDTH-1:0] push_data,

  input  wire                  pop,
  output reg  [3:0]            head_request,
  output reg  [CTRL_WIDTH-1:0] head_ctrl,
  output reg  [DATA_WIDTH-1:0] head_data,
  output reg                   credit
);

  reg  [DEPTH-1:0]            valid;
  reg  [DEPTH-1:0]            write_pointer;
  reg  [DEPTH-1:0]            read_pointer;

  wire [DEPTH*2-1:0]          entry_dest;
  wire [DEPTH*CTRL_WIDTH-1:0] entry_ctrl;
  wire [DEPTH*DATA_WIDTH-1:0] entry_data;

  wire [DEPTH-1:0]            next_pointer;
  wire [DEPTH-1:0]            write_select;
  wire [DEPTH-1:0]            read_select;

  reg  [1:0]                  next_dest;
  reg  [3:0]                  request_next;

  integer                     i;

  assign next_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
  assign write_select = push ? write_pointer : {DEPTH{1'b0}};
  assign read_select  = pop ? read_pointer : {DEPTH{1'b0}};

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire                  ctrl_clk;
      wire                  data_clk;
      reg  [1:0]            dest_q;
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
        .enable      (write_select[k] | cg_open),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge ctrl_clk) begin
        dest_q <= push_dest;
        ctrl_q <= push_ctrl;
      end

      always @(posedge data_clk) begin
        data_q <= push_data;
      end

      assign entry_dest[k*2 +: 2]                   = dest_q;
      assign entry_ctrl[k*CTRL_WIDTH +: CTRL_WIDTH] = ctrl_q;
      assign entry_data[k*DATA_WIDTH +: DATA_WIDTH] = data_q;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Pointers and valid bits
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      valid         <= {DEPTH{1'b0}};
      write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_pointer  <= {{(DEPTH-1){1'b0}}, 1'b1};
      credit        <= 1'b0;
    end else begin
      valid  <= (valid & ~read_select) | write_select;
      credit <= pop;
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head read
  // ---------------------------------------------------------------------------

  always @* begin
    head_ctrl = {CTRL_WIDTH{1'b0}};
    head_data = {DATA_WIDTH{1'b0}};
    next_dest = 2'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head_ctrl = head_ctrl | (entry_ctrl[i*CTRL_WIDTH +: CTRL_WIDTH] & {CTRL_WIDTH{read_pointer[i]}});
      head_data = head_data | (entry_data[i*DATA_WIDTH +: DATA_WIDTH] & {DATA_WIDTH{read_pointer[i]}});
      next_dest = next_dest | (entry_dest[i*2 +: 2] & {2{next_pointer[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Head request
  // ---------------------------------------------------------------------------

  // Keep the head's output request in its own register, so the arbiters
  // start from flops and not from the entry read.
  always @* begin
    request_next = head_request;
    if (pop) begin
      if (|(valid & next_pointer)) begin
        request_next = 4'b0001 << next_dest;
      end else if (push) begin
        request_next = 4'b0001 << push_dest;
      end else begin
        request_next = 4'b0000;
      end
    end else if (!(|head_request) && push) begin
      request_next = 4'b0001 << push_dest;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head_request <= 4'b0000;
    end else begin
      head_request <= request_next;
    end
  end

endmodule
