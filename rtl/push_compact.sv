// Push compaction

module push_compact #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES-1:0]   lane_valid,
  input  logic [LANES*8-1:0] lane_order,
  input  logic [LANES*7-1:0] lane_channel,
  input  logic [LANES*7-1:0] lane_slot,
  input  logic [LANES*2-1:0] lane_part,
  input  logic [LANES*8-1:0] lane_ring,
  input  logic [LANES-1:0]   lane_branch,
  input  logic [LANES-1:0]   lane_limit,
  input  logic               push_any,
  input  logic [7:0]         push_generation,
  input  logic               bypass_off,
  input  logic               queue_idle,
  input  logic [3:0]         buffer_room,
  input  logic [2:0]         queue_limit,
  input  logic               queue_full,
  output logic               bypass_valid,
  output logic [2:0]         bypass_count,
  output logic [63:0]        bypass_cells,
  output logic               queue_push_valid,
  output logic [2:0]         queue_push_count,
  output logic [63:0]        queue_push_cells,
  output logic [2:0]         fifo_free,
  output logic               fifo_empty,
  output logic [7:0]         partial_ring,
  input  logic               region_start,
  output logic [13:0]        cells,
  output logic [9:0]         peak_width,
  output logic [7:0]         generations,
  output logic [7:0]         branches,
  output logic               gen_limit,
  output logic               overflow,
  output logic               counters_busy,
  output logic               claim_seen
);

  localparam int DEPTH = 4;
  localparam logic [1:0] PART_OWN = 2'd1;

  // Row and column offsets (0 to 2 for -1 to +1) of each push-order place
  localparam logic [8*2-1:0] ROW_MIDDLE = {2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [8*2-1:0] COLUMN_MIDDLE = {2'd2, 2'd1, 2'd0, 2'd2, 2'd0, 2'd2, 2'd1, 2'd0};
  localparam logic [8*2-1:0] ROW_LEFT = {2'd2, 2'd1, 2'd0, 2'd2, 2'd2, 2'd1, 2'd0, 2'd0};
  localparam logic [8*2-1:0] COLUMN_LEFT = {2'd0, 2'd0, 2'd0, 2'd2, 2'd1, 2'd2, 2'd2, 2'd1};
  localparam logic [8*2-1:0] ROW_RIGHT = {2'd2, 2'd1, 2'd0, 2'd2, 2'd2, 2'd1, 2'd0, 2'd0};
  localparam logic [8*2-1:0] COLUMN_RIGHT = {2'd2, 2'd2, 2'd2, 2'd1, 2'd0, 2'd0, 2'd1, 2'd0};

  // Push FIFO of whole PUSH cycles, oldest at entry 0

  logic [7:0]       fifo_mask [DEPTH][LANES];
  logic [1:0]       fifo_rank [DEPTH][LANES][8];
  logic [2:0]       fifo_total [DEPTH][LANES][2];
  logic [6:0]       fifo_channel [DEPTH][LANES];
  logic [6:0]       fifo_slot [DEPTH][LANES];
  logic [DEPTH-1:0] fifo_parity;
  logic [2:0]       fifo_count;

  assign fifo_empty = fifo_count == 3'd0;
  assign fifo_free = 3'd4 - fifo_count;

  // Rank the claims of each half lane as they enter the FIFO, so that
  // compaction only compares ranks. Halves keep the counts short in PUSH.

  logic       live_claims;
  logic [7:0] entering_mask [LANES];
  logic [1:0] entering_rank [LANES][8];
  logic [2:0] entering_total [LANES][2];

  assign live_claims = push_any & (lane_order != '0);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] earlier;
      entering_mask[i] = lane_valid[i] ? lane_order[8 * i +: 8] : 8'd0;
      for (int h = 0; h < 2; h++) begin
        earlier = 4'd0;
        for (int o = 4 * h; o < 4 * h + 4; o++) begin
          entering_rank[i][o] = earlier[1:0];
          earlier = earlier + {3'd0, entering_mask[i][o]};
        end
        entering_total[i][h] = earlier[2:0];
      end
    end
  end

  // Compact the oldest claims, at the FIFO head, one cycle after PUSH

  logic [7:0] source_mask [LANES];
  logic [1:0] source_rank [LANES][8];
  logic [2:0] source_low [LANES];
  logic [3:0] source_total [LANES];
  logic [6:0] source_channel [LANES];
  logic [6:0] source_slot [LANES];
  logic       source_parity;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      source_mask[i] = fifo_mask[0][i];
      source_low[i] = fifo_total[0][i][0];
      source_total[i] = {1'b0, fifo_total[0][i][0]} + {1'b0, fifo_total[0][i][1]};
      source_channel[i] = fifo_channel[0][i];
      source_slot[i] = fifo_slot[0][i];
      for (int o = 0; o < 8; o++) begin
        source_rank[i][o] = fifo_rank[0][i][o];
      end
    end
    source_parity = fifo_parity[0];
  end

  // Choose the destination and how many cells it takes
  logic       to_bypass;
  logic [2:0] capacity;

  assign to_bypass = ~bypass_off & queue_idle & (buffer_room >= 4'd4);
  assign capacity = (to_bypass | queue_full) ? 3'd4 : queue_limit;

  // Count the claims of the head entry that are still to go. consumed
  // counts those already taken in age order, so the claims left are exactly
  // those ranked at or after it.
  logic [4:0] consumed;
  logic [4:0] lane_base [LANES+1];
  logic [4:0] waiting;
  logic [2:0] total;
  logic       fifo_pop;

  always_comb begin
    lane_base[0] = 5'd0;
    for (int i = 0; i < LANES; i++) begin
      lane_base[i + 1] = lane_base[i] + {1'b0, source_total[i]};
    end
  end

  assign waiting = lane_base[LANES] - consumed;

  // Compare with every capacity first, because the capacity comes late
  // from the queue
  logic [4:0] fits;

  always_comb begin
    for (int c = 0; c <= 4; c++) begin
      fits[c] = waiting <= c[4:0];
    end
  end

  assign total = fifo_empty ? 3'd0 : (fits[capacity] ? waiting[2:0] : capacity);
  assign fifo_pop = ~fifo_empty & fits[capacity];

  // Output place j takes the claim ranked consumed + j, counted over every
  // lane and half lane in age order
  logic [7:0]  pick [4][LANES];
  logic [15:0] selected [4];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [5:0] first [2];
      first[0] = {1'b0, consumed} - {1'b0, lane_base[i]};
      first[1] = first[0] - {3'd0, source_low[i]};
      for (int j = 0; j < 4; j++) begin
        for (int o = 0; o < 8; o++) begin
          logic [5:0] wanted;
          wanted = first[o / 4] + j[5:0];
          pick[j][i][o] = j[2:0] < capacity && source_mask[i][o] && wanted[5:2] == 4'd0 && wanted[1:0] == source_rank[i][o];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      selected[j] = 16'd0;
    end
    for (int i = 0; i < LANES; i++) begin
      logic [15:0] row_map;
      logic [15:0] column_map;
      if (source_channel[i][1:0] == 2'd0) begin
        row_map = ROW_LEFT;
        column_map = COLUMN_LEFT;
      end else if (source_channel[i][1:0] == 2'd3) begin
        row_map = ROW_RIGHT;
        column_map = COLUMN_RIGHT;
      end else begin
        row_map = ROW_MIDDLE;
        column_map = COLUMN_MIDDLE;
      end
      for (int o = 0; o < 8; o++) begin
        logic [6:0] neighbour_channel;
        logic [6:0] neighbour_slot;
        neighbour_channel = source_channel[i] + {5'd0, column_map[2 * o +: 2]} - 7'd1;
        neighbour_slot = source_slot[i] + {5'd0, row_map[2 * o +: 2]} - 7'd1;
        for (int j = 0; j < 4; j++) begin
          if (pick[j][i][o]) begin
            selected[j] = selected[j] | {1'b0, source_parity, neighbour_slot, neighbour_channel};
          end
        end
      end
    end
  end

  assign bypass_valid = to_bypass & (total != 3'd0);
  assign bypass_count = total;
  assign bypass_cells = {selected[3], selected[2], selected[1], selected[0]};
  assign queue_push_valid = ~to_bypass & ~queue_full & (total != 3'd0);
  assign queue_push_count = total;
  assign queue_push_cells = {selected[3], selected[2], selected[1], selected[0]};

  // Write every PUSH cycle into the first free entry and count it only
  // when it has claims. An entry without claims lies beyond the count, so
  // the late claim test steers no write.
  logic [2:0] fifo_slot_free;

  assign fifo_slot_free = fifo_count - {2'd0, fifo_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      consumed <= 5'd0;
    end else begin
      fifo_count <= fifo_slot_free + {2'd0, live_claims};
      if (fifo_pop || fifo_empty) begin
        consumed <= 5'd0;
      end else begin
        consumed <= consumed + {2'd0, total};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_any && fifo_slot_free == e[2:0]) begin
        for (int i = 0; i < LANES; i++) begin
          fifo_mask[e][i] <= entering_mask[i];
          fifo_total[e][i] <= entering_total[i];
          fifo_channel[e][i] <= lane_channel[7 * i +: 7];
          fifo_slot[e][i] <= lane_slot[7 * i +: 7];
          for (int o = 0; o < 8; o++) begin
            fifo_rank[e][i][o] <= entering_rank[i][o];
          end
        end
        fifo_parity[e] <= ~push_generation[0];
      end else if (fifo_pop && e < DEPTH - 1) begin
        for (int i = 0; i < LANES; i++) begin
          fifo_mask[e][i] <= fifo_mask[e + 1][i];
          fifo_total[e][i] <= fifo_total[e + 1][i];
          fifo_channel[e][i] <= fifo_channel[e + 1][i];
          fifo_slot[e][i] <= fifo_slot[e + 1][i];
          for (int o = 0; o < 8; o++) begin
            fifo_rank[e][i][o] <= fifo_rank[e + 1][i][o];
          end
        end
        fifo_parity[e] <= fifo_parity[e + 1];
      end
    end
  end

  // Hold the own-word claims of a cell whose second request is still to come

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid[i] && lane_part[2 * i +: 2] == PART_OWN) begin
        partial_ring <= lane_ring[8 * i +: 8];
      end
    end
  end

  // Region figures, one cycle behind PUSH

  logic               count_valid;
  logic [LANES*8-1:0] count_order;
  logic [7:0]         count_generation;
  logic               dropped;

  assign dropped = ~to_bypass & queue_full & (total != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= push_any;
    end
  end

  always_ff @(posedge clk) begin
    if (push_any) begin
      count_order <= lane_order;
      count_generation <= push_generation + 8'd1;
    end
  end

  logic [5:0] claimed;
  logic [2:0] branched;

  always_comb begin
    claimed = 6'd0;
    for (int b = 0; b < LANES * 8; b++) begin
      claimed = claimed + {5'd0, count_order[b]};
    end
    branched = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      branched = branched + {2'd0, lane_branch[i]};
    end
  end

  assign counters_busy = count_valid;
  assign claim_seen = count_valid & (claimed != 6'd0);

  logic [13:0] width;
  logic [13:0] peak;
  logic [7:0]  width_generation;
  logic [13:0] widest;
  logic [8:0]  branch_sum;

  assign widest = (width > peak) ? width : peak;
  assign branch_sum = {1'b0, branches} + {6'd0, branched};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells <= 14'd0;
      width <= 14'd0;
      peak <= 14'd0;
      width_generation <= 8'd0;
      branches <= 8'd0;
      gen_limit <= 1'b0;
      overflow <= 1'b0;
    end else if (region_start) begin
      cells <= 14'd1;
      width <= 14'd1;
      peak <= 14'd0;
      width_generation <= 8'd0;
      branches <= 8'd0;
      gen_limit <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (claim_seen) begin
        cells <= cells + {8'd0, claimed};
        if (count_generation != width_generation) begin
          peak <= widest;
          width <= {8'd0, claimed};
          width_generation <= count_generation;
        end else begin
          width <= width + {8'd0, claimed};
        end
      end
      if (count_valid) begin
        branches <= branch_sum[8] ? 8'd255 : branch_sum[7:0];
        gen_limit <= gen_limit | (lane_limit != '0);
      end
      if (dropped) begin
        overflow <= 1'b1;
      end
    end
  end

  assign peak_width = (widest > 14'd1023) ? 10'd1023 : widest[9:0];
  assign generations = width_generation + 8'd1;

endmodule
