# Final database stage

source flow/lib/common.tcl
read_stage $::env(FINAL_FROM)
read_constraints
global_connect

# Rename each net that shares its name with an instance
# The database allows it, but the Verilog netlist does not, and sign-off's Yosys stops on it. The
# clock script of run r18 named 66 nets after the buffers that drive them (clock_core_head, the
# hubs and spreading buffers), which failed the netlist checks and the parasitics of those nets.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        error "final: cannot rename net $name, $new_name is taken"
    }
    $net rename $new_name
    incr renamed
}
puts "final: renamed $renamed nets that shared their names with instances"

# Write the database, its DEF and the netlist
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_stage final
