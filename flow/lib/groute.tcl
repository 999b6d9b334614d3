# Global route stage

source flow/lib/common.tcl
read_stage cts
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/route.tcl

# Route once for the parasitics of the repairs
global_route -congestion_iterations 10 -allow_congestion -verbose
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing

# Repair setup on the global routes
# Setup read -1.48 ns and -285 ns TNS on the placement estimates after the tree, and -2.04 ns and
# -1,154 ns on the global routes (run r47), where nothing repaired it.
repair_timing -setup -repair_tns 50 -max_passes 10

# Repair hold on the global routes, in both modes, and route again
# The clock stage repairs hold on placement estimates alone, and the routed tree's detours then left
# -0.41 ns at sign-off (run r18). An incremental route after each buffer took over 15 minutes for
# the first of 72 endpoints in this congestion, so the block is routed once more instead.
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
read_constraints
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -congestion_iterations 10 -congestion_report_file $build_dir/congestion_cells.txt -allow_congestion -verbose

# Report overflow by region
set report $build_dir/congestion.rpt
source $block_dir/congestion.tcl

# Report timing on the global routes
read_constraints
estimate_parasitics -global_routing
set report $build_dir/groute_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "flow: timing on the global routes in $report"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair antennas on the global routes with jumpers and diodes
# Without -allow_congestion the repair's own rerouting marks every guide congested, and the
# detailed router then refuses them (DRT-0352).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# Give the clock trunk its double width and spacing for the detailed router
# With the rule set before global routing, or before the antenna repair's own rerouting, the
# router dropped it net by net to relieve overflow (GRT-0273 on 269 clock nets in 15 minutes in
# run r37, and on 183 in r39) and routed the design again each time.
source flow/grade/clock_ndr.tcl
assign_clock_trunk_rule

global_connect
write_stage groute
