# Global placement stage

source flow/lib/common.tcl
read_stage pdn
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep tie cells apart from their neighbors (npc.2 beside some cells)
set_placement_padding -masters $tie_cell -left 1 -right 1

# Buffer the ports and split the nets over the fanout limit before placing
# Without this, the placer's own repair spends most of an hour on the RC trees of scan_en and the
# resets, which reach thousands of pins.
buffer_ports -buffer_cell $port_buffer
repair_design -pre_placement

# Place for timing at the slow corner, and spread where the router's estimate runs over
# Timing-driven placement alone left one hot spot where the lanes meet the moment accumulator,
# 875 gcells over at global routing (run r30), and routability-driven placement left 156 (r32).
global_placement -timing_driven -routability_driven -density $placement_density

# Stitch the scan chains by location
source flow/lib/scan_stitch.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Count the nets across the columns, the band edges and the channel mouths
file delete $build_dir/place_crossings.rpt
source $block_dir/crossings.tcl
report_crossings $build_dir/place_crossings.rpt
puts "flow: crossings at global placement in $build_dir/place_crossings.rpt"

# Join the supply pins of the new buffers
global_connect

write_stage place
