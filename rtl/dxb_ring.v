// ============================================================================
// dxb_ring.v : ring stop, watermark table and row-done release
// ============================================================================

module dxb_ring (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [2:0]   port_id,

  // core row-done port
  input  wire         core_done_valid,
  output wire         core_done_ready,
  input  wire [15:0]  core_done_data,
  output wire         done_accept,

  // write epochs
  input  wire         current_epoch,
  input  wire [1:0]   epoch_idle,

  // ring
  input  wire         ring_in_valid,
  input  wire [2:0]   ring_in_src,
  input  wire [3:0]   ring_in_pic,
  input  wire [11:0]  ring_in_row,
  output wire         ring_out_valid,
  output wire [2:0]   ring_out_src,
  output wire [3:0]   ring_out_pic,
  output wire [11:0]  ring_out_row,
  output wire [15:0]  done_hold,

  // watermark clear and table
  input  wire         wm_clear,
  input  wire [3:0]   wm_clear_pic,
  output wire [15:0]  wm_valid,
  output wire [191:0] wm_row
);

  genvar e;

  // --------------------------------------------------------------------------
  // Held row-done
  // --------------------------------------------------------------------------

  reg         done_ready_q;
  reg         held;
  wire [16:0] held_msg;
  wire [3:0]  held_pic;
  wire [11:0] held_row;
  wire        held_epoch;

  assign done_accept     = core_done_valid & done_ready_q;
  assign core_done_ready = done_ready_q;

  dxb_gated_register #(.WIDTH(17)) u_held (
    .clk         (clk),
    .enable      (done_accept),
    .test_enable (scan_en),
    .d           ({current_epoch, core_done_data}),
    .q           (held_msg)
  );

  assign held_row   = held_msg[11:0];
  assign held_pic   = held_msg[15:12];
  assign held_epoch = held_msg[16];

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------

  // A stop inserts into an empty slot only while its own earlier message is
  // off the ring, so it never has two messages travelling.
  reg        on_ring;
  reg  [3:0] ring_pic;
  wire       release_ok;
  wire       own_return;
  wire       pass_on;
  wire       insert;
  wire       held_next;
  wire       on_ring_next;
  wire [3:0] ring_pic_next;

  assign release_ok    = held & (held_epoch ? epoch_idle[1] : epoch_idle[0]);
  assign own_return    = ring_in_valid & (ring_in_src == port_id);
  assign pass_on       = ring_in_valid & ~own_return;
  assign insert        = release_ok & (own_return | (~ring_in_valid & ~on_ring));
  assign held_next     = done_accept | (held & ~insert);
  assign on_ring_next  = insert | (on_ring & ~own_return);
  assign ring_pic_next = insert ? held_pic : ring_pic;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_ready_q <= 1'b0;
      held         <= 1'b0;
      on_ring      <= 1'b0;
      ring_pic     <= 4'd0;
    end else begin
      done_ready_q <= ~held_next;
      held         <= held_next;
      on_ring      <= on_ring_next;
      ring_pic     <= ring_pic_next;
    end
  end

  // --------------------------------------------------------------------------
  // Slot register
  // --------------------------------------------------------------------------

  reg         slot_valid;
  wire        slot_valid_next;
  wire [18:0] slot_msg;

  assign slot_valid_next = insert | pass_on;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  dxb_gated_register #(.WIDTH(19)) u_slot (
    .clk         (clk),
    .enable      (slot_valid_next),
    .test_enable (scan_en),
    .d           (insert ? {port_id, held_pic, held_row} : {ring_in_src, ring_in_pic, ring_in_row}),
    .q           (slot_msg)
  );

  assign ring_out_valid = slot_valid;
  assign ring_out_src   = slot_msg[18:16];
  assign ring_out_pic   = slot_msg[15:12];
  assign ring_out_row   = slot_msg[11:0];

  // --------------------------------------------------------------------------
  // Held picture ids
  // --------------------------------------------------------------------------

  reg  [15:0] done_hold_q;
  wire [3:0]  held_pic_next;

  assign held_pic_next = done_accept ? core_done_data[15:12] : held_pic;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_hold_q <= 16'd0;
    end else begin
      done_hold_q <= (held_next ? 16'd1 << held_pic_next : 16'd0) | (on_ring_next ? 16'd1 << ring_pic_next : 16'd0);
    end
  end

  assign done_hold = done_hold_q;

  // --------------------------------------------------------------------------
  // Watermark table
  // --------------------------------------------------------------------------

  // Insertion and a passing message never meet in one cycle, because a
  // stop only inserts into a slot that is empty or its own.
  reg  [15:0] wm_valid_q;
  wire [3:0]  wm_write_pic;
  wire [11:0] wm_write_row;
  wire [15:0] wm_write;
  wire [15:0] wm_erase;

  assign wm_write_pic = pass_on ? ring_in_pic : held_pic;
  assign wm_write_row = pass_on ? ring_in_row : held_row;

  generate
    for (e = 0; e < 16; e = e + 1) begin : g_wm
      localparam [3:0] PIC = e;

      assign wm_write[e] = (insert | pass_on) & (wm_write_pic == PIC);
      assign wm_erase[e] = wm_clear & (wm_clear_pic == PIC);

      // Control state, so the row keeps a load enable instead of a clock
      // gate. Its enable comes from ring_in late in the cycle.
      reg [11:0] row_q;

      always @(posedge clk) begin
        if (wm_write[e]) begin
          row_q <= wm_write_row;
        end
      end

      assign wm_row[e*12 +: 12] = row_q;
    end
  endgenerate

  // A write in the same cycle as a clear of its entry wins
  always @(posedge clk) begin
    if (!rst_n) begin
      wm_valid_q <= 16'd0;
    end else begin
      wm_valid_q <= wm_write | (wm_valid_q & ~wm_erase);
    end
  end

  assign wm_valid = wm_valid_q;

endmodule
