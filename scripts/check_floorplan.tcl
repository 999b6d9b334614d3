# Floorplan and scan check

source $::env(FLOW_SETUP)

# Targets of the specification, with the tolerance of each measurement
set target_utilization 0.46
set utilization_tolerance 0.01
set target_aspect 1.5
set aspect_tolerance 0.01
set band_density_limit 0.65
set target_signal_layers met1-met4
set target_supply_layers {met4 met5}
set target_chains 8
set off_track_pins 2
set column_tolerance 3.68
set clock_pin_tolerance 10.0
set pin_edges {hit_* west rec_* east}
if {[info exists ::env(CHECK_SETTINGS)]} {
    puts "check: reading settings from $::env(CHECK_SETTINGS)"
    source $::env(CHECK_SETTINGS)
}

# Read the open items of signoff/pending, whose rows for this script are keyed floorplan_NAME
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(floorplan_\w+)\s} "$line " -> key]} { lappend pending $key }
    }
    close $file
}

# A failing check with a pending row is printed and allowed, and a pending row without a failure fails
set failures 0
set open_items 0
proc verdict {name ok text} {
    global failures pending
    set listed [expr {"floorplan_$name" in $pending}]
    if {$ok && !$listed} {
        puts "check: PASS $name: $text"
    } elseif {$ok} {
        puts "check: FAIL $name: passes, so its row floorplan_$name must leave signoff/pending: $text"
        incr failures
    } elseif {$listed} {
        puts "check: OPEN $name: $text (listed in signoff/pending)"
        incr ::open_items
    } else {
        puts "check: FAIL $name: $text"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Read the placed block, or the database that CHECK_DATABASE names
set database $build_dir/place.odb
if {[info exists ::env(CHECK_DATABASE)]} { set database $::env(CHECK_DATABASE) }
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization: the synthesized cells and the macros over the core, as initialize_floorplan counts it
set stat [open $build_dir/synth_stat.txt]
set found [regexp {Chip area for module '\\?ondioline_rge': ([0-9.]+)} [read $stat] -> chip_area]
close $stat
if {!$found} {
    verdict utilization 0 "no chip area in $build_dir/synth_stat.txt"
} else {
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {$chip_area / $core_area}]
    verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.3f of the core, cells and macros (%.0f of %.0f um2), target %.2f +- %.2f" \
            $utilization $chip_area $core_area $target_utilization $utilization_tolerance]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "die %.2f x %.2f um, %.3f:1, target %.1f:1 +- %.0f%%" \
        [microns [$die dx]] [microns [$die dy]] $aspect $target_aspect [expr {100 * $aspect_tolerance}]]

# Find the macros and their slots
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

proc side_of {box outline} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach {name distance} [list west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]] {
        if {$best eq "" || $distance < $nearest} {
            set best $name
            set nearest $distance
        }
    }
    return $best
}

proc macro_slot {name} {
    global macro_patterns
    set name [string map {\\ ""} $name]
    foreach {kind pattern} $macro_patterns {
        if {[regexp $pattern $name -> index]} { return $kind$index }
    }
    return ""
}

set slots [dict create]
foreach inst $macros { dict set slots [macro_slot [$inst getName]] $inst }

