# Scan flop stage

source flow/lib/common.tcl
read_stage floorplan
read_constraints

# Swap every flop for its scan twin
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Put every scan enable on scan_en
# The chains are stitched by placement later, so scan data inputs stay open until then.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} continue
    if {[$pin getNet] eq "NULL"} {
        $pin connect $enable
        incr flops
    }
}
puts "scan: $flops scan flops on scan_en"

write_stage scan
