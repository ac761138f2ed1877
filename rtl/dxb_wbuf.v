// ============================================================================
// dxb_wbuf.v : write buffer, write epochs and acknowledgement counts
// ============================================================================

module dxb_wbuf (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cg_open,
  input  wire [2:0]  port_id,

  // core write port, source and epoch replaced here
  input  wire        core_wr_valid,
  output wire        core_wr_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [79:0] core_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // epochs
  input  wire        done_accept,
  output wire        current_epoch,
  input  wire        ack_valid,
  input  wire        ack_epoch,
  output wire [1:0]  epoch_idle,

  // write flit to the forward select
  output wire        flit_valid,
  input  wire        flit_grant,
  output wire [79:0] flit_data,
  output wire [2:0]  flit_dest
);

  // Kept bits of a flit. The control part holds the kind, the epoch, bits
  // 69:64 (first_word and count_m1 of an address flit) and the burst's
  // slice. Those stay valid under cg_open, so a slice still receives and
  // frames each burst. The payload part holds bits 71:70 and 63:0.
  localparam CTL_W     = 12;
  localparam PAYLOAD_W = 66;

  genvar e;

  // --------------------------------------------------------------------------
  // Write epochs
  // --------------------------------------------------------------------------

  reg        epoch_q;
  reg  [5:0] pending0;
  reg  [5:0] pending1;
  wire       accept;
  wire       accept_addr;
  wire [5:0] pending0_next;
  wire [5:0] pending1_next;
  wire       epoch_next;

  assign accept        = core_wr_valid & core_wr_ready;
  assign accept_addr   = accept & (core_wr_data[79:78] == 2'd1);
  assign epoch_next    = epoch_q ^ done_accept;
  assign pending0_next = pending0 + {5'd0, accept_addr & ~epoch_q} - {5'd0, ack_valid & ~ack_epoch};
  assign pending1_next = pending1 + {5'd0, accept_addr & epoch_q} - {5'd0, ack_valid & ack_epoch};

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch_q  <= 1'b0;
      pending0 <= 6'd0;
      pending1 <= 6'd0;
    end else begin
      epoch_q  <= epoch_next;
      pending0 <= pending0_next;
      pending1 <= pending1_next;
    end
  end

  assign current_epoch = epoch_q;
  assign epoch_idle    = {pending1 == 6'd0, pending0 == 6'd0};

  // --------------------------------------------------------------------------
  // Port ready
  // --------------------------------------------------------------------------

  // Ready counts the edge register with the buffer entries, so the edge
  // register always moves on in the next cycle. Data flits left in the
  // burst at the port tell whether the next flit is an address flit, which
  // is refused while 63 bursts of the current epoch are outstanding.
  reg        wr_ready_q;
  reg  [3:0] occupancy;
  reg  [3:0] data_left;
  wire [3:0] occupancy_next;
  wire [3:0] data_left_next;
  wire [5:0] pending_next;
  wire       address_stop;

  assign occupancy_next = occupancy + {3'd0, accept} - {3'd0, flit_grant};
  assign data_left_next = accept_addr ? {1'b0, core_wr_data[69:67]} + 4'd1 :
                          (accept & (data_left != 4'd0)) ? data_left - 4'd1 :
                          data_left;
  assign pending_next   = epoch_next ? pending1_next : pending0_next;
  assign address_stop   = (data_left_next == 4'd0) & (pending_next == 6'd63);

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_ready_q <= 1'b0;
      occupancy  <= 4'd0;
      data_left  <= 4'd0;
    end else begin
      wr_ready_q <= (occupancy_next != 4'd8) & ~address_stop;
      occupancy  <= occupancy_next;
      data_left  <= data_left_next;
    end
  end

  assign core_wr_ready = wr_ready_q;

  // --------------------------------------------------------------------------
  // Burst destination
  // --------------------------------------------------------------------------

  // The slice is hashed from the address flit's line at the port and held
  // for the data flits of its burst.
  reg  [2:0] port_dest;
  wire [2:0] address_slice;
  wire [2:0] accept_dest;

  assign address_slice = core_wr_data[2:0] ^ core_wr_data[5:3] ^ core_wr_data[8:6];
  assign accept_dest   = accept_addr ? address_slice : port_dest;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_dest <= 3'd0;
    end else if (accept_addr) begin
      port_dest <= address_slice;
    end
  end

  // --------------------------------------------------------------------------
  // Edge register
  // --------------------------------------------------------------------------

  reg                  edge_valid;
  wire [CTL_W-1:0]     edge_ctl;
  wire [PAYLOAD_W-1:0] edge_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= accept;
    end
  end

  dxb_gated_register #(.WIDTH(CTL_W)) u_edge_ctl (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .d           ({core_wr_data[79:78], epoch_q, core_wr_data[69:64], accept_dest}),
    .q           (edge_ctl)
  );

  dxb_gated_register #(.WIDTH(PAYLOAD_W)) u_edge_payload (
    .clk         (clk),
    .enable      (accept | cg_open),
    .test_enable (scan_en),
    .d           ({core_wr_data[71:70], core_wr_data[63:0]}),
    .q           (edge_payload)
  );

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------

  reg  [2:0] tail;
  reg  [2:0] head;
  reg  [3:0] stored;
  wire [CTL_W*8-1:0]     entry_ctl;
  wire [PAYLOAD_W*8-1:0] entry_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail   <= 3'd0;
      head   <= 3'd0;
      stored <= 4'd0;
    end else begin
      if (edge_valid) begin
        tail <= tail + 3'd1;
      end
      if (flit_grant) begin
        head <= head + 3'd1;
      end
      stored <= stored + {3'd0, edge_valid} - {3'd0, flit_grant};
    end
  end

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      localparam [2:0] INDEX = e;
      wire write;

      assign write = edge_valid & (tail == INDEX);

      dxb_gated_register #(.WIDTH(CTL_W)) u_ctl (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .d           (edge_ctl),
        .q           (entry_ctl[e*CTL_W +: CTL_W])
      );

      dxb_gated_register #(.WIDTH(PAYLOAD_W)) u_payload (
        .clk         (clk),
        .enable      (write | cg_open),
        .test_enable (scan_en),
        .d           (edge_payload),
        .q           (entry_payload[e*PAYLOAD_W +: PAYLOAD_W])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Head flit
  // --------------------------------------------------------------------------

  wire [CTL_W-1:0]     head_ctl;
  wire [PAYLOAD_W-1:0] head_payload;
  wire                 head_address;

  assign head_ctl     = entry_ctl[head*CTL_W +: CTL_W];
  assign head_payload = entry_payload[head*PAYLOAD_W +: PAYLOAD_W];
  assign head_address = (head_ctl[11:10] == 2'd1);

  assign flit_valid = (stored != 4'd0);
  assign flit_dest  = head_ctl[2:0];
  assign flit_data  = {head_ctl[11:10], port_id, head_address & head_ctl[9], 2'b00,
                       head_payload[65:64], head_ctl[8:3], head_payload[63:0]};

endmodule
