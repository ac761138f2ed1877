// ============================================================================
// dxb_regs.v : register file and configuration bus
// ============================================================================

module dxb_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        req,
  input  wire [11:0] req_addr,
  input  wire        req_write,
  input  wire [31:0] req_wdata,
  output reg         ack,
  output reg         core_up,
  output reg  [31:0] ack_rdata,
  output reg         ack_err,
  input  wire [15:0] done_hold,
  output reg         cfg_valid,
  output reg  [1:0]  cfg_op,
  output reg  [2:0]  cfg_port,
  output reg  [3:0]  cfg_index,
  output wire [62:0] cfg_data,
  output wire        cfg_cg_open,
  output wire [3:0]  cfg_margin
);

  // Register map
  localparam [11:0] ADDR_ID         = 12'h000;
  localparam [11:0] ADDR_CTRL       = 12'h004;
  localparam [11:0] ADDR_STATUS     = 12'h008;
  localparam [11:0] ADDR_BASE_LO    = 12'h010;
  localparam [11:0] ADDR_BASE_HI    = 12'h014;
  localparam [11:0] ADDR_BASE_WRITE = 12'h018;
  localparam [11:0] ADDR_WM_CLEAR   = 12'h020;

  localparam [31:0] ID_VALUE        = 32'h4458_4231;
  localparam [3:0]  MARGIN_RESET    = 4'd3;

  localparam [1:0]  OP_BASE_WRITE   = 2'd0;
  localparam [1:0]  OP_WM_CLEAR     = 2'd1;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  wire req_sync;

  dxb_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  reg pending;

  wire take = req_sync & core_up & ~pending & ~ack;

  // A request still high when the reset ends may have been abandoned by the
  // APB side, so a request is taken only once the line has been seen low
  // since the reset. The APB side refuses transfers until then, which also
  // makes it drop a request that the reset caught.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else if (!req_sync) begin
      core_up <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= take;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (pending) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Command capture
  reg [11:0] cmd_addr;
  reg        cmd_write;
  reg [31:0] cmd_wdata;

  always @(posedge clk) begin
    if (take) begin
      cmd_addr  <= req_addr;
      cmd_write <= req_write;
      cmd_wdata <= req_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  wire sel_id         = (cmd_addr == ADDR_ID);
  wire sel_ctrl       = (cmd_addr == ADDR_CTRL);
  wire sel_status     = (cmd_addr == ADDR_STATUS);
  wire sel_base_lo    = (cmd_addr == ADDR_BASE_LO);
  wire sel_base_hi    = (cmd_addr == ADDR_BASE_HI);
  wire sel_base_write = (cmd_addr == ADDR_BASE_WRITE);
  wire sel_wm_clear   = (cmd_addr == ADDR_WM_CLEAR);

  wire mapped = sel_id | sel_ctrl | sel_status | sel_base_lo | sel_base_hi | sel_base_write | sel_wm_clear;

  wire write_cmd  = pending & cmd_write;
  wire clear_held = done_hold[cmd_wdata[3:0]];
  wire refused    = cmd_write & sel_wm_clear & clear_held;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  reg        ctrl_cg_open;
  reg [3:0]  ctrl_margin;
  reg [31:0] base_lo;
  reg [30:0] base_hi;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_cg_open <= 1'b0;
      ctrl_margin  <= MARGIN_RESET;
    end else if (write_cmd & sel_ctrl) begin
      ctrl_cg_open <= cmd_wdata[0];
      ctrl_margin  <= cmd_wdata[7:4];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      base_lo <= 32'd0;
    end else if (write_cmd & sel_base_lo) begin
      base_lo <= cmd_wdata;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      base_hi <= 31'd0;
    end else if (write_cmd & sel_base_hi) begin
      base_hi <= cmd_wdata[30:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  reg [31:0] read_data;

  always @(*) begin
    case (cmd_addr)
      ADDR_ID:      read_data = ID_VALUE;
      ADDR_CTRL:    read_data = {24'd0, ctrl_margin, 3'd0, ctrl_cg_open};
      ADDR_STATUS:  read_data = {16'd0, done_hold};
      ADDR_BASE_LO: read_data = base_lo;
      ADDR_BASE_HI: read_data = {1'b0, base_hi};
      default:      read_data = 32'd0;
    endcase
  end

  // Response data are not reset. They must stay stable until the APB side
  // has taken them, even if a core reset clears the acknowledge first.
  always @(posedge clk) begin
    if (pending) begin
      ack_rdata <= read_data;
      ack_err   <= ~mapped | refused;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write_cmd & (sel_base_write | (sel_wm_clear & ~clear_held));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_op    <= OP_BASE_WRITE;
      cfg_port  <= 3'd0;
      cfg_index <= 4'd0;
    end else if (write_cmd & (sel_base_write | sel_wm_clear)) begin
      cfg_op    <= sel_wm_clear ? OP_WM_CLEAR : OP_BASE_WRITE;
      cfg_port  <= cmd_wdata[6:4];
      cfg_index <= cmd_wdata[3:0];
    end
  end

  assign cfg_data    = {base_hi, base_lo};
  assign cfg_cg_open = ctrl_cg_open;
  assign cfg_margin  = ctrl_margin;

endmodule
