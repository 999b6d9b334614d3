# Ondioline-RGE clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set core_head sky130_fd_sc_hd__clkbuf_4
set head_buffer sky130_fd_sc_hd__clkbuf_16
set tap_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tap_least_sinks 16
set tap_most_sinks 100
set hub_taps 2
set hub_reach 800
set macro_reach 150
set balance_rounds 6
set balance_step 0.1
set balance_slew 0.3

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {name master x y input output} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# Find the band and the channels between the macro columns
set core [$block getCoreArea]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
        lappend columns [list [$box xMin] [$box xMax]]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
}
set columns [lsort -integer -index 0 $columns]
set channels {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lappend channels [list [lindex $west 1] [lindex $east 0]]
}
if {![llength $channels]} { error "clock: no channel found between the macro columns" }
set band_y [expr {($band_y0 + $band_y1) / 2}]
puts [format "clock: band %.1f to %.1f um, %d channels" [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}] \
    [llength $channels]]

# Name the region of a sink: the band west or east of a channel's mouth, or one end of the channel
proc region_of {x y} {
    global band_y0 band_y1 channels
    set nearest ""
    set index 0
    foreach channel $channels {
        set distance [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2.0 - $x)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set found $index
        }
        incr index
    }
    lassign [lindex $channels $found] left right
    if {$y >= $band_y0 && $y <= $band_y1} {
        set side [expr {$x < ($left + $right) / 2.0 ? "west" : "east"}]
        return [list $found band$found$side]
    }
    set side [expr {$y < $band_y0 ? "south" : "north"}]
    return [list $found channel$found$side]
}

# Find the clock gates and the APB clock mux on clk
set clk_net [[$block findBTerm clk] getNet]
set gates {}
set mux ""
foreach pin [$clk_net getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {[string match *dlclkp* $master]} { lappend gates [$pin getInst] }
    if {[string match *mux2* $master]} { set mux [$pin getInst] }
}
if {![llength $gates] || $mux eq ""} { error "clock: clock gates or the APB clock mux not found on clk" }

# Size the gates and the mux up, so that their delay follows the ungated head's
foreach gate $gates { $gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4] }
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_4]

# Take the SRAM clock pins off the tree
# The tree builder would give the twenty macro pins a tree of their own and delay the register
# tree to match. A pin near an ungated register joins the nearest leaf once the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        set pin [$inst findITerm $name]
        lappend macro_clocks $pin
        $pin disconnect
    }
}

# Put the root of the domains in the band at the mouth of the clk pin's channel
# A clkbuf_16 keeps its edge within 0.35 ns at ss over about 850 um of trunk, which reaches the
# band only straight up that channel.
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set root_x ""
foreach channel $channels {
    set middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    if {$root_x eq "" || abs($middle - $pin_x) < abs($root_x - $pin_x)} { set root_x $middle }
}
set root_y [expr {$band_y0 + 30 * $dbu}]

# Drive the trunk from a buffer at the clk pin to the root
# The gates and the ungated head load its far end together, so that every domain starts at the
# same depth. The mux's test input takes the ungated head's output, where the other domains have
# their spreading buffer, so that the APB registers are clocked with the core in test mode.
set trunk [add_net clk_trunk]
set core_head_net [add_net clock_core_head]
foreach pin [$clk_net getITerms] {
    set inst [$pin getInst]
    $pin disconnect
    $pin connect [expr {$inst in $gates ? $trunk : $core_head_net}]
}
add_buffer clk_port_buffer $trunk_buffer $pin_x [expr {$pin_y + 12 * $dbu}] $clk_net $trunk

