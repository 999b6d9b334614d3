# Ondioline-RGE scan shift mode

source /opt/signoff/sdc.tcl
if {[info exists ::env(GRADE_DIR)]} {
    source $::env(GRADE_DIR)/derates.tcl
} else {
    source build/ondioline_rge/grade/derates.tcl
}

# Shift clock, 20 MHz on the core clock pin
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode puts the APB registers on clk and bypasses the reset synchronizers. The chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds pclk low, since clk replaces it in test mode.
set_case_analysis 0 [get_ports pclk]

# Long-life derates, as in mission mode
set_timing_derate -late -cell_delay $grade_cell_late
set_timing_derate -early -cell_delay $grade_cell_early
set_timing_derate -late -net_delay $grade_net_late
set_timing_derate -early -net_delay $grade_net_early
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
    set sram_late $grade_macro_late
} else {
    set sram_late $grade_macro_late_slow
}
set_timing_derate -late -cell_delay $sram_late $sram
set_timing_derate -late -cell_check $sram_late $sram
set_timing_derate -early -cell_delay $grade_macro_early $sram

# Tester drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.35 [all_clocks]
set_max_fanout 16 [current_design]

# Scan ports, south edge
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester during shift
set held_inputs [get_ports {hit_valid hit_channel[*] hit_tick[*] hit_charge[*] hit_last rec_ready
    psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$clk_outside -max 20.0 $held_inputs
set_input_delay {*}$clk_outside -min 0.0 $held_inputs
set held_outputs [get_ports {hit_ready rec_valid rec_data[*] prdata[*] pready pslverr}]
set_output_delay {*}$clk_outside -max 20.0 $held_outputs
set_output_delay {*}$clk_outside -min 0.0 $held_outputs

# Resets
# In test mode both resets reach the registers straight through the synchronizer bypass. The
# tester changes them only while the clock is stopped, so a bound of one period is ample and hold
# has no meaning.
set_input_delay {*}$clk_outside 0.0 [get_ports {rst_n presetn}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
