# Ondioline-RGE mission mode

source /opt/signoff/sdc.tcl
if {[info exists ::env(GRADE_DIR)]} {
    source $::env(GRADE_DIR)/derates.tcl
} else {
    source build/ondioline_rge/grade/derates.tcl
}

# Core clock, 80 MHz
create_clock -name clk -period 12.5 [get_ports clk]

# APB clock, 25 MHz, asynchronous to clk
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mission mode keeps pclk on the APB registers and the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# Long-life derates: OCV and ageing on cells, OCV on nets
set_timing_derate -late -cell_delay $grade_cell_late
set_timing_derate -early -cell_delay $grade_cell_early
set_timing_derate -late -net_delay $grade_net_late
set_timing_derate -early -net_delay $grade_net_early

# The SRAM has only a typical view. Its late derate at the slow corner is scaled by the standard
# cells' own ss-to-typical ratio (an estimate). A session that holds several corners takes the slow
# figure, which only makes the fast corner's setup pessimistic.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
    set sram_late $grade_macro_late
} else {
    set sram_late $grade_macro_late_slow
}
set_timing_derate -late -cell_delay $sram_late $sram
set_timing_derate -late -cell_check $sram_late $sram
set_timing_derate -early -cell_delay $grade_macro_early $sram

# Outside drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Long-life transition and fanout limits
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.35 [all_clocks]
set_max_fanout 16 [current_design]

# Hit input, west edge
set clk_outside [at_mean_arrival clk]
set hit_inputs [get_ports {hit_valid hit_channel[*] hit_tick[*] hit_charge[*] hit_last}]
set_input_delay {*}$clk_outside -max 8.1 $hit_inputs
set_input_delay {*}$clk_outside -min 0.0 $hit_inputs
set_output_delay {*}$clk_outside -max 8.1 [get_ports hit_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports hit_ready]

# Region records, east edge
set_input_delay {*}$clk_outside -max 5.0 [get_ports rec_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rec_ready]
set rec_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_outside -max 5.0 $rec_outputs
set_output_delay {*}$clk_outside -min 0.0 $rec_outputs

# Scan ports, south edge
# The enable is left free in this mode so that repair sees the shift paths too. Half a period is
# ample for the tester's static enable and keeps its tree in reach of repair.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 6.25 $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max 6.25 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# APB, south edge
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$pclk_outside -max 20.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_outside -max 20.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Resets
# Both are asynchronous and reach only the first stage of their reset_sync. The input delays give
# that stage a clocked check, the bound keeps the wire within a period, and hold has no meaning for
# an input that the far side changes at any time.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Configuration and status handshakes
# Both directions cross between unrelated clocks. The held data is stable for at least two cycles
# of the far clock before its synchronized request is seen, and a reset of the loading side does not
# change it while the far side can still take it, since it does not reload during that reset or for a
# hold-off after it. One clk period therefore bounds every path, and hold across the crossing has no
# meaning.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan inputs into the APB registers
# scan_en is held low in this mode, and the scan inputs reach only scan data pins, which the shift
# mode times on clk with the APB registers behind the clock mux. One pclk period bounds them here
# without holding a static tree of thousands of pins to the 12.5 ns of the crossing.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}] -to [get_clocks pclk]
