module empty_block (a, y);
  input a;
  output y;
  assign y = a;
endmodule
