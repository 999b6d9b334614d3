# LEF abstract read-back

source $::env(FLOW_SETUP)
set check_name [expr {[info exists ::env(LEF_NAME)] ? $::env(LEF_NAME) : "lef_readback"}]
set abstract $::env(LEF_ABSTRACT)
set database $::env(LEF_DB)
set work_dir [expr {[info exists ::env(LEF_WORK)] ? $::env(LEF_WORK) : [file dirname $abstract]}]

proc fail {text} {
    puts "check: FAIL $::check_name $text"
    exit 1
}

foreach path [list $tech_lef $abstract $database] {
    if {![file readable $path]} { fail "missing $path" }
}
if {[info exists ::env(LEF_EDIT)]} {
    puts "lef_check: applying $::env(LEF_EDIT)"
    source $::env(LEF_EDIT)
}

# Read the abstract with the kit's technology LEF alone
puts "lef_check: reading $tech_lef and $abstract"
read_lef $tech_lef
read_lef $abstract
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "$abstract holds no macro $design" }
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Read the final database into a database of its own
puts "lef_check: reading $database"
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $database
set block [[$final_db getChip] getBlock]
set die [$block getDieArea]
if {[[$final_db getTech] getDbUnitsPerMicron] != $dbu} { fail "the database and the LEF differ in units" }

set mismatches {}
proc miss {text} {
    lappend ::mismatches $text
    puts "lef_check: MISMATCH $text"
}

# Outline
set width [$master getWidth]
set height [$master getHeight]
lassign [$master getOrigin] origin_x origin_y
if {$width != [$die dx] || $height != [$die dy] || $origin_x != 0 || $origin_y != 0} {
    miss "outline [microns $width] x [microns $height] um at ($origin_x, $origin_y), the die [microns [$die dx]] x [microns [$die dy]] um"
}
puts "lef_check: outline [microns $width] x [microns $height] um, [$master getType]"

# Edges that a shape touches, in the outline's own coordinates
proc edges_of {x0 y0 x1 y1 width height} {
    set edges {}
    if {$x0 <= 0} { lappend edges west }
    if {$x1 >= $width} { lappend edges east }
    if {$y0 <= 0} { lappend edges south }
    if {$y1 >= $height} { lappend edges north }
    return $edges
}

# Collect the shapes of each pin on both sides
set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_pins [$mterm getName] [lsort -unique $shapes]
}
set db_pins {}
set supplies {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    dict set db_pins [$bterm getName] [lsort -unique $shapes]
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
puts "lef_check: [dict size $lef_pins] pins in the LEF, [dict size $db_pins] ports in the database"

proc layers_and_edges {shapes} {
    set layers {}
    set edges {}
    foreach shape $shapes {
        lappend layers [lindex $shape 0]
        lappend edges {*}[edges_of {*}[lrange $shape 1 4] $::width $::height]
    }
    return [list [lsort -unique $layers] [lsort -unique $edges]]
}

# Specified edge and layer of each signal pin
# The plan's bus patterns such as pwdata[*] name bits, so their brackets are literal here.
proc planned_edge {name} {
    set plan [list west $::west_pins east $::east_pins south [concat clk {*}[dict values [dict remove $::south_pins clock_channel]]]]
    foreach {edge patterns} $plan {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { return $edge }
        }
    }
    return ""
}
set planned_layer [dict create \
    west [dict get $pin_layers horizontal] east [dict get $pin_layers horizontal] south [dict get $pin_layers vertical]]

# Compare by name, layer and edge, then by shape
foreach name [lsort [dict keys $db_pins]] {
    if {![dict exists $lef_pins $name]} {
        miss "$name is a port of the database and no pin of the LEF"
    }
}
set matched 0
foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $db_pins $name]} {
        miss "$name is a pin of the LEF and no port of the database"
        continue
    }
    lassign [layers_and_edges [dict get $lef_pins $name]] lef_layers lef_edges
    lassign [layers_and_edges [dict get $db_pins $name]] db_layers db_edges
    set good 1
    if {$lef_layers ne $db_layers} {
        miss "$name is on [join $lef_layers /] in the LEF and on [join $db_layers /] in the database"
        set good 0
    }
    if {$lef_edges ne $db_edges} {
        miss "$name is on the [join $lef_edges /] edge in the LEF and on the [join $db_edges /] edge in the database"
        set good 0
    }
    if {$good && [dict get $lef_pins $name] ne [dict get $db_pins $name]} {
        miss "$name has other shapes in the LEF than in the database"
        set good 0
    }
    if {$name in $supplies} {
        if {[llength $lef_edges] != 4} {
            miss "supply pin $name reaches the [join $lef_edges /] edges, not all four"
            set good 0
        }
    } else {
        set edge [planned_edge $name]
        if {$edge eq ""} {
            miss "$name has no planned edge"
            set good 0
        } elseif {$lef_edges ne $edge || $lef_layers ne [dict get $planned_layer $edge]} {
            miss "$name is on [join $lef_layers /] at the [join $lef_edges /] edge, planned on [dict get $planned_layer $edge] at the $edge edge"
            set good 0
        }
    }
    incr matched $good
}
puts "lef_check: $matched of [dict size $lef_pins] pins agree with the database and the pin plan"

source flow/lib/geometry.tcl

# Check the obstructions of every layer from li1 to met5
# What the obstructions leave open must lie within a pin of that layer and its spacing, and no
# obstruction may touch a pin of its own layer.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_shapes {}
dict for {name shapes} $lef_pins {
    foreach shape $shapes { dict lappend pin_shapes [lindex $shape 0] [list $name {*}[lrange $shape 1 4]] }
}
set inside 0
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getName] eq "li1"} { set inside 1 }
    if {$inside && [$layer getType] in {ROUTING CUT}} { lappend layers $layer }
    if {[$layer getName] eq "met5"} break
}
set covered 0
foreach layer $layers {
    set name [$layer getName]
    if {![dict exists $obstructions $name]} {
        miss "$name has no obstruction"
        continue
    }
    set pins_here [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
    set open [list [list 0 0 $width $height]]
    foreach box [dict get $obstructions $name] {
        set open [subtract $open $box]
        lassign $box x0 y0 x1 y1
        foreach pin $pins_here {
            lassign $pin pin_name px0 py0 px1 py1
            if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                miss "an obstruction on $name covers the pin $pin_name"
            }
        }
    }
    set gap [$layer getSpacing]
    set stray $open
    foreach pin $pins_here {
        lassign $pin pin_name px0 py0 px1 py1
        set stray [subtract $stray [list [expr {$px0 - $gap}] [expr {$py0 - $gap}] [expr {$px1 + $gap}] [expr {$py1 + $gap}]]]
    }
    if {[llength $stray]} {
        set area 0.0
        foreach piece $stray {
            lassign $piece x0 y0 x1 y1
            set area [expr {$area + ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
        }
        lassign [lindex $stray 0] x0 y0 x1 y1
        miss [format "%s is open over %.1f um2 away from its pins, e.g. (%s, %s) to (%s, %s)" \
            $name $area [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    } else {
        incr covered
    }
    puts "lef_check: $name [llength [dict get $obstructions $name]] obstruction rectangles,\
        [llength $open] openings, [llength $pins_here] pin shapes"
}

# Verdict
if {[llength $mismatches]} {
    fail "[llength $mismatches] mismatches, first: [lindex $mismatches 0]"
}
puts "check: PASS $check_name [dict size $lef_pins] pins match the database by name, layer, edge and shape and\
    lie on their planned edge and layer, $covered layers from li1 to met5 closed but at the pins"
