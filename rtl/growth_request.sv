// Growth request stage

module growth_request #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 region_active,
  input  logic                 region_start,
  input  logic [6:0]           window_start_slot,
  input  logic [6:0]           window_end_slot,
  input  logic                 pop_valid,
  input  logic [2:0]           pop_count,
  input  logic [63:0]          pop_cells,
  input  logic                 queue_idle,
  input  logic                 bypass_valid,
  input  logic [2:0]           bypass_count,
  input  logic [63:0]          bypass_cells,
  input  logic                 start_valid,
  input  logic [15:0]          start_cell,
  output logic [3:0]           buffer_room,
  output logic                 buffer_empty,
  input  logic [7:0]           table_room,
  input  logic [2:0]           fifo_free,
  input  logic                 check_valid,
  input  logic [2:0]           check_bank,
  input  logic [8:0]           check_addr,
  output logic                 check_grant,
  output logic [7:0]           bank_read_enable,
  input  logic [71:0]          bank_mark_addr,
  output logic [7:0]           bank_mark_hold,
  output logic [71:0]          bank_read_addr,
  output logic [LANES-1:0]     read_valid,
  output logic [LANES*7-1:0]   read_channel,
  output logic [LANES*7-1:0]   read_slot,
  output logic [LANES*2-1:0]   read_part,
  output logic [7:0]           read_generation,
  output logic                 read_any,
  output logic                 push_any,
  output logic [7:0]           push_generation
);

  localparam logic [1:0] PART_WHOLE = 2'd0;
  localparam logic [1:0] PART_OWN = 2'd1;
  localparam logic [1:0] PART_NEIGHBOUR = 2'd2;

  // Cell buffer in age order, oldest at entry 0

  logic [15:0] cells [8];
  logic [3:0]  count;

  assign buffer_room = 4'd8 - count;
  assign buffer_empty = count == 4'd0;

  // Expand the oldest cells into word-column requests

  logic [LANES-1:0] valid;
  logic [6:0]       channel [LANES];
  logic [6:0]       slot [LANES];
  logic [LANES-1:0] parity;
  logic [LANES-1:0] second;
  logic [LANES-1:0] split;
  logic [7:0]       need [LANES];
  logic [8:0]       address [LANES][8];

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      logic [15:0] entry;
      logic        left_edge;
      logic        right_edge;
      logic        has_neighbour;
      logic [4:0]  word;
      logic        need_before;
      logic        need_after;
      logic [6:0]  slot_before;
      logic [6:0]  slot_after;

      entry = cells[r];
      valid[r] = count > r[3:0];
      channel[r] = entry[6:0];
      slot[r] = entry[13:7];
      parity[r] = entry[14];
      second[r] = entry[15];
      left_edge = entry[1:0] == 2'd0;
      right_edge = entry[1:0] == 2'd3;
      has_neighbour = (left_edge & (entry[6:0] != 7'd0)) | (right_edge & (entry[6:0] != 7'd127));
      split[r] = has_neighbour & ~entry[15];

      word = entry[6:2];
      if (entry[15]) begin
        word = left_edge ? entry[6:2] - 5'd1 : entry[6:2] + 5'd1;
      end

      need_before = entry[13:7] != window_start_slot;
      need_after = entry[13:7] != window_end_slot;
      slot_before = entry[13:7] - 7'd1;
      slot_after = entry[13:7] + 7'd1;

      for (int b = 0; b < 8; b++) begin
        need[r][b] = 1'b0;
        address[r][b] = {entry[13:10], word};
        if (need_before && slot_before[2:0] == b[2:0]) begin
          need[r][b] = 1'b1;
          address[r][b] = {slot_before[6:3], word};
        end
        if (need_after && slot_after[2:0] == b[2:0]) begin
          need[r][b] = 1'b1;
          address[r][b] = {slot_after[6:3], word};
        end
        if (entry[9:7] == b[2:0]) begin
          need[r][b] = 1'b1;
          address[r][b] = {entry[13:10], word};
        end
      end
    end
  end

  // Find requests that need one bank at different addresses
  logic [LANES-1:0] conflict;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      conflict[r] = 1'b0;
      for (int s = 0; s < r; s++) begin
        for (int b = 0; b < 8; b++) begin
          if (need[r][b] && need[s][b] && address[r][b] != address[s][b]) begin
            conflict[r] = 1'b1;
          end
        end
      end
    end
  end

  // Grant the longest conflict-free prefix of one generation. Grants follow
  // age order and a cell's children reach REQUEST three cycles after it at
  // the earliest, so at most two generations are ever in flight and the
  // parity bit tells them apart without a fence between generations.

  logic [7:0]       generation;
  logic [7:0]       head_generation;
  logic             table_ok;
  logic             fifo_ok;
  logic [LANES-1:0] grant;

  assign head_generation = (parity[0] == generation[0]) ? generation : generation + 8'd1;
  assign table_ok = &table_room;
  assign fifo_ok = fifo_free > ({2'd0, read_any} + {2'd0, push_any});

  always_comb begin
    logic open;
    open = region_active & table_ok & fifo_ok;
    for (int r = 0; r < LANES; r++) begin
      open = open & valid[r] & (parity[r] == parity[0]) & ~conflict[r];
      grant[r] = open;
      open = open & ~split[r];
    end
  end

  // Count the cells that leave the buffer
  logic [3:0] advance;
  logic [3:0] granted;

  always_comb begin
    granted = 4'd0;
    for (int r = 0; r < LANES; r++) begin
      granted = granted + {3'd0, grant[r]};
    end
    advance = granted;
    for (int r = 0; r < LANES; r++) begin
      if (grant[r] && split[r]) begin
        advance = granted - 4'd1;
      end
    end
  end

  // Grant a seed check when no region entry waits

  assign check_grant = check_valid & buffer_empty & table_ok;

  // Drive the bank read ports. A bank that some request could use this
  // cycle reads the oldest such request's address, which every granted
  // request on that bank shares.

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic       enable;
      logic       wanted;
      logic [8:0] chosen;
      enable = 1'b0;
      wanted = 1'b0;
      chosen = 9'd0;
      for (int r = 0; r < LANES; r++) begin
        if (grant[r] && need[r][b]) begin
          enable = 1'b1;
        end
        if (valid[r] && need[r][b] && !wanted) begin
          chosen = chosen | address[r][b];
        end
        wanted = wanted | (valid[r] & need[r][b]);
      end
      if (check_valid && check_bank == b[2:0]) begin
        enable = enable | check_grant;
        if (!wanted) begin
          chosen = check_addr;
        end
      end
      bank_read_enable[b] = enable;
      bank_read_addr[9 * b +: 9] = chosen;
    end
  end

  // Hold a bank's next mark while any request that may be granted this cycle
  // wants its word. This is decided from flip-flops, not from the grant.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [8:0] mark;
      logic       region_wants;
      logic       check_wants;
      mark = bank_mark_addr[9 * b +: 9];
      region_wants = 1'b0;
      for (int r = 0; r < LANES; r++) begin
        if (valid[r] && need[r][b] && address[r][b] == mark) begin
          region_wants = 1'b1;
        end
      end
      check_wants = check_valid && check_bank == b[2:0] && check_addr == mark;
      bank_mark_hold[b] = table_ok & ((region_active & region_wants) | (buffer_empty & check_wants));
    end
  end

  // Append popped, bypassed or seed cells behind the cells that stay. They
  // never arrive in one cycle. Every free place up to the fourth takes a
  // cell, and the count says which are valid, so the late bypass signals
  // steer neither the data nor the places.

  logic [3:0]  appended;
  logic [63:0] arriving;

  assign appended = (pop_valid ? {1'b0, pop_count} : 4'd0)
                  + (bypass_valid ? {1'b0, bypass_count} : 4'd0)
                  + {3'd0, start_valid};
  // Choose the source from flip-flops. A seed only arrives while no region
  // is active, and the queue pops nothing while it is idle.
  assign arriving = ~region_active ? {48'd0, start_cell} : (queue_idle ? bypass_cells : pop_cells);

  // Build the next buffer for every possible advance, so that the grant
  // only picks one of them at the flip-flops
  logic [15:0] shifted [LANES+1][8];

  always_comb begin
    for (int a = 0; a <= LANES; a++) begin
      for (int s = 0; s < 8; s++) begin
        logic [3:0] kept;
        logic [3:0] offset;
        kept = count - a[3:0];
        offset = s[3:0] - kept;
        shifted[a][s] = cells[s];
        if (s[3:0] < kept) begin
          if (s + a < 8) begin
            shifted[a][s] = cells[s + a];
          end
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (offset == k[3:0]) begin
              shifted[a][s] = {1'b0, arriving[16 * k +: 15]};
            end
          end
        end
      end
    end
  end

  // Mark a split cell whose first request alone was granted
  logic resplit;

  assign resplit = grant[0] & (advance != granted);

  always_ff @(posedge clk) begin
    for (int a = 0; a <= LANES; a++) begin
      if (advance == a[3:0]) begin
        for (int s = 0; s < 8; s++) begin
          cells[s] <= shifted[a][s];
        end
      end
    end
    if (resplit) begin
      cells[0][15] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else begin
      count <= count - advance + appended;
    end
  end

  // Generation of the latest grant

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 8'd0;
    end else if (region_start) begin
      generation <= 8'd0;
    end else if (grant[0]) begin
      generation <= head_generation;
    end
  end

  // READ and PUSH stage registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_any <= 1'b0;
      push_any <= 1'b0;
    end else begin
      read_valid <= grant;
      read_any <= grant[0];
      push_any <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[0]) begin
      read_generation <= head_generation;
      for (int r = 0; r < LANES; r++) begin
        read_channel[7 * r +: 7] <= channel[r];
        read_slot[7 * r +: 7] <= slot[r];
        if (second[r]) begin
          read_part[2 * r +: 2] <= PART_NEIGHBOUR;
        end else if (split[r]) begin
          read_part[2 * r +: 2] <= PART_OWN;
        end else begin
          read_part[2 * r +: 2] <= PART_WHOLE;
        end
      end
    end
    if (read_any) begin
      push_generation <= read_generation;
    end
  end

endmodule
