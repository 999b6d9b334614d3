# Ondioline-RGE overflow by region

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the macro columns and the band
source $block_dir/crossings.tcl
lassign [band_geometry] columns band_y0 band_y1

# Name the region of a point in microns
proc region_of {x y} {
    global columns band_y0 band_y1 core dbu
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {$x < [$core xMin]} { return "west margin" }
    if {$x > [$core xMax]} { return "east margin" }
    if {$y < [$core yMin]} { return "south margin" }
    if {$y > [$core yMax]} { return "north margin" }
    set row [expr {$y < $band_y0 ? "south" : ($y > $band_y1 ? "north" : "")}]
    if {$row eq ""} { return "band" }
    set index 0
    foreach column $columns {
        incr index
        if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} { return "$row over macro column $index" }
        if {$x < [lindex $column 0]} { return "$row channel [expr {$index - 1}]" }
    }
    return "$row beyond the columns"
}

# Sum the overflowing gcells of the router's report by region
set cells [dict create]
set totals [dict create]
set file [open $build_dir/congestion_cells.txt]
set map [open $build_dir/congestion_map.txt w]
set die [$block getDieArea]
puts $map [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $map [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set overflow 0
while {[gets $file line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> overflow]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        dict incr cells $region
        dict incr totals $region $overflow
        puts $map "gcell $x0 $y0 $x1 $y1 $overflow"
    }
}
close $file
close $map

set out [open $report w]
puts $out [format "%-28s %10s %10s" region gcells overflow]
foreach region [lsort [dict keys $totals]] {
    puts $out [format "%-28s %10d %10d" $region [dict get $cells $region] [dict get $totals $region]]
}
puts $out [format "%-28s %10d %10d" total [tcl::mathop::+ 0 {*}[dict values $cells]] [tcl::mathop::+ 0 {*}[dict values $totals]]]
set counted [tcl::mathop::+ 0 {*}[dict values $cells]]
if {$counted >= 20000} {
    puts $out "The router writes its first 20000 overflowing gcells only, so the table covers those."
}
close $out

# Count the nets across the columns, the band edges and the channel mouths
report_crossings $report
puts "flow: overflow by region and crossings in $report"
