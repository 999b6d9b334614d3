# Placed-stage gate of the flow

source flow/lib/common.tcl
read_stage place
read_constraints
check_constraints_and_supplies
