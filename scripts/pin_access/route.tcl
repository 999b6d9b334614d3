# One SRAM routed alone

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $::env(SWEEP_LEF)
read_verilog $::env(SWEEP_DIR)/pin_access.v
link_design pin_access

# Outline, with the tracks half a pitch off the origin
initialize_floorplan -die_area {0 0 720.8 730.0} -core_area {10.12 10.88 710.7 719.44} -site unithd
set tech [ord::get_db_tech]
foreach layer {li1 met1 met2 met3 met4 met5} {
    set pitch_x [expr {[[$tech findLayer $layer] getPitchX] / 1000.0}]
    set pitch_y [expr {[[$tech findLayer $layer] getPitchY] / 1000.0}]
    make_tracks $layer -x_pitch $pitch_x -x_offset [expr {$pitch_x / 2}] -y_pitch $pitch_y -y_offset [expr {$pitch_y / 2}]
}

# Put the macro's west edge the given offset outside the met4 track at 152.26 um
set macro [[ord::get_db_block] findInst u_macro]
$macro setOrient $::env(SWEEP_ORIENT)
$macro setLocation [expr {round((152.26 - $::env(SWEEP_OFFSET)) * 1000)}] 21760
$macro setPlacementStatus FIRM

# Place the buffers and route
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.3
detailed_placement
set_routing_layers -signal met1-met4
global_route -allow_congestion
set_thread_count 4
detailed_route -output_drc $::env(SWEEP_DIR)/drc.rpt -droute_end_iter $::env(SWEEP_PASSES) -verbose 0
