# Floorplan stage

source flow/lib/common.tcl

# Read the netlist
read_kit_lef
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# Outline, macros, keep-outs and pins of the block
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    puts "flow: reading floorplan settings from $::env(FLOORPLAN_SETTINGS)"
    source $::env(FLOORPLAN_SETTINGS)
}
source $block_dir/floorplan.tcl

write_stage floorplan
