// Carry-save multiplier

module carry_save_multiplier #(
  parameter int WIDE = 64,
  parameter int NARROW = 16
) (
  input  logic [WIDE-1:0]        multiplicand,
  input  logic [NARROW-1:0]      multiplier,
  input  logic [WIDE-1:0]        addend_sum,
  input  logic [WIDE-1:0]        addend_carry,
  input  logic [NARROW-1:0]      addend_low,
  output logic [WIDE+NARROW-1:0] sum_row,
  output logic [WIDE+NARROW-1:0] carry_row
);

  localparam int WIDTH = WIDE + NARROW;

  function automatic int rows_at(input int level);
    int rows;
    rows = NARROW + 3;
    for (int index = 0; index < level; index++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce the partial products and the addends to two rows by full adders
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);
    logic [WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_partial
      for (genvar bit_index = 0; bit_index < NARROW; bit_index++) begin : g_row
        assign row[bit_index] = multiplier[bit_index] ? (WIDTH'(multiplicand) << bit_index) : '0;
      end
      assign row[NARROW] = WIDTH'(addend_sum);
      assign row[NARROW + 1] = WIDTH'(addend_carry);
      assign row[NARROW + 2] = WIDTH'(addend_low);
    end else begin : g_compress
      localparam int ABOVE = rows_at(level - 1);
      for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        assign first = g_level[level - 1].row[3 * group];
        assign second = g_level[level - 1].row[3 * group + 1];
        assign third = g_level[level - 1].row[3 * group + 2];
        assign row[2 * group] = first ^ second ^ third;
        assign row[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign row[2 * (ABOVE / 3) + rest] = g_level[level - 1].row[3 * (ABOVE / 3) + rest];
      end
    end
  end

  assign sum_row = g_level[LEVELS].row[0];
  assign carry_row = g_level[LEVELS].row[1];

endmodule
