# Clock trunk rule of the long-life grade

# Double the kit's width and spacing on met3 and met4
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set trunk_widths {}
set trunk_spacings {}
foreach name {met3 met4} {
    set layer [$tech findLayer $name]
    lappend trunk_widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend trunk_spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
puts "clock_ndr: clock_trunk with widths $trunk_widths and spacings $trunk_spacings"

# Give the rule to every clock net above the final buffer stage
# A net that reaches a flop, latch or macro clock pin is a leaf. Every other clock net, from the
# port down to the nets that feed the clock gates and the last buffers, is part of the trunk.
proc assign_clock_trunk_rule {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    set trunks 0
    set leaves 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set master [[[$pin getInst] getMaster] getName]
            if {[regexp {__(df|sdf|dl[xr])|^sky130_sram} $master]} { set leaf 1 }
        }
        if {$leaf} {
            incr leaves
        } else {
            $net setNonDefaultRule $rule
            incr trunks
        }
    }
    puts "clock_ndr: clock_trunk on $trunks trunk nets, $leaves leaf nets left on default rules"
    return $trunks
}
