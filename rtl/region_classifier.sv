// Region classifier

module region_classifier #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_port_n,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                region_valid,
  output logic                region_ready,
  input  logic [6:0]          seed_channel,
  input  logic [6:0]          seed_tick,
  input  logic [6:0]          tick_base,
  input  logic [13:0]         cells,
  input  logic [9:0]          peak_width,
  input  logic [7:0]          generations,
  input  logic [7:0]          branches,
  input  logic                gen_limit,
  input  logic                overflow,
  input  logic [LANES*22-1:0] slice_s0,
  input  logic [LANES*30-1:0] slice_sx,
  input  logic [LANES*30-1:0] slice_sy,
  input  logic [LANES*37-1:0] slice_sxx,
  input  logic [LANES*37-1:0] slice_syy,
  input  logic [LANES*37-1:0] slice_sxy,
  input  logic [9:0]          width_thr,
  input  logic [7:0]          branch_thr,
  input  logic [11:0]         spread_thr,
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [95:0]         rec_data,
  output logic [15:0]         records_sent,
  output logic                busy
);

  // Cycles from the edge that takes a region into an idle classifier to the
  // edge that loads the record register, when that register is free.
  localparam int CLASSIFY_CYCLES = 35;
  localparam int LAST_STEP = CLASSIFY_CYCLES - 1;

  typedef struct packed {
    logic [6:0]         seed_channel;
    logic [6:0]         seed_tick;
    logic [13:0]        cells;
    logic [9:0]         peak_width;
    logic [7:0]         generations;
    logic [7:0]         branches;
    logic               gen_limit;
    logic               overflow;
    logic               wide;
    logic               branched;
    logic [11:0]        spread_thr;
    logic [21:0]        s0;
    logic signed [29:0] sx;
    logic signed [29:0] sy;
    logic signed [36:0] sxx;
    logic signed [36:0] syy;
    logic signed [36:0] sxy;
  } region_t;

  // Clock gate

  logic gated_clk;
  logic head_valid;
  logic tail_valid;

  // Keep the clock running in reset, so that every flip-flop behind the gate
  // sees edges while rst_core_n is low, also in a two-state simulation.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~rst_core_n | region_valid | head_valid | rec_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Add the lane slices

  logic [21:0]        sum_s0;
  logic signed [29:0] sum_sx;
  logic signed [29:0] sum_sy;
  logic signed [36:0] sum_sxx;
  logic signed [36:0] sum_syy;
  logic signed [36:0] sum_sxy;

  always_comb begin
    sum_s0 = '0;
    sum_sx = '0;
    sum_sy = '0;
    sum_sxx = '0;
    sum_syy = '0;
    sum_sxy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_s0 = sum_s0 + slice_s0[lane * 22 +: 22];
      sum_sx = sum_sx + slice_sx[lane * 30 +: 30];
      sum_sy = sum_sy + slice_sy[lane * 30 +: 30];
      sum_sxx = sum_sxx + slice_sxx[lane * 37 +: 37];
      sum_syy = sum_syy + slice_syy[lane * 37 +: 37];
      sum_sxy = sum_sxy + slice_sxy[lane * 37 +: 37];
    end
  end

  region_t incoming;

  always_comb begin
    incoming.seed_channel = seed_channel;
    incoming.seed_tick = seed_tick + tick_base;
    incoming.cells = cells;
    incoming.peak_width = peak_width;
    incoming.generations = generations;
    incoming.branches = branches;
    incoming.gen_limit = gen_limit;
    incoming.overflow = overflow;
    incoming.wide = (peak_width >= width_thr);
    incoming.branched = (branches >= branch_thr);
    incoming.spread_thr = spread_thr;
    incoming.s0 = sum_s0;
    incoming.sx = sum_sx;
    incoming.sy = sum_sy;
    incoming.sxx = sum_sxx;
    incoming.syy = sum_syy;
    incoming.sxy = sum_sxy;
  end

  // Two-entry input buffer, head in front

  region_t head;
  region_t tail;
  logic    accept;
  logic    release_head;

  assign region_ready = ~tail_valid;
  assign accept = region_valid & region_ready;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (release_head) begin
        head_valid <= tail_valid | accept;
        tail_valid <= 1'b0;
      end else if (accept) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (release_head) begin
      head <= tail_valid ? tail : incoming;
    end else if (accept & ~head_valid) begin
      head <= incoming;
    end
    if (accept & head_valid & ~release_head) begin
      tail <= incoming;
    end
  end

  // One-hot step register

  // Operand loads at steps 0 3 6 9 11 14 17 20 23 28, first digits one step
  // later, carry-save resolves at 3 6 9 11 14 17 20 23 28 33, and digits at
  // every other step from 1 to 32.
  localparam logic [LAST_STEP:0] LOAD_STEPS = 35'h010924A49;
  localparam logic [LAST_STEP:0] FIRST_STEPS = LOAD_STEPS << 1;
  localparam logic [LAST_STEP:0] RESOLVE_STEPS = 35'h210924A48;
  localparam logic [LAST_STEP:0] MULTIPLY_STEPS = 35'h1EF6DB5B6;

  logic [LAST_STEP:0] step;
  logic [LAST_STEP:0] step_next;
  logic               record_free;

  assign record_free = ~rec_valid | rec_ready;
  assign release_head = head_valid & step[LAST_STEP] & record_free;

  always_comb begin
    step_next = step;
    if (release_head) begin
      step_next = {{LAST_STEP{1'b0}}, 1'b1};
    end else if (head_valid & ~step[LAST_STEP]) begin
      step_next = step << 1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= {{LAST_STEP{1'b0}}, 1'b1};
    end else begin
      step <= step_next;
    end
  end

  // Operand schedule of the spread test
  //   step  0  load S0, S0           step 17  load |Sxy|, S0
  //   step  3  load |Sxx|, S0        step 20  load |Sx|, |Sy|
  //   step  6  load |Sx|, |Sx|       step 23  load D1, D2
  //   step  9  load S0^2, T          step 28  load |B|, |B|
  //   step 11  load |Syy|, S0
  //   step 14  load |Sy|, |Sy|
  // Each product takes one 16-bit digit a step from the step after its load,
  // then one step to resolve the carry-save upper half, and is used in the
  // step after that.

  logic               load_operands;
  logic               multiply;
  logic               first_digit;
  logic               resolve;
  logic signed [63:0] x_source;
  logic signed [63:0] y_source;

  logic [63:0]        x_operand;
  logic [63:0]        y_operand;
  logic [63:0]        upper_sum;
  logic [63:0]        upper_carry;
  logic               low_carry;
  logic [63:0]        low_bits;
  logic [55:0]        weight;
  logic signed [63:0] partial;
  logic signed [65:0] spread_x;
  logic signed [65:0] spread_y;
  logic signed [63:0] cross_term;
  logic [123:0]       hold;

  assign load_operands = |(step & LOAD_STEPS);

  assign x_source = ({64{step[0]}} & 64'(head.s0))
                  | ({64{step[3]}} & 64'(head.sxx))
                  | ({64{step[6] | step[20]}} & 64'(head.sx))
                  | ({64{step[9]}} & 64'(weight))
                  | ({64{step[11]}} & 64'(head.syy))
                  | ({64{step[14]}} & 64'(head.sy))
                  | ({64{step[17]}} & 64'(head.sxy))
                  | ({64{step[23]}} & spread_x[63:0])
                  | ({64{step[28]}} & cross_term);

  assign y_source = ({64{step[0] | step[3] | step[11] | step[17]}} & 64'(head.s0))
                  | ({64{step[6]}} & 64'(head.sx))
                  | ({64{step[9]}} & 64'(head.spread_thr))
                  | ({64{step[14] | step[20]}} & 64'(head.sy))
                  | ({64{step[23]}} & spread_y[63:0])
                  | ({64{step[28]}} & cross_term);

  // Register the multiplier controls, so that they leave flip-flops
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      multiply <= 1'b0;
      first_digit <= 1'b0;
      resolve <= 1'b0;
    end else begin
      multiply <= |(step_next & MULTIPLY_STEPS);
      first_digit <= |(step_next & FIRST_STEPS);
      resolve <= |(step_next & RESOLVE_STEPS);
    end
  end

  // Load magnitudes, so that the multiplier is unsigned

  always_ff @(posedge gated_clk) begin
    if (head_valid & load_operands) begin
      x_operand <= x_source[63] ? -x_source : x_source;
      y_operand <= y_source[63] ? -y_source : y_source;
    end else if (multiply) begin
      y_operand <= y_operand >> 16;
    end
  end

  // Multiply one digit into the carry-save upper half. The low 16 bits of
  // each step are added out in the next cycle, and that add's carry goes to
  // the next piece, so that no carry-propagate adder is in the multiply step.

  logic [79:0] sum_row;
  logic [79:0] carry_row;
  logic [15:0] piece_sum;
  logic [15:0] piece_carry;
  logic        piece_valid;
  logic [16:0] low_sum;

  carry_save_multiplier #(
    .WIDE   (64),
    .NARROW (16)
  ) u_multiplier (
    .multiplicand (x_operand),
    .multiplier   (y_operand[15:0]),
    .addend_sum   (first_digit ? 64'd0 : upper_sum),
    .addend_carry (first_digit ? 64'd0 : upper_carry),
    .sum_row      (sum_row),
    .carry_row    (carry_row)
  );

  assign low_sum = {1'b0, piece_sum} + {1'b0, piece_carry} + {16'd0, low_carry};

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      piece_valid <= 1'b0;
      low_carry <= 1'b0;
    end else begin
      piece_valid <= multiply;
      if (piece_valid) begin
        low_carry <= low_sum[16] & ~resolve;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (multiply) begin
      upper_sum <= sum_row[79:16];
      upper_carry <= carry_row[79:16];
      piece_sum <= sum_row[15:0];
      piece_carry <= carry_row[15:0];
    end else if (resolve) begin
      upper_sum <= upper_sum + upper_carry + 64'(low_sum[16]);
    end
    if (piece_valid) begin
      low_bits <= {low_sum[15:0], low_bits[63:16]};
    end
  end

  // Combine the finished products. The first operand and the operation are
  // chosen a step ahead, so that the add starts from flip-flops.

  logic [63:0]        short_product;
  logic signed [65:0] post_augend;
  logic               post_use_weight;
  logic               post_subtract;
  logic signed [65:0] post_addend;
  logic signed [65:0] post_sum;

  assign short_product = {upper_sum[31:0], low_bits[63:32]};

  always_ff @(posedge gated_clk) begin
    post_augend <= ({66{step[9] | step[17] | step[23]}} & 66'(partial))
                 | ({66{step[12]}} & (spread_x <<< 4))
                 | ({66{step[19]}} & (spread_y <<< 4));
    post_use_weight <= step[12] | step[19];
    post_subtract <= (step[6] & head.sxx[36])
                   | (step[14] & head.syy[36])
                   | (step[20] & head.sxy[36])
                   | (step[23] & (head.sx[29] == head.sy[29]))
                   | step[9] | step[12] | step[17] | step[19];
  end

  assign post_addend = post_use_weight ? 66'(weight) : 66'(short_product);
  assign post_sum = post_subtract ? (post_augend - post_addend) : (post_augend + post_addend);

  always_ff @(posedge gated_clk) begin
    if (head_valid & step[4]) begin
      weight <= 56'({upper_sum[11:0], low_bits[63:32]});
    end
    if (head_valid & step[12]) begin
      weight <= {upper_sum[39:0], low_bits[63:48]};
    end
    if (head_valid & (step[7] | step[15] | step[21])) begin
      partial <= post_sum[63:0];
    end
    if (head_valid & (step[10] | step[13])) begin
      spread_x <= post_sum;
    end
    if (head_valid & (step[18] | step[20])) begin
      spread_y <= post_sum;
    end
    if (head_valid & step[24]) begin
      cross_term <= post_sum[63:0];
    end
    if (head_valid & step[29]) begin
      hold <= {upper_sum[59:0], low_bits};
    end
  end

  // Spread test: D1 > 0, D2 > 0 and D1 * D2 > 256 * B^2

  logic first_positive;
  logic second_positive;
  logic spread;

  assign first_positive = ~spread_x[65] & (spread_x != 66'd0);
  assign second_positive = ~spread_y[65] & (spread_y != 66'd0);
  assign spread = first_positive & second_positive & ({4'd0, hold} > {upper_sum[55:0], low_bits, 8'd0});

  // Record register

  always_ff @(posedge gated_clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else if (release_head) begin
      rec_valid <= 1'b1;
      rec_data <= {14'd0,
                   head.overflow,
                   head.gen_limit,
                   head.branched,
                   spread,
                   head.wide,
                   head.wide | spread | head.branched,
                   head.branches,
                   head.peak_width,
                   head.generations,
                   head.s0,
                   head.cells,
                   head.seed_tick,
                   head.seed_channel};
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // Record count

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      records_sent <= 16'd0;
    end else if (rec_valid & rec_ready) begin
      records_sent <= records_sent + 16'd1;
    end
  end

  assign busy = head_valid | tail_valid | rec_valid;

endmodule
