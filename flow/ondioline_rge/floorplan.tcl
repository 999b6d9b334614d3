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

proc track_pitch {layer} {
    global tech dbu
    return [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
}

# Measure how far a macro edge reaches into its global-route gcell
# An edge facing north or east ends that far above the gcell's lower bound, one facing south or west
# that far below its upper bound.
proc gcell_depth {edge facing} {
    global gcell_size
    set offset [expr {fmod($edge, $gcell_size)}]
    if {$facing in {south west}} { set offset [expr {$gcell_size - $offset}] }
    return [expr {$offset < 0.01 || $offset > $gcell_size - 0.01 ? $gcell_size : $offset}]
}

# Pick the candidate whose macro edges lie least deep in their gcells beyond the pins
# An edge shallower than its pins leaves their ends in the next gcell, which the macro fills.
proc nearest_pin_depth {candidates depths_of} {
    global pin_depth
    set best ""
    foreach candidate $candidates {
        set miss 0.0
        foreach depth [$depths_of $candidate] {
            set excess [expr {$depth >= $pin_depth ? $depth - $pin_depth : 10.0 * ($pin_depth - $depth)}]
            set miss [expr {max($miss, $excess)}]
        }
        if {$best eq "" || $miss < $best_miss - 0.001} {
            set best $candidate
            set best_miss $miss
        }
    }
    return $best
}

# Place the rows on the row grid and the columns on the met4 grid
# The pins of a macro edge lie in one gcell of the global router, whose capacity falls with the
# share of it that the macro covers. The south row's pin edge lay 5.2 um into its gcells and
# overflowed there, and the north row's, 3.2 um in, did not (run r47). Each edge is therefore put
# just deeper than its pins from its gcell's outer bound as the grids allow. Both rows move only
# northward, the south one away from the die edge and the north one away from the band, and a
# column at most 8 sites either way. Each column lies on a multiple of the met4 pitch, so that its
# macros' side pins meet the met4 tracks as the flow settings give.
set gcell_size [expr {15 * [track_pitch met2]}]
set pin_box [[[lindex $macros 0] findITerm dout1\[0\]] getBBox]
set pin_depth [expr {max([$pin_box dx], [$pin_box dy]) / double($dbu)}]
set core_x0 [snap $margin_x $site_width]
set core_x1 [expr {$core_x0 + [snap $core_width $site_width]}]
proc nearest_first {start step count {directions {up down}}} {
    set candidates [list $start]
    for {set k 1} {$k <= $count} {incr k} {
        if {"up" in $directions} { lappend candidates [expr {$start + $k * $step}] }
        if {"down" in $directions} { lappend candidates [expr {$start - $k * $step}] }
    }
    return $candidates
}
proc south_row_depths {y} { global macro_height; return [list [gcell_depth [expr {$y + $macro_height}] north]] }
proc north_row_depths {y} { return [list [gcell_depth $y south]] }
proc column_depths {x} {
    global macro_width dbu
    set pitch [expr {round([track_pitch met4] * $dbu)}]
    if {round($x * $dbu) % $pitch} { return 1e6 }
    return [list [gcell_depth $x west] [gcell_depth [expr {$x + $macro_width}] east]]
}
set core_y0 [nearest_pin_depth [nearest_first [snap $margin_y $row_height] $row_height 2 up] south_row_depths]
set north_y [expr {$core_y0 + [snap [expr {$core_height - $macro_height}] $row_height]}]
set north_y [nearest_pin_depth [nearest_first $north_y $row_height 3 up] north_row_depths]
set column_x {}
set left [expr {$core_x0 + $row_end}]
for {set column 0} {$column < 5} {incr column} {
    set x [nearest_pin_depth [nearest_first [snap $left $site_width] $site_width 8] column_depths]
    lappend column_x $x
    set left [expr {$x + $macro_width + [lindex [concat $channel_widths 0] $column]}]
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

# Make the routing tracks, offset by half a pitch but the vertical met4 tracks
foreach layer {li1 met1 met2 met3 met4 met5} {
    set pitch_x [expr {[[$tech findLayer $layer] getPitchX] / double($dbu)}]
    set pitch_y [expr {[[$tech findLayer $layer] getPitchY] / double($dbu)}]
    set offset_x [expr {$layer eq "met4" ? $met4_track_offset : $pitch_x / 2}]
    make_tracks $layer -x_pitch $pitch_x -x_offset $offset_x -y_pitch $pitch_y -y_offset [expr {$pitch_y / 2}]
}

# Fix the macros in place
foreach {row names} $macro_rows {
    set y [expr {$row eq "south" ? $core_y0 : $north_y}]
    foreach slot $names x $column_x {
        set inst [dict get $slots $slot]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %-7s %-48s %-6s at %.2f %.2f" $slot [$inst getName] [$inst getOrient] $x $y]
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
