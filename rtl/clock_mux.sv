// Clock multiplexer between a functional clock and the test clock.
module clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