# Put the heads of the domains at the root
add_buffer clock_core_head $core_head $root_x $root_y $trunk $core_head_net
set domains [list core $core_head_net]
set offset 0
foreach head [concat $gates [list $mux]] {
    $head setLocation [expr {$root_x + round((10.0 + $offset) * $dbu)}] $root_y
    $head setPlacementStatus PLACED
    incr offset 8
    set output [expr {$head eq $mux ? "X" : "GCLK"}]
    set name [lindex [split [$head getName] .] 0]
    if {$head eq $mux} { set mux_domain $name }
    lappend domains $name [[$head findITerm $output] getNet]
    puts [format "clock: %s heads domain %s" [$head getName] $name]
}
if {[[$mux findITerm A1] getNet] ne $core_head_net} { error "clock: the mux's test input is not on clk" }

# Build the same levels for every domain: head, spreading buffer, drivers, hubs and taps
# With equal depth no branch needs delay buffers. Regions with few sinks join their nearest
# neighbour and large ones are split, so that the leaf trees under the taps are alike.
set tap_nets {}
set core_taps {}
set hub_pairs {}
foreach {domain head_net} $domains {
    set groups [dict create]
    foreach pin [$head_net getITerms] {
        if {![$pin isInputSignal] || [$pin getInst] eq $mux} continue
        lassign [centre [[$pin getInst] getBBox]] x y
        lassign [region_of $x $y] section region
        dict lappend groups $region [list $pin $x $y]
        dict set section_of $domain.$region $section
    }
    set places [dict create]
    dict for {region members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        dict set places $region [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }

    # Merge regions with few sinks into the nearest larger one
    set sizes {}
    dict for {region members} $groups { lappend sizes [list $region [llength $members]] }
    foreach size [lsort -integer -index 1 $sizes] {
        set region [lindex $size 0]
        if {[dict size $groups] < 2 || [llength [dict get $groups $region]] >= $tap_least_sinks} continue
        lassign [dict get $places $region] x y
        set nearest ""
        foreach other [dict keys $groups] {
            if {$other eq $region} continue
            lassign [dict get $places $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set target $other
            }
        }
        dict set groups $target [concat [dict get $groups $target] [dict get $groups $region]]
        dict unset groups $region
    }

    # Split regions with many sinks along the band or the channel
    foreach region [dict keys $groups] {
        set members [dict get $groups $region]
        set parts [expr {int(ceil([llength $members] / double($tap_most_sinks)))}]
        if {$parts < 2} continue
        set axis [expr {[string match band* $region] ? 1 : 2}]
        set members [lsort -real -index $axis $members]
        set size [expr {int(ceil([llength $members] / double($parts)))}]
        dict unset groups $region
        for {set part 0} {$part < $parts} {incr part} {
            set piece [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach member $piece {
                set sum_x [expr {$sum_x + [lindex $member 1]}]
                set sum_y [expr {$sum_y + [lindex $member 2]}]
            }
            dict set groups $region$part $piece
            dict set places $region$part [list [expr {$sum_x / [llength $piece]}] [expr {$sum_y / [llength $piece]}]]
            dict set section_of $domain.$region$part [dict get $section_of $domain.$region]
        }
    }

    # Give SRAM clock pins far from every ungated register taps of their own
    # Such a pin would otherwise hang on a leaf up to 700 um away. The tree builder's root buffer
    # under its tap stays as its leaf, so that it sits at the registers' depth.
    if {$domain eq "core"} {
        set near_pins {}
        foreach pin $macro_clocks {
            lassign [centre [$pin getBBox]] x y
            set nearest ""
            dict for {region members} $groups {
                foreach member $members {
                    set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                }
            }
            if {$nearest <= $macro_reach * $dbu} {
                lappend near_pins $pin
                continue
            }
            lassign [region_of $x $y] section region
            dict lappend groups macro$region [list $pin $x $y]
            dict set section_of $domain.macro$region $section
            dict set places macro$region [list $x $y]
        }
        set macro_clocks $near_pins
    }

    # Place each tap at the centre of its sinks, where the tree builder would move it
    set taps {}
    dict for {region members} $groups {
        lassign [dict get $places $region] x y
        lappend taps [list $region $x $y [dict get $section_of $domain.$region]]
    }

    # Load the head with one buffer, which drives the hubs' drivers
    # The mux drives its drivers itself, since it stands where the other domains have this buffer.
    if {$domain eq $mux_domain} {
        set spread $head_net
    } else {
        set spread [add_net clock_${domain}_spread]
        add_buffer clock_${domain}_spread $head_buffer [expr {$root_x - 5 * $dbu}] $root_y $head_net $spread
    }

    # Give each run of up to two taps on one side of a section, and each SRAM tap alone, a hub
    # in the band, with a driver of its own at the root. A driver reaches its hub over at most
    # 800 um of wire, which keeps its edge near 0.3 ns at ss.
    set hubs 0
    foreach section [lsort -unique -integer [lmap tap $taps {lindex $tap 3}]] {
        set own [lsort -real -index 1 [lsearch -all -inline -exact -index 3 $taps $section]]
        set chunks [lmap tap [lsearch -all -inline -glob -index 0 $own macro*] {list $tap}]
        foreach side {band* channel*south* channel*north*} {
            set line [lsearch -all -inline -glob -index 0 $own $side]
            set runs [expr {int(ceil([llength $line] / double($hub_taps)))}]
            if {!$runs} continue
            set size [expr {int(ceil([llength $line] / double($runs)))}]
            for {set run 0} {$run < $runs} {incr run} {
                lappend chunks [lrange $line [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
            }
        }
        foreach chunk $chunks {
            set hub_x [expr {[tcl::mathop::+ {*}[lmap tap $chunk {lindex $tap 1}]] / double([llength $chunk])}]
            set hub_x [expr {max($root_x - $hub_reach * $dbu, min($root_x + $hub_reach * $dbu, $hub_x))}]
            set feed [add_net clock_${domain}_feed$hubs]
            add_buffer clock_${domain}_driver$hubs $head_buffer [expr {$root_x - 10 * $dbu}] $root_y $spread $feed
            set hub_net [add_net clock_${domain}_hub$hubs]
            set hub [add_buffer clock_${domain}_hub$hubs $head_buffer $hub_x $band_y $feed $hub_net]
            lappend hub_pairs [list [$block findInst clock_${domain}_driver$hubs] $hub]
            incr hubs
            foreach tap $chunk {
                lassign $tap region x y
                set tap_net [add_net clock_${domain}_$region]
                add_buffer clock_${domain}_tap_$region $tap_buffer $x $y $hub_net $tap_net
                set members [dict get $groups $region]
                foreach member $members {
                    set pin [lindex $member 0]
                    $pin disconnect
                    $pin connect $tap_net
                }
                lappend tap_nets [$tap_net getName]
                if {$domain eq "core"} { lappend core_taps $tap_net }
                puts [format "clock: %s tap %s, %d sinks at %.0f %.0f um, hub at %.0f um" $domain $region \
                    [llength $members] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$hub_x / $dbu}]]
            }
        }
    }
    puts [format "clock: domain %s, %d taps under %d hubs" $domain [llength $taps] $hubs]
}

# Feed the mux's functional input from the pclk pin over two buffers
# The second stands halfway, which keeps both edges within 0.3 ns over the 1.2 mm to the root and
# gives pclk the stage that the ungated head gives clk.
set pclk_net [[$block findBTerm pclk] getNet]
lassign [centre [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]] pin_x pin_y
set pclk_port [add_net pclk_port]
set pclk_trunk [add_net pclk_trunk]
[$mux findITerm A0] disconnect
[$mux findITerm A0] connect $pclk_trunk
add_buffer pclk_port_buffer $trunk_buffer $pin_x [expr {$pin_y + 12 * $dbu}] $pclk_net $pclk_port
set half [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / 2}]
set repeater_y [expr {$pin_y + min($half, $root_y - $pin_y)}]
set repeater_x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * max(0, $half - ($root_y - $pin_y))}]
add_buffer pclk_repeater $trunk_buffer $repeater_x $repeater_y $pclk_port $pclk_trunk
$clk_net setSigType CLOCK
$pclk_net setSigType CLOCK

