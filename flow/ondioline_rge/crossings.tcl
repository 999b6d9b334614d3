# Ondioline-RGE crossing report

# Count the tracks of one layer between two coordinates, leaving out the given ranges
proc track_count {layer_name horizontal low high skip} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set count 0
    foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
        if {$position > $low && $position < $high && ![in_ranges $position $skip]} { incr count }
    }
    return $count
}

# List the spans, across one layer's tracks, that the supply shapes crossing a position block
# The met1 rails take about a quarter of the met1 tracks in every row, and the global router leaves
# them out of its capacity too.
proc supply_ranges {layer_name horizontal position} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set ranges {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    if {[$box xMin] > $position || [$box xMax] < $position} continue
                    lappend ranges [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } else {
                    if {[$box yMin] > $position || [$box yMax] < $position} continue
                    lappend ranges [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    return $ranges
}

proc in_ranges {value ranges} {
    foreach range $ranges {
        if {$value >= [lindex $range 0] && $value <= [lindex $range 1]} { return 1 }
    }
    return 0
}

# Find the macro columns and the band's edges, in database units
proc band_geometry {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set columns {}
    set band_y0 [$core yMin]
    set band_y1 [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        if {[$box yMin] == [$core yMin]} { set band_y0 [expr {max($band_y0, [$box yMax])}] }
        if {[$box yMax] == [$core yMax]} { set band_y1 [expr {min($band_y1, [$box yMin])}] }
    }
    return [list [lsort -unique -integer -index 0 $columns] $band_y0 $band_y1]
}

# Write the nets and tracks across each line
# A net whose pins lie on both sides of a line needs a track across it. Across a column only the
# band and the margins have tracks, and into a row only the channels and the margins. A channel
# mouth is the band edge between two columns: a net crosses it when some of its pins lie in that
# channel and others outside it.
proc report_crossings {report} {
    global layer_adjustments
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]

    # Find the macro columns, the band and the channels
    lassign [band_geometry] columns band_y0 band_y1
    set channels {}
    foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
        lappend channels [list [lindex $west 1] [lindex $east 0]]
    }

    # Name the lines
    set lines {}
    foreach column $columns {
        lappend lines [list vertical [expr {([lindex $column 0] + [lindex $column 1]) / 2}]]
    }
    lappend lines [list horizontal $band_y0] [list horizontal $band_y1]
    set index 0
    foreach channel $channels {
        incr index
        lappend lines [list mouth south $index {*}$channel [$core yMin] $band_y0]
        lappend lines [list mouth north $index {*}$channel $band_y1 [$core yMax]]
    }

    # Count the nets across each line from their pin positions
    # A macro pin on a side that faces a channel lies just inside the macro's outline, so pins
    # within edge of a channel count as in it.
    set edge [expr {round(2.0 * $dbu)}]
    set crossings [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set points {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {!$found} {
                set box [[$pin getInst] getBBox]
                set x [$box xMin]
                set y [$box yMin]
            }
            lappend points [list $x $y]
        }
        foreach pin [$net getBTerms] {
            set box [$pin getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
        if {[llength $points] < 2} continue
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        foreach line $lines {
            if {[lindex $line 0] eq "mouth"} {
                lassign $line kind row index x0 x1 y0 y1
                set inside 0
                foreach point $points {
                    lassign $point x y
                    if {$x >= $x0 - $edge && $x <= $x1 + $edge && $y >= $y0 && $y < $y1} { incr inside }
                }
                set crossed [expr {$inside > 0 && $inside < [llength $points]}]
            } else {
                lassign $line direction position
                set values [expr {$direction eq "vertical" ? $xs : $ys}]
                set crossed [expr {[tcl::mathfunc::min {*}$values] < $position && [tcl::mathfunc::max {*}$values] > $position}]
            }
            if {$crossed} { dict incr crossings $line }
        }
    }

    # Compare with the raw and derated tracks across each line
    set rows [list [list [$core yMin] [expr {$band_y0 - 1}]] [list [expr {$band_y1 + 1}] [$core yMax]]]
    set out [open $report a]
    puts $out ""
    puts $out [format "%-34s %8s %8s %8s %8s" "line" nets tracks derated demand]
    set worst 0.0
    foreach line $lines {
        switch [lindex $line 0] {
            vertical {
                set name [format "column at x %.0f" [expr {[lindex $line 1] / double($dbu)}]]
                set along HORIZONTAL
                set span [list [$die yMin] [$die yMax] $rows]
            }
            horizontal {
                set name [format "band edge at y %.0f" [expr {[lindex $line 1] / double($dbu)}]]
                set along VERTICAL
                set span [list [$die xMin] [$die xMax] $columns]
            }
            mouth {
                lassign $line kind row index x0 x1 y0 y1
                set band_edge [expr {$row eq "south" ? $y1 : $y0}]
                set name [format "%s mouth of channel %d (%.0f um)" $row $index [expr {($x1 - $x0) / double($dbu)}]]
                set along VERTICAL
                set span [list $x0 $x1 {}]
            }
        }
        set raw 0
        set derated 0.0
        foreach {layer adjustment} $layer_adjustments {
            if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne $along} continue
            set horizontal [expr {$along eq "HORIZONTAL"}]
            lassign $span low high skip
            set across [expr {[lindex $line 0] eq "mouth" ? $band_edge : [lindex $line 1]}]
            set skip [concat $skip [supply_ranges $layer $horizontal $across]]
            set count [track_count $layer $horizontal $low $high $skip]
            incr raw $count
            set derated [expr {$derated + $count * (1.0 - $adjustment)}]
        }
        set nets [expr {[dict exists $crossings $line] ? [dict get $crossings $line] : 0}]
        set demand [expr {100.0 * $nets / $derated}]
        set worst [expr {max($worst, $demand)}]
        puts $out [format "%-34s %8d %8d %8.0f %7.0f%%" $name $nets $raw $derated $demand]
    }
    puts $out [format "worst line at %.0f%% of its derated tracks" $worst]
    close $out
}
