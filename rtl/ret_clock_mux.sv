// Test clock mux

module ret_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  sg13g2_mux2_1 u_cell (
    .X  (clk),
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode)
  );

endmodule