# Legalize the fixed levels
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Build the leaf trees under the taps
# Clusters of 20 sinks within 50 um keep the leaf nets short enough for 0.22 ns of slew at the
# slow corner. The trunk's rule is assigned after timing repair, since repair's router estimate
# fails on nets with a non-default rule.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tap_nets -root_buf $tap_buffer -buf_list $leaf_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -apply_ndr none

# Take out the tree builder's root buffer under each tap
# The tap already stands where the tree builder puts its root, so that buffer only adds a stage
# where it drives a level of buffers.
set spliced 0
foreach name $tap_nets {
    set tap_net [$block findNet $name]
    set roots {}
    foreach pin [$tap_net getITerms] {
        if {[$pin isInputSignal] && [string match clkbuf_0_* [[$pin getInst] getName]]} { lappend roots [$pin getInst] }
    }
    foreach root $roots {
        set root_net [[$root findITerm X] getNet]
        set loads [lsearch -all -inline -not [$root_net getITerms] [$root findITerm X]]
        if {[llength [lsearch -all -not -glob [lmap load $loads {[[$load getInst] getMaster] getName}] *clkbuf*]]} continue
        odb::dbInst_destroy $root
        foreach load $loads {
            $load disconnect
            $load connect $tap_net
        }
        odb::dbNet_destroy $root_net
        incr spliced
    }
}
puts "clock: took out $spliced root buffers under the taps"

