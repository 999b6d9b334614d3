// Window hold monitor

module hold_monitor (
  input logic clk
);

  int cycle = 0;
  int last_pending = 0;
  int regions = 0;
  int violations = 0;
  int margin = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_seed_control.rst_n) begin
      if (!u_seed_control.tables_empty) begin
        last_pending = cycle;
      end

      // Measure how long before each close the last mark left its table
      if (u_seed_control.close_now) begin
        regions = regions + 1;
        if (margin < 0 || cycle - last_pending < margin) begin
          margin = cycle - last_pending;
        end
      end

      // Check the window hold as seed control loads hold_valid
      if (!u_seed_control.tables_empty && !u_seed_control.start_now && !u_seed_control.region_active) begin
        violations = violations + 1;
        if (violations <= 5) begin
          $display("MONITOR window hold violated at cycle %0d: a mark waits with no region active", cycle);
        end
      end
    end
  end

  final begin
    $display("MONITOR window hold: %0d violations, %0d regions closed, least margin %0d cycles",
             violations, regions, margin);
  end

endmodule

bind ondioline_rge hold_monitor u_hold_monitor (.clk (clk));
