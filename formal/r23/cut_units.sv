// Cut units

// The outputs of these units are left undriven, so that the proof takes
// them as free inputs of the rest of the core.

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
endmodule

module apb_registers (
  input  logic        pclk,
  input  logic        prst_port_n,
  input  logic        prst_core_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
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
endmodule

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
endmodule

module moment_accumulator #(
  parameter int LANES = 3,
  parameter int DEPTH = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    record_valid,
  input  logic [LANES*64-1:0] record_charge,
  input  logic [LANES*7-1:0]  record_channel,
  input  logic [LANES*7-1:0]  record_slot,
  input  logic [6:0]          seed_channel,
  input  logic [6:0]          window_start_slot,
  input  logic [6:0]          window_back,
  input  logic                slice_clear,
  input  logic                seed_valid,
  input  logic [7:0]          seed_charge,
  output logic                room,
  output logic [21:0]         slice_s0,
  output logic [29:0]         slice_sx,
  output logic [29:0]         slice_sy,
  output logic [36:0]         slice_sxx,
  output logic [36:0]         slice_syy,
  output logic [36:0]         slice_sxy,
  output logic                busy
);
endmodule
