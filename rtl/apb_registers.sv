// APB registers and clock-domain handshakes

module apb_registers (
  input  logic        pclk,
  input  logic        prst_port_n,
  input  logic        prst_core_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // No register uses paddr[1:0] or pwdata[31:24].
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        configured,
  output logic        bypass_off,
  output logic [7:0]  seed_thr,
  output logic [7:0]  grow_thr,
  output logic [6:0]  back,
  output logic [6:0]  ahead,
  output logic [7:0]  gen_limit,
  output logic [9:0]  width_thr,
  output logic [7:0]  branch_thr,
  output logic [11:0] spread_thr,
  input  logic        busy,
  input  logic [15:0] hit_drops,
  input  logic [15:0] seed_drops,
  input  logic [15:0] records_sent,
  input  logic [15:0] seed_peak,
  input  logic [31:0] stall_cycles
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_THRESH = 10'h002;
  localparam logic [9:0] ADDR_WINDOW = 10'h003;
  localparam logic [9:0] ADDR_CLASS = 10'h004;
  localparam logic [9:0] ADDR_SPREAD = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_DROPS = 10'h009;
  localparam logic [9:0] ADDR_RECORDS = 10'h00A;
  localparam logic [9:0] ADDR_STALLS = 10'h00B;

  localparam int CONFIG_BITS = 69;
  localparam int STATUS_BITS = 98;

  // Configuration registers

  logic        reg_bypass_off;
  logic [7:0]  reg_seed_thr;
  logic [7:0]  reg_grow_thr;
  logic [6:0]  reg_back;
  logic [6:0]  reg_ahead;
  logic [7:0]  reg_gen_limit;
  logic [9:0]  reg_width_thr;
  logic [7:0]  reg_branch_thr;
  logic [11:0] reg_spread_thr;

  // Status copies in the pclk domain

  logic        status_configured;
  logic        status_busy;
  logic [15:0] status_hit_drops;
  logic [15:0] status_seed_drops;
  logic [15:0] status_records_sent;
  logic [15:0] status_seed_peak;
  logic [31:0] status_stall_cycles;

  // Decode the transfer

  logic [9:0]  word_address;
  logic        transfer_start;
  logic        transfer_done;
  logic        read_only;
  logic        mapped;
  logic        window_bad;
  logic        error;
  logic [7:0]  window_span;
  logic [31:0] read_data;

  assign word_address = paddr[11:2];

  // The first access cycle after presetn is released can find pready low,
  // so pready also rises in an access phase that has not completed yet.
  assign transfer_start = psel & ~(penable & pready);
  assign transfer_done = psel & penable & pready;

  assign window_span = {1'b0, pwdata[6:0]} + {1'b0, pwdata[14:8]};

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_data = 32'd0;
    case (word_address)
      ADDR_ID: begin
        read_only = 1'b1;
        read_data = 32'h4F52_4745;
      end
      ADDR_CTRL: begin
        read_data = {31'd0, reg_bypass_off};
      end
      ADDR_THRESH: begin
        read_data = {16'd0, reg_grow_thr, reg_seed_thr};
      end
      ADDR_WINDOW: begin
        read_data = {8'd0, reg_gen_limit, 1'b0, reg_ahead, 1'b0, reg_back};
      end
      ADDR_CLASS: begin
        read_data = {8'd0, reg_branch_thr, 6'd0, reg_width_thr};
      end
      ADDR_SPREAD: begin
        read_data = {20'd0, reg_spread_thr};
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_data = {30'd0, status_busy, status_configured};
      end
      ADDR_DROPS: begin
        read_only = 1'b1;
        read_data = {status_seed_drops, status_hit_drops};
      end
      ADDR_RECORDS: begin
        read_only = 1'b1;
        read_data = {status_seed_peak, status_records_sent};
      end
      ADDR_STALLS: begin
        read_only = 1'b1;
        read_data = status_stall_cycles;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign window_bad = (word_address == ADDR_WINDOW) & ((window_span > 8'd96) | (pwdata[23:16] == 8'd0));
  assign error = ~mapped | (pwrite & (read_only | window_bad));

  // Response flip-flops

  always_ff @(posedge pclk or negedge prst_port_n) begin
    if (!prst_port_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= transfer_start;
      if (transfer_start) begin
        pslverr <= error;
        prdata <= pwrite ? 32'd0 : read_data;
      end
    end
  end

  // Register writes

  logic write_enable;

  assign write_enable = transfer_done & pwrite & ~pslverr;

  always_ff @(posedge pclk or negedge prst_core_n) begin
    if (!prst_core_n) begin
      reg_bypass_off <= 1'b0;
      reg_seed_thr <= 8'h30;
      reg_grow_thr <= 8'h08;
      reg_back <= 7'h10;
      reg_ahead <= 7'h10;
      reg_gen_limit <= 8'h60;
      reg_width_thr <= 10'h00C;
      reg_branch_thr <= 8'h03;
      reg_spread_thr <= 12'h040;
    end else if (write_enable) begin
      case (word_address)
        ADDR_CTRL: begin
          reg_bypass_off <= pwdata[0];
        end
        ADDR_THRESH: begin
          reg_seed_thr <= pwdata[7:0];
          reg_grow_thr <= pwdata[15:8];
        end
        ADDR_WINDOW: begin
          reg_back <= pwdata[6:0];
          reg_ahead <= pwdata[14:8];
          reg_gen_limit <= pwdata[23:16];
        end
        ADDR_CLASS: begin
          reg_width_thr <= pwdata[9:0];
          reg_branch_thr <= pwdata[23:16];
        end
        ADDR_SPREAD: begin
          reg_spread_thr <= pwdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Configuration handshake, pclk side

  logic                   config_request;
  logic                   config_acknowledge;
  logic                   config_acknowledge_synced;
  logic [CONFIG_BITS-1:0] config_held;
  logic                   config_idle;

  logic [1:0]             port_holdoff;

  // Keep the held copy for 4 pclk cycles after prst_core_n and while it is
  // low. The reset clears the request at once, but the core can still take
  // the copy on its synchronized request for up to three clk cycles.
  always_ff @(posedge pclk or negedge prst_core_n) begin
    if (!prst_core_n) begin
      port_holdoff <= 2'd3;
    end else if (port_holdoff != 2'd0) begin
      port_holdoff <= port_holdoff - 2'd1;
    end
  end

  assign config_idle = ~config_request & ~config_acknowledge_synced & (port_holdoff == 2'd0);

  sync_cell u_config_acknowledge_sync (
    .clk   (pclk),
    .rst_n (prst_core_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_synced)
  );

  // Load the held copy only while the handshake is idle. It has no reset.
  always_ff @(posedge pclk) begin
    if (config_idle) begin
      config_held <= {reg_bypass_off, reg_seed_thr, reg_grow_thr, reg_back, reg_ahead,
                      reg_gen_limit, reg_width_thr, reg_branch_thr, reg_spread_thr};
    end
  end

  always_ff @(posedge pclk or negedge prst_core_n) begin
    if (!prst_core_n) begin
      config_request <= 1'b0;
    end else if (config_idle) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_synced) begin
      config_request <= 1'b0;
    end
  end

  // Configuration handshake, core side

  logic       config_request_synced;
  logic       config_take;
  logic [3:0] core_holdoff;

  sync_cell u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (config_request),
    .q     (config_request_synced)
  );

  // Ignore the request for 16 cycles after rst_core_n. When both resets fall
  // together, the core leaves reset before the pclk side enters it, and a
  // request raised in that gap would still carry the old configuration. The
  // status copy waits for the same count (see below).
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_holdoff <= 4'd15;
    end else if (core_holdoff != 4'd0) begin
      core_holdoff <= core_holdoff - 4'd1;
    end
  end

  assign config_take = config_request_synced & ~config_acknowledge & (core_holdoff == 4'd0);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_acknowledge <= 1'b0;
      configured <= 1'b0;
      bypass_off <= 1'b0;
      seed_thr <= 8'h30;
      grow_thr <= 8'h08;
      back <= 7'h10;
      ahead <= 7'h10;
      gen_limit <= 8'h60;
      width_thr <= 10'h00C;
      branch_thr <= 8'h03;
      spread_thr <= 12'h040;
    end else begin
      config_acknowledge <= config_request_synced;
      if (config_take) begin
        configured <= 1'b1;
        {bypass_off, seed_thr, grow_thr, back, ahead, gen_limit, width_thr, branch_thr, spread_thr} <= config_held;
      end
    end
  end

  // Status handshake, core side

  logic                   status_request;
  logic                   status_acknowledge;
  logic                   status_acknowledge_synced;
  logic [STATUS_BITS-1:0] status_held;
  logic                   status_idle;

  // Keep the held copy while rst_core_n is low and for 16 cycles after it.
  // The reset clears the request at once, but the pclk side can still take
  // the copy on its synchronized request for up to three pclk cycles.
  assign status_idle = ~status_request & ~status_acknowledge_synced & (core_holdoff == 4'd0);

  sync_cell u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    if (status_idle) begin
      status_held <= {configured, busy, hit_drops, seed_drops, records_sent, seed_peak, stall_cycles};
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_request <= 1'b0;
    end else if (status_idle) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  // Status handshake, pclk side

  logic status_request_synced;
  logic status_take;

  sync_cell u_status_request_sync (
    .clk   (pclk),
    .rst_n (prst_core_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  assign status_take = status_request_synced & ~status_acknowledge;

  always_ff @(posedge pclk or negedge prst_core_n) begin
    if (!prst_core_n) begin
      status_acknowledge <= 1'b0;
      status_configured <= 1'b0;
      status_busy <= 1'b0;
      status_hit_drops <= 16'd0;
      status_seed_drops <= 16'd0;
      status_records_sent <= 16'd0;
      status_seed_peak <= 16'd0;
      status_stall_cycles <= 32'd0;
    end else begin
      status_acknowledge <= status_request_synced;
      if (status_take) begin
        {status_configured, status_busy, status_hit_drops, status_seed_drops, status_records_sent,
         status_seed_peak, status_stall_cycles} <= status_held;
      end
    end
  end

endmodule
