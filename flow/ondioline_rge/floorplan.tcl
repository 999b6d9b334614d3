# Ondioline-RGE floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Measure the cells and the macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area_each $area
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 10} {
    error "floorplan: expected 10 macros of $macro, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getHeight] / double($dbu)}]
set macro_height [expr {[$macro_master getWidth] / double($dbu)}]
set macro_area [expr {10 * $macro_area_each}]

# Size the core so that the cells and the macros fill the utilization
# The die is aspect:1 with the margins outside the core, so its height h solves
# (aspect * h - 2 margin_x) (h - 2 margin_y) = core area.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin_x - 2.0 * $aspect * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {$aspect * $die_height - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set span [expr {5 * $macro_width + [tcl::mathop::+ {*}$channel_widths]}]
set row_end [expr {($core_width - $span) / 2.0}]
set band [expr {$core_height - 2 * $macro_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um, channels %s um, row ends %.1f um, band %.1f um" \
    $cell_area $macro_area $core_width $core_height $channel_widths $row_end $band]
if {$row_end < 0.0 || $band < 100.0} {
    error "floorplan: row ends of $row_end um and a band of $band um leave no room for the logic"
}

# Name each macro by its slot
proc macro_slot {name} {
    global macro_patterns
    set name [string map {\\ ""} $name]
    foreach {kind pattern} $macro_patterns {
        if {[regexp $pattern $name -> index]} { return $kind$index }
    }
    error "floorplan: macro $name matches no slot pattern"
}

set slots [dict create]
foreach inst $macros {
    set slot [macro_slot [$inst getName]]
    if {[dict exists $slots $slot]} { error "floorplan: two macros for $slot" }
    dict set slots $slot $inst
}

# Find the side of an instance that a pin lies on
proc pin_side {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    set outline [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    set side ""
    set nearest ""
    foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set side $name
            set nearest $distance
        }
    }
    return $side
}

# Orient each macro so that its port-0 controls face the band and dout1 faces the given channel
proc orient_macro {inst port0_side dout1_side} {
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation 0 0
        if {[pin_side $inst clk0] eq $port0_side && [pin_side $inst dout1[0]] eq $dout1_side} {
            return $orient
        }
    }
    error "floorplan: no orientation of [$inst getName] puts clk0 $port0_side and dout1 $dout1_side"
}

# Orient both rows
foreach {row names} $macro_rows {
    set port0_side [expr {$row eq "south" ? "north" : "south"}]
    foreach slot $names dout1_side $dout1_sides {
        orient_macro [dict get $slots $slot] $port0_side $dout1_side
    }
}

# Count the signal pins of a macro that a routing track reaches from outside
# Pins on the east and west sides are met3 or met4 and are reached by met3 tracks, the others by
# met2 or met4 tracks. The tracks lie half a pitch off the die origin.
proc track_pitch {layer} {
    global tech dbu
    return [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
}

proc crosses_track {layer low high} {
    global dbu
    set pitch [expr {round([track_pitch $layer] * $dbu)}]
    set first [expr {$pitch / 2 + $pitch * int(ceil(($low - $pitch / 2) / double($pitch)))}]
    return [expr {$first <= $high}]
}

proc pins_on_track {inst} {
    set outline [$inst getBBox]
    set count 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x - [$outline xMin] < 2000 || [$outline xMax] - $x < 2000} {
            incr count [crosses_track met3 [$box yMin] [$box yMax]]
        } else {
            incr count [expr {[crosses_track met2 [$box xMin] [$box xMax]] || [crosses_track met4 [$box xMin] [$box xMax]]}]
        }
    }
    return $count
}

