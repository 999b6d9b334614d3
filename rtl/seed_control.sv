// Seed control

module seed_control #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         grow_thr,
  input  logic [6:0]         back,
  input  logic [6:0]         ahead,
  input  logic [7:0]         gen_limit,
  input  logic [9:0]         width_thr,
  input  logic [7:0]         branch_thr,
  input  logic [11:0]        spread_thr,
  input  logic               bypass_off,
  input  logic               ticks_started,
  input  logic [15:0]        open_tick,
  input  logic [3:0]         seed_head_valid,
  input  logic [59:0]        seed_head_entry,
  output logic [2:0]         seed_pop,
  input  logic               seed_list_drop,
  input  logic [15:0]        seed_fill,
  output logic [3:0]         check_valid,
  output logic [11:0]        check_bank,
  output logic [35:0]        check_addr,
  input  logic [3:0]         check_grant,
  input  logic [31:0]        bank_nonzero,
  input  logic [255:0]       bank_charge,
  input  logic               buffer_empty,
  input  logic               read_any,
  input  logic               push_any,
  input  logic               queue_idle,
  input  logic               fifo_empty,
  input  logic [LANES-1:0]   moment_busy,
  input  logic               counters_busy,
  input  logic               tables_empty,
  input  logic               claim_seen,
  output logic               region_active,
  output logic               region_start,
  output logic [6:0]         window_start_slot,
  output logic [6:0]         window_end_slot,
  output logic [6:0]         window_back,
  output logic [6:0]         seed_channel,
  output logic [6:0]         seed_slot,
  output logic [7:0]         region_grow_thr,
  output logic [7:0]         region_gen_limit,
  output logic               region_bypass_off,
  output logic [9:0]         region_width_thr,
  output logic [7:0]         region_branch_thr,
  output logic [11:0]        region_spread_thr,
  output logic               start_mark_valid,
  output logic [2:0]         start_mark_bank,
  output logic [8:0]         start_mark_addr,
  output logic [3:0]         start_mark_mask,
  output logic [15:0]        start_cell,
  output logic               seed_charge_valid,
  output logic [7:0]         seed_charge,
  output logic               region_valid,
  input  logic               region_ready,
  output logic               slice_clear,
  output logic               hold_valid,
  output logic [15:0]        hold_tick,
  output logic               lane_clock_enable,
  input  logic               classifier_busy,
  output logic               busy,
  output logic [15:0]        seed_drops,
  output logic [15:0]        seed_peak
);

  // Age of each head seed in ticks

  logic [6:0] head_channel [4];
  logic [7:0] head_tick [4];
  logic [7:0] age [4];
  logic [3:0] expired;
  logic [3:0] ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_channel[i] = seed_head_entry[15 * i +: 7];
      head_tick[i] = seed_head_entry[15 * i + 7 +: 8];
      age[i] = open_tick[7:0] - head_tick[i];
      expired[i] = ({1'b0, age[i]} + {2'd0, back}) >= 9'd127;
      ready[i] = age[i] > {1'b0, ahead};
    end
  end

  // Seed checks

  logic       held_valid;
  logic [7:0] held_charge;
  logic [3:0] read_check;
  logic [3:0] push_check;
  logic [4:0] read_check_cell [4];
  logic [4:0] push_check_cell [4];
  logic       check_inflight;
  logic       region_idle;
  logic       check_enable;
  logic       start_now;
  logic       drop_now;

  assign check_inflight = (read_check != 4'd0) | (push_check != 4'd0);
  assign region_idle = ~region_active | (queue_idle & fifo_empty & buffer_empty);
  assign drop_now = seed_head_valid[0] & expired[0] & ~check_inflight;
  assign check_enable = ticks_started & ~held_valid & ~check_inflight & region_idle & ~drop_now;

  // Register the checks a cycle ahead, so that the read arbiter sees them
  // from flip-flops. A seed ages by at most one cycle on the way, which its
  // tick of margin before the ring slot is rewritten covers. A check whose
  // head entries moved in the meantime is not issued.
  logic [3:0] check_next;
  logic [3:0] check_ready;
  logic       head_moved;

  always_comb begin
    logic eligible;
    eligible = check_enable;
    for (int i = 0; i < 4; i++) begin
      eligible = eligible & seed_head_valid[i] & ready[i] & ~expired[i];
      check_next[i] = eligible;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_ready <= 4'd0;
      head_moved <= 1'b0;
    end else begin
      check_ready <= check_next;
      head_moved <= seed_pop != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      check_bank[3 * i +: 3] <= head_tick[i][2:0];
      check_addr[9 * i +: 9] <= {head_tick[i][6:3], head_channel[i][6:2]};
    end
  end

  assign check_valid = (head_moved || check_inflight) ? 4'd0 : check_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_check <= 4'd0;
      push_check <= 4'd0;
    end else begin
      read_check <= check_grant;
      push_check <= read_check;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      read_check_cell[i] <= {head_tick[i][2:0], head_channel[i][1:0]};
      push_check_cell[i] <= read_check_cell[i];
    end
  end

  // Take the oldest live seed, and let the dead ones before it leave
  logic       found;
  logic [2:0] found_index;
  logic [2:0] checked;
  logic [7:0] found_charge;

  always_comb begin
    found = 1'b0;
    found_index = 3'd0;
    found_charge = 8'd0;
    checked = 3'd0;
    for (int i = 0; i < 4; i++) begin
      logic [2:0] bank;
      logic [1:0] byte_index;
      bank = push_check_cell[i][4:2];
      byte_index = push_check_cell[i][1:0];
      if (push_check[i]) begin
        checked = checked + 3'd1;
        if (!found && bank_nonzero[4 * bank + byte_index]) begin
          found = 1'b1;
          found_index = i[2:0];
          found_charge = bank_charge[32 * bank + 8 * byte_index +: 8];
        end
      end
    end
  end

  // Start a region from the held seed
  logic        ring_filled;
  logic [15:0] start_tick;
  logic [6:0]  start_back;
  logic [15:0] start_first;

  assign start_now = held_valid & seed_head_valid[0] & ~expired[0] & ~region_active & ~region_valid
                   & ~check_inflight & tables_empty;
  assign region_start = start_now;
  assign start_tick = open_tick - {8'd0, age[0]};
  assign start_back = (ring_filled || start_tick >= {9'd0, back}) ? back : start_tick[6:0];
  assign start_first = start_tick - {9'd0, start_back};

  assign start_mark_valid = start_now;
  assign start_mark_bank = head_tick[0][2:0];
  assign start_mark_addr = {head_tick[0][6:3], head_channel[0][6:2]};
  assign start_mark_mask = 4'b0001 << head_channel[0][1:0];
  assign start_cell = {2'b00, head_tick[0][6:0], head_channel[0]};
  assign seed_charge_valid = start_now;
  assign seed_charge = held_charge;

  always_comb begin
    if (push_check != 4'd0) begin
      seed_pop = found ? found_index : checked;
    end else if (start_now || drop_now) begin
      seed_pop = 3'd1;
    end else begin
      seed_pop = 3'd0;
    end
  end

  // A region claim after the check's PUSH may have taken the held seed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_charge <= 8'd0;
    end else if (push_check != 4'd0) begin
      held_valid <= found;
      held_charge <= found_charge;
    end else if (start_now || drop_now || claim_seen) begin
      held_valid <= 1'b0;
    end
  end

  // Region state and configuration snapshot
  logic pipeline_idle;
  logic close_now;

  assign pipeline_idle = buffer_empty & ~read_any & ~push_any & queue_idle & fifo_empty
                       & (moment_busy == '0) & ~counters_busy;
  assign close_now = region_active & pipeline_idle;
  assign slice_clear = region_valid & region_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_active <= 1'b0;
      region_valid <= 1'b0;
      ring_filled <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (start_now) begin
        region_active <= 1'b1;
      end else if (close_now) begin
        region_active <= 1'b0;
      end
      if (close_now) begin
        region_valid <= 1'b1;
      end else if (region_ready) begin
        region_valid <= 1'b0;
      end
      if (open_tick[15:7] != 9'd0) begin
        ring_filled <= 1'b1;
      end
      hold_valid <= start_now | region_active | ~tables_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      window_start_slot <= start_first[6:0];
      window_end_slot <= head_tick[0][6:0] + ahead;
      window_back <= start_back;
      seed_channel <= head_channel[0];
      seed_slot <= head_tick[0][6:0];
      hold_tick <= start_first + 16'd128;
      region_grow_thr <= grow_thr;
      region_gen_limit <= gen_limit;
      region_bypass_off <= bypass_off;
      region_width_thr <= width_thr;
      region_branch_thr <= branch_thr;
      region_spread_thr <= spread_thr;
    end
  end

  assign lane_clock_enable = start_now | region_active | region_valid;
  assign busy = region_active | region_valid | classifier_busy;

  // Seed counters

  logic [16:0] drop_sum;

  assign drop_sum = {1'b0, seed_drops} + {16'd0, drop_now} + {16'd0, seed_list_drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_drops <= 16'd0;
      seed_peak <= 16'd0;
    end else begin
      seed_drops <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      if (seed_fill > seed_peak) begin
        seed_peak <= seed_fill;
      end
    end
  end

endmodule
