// Handshake copy monitor

// One held copy, checked at the edges of the clock that loads it. A copy changes
// only at such an edge, where the far side's request and acknowledge are steady,
// so a change seen at the next edge is judged by the far side's state at the edge
// that made it. Resets of the loading side are counted: those in whose span the
// far side held an unacknowledged request, and those followed by a violation.
module copy_monitor #(
  parameter int    WIDTH = 1,
  parameter string NAME = "copy"
) (
  input logic             clk,
  input logic             own_reset_n,
  input logic             far_released,
  input logic [WIDTH-1:0] copy,
  input logic             pending
);

  bit released = 1'b0;
  logic [WIDTH-1:0] last_copy;
  bit pending_before = 1'b0;
  int changes = 0;
  int violations = 0;

  bit in_reset = 1'b0;
  bit met = 1'b0;
  bit violated = 1'b0;
  int resets = 0;
  int resets_met = 0;
  int resets_violated = 0;

  always @(posedge clk) begin
    if (released && far_released && last_copy !== copy) begin
      changes++;
      if (pending_before) begin
        violations++;
        violated = 1'b1;
        if (violations <= 5)
          $display("MONITOR %s copy changed at %0t while the far side holds an unacknowledged request", NAME, $time);
      end
    end
    last_copy = copy;
    pending_before = pending;

    if (!own_reset_n) begin
      if (!in_reset) begin
        resets_violated += int'(violated);
        violated = 1'b0;
        met = 1'b0;
      end
      in_reset = 1'b1;
      met |= pending_before;
    end else begin
      if (in_reset && released) begin
        resets++;
        resets_met += int'(met);
      end
      in_reset = 1'b0;
      released = 1'b1;
    end
  end

  function automatic int resets_after_violation();
    return resets_violated + int'(violated);
  endfunction

endmodule

module handshake_monitor (
  input logic clk,
  input logic pclk
);

  copy_monitor #(.WIDTH(98), .NAME("status")) u_status (
    .clk          (clk),
    .own_reset_n  (u_apb_registers.rst_core_n),
    .far_released (u_configuration.released),
    .copy         (u_apb_registers.status_held),
    .pending      (u_apb_registers.status_request_synced && !u_apb_registers.status_acknowledge)
  );

  copy_monitor #(.WIDTH(69), .NAME("configuration")) u_configuration (
    .clk          (pclk),
    .own_reset_n  (u_apb_registers.prst_core_n),
    .far_released (u_status.released),
    .copy         (u_apb_registers.config_held),
    .pending      (u_apb_registers.config_request_synced && !u_apb_registers.config_acknowledge)
  );

  final begin
    $display("MONITOR handshake copies: %0d violations (status %0d, configuration %0d), %0d status and %0d configuration changes",
             u_status.violations + u_configuration.violations, u_status.violations, u_configuration.violations,
             u_status.changes, u_configuration.changes);
    $display("MONITOR rst_n: %0d resets, %0d met an unacknowledged status request on the pclk side, %0d were followed by a violation",
             u_status.resets, u_status.resets_met, u_status.resets_after_violation());
    $display("MONITOR presetn: %0d resets, %0d met an unacknowledged configuration request in the core, %0d were followed by a violation",
             u_configuration.resets, u_configuration.resets_met, u_configuration.resets_after_violation());
  end

endmodule

bind ondioline_rge handshake_monitor u_handshake_monitor (.clk (clk), .pclk (apb_clk));
