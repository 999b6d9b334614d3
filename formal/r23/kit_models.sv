// Kit wrapper models

// Leave the read data undriven, so that the proof takes it as free.
module sram_512x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [3:0]  write_mask,
  input  logic [31:0] write_data
);
endmodule

// Pass the clock through. The proof top checks that every gated register
// would hold its value while the enable is low, so the result is the same.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_b : clk_a;

endmodule
