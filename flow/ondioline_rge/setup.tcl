# Ondioline-RGE flow settings

set design ondioline_rge
set build_dir $::env(BUILD_DIR)
set block_dir flow/ondioline_rge
set threads 8

# Kit
set pdk $::env(PDK_ROOT)/sky130A
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set macro sky130_sram_2kbyte_1rw1r_32x512_8
set grade_dir $build_dir/grade
set macro_lef $grade_dir/$macro.lef
set macro_lib $grade_dir/${macro}_TT_1p8V_25C.lib
set corner_libs [dict create \
    slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    typical $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1

# Estimate wires with the installed ORFS platform's layer RC, which is fitted to extraction
set wire_rc $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Cells kept out of synthesis and repair
# and2_0 breaks the kit's npc.2 rule beside several cells, fillers among them (15 markers in run r47).
set dont_use {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_*
    sky130_fd_sc_hd__dlrbn_* sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__sedfxbp_* sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__sdfxbp_* sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_* sky130_fd_sc_hd__sdfbbn_*
    sky130_fd_sc_hd__sdfbbp_*
}

# Synthesis
set synth_period_ps 12500

# Mission-mode constraints, which the flow times
set sdc_func flow/ondioline_rge/func.sdc

# Floorplan
set utilization 0.46
set aspect 1.5
set margin_x 30.0
set margin_y 20.0
set macro_rows {
    north {bank4 bank5 queue1 bank6 bank7}
    south {bank0 bank1 queue0 bank2 bank3}
}
set dout1_sides {east west east east west}
set channel_widths {280.0 150.0 150.0 280.0}
set macro_patterns {
    bank {g_bank\[(\d)\]\.u_ring_bank}
    queue {u_frontier_queue\.g_macro\[(\d)\]}
}
set macro_halo 2.0
set mouth_depth 40.0
set blocked_channels {2 3}
set pin_buffer_depth 60.0

# Routing layers, and their global-route derates
set signal_layers met1-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set clock_layers met3-met4

# Put a met4 track 0.58 um inside each SRAM's west edge, and so 0.12 um inside its east edge
# The side pins are met4 stubs 1.06 um deep across the layer's direction, which the router reaches
# only from the side. With the tracks half a pitch off the edges, 893 violations stayed at those pins
# after 16 passes (run r47). One rotated macro routed alone with its 141 pins kept 130 and 141
# violations with half a pitch, 0 to 4 with this offset in each of the four orientations, and 154
# and 48 at 0.56 and 0.60 um (run r48).
set met4_track_offset 0.58
set supply_layers {met4 met5}

# Placement
set port_buffer sky130_fd_sc_hd__buf_4
set placement_density 0.60

# Hold repair, at the clock stage and on the global routes
set hold_margin 0.05

# Pins by edge, the south ones by channel from west to east
set west_pins {hit_*}
set east_pins {rec_*}
set side_pin_span 300.0

# clk enters channel 3, whose mouth lies nearest the middle of the logic, so that the clock
# branches leave the root both ways instead of crossing the queue column together (run r37)
set south_pins {
    clock_channel 3
    1 {pwdata[*]}
    2 {pclk presetn psel penable pwrite paddr[*]}
    3 {rst_n test_mode scan_en scan_in[*] scan_out[*]}
    4 {prdata[*] pready pslverr}
}
set pin_layers {horizontal met3 vertical met2}

# Power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.6
set band_strap_width 4.0
set band_straps 4
set ring_width 5.0
set ring_spacing 1.7
