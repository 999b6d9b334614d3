# Ondioline-RGE bank read cells beside dout1

# Move each bank's read compare next to the macro's dout1 pins, and its registers to the band end
# of the channel
# The read data arrives after the falling edge, so only half a cycle is left for the compare and
# the flag and charge registers. The timing-driven placer pulls those cells toward their loads in
# the band, up to 500 um from the pins. Each compare cell goes to the channel beside the pins that
# feed it, each register to the channel's band end, and detailed placement then legalizes them.
# The registers' outputs then have one leg of wire to the lanes in PUSH.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set read_offset [expr {round(6.0 * $dbu)}]
set register_inset [expr {round(15.0 * $dbu)}]
set core [$block getCoreArea]

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc output_pins {inst} {
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend pins $pin }
    }
    return $pins
}

set moved 0
foreach bank_macro [$block getInsts] {
    if {![[$bank_macro getMaster] isBlock] || ![string match *g_bank* [$bank_macro getName]]} continue
    set outline [$bank_macro getBBox]

    # Collect the read cone with the pin heights that feed each cell
    set heights [dict create]
    set side ""
    set frontier {}
    foreach pin [$bank_macro getITerms] {
        if {![string match dout1* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set box [$pin getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [expr {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax] ? "west" : "east"}]
        lappend frontier [list [$pin getNet] $y]
    }
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach item $frontier {
            lassign $item net y
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[[$inst getMaster] isBlock]} continue
                set name [$inst getName]
                dict lappend heights $name $y
                if {[is_register $inst]} continue
                foreach out [output_pins $inst] { lappend next [list [$out getNet] $y] }
            }
        }
        set frontier [lsort -unique $next]
    }

    # Place each compare cell beside the mean height of its pins, and each register at the band end
    set x [expr {$side eq "west" ? [$outline xMin] - $read_offset : [$outline xMax] + $read_offset}]
    set band_end [expr {[$outline yMin] == [$core yMin] ? [$outline yMax] - $register_inset : [$outline yMin] + $register_inset}]
    foreach name [dict keys $heights] {
        set inst [$block findInst $name]
        set values [lsort -unique [dict get $heights $name]]
        set y [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
        if {[is_register $inst]} { set y $band_end }
        $inst setLocation [expr {$side eq "west" ? $x - [[$inst getMaster] getWidth] : $x}] $y
        incr moved
    }
    puts "bank_read: [dict size $heights] cells of [$bank_macro getName] beside its dout1 pins on the $side"
}
puts "bank_read: $moved cells moved"
