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
  output logic               check_valid,
  output logic [2:0]         check_bank,
  output logic [8:0]         check_addr,
  input  logic               check_grant,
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

  // Age of each head seed in ticks. A seed expires when its age and BACK
  // reach 127, which is an age of at least 127 - BACK, or ~BACK.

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
      expired[i] = age[i] >= {1'b0, ~back};
      ready[i] = age[i] > {1'b0, ahead};
    end
  end

  // Seed checks, one seed a cycle in list order

  logic       held_valid;
  logic [7:0] held_charge;
  logic       read_check;
  logic       push_check;
  logic [4:0] issue_cell;
  logic [4:0] read_check_cell;
  logic [4:0] push_check_cell;
  logic       check_inflight;
  logic       region_idle;
  logic       check_enable;
  logic       start_now;
  logic       drop_now;
  logic       found;
  logic [7:0] found_charge;

  assign check_inflight = check_valid | read_check | push_check;
  assign region_idle = ~region_active | (queue_idle & fifo_empty & buffer_empty);
  assign drop_now = seed_head_valid[0] & expired[0] & ~check_inflight;
  assign check_enable = ticks_started & ~held_valid & region_idle & ~drop_now;

  // The next seed to check is the one behind every seed in flight. Its
  // check goes to REQUEST from flip-flops in the next cycle.
  logic [1:0] issue_index;
  logic       issue_now;
  logic       issue_keep;

  assign issue_index = {1'b0, check_valid} + {1'b0, read_check} + {1'b0, push_check};
  assign issue_now = check_enable & seed_head_valid[issue_index] & ready[issue_index] & ~expired[issue_index];

  // Drop the new check when the one ahead of it was not granted, because it
  // was chosen as if that one were in flight, and drop every check behind a
  // live seed.
  assign issue_keep = ~(check_valid & ~check_grant) & ~found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      read_check <= 1'b0;
      push_check <= 1'b0;
    end else begin
      check_valid <= issue_now & issue_keep;
      read_check <= check_valid & check_grant & ~found;
      push_check <= read_check & ~found;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      check_bank <= head_tick[issue_index][2:0];
      check_addr <= {head_tick[issue_index][6:3], head_channel[issue_index][6:2]};
      issue_cell <= {head_tick[issue_index][2:0], head_channel[issue_index][1:0]};
    end
    read_check_cell <= issue_cell;
    push_check_cell <= read_check_cell;
  end

  // Test the checked cell, which is dead when it reads 0 or waits for its mark
  logic [2:0] found_bank;
  logic [1:0] found_byte;

  assign found_bank = push_check_cell[4:2];
  assign found_byte = push_check_cell[1:0];
  assign found = push_check & bank_nonzero[4 * found_bank + found_byte];
  assign found_charge = bank_charge[32 * found_bank + 8 * found_byte +: 8];

  // Start a region from the held seed
  logic        ring_filled;
  logic [15:0] start_tick;
  logic [6:0]  start_back;
  logic [15:0] start_first;

  // Start in the cycle that hands the last region to the classifier, which
  // takes its figures and snapshot at the same edge that reloads them. Test
  // readiness again here, since AHEAD can have grown since the check and the
  // window end is taken from the AHEAD of this cycle.
  assign start_now = held_valid & seed_head_valid[0] & ready[0] & ~expired[0] & ~region_active
                   & (~region_valid | region_ready) & ~check_inflight & tables_empty;
  assign region_start = start_now;
  assign start_back = (ring_filled || start_tick >= {9'd0, back}) ? back : start_tick[6:0];
  assign start_first = start_tick - {9'd0, start_back};

  // Take the seed's full tick number from a register. The held seed has
  // been at the head for at least a cycle, and its number does not change
  // as the open tick moves on.
  always_ff @(posedge clk) begin
    start_tick <= open_tick - {8'd0, age[0]};
  end

  // Insert the seed's mark a cycle after the start, which is still before
  // the READ of its first request looks the table up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_mark_valid <= 1'b0;
    end else begin
      start_mark_valid <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      start_mark_bank <= head_tick[0][2:0];
      start_mark_addr <= {head_tick[0][6:3], head_channel[0][6:2]};
      start_mark_mask <= 4'b0001 << head_channel[0][1:0];
    end
  end

  assign start_cell = {2'b00, head_tick[0][6:0], head_channel[0]};
  assign seed_charge_valid = start_now;
  assign seed_charge = held_charge;

  assign seed_pop = {2'd0, (push_check & ~found) | start_now | drop_now};

  // A region claim after the check's PUSH may have taken the held seed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_charge <= 8'd0;
    end else if (push_check) begin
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
