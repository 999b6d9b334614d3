# Global route stage

source flow/lib/common.tcl
read_stage placed
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/route.tcl

# Route once for congestion
# Ten repair iterations serve a report. Thirty did not converge on the first placement and took
# 21 minutes.
set report $build_dir/congestion.rpt
global_route -congestion_iterations 10 -congestion_report_file $build_dir/congestion_cells.txt -allow_congestion -verbose
source $block_dir/congestion.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

write_stage groute
