# Ondioline-RGE power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]

proc on_grid {value} {
    return [format %.2f [expr {round($value * 100.0) / 100.0}]]
}

# Join every cell and macro supply pin to VPWR and VGND
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Rails, met4 straps and a met5 ring whose sides are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_ring -grid core -layers {met5 met4} -widths $ring_width -spacings $ring_spacing \
    -core_offsets 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -extend_to_core_ring

# Find the band between the macro rows
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set band_y0 0
set band_y1 [expr {[$core yMax] / double($dbu)}]
foreach box $macro_boxes {
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 - $core_y0 < 1.0} { set band_y0 [expr {max($band_y0, $y1)}] }
    if {$y0 - $core_y0 >= 1.0} { set band_y1 [expr {min($band_y1, $y0)}] }
}

# Lay met5 straps across the band, alternating VPWR and VGND
# Offsets of pdngen's straps count to their centre lines.
set band_pitch [on_grid [expr {($band_y1 - $band_y0) / $band_straps}]]
add_pdn_stripe -grid core -layer met5 -width $band_strap_width -pitch $band_pitch \
    -spacing [on_grid [expr {floor(($band_pitch / 2 - $band_strap_width) * 100.0) / 100.0}]] \
    -offset [on_grid [expr {$band_y0 - $core_y0 + $band_pitch / 4}]] \
    -number_of_straps $band_straps -extend_to_core_ring

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

pdngen

# Lay a met5 strap over every met4 supply bar of the macros
# Rotated macros carry their bars across both short ends, and mirrored neighbors keep them at the
# same heights, so one strap across the core serves a whole row. pdngen cannot place single straps
# at given heights, so the straps and their via4 rows are drawn here, after the grid.
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set via [$tech findVia M4M5_PR]
set via_pitch 1600
set via_margin 800

proc met_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend boxes $box }
        }
    }
    return $boxes
}

proc via_row {wire via x0 x1 y} {
    global via_pitch via_margin
    set count 0
    for {set x [expr {$x0 + $via_margin}]} {$x <= $x1 - $via_margin} {incr x $via_pitch} {
        odb::dbSBox_create $wire $via $x $y STRIPE
        incr count
    }
    return $count
}

# Take the straps' reach from the band straps, which pdngen extended to the ring
set reach_x0 ""
foreach box [met_boxes [$block findNet VPWR] $met5] {
    if {[$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
        set reach_x0 [$box xMin]
        set reach_x1 [$box xMax]
        break
    }
}

set bars [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
        foreach shape [$pin getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "met4" || [$box dx] < [$box dy]} continue
            dict lappend bars [list [$box yMin] [$box yMax] [[$pin getNet] getName]] [list [$box xMin] [$box xMax]]
        }
    }
}
set vias 0
dict for {span macro_spans} $bars {
    lassign $span y0 y1 name
    set net [$block findNet $name]
    set y [expr {($y0 + $y1) / 2}]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $met5 $reach_x0 $y0 $reach_x1 $y1 STRIPE
    foreach macro_span $macro_spans {
        incr vias [via_row $wire $via {*}$macro_span $y]
    }
    foreach box [met_boxes $net $met4] {
        if {[$box yMin] <= $y0 && [$box yMax] >= $y1} {
            incr vias [via_row $wire $via [$box xMin] [$box xMax] $y]
        }
    }
}
puts "pdn: [dict size $bars] met5 straps over the macros' supply bars, $vias via4 cuts"