# Check each macro's row, column, orientation and grid
set site_width 460
set row_height 2720
set columns_x {}
foreach {row names} $macro_rows {
    set column 0
    foreach slot $names dout1_side $dout1_sides {
        incr column
        if {![dict exists $slots $slot]} {
            verdict macro_$slot 0 "no macro matches the slot"
            continue
        }
        set inst [dict get $slots $slot]
        set box [$inst getBBox]
        set port0 [side_of [[$inst findITerm clk0] getBBox] $box]
        set dout1 [side_of [[$inst findITerm dout1[0]] getBBox] $box]
        set faces_band [expr {$row eq "south" ? $port0 eq "north" : $port0 eq "south"}]
        set flush [expr {$row eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
        set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
        set upright [expr {[$box getDX] < [$box getDY]}]
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        dict lappend columns_x $column [$box xMin]
        verdict macro_$slot [expr {$faces_band && $dout1 eq $dout1_side && $flush && $on_grid && $upright && $fixed}] \
            [format "%s %s at %.2f %.2f, port 0 %s, dout1 %s, flush %d, on grid %d, fixed %d" [$inst getName] \
                [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $port0 $dout1 $flush $on_grid $fixed]
    }
}

# Check that a routing track reaches every macro signal pin from outside the macro
proc on_track {layer axis low high} {
    global block
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set first [expr {$origin + $step * int(ceil(($low - $origin) / double($step)))}]
    return [expr {$first <= $high}]
}

# Mirrored macros keep two pins between met2 and met4 tracks at any site, so two are allowed.
set pins 0
set reached 0
set worst 0
foreach inst $macros {
    set outline [$inst getBBox]
    set missed 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$pin getBBox]
        incr pins
        if {[side_of $box $outline] in {east west}} {
            set ok [on_track met3 y [$box yMin] [$box yMax]]
        } else {
            set ok [expr {[on_track met2 x [$box xMin] [$box xMax]] || [on_track met4 x [$box xMin] [$box xMax]]}]
        }
        incr reached $ok
        incr missed [expr {!$ok}]
    }
    set worst [expr {max($worst, $missed)}]
}
verdict macro_pin_tracks [expr {$worst <= $off_track_pins}] \
    "$reached of $pins macro signal pins have a track from outside, at most $worst off track on one macro (limit $off_track_pins)"

# Check that the two rows line up in columns and overlap nothing
set aligned 1
dict for {column xs} $columns_x {
    if {[llength [lsort -unique $xs]] != 1} { set aligned 0 }
}
set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
verdict macro_columns [expr {$aligned && $overlaps == 0}] "rows aligned $aligned, overlapping pairs [expr {$overlaps / 2}]"

# Find the channels and the band
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} { set band_y0 [expr {max($band_y0, [$box yMax])}] }
    if {[$box yMax] == [$core yMax]} { set band_y1 [expr {min($band_y1, [$box yMin])}] }
}
set edges [lsort -integer -unique [concat {*}[dict values $columns_x]]]
set macro_width [[[lindex $macros 0] getBBox] getDX]
set channels {}
for {set index 0} {$index < 4} {incr index} {
    lappend channels [list [expr {[lindex $edges $index] + $macro_width}] [lindex $edges [expr {$index + 1}]]]
}
puts [format "check: band %.2f to %.2f um, channels %s um wide" [microns $band_y0] [microns $band_y1] \
    [join [lmap channel $channels {format %.1f [microns [expr {[lindex $channel 1] - [lindex $channel 0]}]]}] " "]]

# Channel widths as set, and the columns packed toward the middle
set widths_ok 1
foreach channel $channels wanted $channel_widths {
    set width [microns [expr {[lindex $channel 1] - [lindex $channel 0]}]]
    if {abs($width - $wanted) > $column_tolerance} { set widths_ok 0 }
}
set west_end [microns [expr {[lindex $edges 0] - [$core xMin]}]]
set east_end [microns [expr {[$core xMax] - [lindex $edges 4] - $macro_width}]]
verdict channels [expr {$widths_ok && abs($west_end - $east_end) <= 2 * $column_tolerance}] \
    [format "channels %s um for %s um, row ends %.1f and %.1f um (tolerance %.2f um)" \
        [join [lmap channel $channels {format %.1f [microns [expr {[lindex $channel 1] - [lindex $channel 0]}]]}] " "] \
        [join $channel_widths " "] $west_end $east_end $column_tolerance]

# The clk pin in the middle of its channel's mouth, beside the queue column
set clock_channel [lindex $channels [expr {[dict get $south_pins clock_channel] - 1}]]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_offset [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([lindex $clock_channel 0] + [lindex $clock_channel 1]) / 2}]]
set queue_x [[[dict get $slots queue0] getBBox] xMin]
set beside_queue [expr {[lindex $clock_channel 1] == $queue_x || [lindex $clock_channel 0] == $queue_x + $macro_width}]
verdict clock_pin [expr {[side_of $clock_box $die] eq "south" && abs($clock_offset) <= $clock_pin_tolerance && $beside_queue}] \
    [format "clk on the %s edge, %.1f um from the middle of channel %d (limit %.0f um), beside the queue column %d" \
        [side_of $clock_box $die] $clock_offset [dict get $south_pins clock_channel] $clock_pin_tolerance $beside_queue]

# Band density, counting every placed cell whose centre lies in the band, fillers aside
set band_cells 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $band_y0 && $y < $band_y1} {
        set band_cells [expr {$band_cells + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
}
set band_area [expr {[microns [$core dx]] * [microns [expr {$band_y1 - $band_y0}]]}]
set band_density [expr {$band_cells / $band_area}]
verdict band_density [expr {$band_density <= $band_density_limit}] \
    [format "%.3f (%.0f of %.0f um2), limit %.2f" $band_density $band_cells $band_area $band_density_limit]

# Soft blockages at both mouths of every channel in each row
# A channel blocked whole may leave a strip along the south edge for the buffers of its pins.
set mouths 0
set wanted 0
foreach channel $channels {
    lassign $channel x0 x1
    foreach y [list [$core yMin] $band_y0 $band_y1 [$core yMax]] {
        incr wanted
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] >= $x0 && [$box xMax] <= $x1 \
                && ([$box yMin] == $y || [$box yMax] == $y
                    || ($y == [$core yMin] && [$box yMin] > $y && [$box yMin] - $y <= $pin_buffer_depth * $dbu))} {
                incr mouths
                break
            }
        }
    }
}
verdict keep_outs [expr {$mouths == $wanted}] "$mouths of $wanted channel mouths carry a soft blockage"

