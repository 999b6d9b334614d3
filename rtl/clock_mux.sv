// Clock multiplexer wrapper

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  // The select is static (test_mode), so a plain mux cell is glitch-free here.
  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clk_a),
    .A1 (clk_b),
    .S  (select),
    .X  (clk_out)
  );

endmodule