# Find the leaf nets under a tap
proc leaf_drivers {net} {
    set found {}
    set leaf 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[string match *clkbuf* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend found {*}[leaf_drivers $output] }
        } else {
            set leaf 1
        }
    }
    if {$leaf} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { lappend found [list $net {*}[centre [[$pin getInst] getBBox]]] }
        }
    }
    return $found
}

# Join each SRAM clock pin to the nearest leaf of the ungated tree
set leaves {}
foreach net $core_taps { lappend leaves {*}[leaf_drivers $net] }
if {![llength $leaves]} { error "clock: no leaf net of the ungated tree found" }
foreach pin $macro_clocks {
    lassign [centre [$pin getBBox]] x y
    set nearest ""
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set net [lindex $leaf 0]
        }
    }
    $pin connect $net
    puts [format "clock: %s/%s on %s, %.0f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$net getName] [expr {$nearest / double($dbu)}]]
}

# Balance the hubs by size
# Hubs near the middle of the band have short nets and run ahead of the far ones. Each round
# times every hub's latest sink and steps the driver or hub of an early branch down a size. A
# cell whose edge then passes 0.3 ns goes back up and stays, and the last round only does that.
proc latest_under {net} {
    set latest 0.0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[string match *clkbuf* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { set latest [expr {max($latest, [latest_under $output])}] }
        } else {
            set arrival [get_property [sta::find_pin [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
            if {[string is double -strict $arrival]} { set latest [expr {max($latest, $arrival)}] }
        }
    }
    return $latest
}

proc output_slew {inst} {
    return [get_property [sta::find_pin [$inst getName]/X] slew_max]
}

set_propagated_clock [all_clocks]
set sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set settled {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latest {}
    foreach pair $hub_pairs {
        lappend latest [latest_under [[[lindex $pair 1] findITerm X] getNet]]
    }
    set target [tcl::mathfunc::max {*}$latest]
    set changed 0
    foreach pair $hub_pairs late $latest {
        set stepped 0
        foreach inst $pair {
            if {$inst in $settled} continue
            set index [lsearch $sizes [[$inst getMaster] getName]]
            if {[output_slew $inst] > $balance_slew && $index > 0} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$index - 1}]]]
                lappend settled $inst
                incr changed
            } elseif {$round < $balance_rounds && !$stepped && $target - $late > $balance_step
                && $index < [llength $sizes] - 1} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
                set stepped 1
                incr changed
            }
        }
    }
    puts [format "clock: balance round %d, hubs %.3f to %.3f ns, %d resized" $round \
        [tcl::mathfunc::min {*}$latest] $target $changed]
}
estimate_parasitics -placement

# Report the tree
report_cts
