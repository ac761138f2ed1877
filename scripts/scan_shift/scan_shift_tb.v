// ============================================================================
// scan_shift_tb.v : shift bench for the scan chains of a netlist
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 2;

  reg               clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  integer cycles;
  integer cycle;
  integer chain;
  integer seed;

  scan_shift_dut dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift at 100 MHz
  // --------------------------------------------------------------------------
  // Each cycle starts on the falling edge with new scan data. The outputs are
  // strobed 1 ns before the rising edge, while a lockup latch in front of an
  // output is still open.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = $random(seed);
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 clk = 1'b1;
      #5;
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
