// Growth lane

module growth_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic [6:0]   read_channel,
  input  logic [6:0]   read_slot,
  input  logic [1:0]   read_part,
  input  logic [7:0]   read_generation,
  input  logic [6:0]   window_start_slot,
  input  logic [6:0]   window_end_slot,
  input  logic [6:0]   window_back,
  input  logic [6:0]   seed_channel,
  input  logic [7:0]   gen_limit,
  input  logic [31:0]  older_sees_in,
  output logic [31:0]  older_sees_out,
  input  logic [31:0]  bank_available,
  input  logic [255:0] bank_charge,
  input  logic [7:0]   partial_ring,
  input  logic [31:0]  marks_in,
  output logic [31:0]  marks_out,
  output logic         push_valid,
  output logic [6:0]   push_channel,
  output logic [6:0]   push_slot,
  output logic [1:0]   push_part,
  output logic [7:0]   push_order,
  output logic [7:0]   push_ring,
  output logic         branch,
  output logic         limit_hit,
  input  logic         slice_clear,
  input  logic         seed_valid,
  input  logic [7:0]   seed_charge,
  output logic [21:0]  slice_s0,
  output logic [29:0]  slice_sx,
  output logic [29:0]  slice_sy,
  output logic [36:0]  slice_sxx,
  output logic [36:0]  slice_syy,
  output logic [36:0]  slice_sxy,
  output logic         moment_busy
);

  localparam logic [1:0] PART_OWN = 2'd1;
  localparam logic [1:0] PART_NEIGHBOUR = 2'd2;

  // Neighbour positions in the 3x3 grid, index 3 * (dt + 1) + (dc + 1), in
  // the push order of a middle, left-edge and right-edge cell
  localparam logic [8*4-1:0] ORDER_MIDDLE = {4'd8, 4'd7, 4'd6, 4'd5, 4'd3, 4'd2, 4'd1, 4'd0};
  localparam logic [8*4-1:0] ORDER_LEFT = {4'd6, 4'd3, 4'd0, 4'd8, 4'd7, 4'd5, 4'd2, 4'd1};
  localparam logic [8*4-1:0] ORDER_RIGHT = {4'd8, 4'd5, 4'd2, 4'd7, 4'd6, 4'd3, 4'd1, 4'd0};
  localparam logic [8*4-1:0] RING = {4'd2, 4'd1, 4'd0, 4'd3, 4'd6, 4'd7, 4'd8, 4'd5};

  // READ: positions this request covers, and the oldest lane that sees each cell

  logic [6:0]      relative;
  logic [2:0]      window_row;
  logic [2:0][2:0] row_bank;
  logic [2:0][1:0] column_byte;
  logic            left_edge;
  logic            right_edge;
  logic [8:0]      covered;
  logic [8:0]      first_seer;
  logic [31:0]     sees;

  assign relative = read_slot - window_start_slot;
  assign window_row = {read_slot != window_end_slot, 1'b1, read_slot != window_start_slot};
  assign row_bank[0] = read_slot[2:0] - 3'd1;
  assign row_bank[1] = read_slot[2:0];
  assign row_bank[2] = read_slot[2:0] + 3'd1;
  assign column_byte[0] = read_channel[1:0] - 2'd1;
  assign column_byte[1] = read_channel[1:0];
  assign column_byte[2] = read_channel[1:0] + 2'd1;
  assign left_edge = read_channel[1:0] == 2'd0;
  assign right_edge = read_channel[1:0] == 2'd3;

  always_comb begin
    sees = 32'd0;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        logic outside_word;
        logic exists;
        logic in_part;
        int   g;
        g = 3 * row + column;
        outside_word = (column == 0 && left_edge) || (column == 2 && right_edge);
        exists = !(column == 0 && read_channel == 7'd0) && !(column == 2 && read_channel == 7'd127);
        case (read_part)
          PART_OWN: in_part = !outside_word;
          PART_NEIGHBOUR: in_part = outside_word;
          default: in_part = 1'b1;
        endcase
        covered[g] = read_valid && g != 4 && exists && in_part && window_row[row];
        first_seer[g] = covered[g] && !older_sees_in[4 * row_bank[row] + column_byte[column]];
        if (covered[g]) begin
          sees[4 * row_bank[row] + column_byte[column]] = 1'b1;
        end
      end
    end
  end

  assign older_sees_out = older_sees_in | sees;

  // Offsets of the popped cell from the seed
  logic signed [7:0] read_dx;
  logic signed [7:0] read_dy;
  logic              read_genok;

  assign read_dx = $signed({1'b0, read_channel}) - $signed({1'b0, seed_channel});
  assign read_dy = $signed({1'b0, relative}) - $signed({1'b0, window_back});
  assign read_genok = ({1'b0, read_generation} + 9'd1) < {1'b0, gen_limit};

  // PUSH stage registers

  logic [8:0]        claimable;
  logic              genok;
  logic [2:0][2:0]   push_row_bank;
  logic [2:0][1:0]   push_column_byte;
  logic signed [7:0] push_dx;
  logic signed [7:0] push_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      claimable <= first_seer;
      genok <= read_genok;
      push_row_bank <= row_bank;
      push_column_byte <= column_byte;
      push_channel <= read_channel;
      push_slot <= read_slot;
      push_part <= read_part;
      push_dx <= read_dx;
      push_dy <= read_dy;
    end
  end

  // PUSH: flags through the crossbar, claims and their charges

  logic [8:0]      claim;
  logic [8:0][7:0] claim_charge;
  logic [8:0]      flagged;

  always_comb begin
    marks_out = marks_in;
    for (int row = 0; row < 3; row++) begin
      logic [3:0]  nibble;
      logic [31:0] word;
      nibble = bank_available[4 * push_row_bank[row] +: 4];
      word = bank_charge[32 * push_row_bank[row] +: 32];
      for (int column = 0; column < 3; column++) begin
        int g;
        g = 3 * row + column;
        flagged[g] = push_valid && claimable[g] && nibble[push_column_byte[column]];
        claim[g] = flagged[g] && genok;
        claim_charge[g] = word[8 * push_column_byte[column] +: 8];
        if (claim[g]) begin
          marks_out[4 * push_row_bank[row] + push_column_byte[column]] = 1'b1;
        end
      end
    end
  end

  // Put the claims in push order and in ring order
  logic [31:0] order_map;

  always_comb begin
    if (push_channel[1:0] == 2'd0) begin
      order_map = ORDER_LEFT;
    end else if (push_channel[1:0] == 2'd3) begin
      order_map = ORDER_RIGHT;
    end else begin
      order_map = ORDER_MIDDLE;
    end
    for (int o = 0; o < 8; o++) begin
      push_order[o] = claim[order_map[4 * o +: 4]];
      push_ring[o] = claim[RING[4 * o +: 4]];
    end
  end

  // Count runs around the ring of eight
  logic [7:0] ring_all;
  logic [3:0] run_starts;
  logic       branch_now;

  assign ring_all = (push_part == PART_NEIGHBOUR) ? (push_ring | partial_ring) : push_ring;

  always_comb begin
    run_starts = 4'd0;
    for (int p = 0; p < 8; p++) begin
      run_starts = run_starts + {3'd0, ring_all[p] & ~ring_all[(p + 7) % 8]};
    end
  end

  assign branch_now = push_valid && push_part != PART_OWN && run_starts >= 4'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= 1'b0;
      limit_hit <= 1'b0;
    end else begin
      branch <= branch_now;
      limit_hit <= |(flagged & ~claim);
    end
  end

  // Moment pipeline

  logic              sum_valid;
  logic [8:0][7:0]   sum_charge;
  logic signed [7:0] sum_dx;
  logic signed [7:0] sum_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= push_valid & (claim != 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      for (int g = 0; g < 9; g++) begin
        sum_charge[g] <= claim[g] ? claim_charge[g] : 8'd0;
      end
      sum_dx <= push_dx;
      sum_dy <= push_dy;
    end
  end

  // Sum the claimed charges with their offsets from the popped cell
  logic [10:0]        q_total;
  logic signed [11:0] q_x;
  logic signed [11:0] q_y;
  logic [10:0]        q_xx;
  logic [10:0]        q_yy;
  logic signed [11:0] q_xy;

  always_comb begin
    logic [8:0][11:0] q;
    for (int g = 0; g < 9; g++) begin
      q[g] = {4'd0, sum_charge[g]};
    end
    q_total = 11'(q[0] + q[1] + q[2] + q[3] + q[5] + q[6] + q[7] + q[8]);
    q_x = $signed(q[2] + q[5] + q[8]) - $signed(q[0] + q[3] + q[6]);
    q_y = $signed(q[6] + q[7] + q[8]) - $signed(q[0] + q[1] + q[2]);
    q_xx = 11'(q[0] + q[3] + q[6] + q[2] + q[5] + q[8]);
    q_yy = 11'(q[0] + q[1] + q[2] + q[6] + q[7] + q[8]);
    q_xy = $signed(q[0] + q[8]) - $signed(q[2] + q[6]);
  end

  logic               total_valid;
  logic [10:0]        total_q;
  logic signed [11:0] total_qx;
  logic signed [11:0] total_qy;
  logic [10:0]        total_qxx;
  logic [10:0]        total_qyy;
  logic signed [11:0] total_qxy;
  logic signed [7:0]  total_dx;
  logic signed [7:0]  total_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total_q <= q_total;
      total_qx <= q_x;
      total_qy <= q_y;
      total_qxx <= q_xx;
      total_qyy <= q_yy;
      total_qxy <= q_xy;
      total_dx <= sum_dx;
      total_dy <= sum_dy;
    end
  end

  // Products of the sums with the popped cell's offsets
  logic               product_valid;
  logic [10:0]        product_q;
  logic signed [11:0] product_qx;
  logic signed [11:0] product_qy;
  logic [10:0]        product_qxx;
  logic [10:0]        product_qyy;
  logic signed [11:0] product_qxy;
  logic signed [7:0]  product_dx;
  logic signed [7:0]  product_dy;
  logic signed [18:0] product_qdx;
  logic signed [18:0] product_qdy;
  logic signed [17:0] product_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      product_q <= total_q;
      product_qx <= total_qx;
      product_qy <= total_qy;
      product_qxx <= total_qxx;
      product_qyy <= total_qyy;
      product_qxy <= total_qxy;
      product_dx <= total_dx;
      product_dy <= total_dy;
      product_qdx <= total_dx * $signed({1'b0, total_q});
      product_qdy <= total_dy * $signed({1'b0, total_q});
      product_cross <= total_dy * total_qx;
    end
  end

  // Scale the sums by the popped cell's offsets from the seed. The widths are
  // exact for offsets up to 127 and 96 and a total of 2040. The seed of a
  // region enters here as a lone charge at offset zero.
  logic               scale_valid;
  logic [10:0]        scale_q;
  logic signed [18:0] scale_sx;
  logic signed [18:0] scale_sy;
  logic signed [18:0] scale_tx;
  logic signed [18:0] scale_ty;
  logic signed [17:0] scale_cross;
  logic [10:0]        scale_qxx;
  logic [10:0]        scale_qyy;
  logic signed [7:0]  scale_dx;
  logic signed [7:0]  scale_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= product_valid | seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_valid) begin
      scale_q <= {3'd0, seed_charge};
      scale_sx <= 19'sd0;
      scale_sy <= 19'sd0;
      scale_tx <= 19'sd0;
      scale_ty <= 19'sd0;
      scale_cross <= 18'sd0;
      scale_qxx <= 11'd0;
      scale_qyy <= 11'd0;
      scale_dx <= 8'sd0;
      scale_dy <= 8'sd0;
    end else if (product_valid) begin
      scale_q <= product_q;
      scale_sx <= product_qdx + product_qx;
      scale_sy <= product_qdy + product_qy;
      scale_tx <= product_qdx + 19'(2 * product_qx);
      scale_ty <= product_qdy + 19'(2 * product_qy);
      scale_cross <= product_cross + product_qxy;
      scale_qxx <= product_qxx;
      scale_qyy <= product_qyy;
      scale_dx <= product_dx;
      scale_dy <= product_dy;
    end
  end

  // Second products
  logic               square_valid;
  logic signed [25:0] square_xx;
  logic signed [25:0] square_yy;
  logic signed [25:0] square_xy;
  logic signed [18:0] square_sx;
  logic signed [18:0] square_sy;
  logic [10:0]        square_q;
  logic [10:0]        square_qxx;
  logic [10:0]        square_qyy;
  logic signed [17:0] square_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      square_xx <= scale_dx * scale_tx;
      square_yy <= scale_dy * scale_ty;
      square_xy <= scale_dx * scale_sy;
      square_sx <= scale_sx;
      square_sy <= scale_sy;
      square_q <= scale_q;
      square_qxx <= scale_qxx;
      square_qyy <= scale_qyy;
      square_cross <= scale_cross;
    end
  end

  // Add the terms about the popped cell
  logic               step_valid;
  logic [10:0]        step_s0;
  logic signed [18:0] step_sx;
  logic signed [18:0] step_sy;
  logic signed [26:0] step_sxx;
  logic signed [26:0] step_syy;
  logic signed [26:0] step_sxy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      step_s0 <= square_q;
      step_sx <= square_sx;
      step_sy <= square_sy;
      step_sxx <= square_xx + $signed({1'b0, square_qxx});
      step_syy <= square_yy + $signed({1'b0, square_qyy});
      step_sxy <= square_xy + square_cross;
    end
  end

  // Accumulate the slice. The signed sums add in two halves, and the carry
  // out of the lower half reaches the upper half one cycle later, so that no
  // carry chain spans a whole sum. moment_busy covers that cycle.
  localparam int LOW = 19;

  logic signed [29:0] add_sx;
  logic signed [29:0] add_sy;
  logic signed [36:0] add_sxx;
  logic signed [36:0] add_syy;
  logic signed [36:0] add_sxy;

  assign add_sx = step_valid ? 30'(step_sx) : 30'sd0;
  assign add_sy = step_valid ? 30'(step_sy) : 30'sd0;
  assign add_sxx = step_valid ? 37'(step_sxx) : 37'sd0;
  assign add_syy = step_valid ? 37'(step_syy) : 37'sd0;
  assign add_sxy = step_valid ? 37'(step_sxy) : 37'sd0;

  logic [LOW:0] low_sx;
  logic [LOW:0] low_sy;
  logic [LOW:0] low_sxx;
  logic [LOW:0] low_syy;
  logic [LOW:0] low_sxy;
  logic [4:0]   carry;

  assign low_sx = {1'b0, slice_sx[LOW-1:0]} + {1'b0, add_sx[LOW-1:0]};
  assign low_sy = {1'b0, slice_sy[LOW-1:0]} + {1'b0, add_sy[LOW-1:0]};
  assign low_sxx = {1'b0, slice_sxx[LOW-1:0]} + {1'b0, add_sxx[LOW-1:0]};
  assign low_syy = {1'b0, slice_syy[LOW-1:0]} + {1'b0, add_syy[LOW-1:0]};
  assign low_sxy = {1'b0, slice_sxy[LOW-1:0]} + {1'b0, add_sxy[LOW-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_s0 <= 22'd0;
      slice_sx <= 30'd0;
      slice_sy <= 30'd0;
      slice_sxx <= 37'd0;
      slice_syy <= 37'd0;
      slice_sxy <= 37'd0;
      carry <= 5'd0;
    end else if (slice_clear) begin
      slice_s0 <= 22'd0;
      slice_sx <= 30'd0;
      slice_sy <= 30'd0;
      slice_sxx <= 37'd0;
      slice_syy <= 37'd0;
      slice_sxy <= 37'd0;
      carry <= 5'd0;
    end else if (step_valid || carry != 5'd0) begin
      if (step_valid) begin
        slice_s0 <= slice_s0 + {11'd0, step_s0};
      end
      slice_sx <= {slice_sx[29:LOW] + add_sx[29:LOW] + {10'd0, carry[0]}, low_sx[LOW-1:0]};
      slice_sy <= {slice_sy[29:LOW] + add_sy[29:LOW] + {10'd0, carry[1]}, low_sy[LOW-1:0]};
      slice_sxx <= {slice_sxx[36:LOW] + add_sxx[36:LOW] + {17'd0, carry[2]}, low_sxx[LOW-1:0]};
      slice_syy <= {slice_syy[36:LOW] + add_syy[36:LOW] + {17'd0, carry[3]}, low_syy[LOW-1:0]};
      slice_sxy <= {slice_sxy[36:LOW] + add_sxy[36:LOW] + {17'd0, carry[4]}, low_sxy[LOW-1:0]};
      carry <= {low_sxy[LOW], low_syy[LOW], low_sxx[LOW], low_sy[LOW], low_sx[LOW]};
    end
  end

  assign moment_busy = sum_valid | total_valid | product_valid | scale_valid | square_valid | step_valid | (carry != 5'd0);

endmodule
