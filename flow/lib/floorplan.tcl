# Floorplan stage

source flow/lib/common.tcl

# Read the netlist
read_kit_lef
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# Outline, macros, keep-outs and pins of the block
source $block_dir/floorplan.tcl

write_stage floorplan
