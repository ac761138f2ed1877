// ============================================================================
// dxb_clock_mux.v : test clock select
// ============================================================================

module dxb_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire test_mode,
  output wire clk_out
);

  wire func_select;

  // Kit cells under fixed names, so that the constraints can find the
  // select and both clock arcs in every netlist.
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