# Place the columns on the site grid and the rows on the row grid
# The columns are packed toward the middle with the channel widths given. Each column takes the one
# of two neighboring sites that puts more of its macros' pins on tracks, since met4 has twice the
# site pitch. The rows are flush with the core's north and south edges.
set core_x0 [snap $margin_x $site_width]
set core_y0 [snap $margin_y $row_height]
set core_x1 [expr {$core_x0 + [snap $core_width $site_width]}]
set north_y [expr {$core_y0 + [snap [expr {$core_height - $macro_height}] $row_height]}]
set column_x {}
set left [expr {$core_x0 + $row_end}]
for {set column 0} {$column < 5} {incr column} {
    set target [snap $left $site_width]
    set best ""
    foreach x [list $target [expr {$target + $site_width}]] {
        set reached 0
        foreach {row names} $macro_rows {
            set inst [dict get $slots [lindex $names $column]]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round(($row eq "south" ? $core_y0 : $north_y) * $dbu)}]
            incr reached [pins_on_track $inst]
        }
        if {$best eq "" || $reached > $best} {
            set best $reached
            set best_x $x
        }
    }
    lappend column_x $best_x
    set left [expr {$best_x + $macro_width + [lindex [concat $channel_widths 0] $column]}]
}
set core_y1 [expr {$north_y + $macro_height}]
set die_x1 [snap [expr {$core_x1 + $margin_x}] $site_width]
set die_y1 [snap [expr {$core_y1 + $margin_y}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

# Move the core's north edge back out to the macros
# initialize_floorplan trims the core to whole rows, which would leave the north row sticking out
# of it. The rows stay as made.
$block setCoreArea [odb::new_Rect [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f" $die_x1 $die_y1 [expr {$die_x1 / $die_y1}]]

# Make the routing tracks, offset by half a pitch
foreach layer {li1 met1 met2 met3 met4 met5} {
    set pitch_x [expr {[[$tech findLayer $layer] getPitchX] / double($dbu)}]
    set pitch_y [expr {[[$tech findLayer $layer] getPitchY] / double($dbu)}]
    make_tracks $layer -x_pitch $pitch_x -x_offset [expr {$pitch_x / 2}] \
        -y_pitch $pitch_y -y_offset [expr {$pitch_y / 2}]
}

# Fix the macros in place
foreach {row names} $macro_rows {
    set y [expr {$row eq "south" ? $core_y0 : $north_y}]
    foreach slot $names x $column_x {
        set inst [dict get $slots $slot]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %-7s %-48s %-6s at %.2f %.2f, %d pins on tracks" $slot [$inst getName] \
            [$inst getOrient] $x $y [pins_on_track $inst]]
    }
}

# Keep cells off the channel mouths, and out of the channels that hold no bank read logic
# The placer fills the channels with logic, and their mouths then overflow in global routing.
# Soft blockages keep global placement out, and still let repair buffers in. Logic placed deep in
# channels 2 and 3 was joined across queue 0 by repair buffers (run r39), so those channels are
# blocked whole, except a strip along the south edge for the buffers of the pins there.
set band_y0 [expr {$core_y0 + $macro_height}]
set band_y1 $north_y
for {set column 0} {$column < 4} {incr column} {
    set x0 [expr {[lindex $column_x $column] + $macro_width + $macro_halo}]
    set x1 [expr {[lindex $column_x [expr {$column + 1}]] - $macro_halo}]
    set spans [list $core_y0 [expr {$core_y0 + $mouth_depth}] \
        [expr {$band_y0 - $mouth_depth}] $band_y0 \
        $band_y1 [expr {$band_y1 + $mouth_depth}] \
        [expr {$core_y1 - $mouth_depth}] $core_y1]
    if {$column + 1 in $blocked_channels} {
        set spans [list [expr {$core_y0 + $pin_buffer_depth}] $band_y0 $band_y1 $core_y1]
    }
    foreach {y0 y1} $spans {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# Place the pins: hit on the west and records on the east edge, in the middle of the band
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set side_region [format "%.2f-%.2f" [expr {$band_middle - $side_pin_span / 2.0}] [expr {$band_middle + $side_pin_span / 2.0}]]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$side_region
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$side_region

# Put clk in the middle of its channel's mouth
# The trunk rises through that channel, and the first clock buffer stands just above the pin, so
# the outside driver sees only a few microns of wire.
set clock_channel [dict get $south_pins clock_channel]
set clock_x [snap [expr {([lindex $column_x [expr {$clock_channel - 1}]] + $macro_width + [lindex $column_x $clock_channel]) / 2.0}] \
    [track_pitch [dict get $pin_layers vertical]]]
set clock_x [expr {$clock_x + [track_pitch [dict get $pin_layers vertical]] / 2.0}]
place_pin -pin_name clk -layer [dict get $pin_layers vertical] -location [list $clock_x 0.5] -pin_size {0.28 1.0} \
    -force_to_die_boundary
puts [format "floorplan: clk at %.2f um on the south edge" $clock_x]

# Spread the other south pins over the mouths of the four south channels
dict for {column patterns} [dict remove $south_pins clock_channel] {
    set x0 [expr {[lindex $column_x [expr {$column - 1}]] + $macro_width + 4.0}]
    set x1 [expr {[lindex $column_x $column] - 4.0}]
    set_io_pin_constraint -pin_names [get_ports $patterns] -region [format "bottom:%.2f-%.2f" $x0 $x1]
}
place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] \
    -min_distance 2 -min_distance_in_tracks