# Pin sides: hit on the west, records on the east, the rest on the south over the channel mouths
set misplaced {}
set pins 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    incr pins
    set name [$term getName]
    set wanted south
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern $name]} { set wanted $edge }
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set side [side_of $box $die]
    set ok [expr {$side eq $wanted}]
    if {$ok && $side eq "south"} {
        set ok 0
        foreach channel $channels {
            if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} { set ok 1 }
        }
    }
    if {!$ok} { lappend misplaced "$name ($side)" }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[expr {$pins - [llength $misplaced]}] of $pins signal pins on their edge[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 9]" : ""}]"

# Routing layers of the flow settings, the pins and the grid
set pin_layers_used {}
foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] { lappend pin_layers_used [[$box getTechLayer] getName] }
    }
}
set signal_pin_layers {}
set supply_layers_used {}
foreach term [$block getBTerms] {
    set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            if {$supply} continue
            lappend signal_pin_layers [[$box getTechLayer] getName]
        }
    }
}
# Count supply shapes longer than 10 um as straps, leaving out the via landings
foreach name {VPWR VGND} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $dbu} {
                lappend supply_layers_used [[$box getTechLayer] getName]
            }
        }
    }
}
set signal_pin_layers [lsort -unique $signal_pin_layers]
set supply_layers_used [lsort -unique $supply_layers_used]
set pins_low [expr {[lsearch -regexp $signal_pin_layers {met5}] < 0}]
set straps_ok [expr {[lsearch $supply_layers_used met4] >= 0 && [lsearch $supply_layers_used met5] >= 0
    && [llength [lsearch -all -inline -not -regexp $supply_layers_used {^met[145]$}]] == 0}]
verdict routing_layers [expr {$signal_layers eq $target_signal_layers && $supply_layers eq $target_supply_layers && $pins_low && $straps_ok}] \
    "signals $signal_layers, supply $supply_layers, signal pins on $signal_pin_layers, grid on $supply_layers_used"

# Scan flops and chains
proc driving_port {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set plain 0
set scan 0
set open_enable 0
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
        incr scan
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} { incr open_enable }
        if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
    } elseif {[regexp {__(df|dl)[a-z]*_} $master] && ![string match *dlclkp* $master] && ![string match *dlygate* $master]} {
        incr plain
    }
}
verdict scan_flops [expr {$plain == 0 && $scan > 0 && $open_enable == 0}] \
    "$scan scan flops, $plain plain flops or latches, $open_enable scan enables off scan_en"
set scan_ports_south 1
foreach term [$block getBTerms] {
    if {[string match scan_* [$term getName]] && [side_of [[lindex [$term getBPins] 0] getBBox] $die] ne "south"} {
        set scan_ports_south 0
    }
}
verdict scan_ports [expr {$scan_ports_south}] "scan_en, scan_in and scan_out on the south edge"
# Find the next flop of a chain behind a net, through buffers
# A flop's output also feeds its functional loads, so every buffer is searched and a scan data pin
# or a scan output port wins over any other path.
proc next_flop {net {depth 0}} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal] && [[$pin getMTerm] getName] eq "SCD"} { return [$pin getInst] }
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} { return [list through $net] }
    }
    if {$depth >= 12} { return "" }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf4s|dlxtn|inv|clkinv)[a-z0-9]*_} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set found [next_flop [$out getNet] [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

if {$stitched == 0} {
    puts "check: NOTE scan_chains: no chain is stitched yet, so the count of $target_chains, the balance and the chain ends are not judged"
} else {
    # Trace each chain from its scan_in port to a scan_out port
    set lengths {}
    set bad_ends {}
    set broken {}
    foreach term [$block getBTerms] {
        if {![string match scan_in* [$term getName]]} continue
        set net [$term getNet]
        set length 0
        set last ""
        while {$net ne "NULL" && $length < 100000} {
            set step [next_flop $net]
            if {$step eq ""} break
            if {[lindex $step 0] eq "through"} {
                set net [lindex $step 1]
                break
            }
            set last $step
            incr length
            set net [[$last findITerm Q] getNet]
        }
        set ends_out 0
        if {$net ne "NULL"} {
            foreach out [$net getBTerms] {
                if {[string match scan_out* [$out getName]]} { set ends_out 1 }
            }
        }
        if {!$ends_out} { lappend broken [$term getName] }
        if {$last ne "" && [string match *first_stage* [$last getName]]} { lappend bad_ends [$last getName] }
        lappend lengths $length
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict scan_chains [expr {[llength $lengths] == $target_chains && [llength $broken] == 0 && [llength $bad_ends] == 0
        && $longest - $shortest <= 1 + $longest / 100}] \
        "[llength $lengths] chains of $shortest to $longest flops (balanced within 1% and one flop), broken: $broken, ending on a first stage: $bad_ends"
}

if {$failures} {
    puts "check: FAIL, $failures checks failed"
    exit 1
}
puts "check: PASS, every check passed or is listed as open ($open_items open)"
