// Hit ingest

module hit_ingest (
  input  logic        clk,
  input  logic        rst_port_n,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [6:0]  hit_channel,
  input  logic [6:0]  hit_tick,
  input  logic [7:0]  hit_charge,
  input  logic        hit_last,
  input  logic        configured,
  input  logic [7:0]  seed_thr,
  output logic        ring_write_valid,
  output logic [2:0]  ring_write_bank,
  output logic [8:0]  ring_write_addr,
  output logic [31:0] ring_write_data,
  input  logic        ring_write_grant,
  output logic        ticks_started,
  output logic [15:0] open_tick,
  output logic [6:0]  tick_base,
  input  logic        hold_valid,
  input  logic [15:0] hold_tick,
  output logic        seed_valid,
  output logic [6:0]  seed_channel,
  output logic [7:0]  seed_tick,
  output logic [15:0] hit_drops,
  output logic [31:0] stall_cycles
);

  localparam logic [1:0] WAIT_CONFIG = 2'd0;
  localparam logic [1:0] DISCARD = 2'd1;
  localparam logic [1:0] FIRST = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  // Skid buffer

  logic [1:0]       buffer_valid;
  logic [1:0]       buffer_valid_next;
  logic [1:0][22:0] buffer_data;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;

  assign push = hit_valid & hit_ready;

  // Load the free entry whenever hit_ready is high, so that the hit inputs
  // see nothing but the load enable in front of their flip-flops.
  always_ff @(posedge clk) begin
    if (hit_ready) begin
      buffer_data[write_pointer] <= {hit_last, hit_charge, hit_tick, hit_channel};
    end
  end

  always_comb begin
    buffer_valid_next = buffer_valid;
    if (pop) begin
      buffer_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      buffer_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      buffer_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      hit_ready <= configured & ~(buffer_valid_next[0] & buffer_valid_next[1]);
    end
  end

  // Head of the buffer

  logic        head_valid;
  logic [6:0]  head_channel;
  logic [6:0]  head_tick;
  logic [7:0]  head_charge;
  logic        head_last;
  logic [4:0]  head_word;

  assign head_valid = buffer_valid[read_pointer];
  assign {head_last, head_charge, head_tick, head_channel} = buffer_data[read_pointer];
  assign head_word = head_channel[6:2];

  // Core clock gate

  logic core_clk;
  logic core_enable;
  logic [1:0] phase;
  logic closing;
  logic write_valid;

  // Keep the clock running in reset, so that every flip-flop behind the gate
  // sees edges while rst_core_n is low, also in a two-state simulation.
  assign core_enable = ~rst_core_n | head_valid | closing | write_valid | seed_valid | (phase != RUN);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Assembly state

  logic [15:0] assembly_tick;
  logic [6:0]  assembly_hit_tick;
  logic        tick_opened;
  logic        channel_taken;
  logic [6:0]  last_channel;
  logic [7:0]  tick_seed_thr;
  logic [4:0]  word_index;
  logic [31:0] word_data;
  logic        write_last_word;

  // Decode the head against the assembly tick

  logic [6:0]  head_distance;
  logic        head_late;
  logic        head_ahead;
  logic [15:0] hold_distance;
  logic        held;
  logic        write_free;
  logic        running;
  logic [7:0]  effective_seed_thr;

  assign head_distance = head_tick - assembly_hit_tick;
  assign head_late = head_distance[6];
  assign head_ahead = (head_distance != 7'd0) & ~head_distance[6];
  assign hold_distance = assembly_tick - hold_tick;
  assign held = hold_valid & ($signed(hold_distance) >= 16'sd0);
  assign write_free = ~write_valid | ring_write_grant;
  assign running = (phase == RUN) & ~held;
  assign effective_seed_thr = tick_opened ? tick_seed_thr : seed_thr;

  // Choose the action of this cycle

  logic move;
  logic merge;
  logic drop;
  logic open_now;
  logic set_closing;
  logic end_of_tick;

  always_comb begin
    move = 1'b0;
    merge = 1'b0;
    drop = 1'b0;
    open_now = 1'b0;
    set_closing = 1'b0;
    pop = 1'b0;
    if (phase == DISCARD) begin
      pop = head_valid;
    end else if (running) begin
      if (closing | (head_valid & head_ahead)) begin
        move = write_free;
      end else if (head_valid & head_late) begin
        drop = 1'b1;
        pop = 1'b1;
      end else if (head_valid) begin
        open_now = ~tick_opened;
        if (head_charge == 8'd0) begin
          pop = 1'b1;
          set_closing = head_last;
        end else if (channel_taken & (head_channel <= last_channel)) begin
          drop = 1'b1;
          pop = 1'b1;
          set_closing = head_last;
        end else if (head_word == word_index) begin
          merge = 1'b1;
          pop = 1'b1;
          set_closing = head_last;
        end else begin
          move = write_free;
          if (write_free & (head_word == word_index + 5'd1)) begin
            merge = 1'b1;
            pop = 1'b1;
            set_closing = head_last;
          end
        end
      end
    end
  end

  assign end_of_tick = move & (word_index == 5'd31);

  // Merge the charge into its byte of the word

  logic [31:0] word_base;
  logic [31:0] word_merged;

  assign word_base = move ? 32'd0 : word_data;

  always_comb begin
    word_merged = word_base;
    word_merged[8 * head_channel[1:0] +: 8] = head_charge;
  end

  always_ff @(posedge core_clk) begin
    if (move | merge) begin
      word_data <= merge ? word_merged : word_base;
    end
  end

  // Phase, tick and word counters

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= WAIT_CONFIG;
      tick_base <= 7'd0;
      assembly_tick <= 16'd0;
      assembly_hit_tick <= 7'd0;
      tick_opened <= 1'b0;
      closing <= 1'b0;
      channel_taken <= 1'b0;
      last_channel <= 7'd0;
      tick_seed_thr <= 8'd0;
      word_index <= 5'd0;
    end else begin
      case (phase)
        WAIT_CONFIG: begin
          if (configured) begin
            phase <= DISCARD;
          end
        end
        DISCARD: begin
          if (head_valid & head_last) begin
            phase <= FIRST;
          end
        end
        FIRST: begin
          if (head_valid) begin
            phase <= RUN;
            tick_base <= head_tick;
            assembly_hit_tick <= head_tick;
          end
        end
        default: begin
          if (open_now) begin
            tick_opened <= 1'b1;
            tick_seed_thr <= seed_thr;
          end
          if (merge) begin
            channel_taken <= 1'b1;
            last_channel <= head_channel;
          end
          if (set_closing) begin
            closing <= 1'b1;
          end
          if (move) begin
            word_index <= word_index + 5'd1;
          end
          if (end_of_tick) begin
            assembly_tick <= assembly_tick + 16'd1;
            assembly_hit_tick <= assembly_hit_tick + 7'd1;
            tick_opened <= 1'b0;
            closing <= 1'b0;
            channel_taken <= 1'b0;
          end
        end
      endcase
    end
  end

  // Ring write register

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
      write_last_word <= 1'b0;
      ring_write_bank <= 3'd0;
      ring_write_addr <= 9'd0;
      ring_write_data <= 32'd0;
    end else if (move) begin
      write_valid <= 1'b1;
      write_last_word <= (word_index == 5'd31);
      ring_write_bank <= assembly_tick[2:0];
      ring_write_addr <= {assembly_tick[6:3], word_index};
      ring_write_data <= word_data;
    end else if (ring_write_grant) begin
      write_valid <= 1'b0;
    end
  end

  assign ring_write_valid = write_valid;

  // Count a tick as closed once its last word is in the ring

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_tick <= 16'd0;
    end else if (write_valid & ring_write_grant & write_last_word) begin
      open_tick <= open_tick + 16'd1;
    end
  end

  assign ticks_started = (phase == RUN);

  // Seed output

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seed_valid <= 1'b0;
      seed_channel <= 7'd0;
      seed_tick <= 8'd0;
    end else begin
      seed_valid <= merge & (head_charge > effective_seed_thr);
      if (merge) begin
        seed_channel <= head_channel;
        seed_tick <= assembly_tick[7:0];
      end
    end
  end

  // Drop and stall counters

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hit_drops <= 16'd0;
      stall_cycles <= 32'd0;
    end else begin
      if (drop & (hit_drops != 16'hFFFF)) begin
        hit_drops <= hit_drops + 16'd1;
      end
      if ((phase == RUN) & held & ~hit_ready & (stall_cycles != 32'hFFFF_FFFF)) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
    end
  end

endmodule
