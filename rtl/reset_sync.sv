// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic rst_port_n,
  output logic rst_core_n
);

  logic first_stage;
  logic port_stage;
  logic core_stage;

  // Shift the raw reset without an asynchronous clear, so that its assertion
  // also reaches the domain at a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    port_stage <= first_stage;
    core_stage <= port_stage;
  end

  // Bypass in test mode
  assign rst_port_n = test_mode ? reset_n_in : port_stage;
  assign rst_core_n = test_mode ? reset_n_in : core_stage;

endmodule
