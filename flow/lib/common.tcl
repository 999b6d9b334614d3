# Common start of every OpenROAD stage

source $::env(FLOW_SETUP)
set_thread_count $threads

# Read the timing views of both repair corners
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    read_liberty -corner $corner $macro_lib
}

# Read a stage's database, or the kit's LEF before the first one
proc read_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

proc read_kit_lef {} {
    global tech_lef cell_lefs macro_lef
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
}

# Write a stage database in one step, so that a failed run leaves none
proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
    puts "flow: wrote $build_dir/$name.odb"
}

# Read the mission-mode constraints and the wire model
# A constraint that names nothing is only a warning to OpenSTA, so the stage stops on it here.
proc read_constraints {} {
    global sdc_func dont_use wire_rc
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_func} message]
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {$failed} { error $message }
    set unmatched [regexp -all -line {not found} $warnings]
    if {$unmatched} { error "flow: $unmatched constraints in $sdc_func match nothing" }
    source $wire_rc
    set_dont_use [get_lib_cells $dont_use]
}

# Stop on an unconstrained endpoint or an unconnected supply pin
# Scan data pins stay open until the chains are stitched, so they alone may be unconstrained.
proc check_constraints_and_supplies {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
    set findings [sta::redirect_string_end]
    set scan_pins [regexp -all -line {/SCD$} $findings]
    set others {}
    foreach line [split $findings "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match */SCD $line]} continue
        if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count] && $count == $scan_pins} continue
        lappend others $line
    }
    if {[llength $others]} {
        puts [join $others "\n"]
        error "flow: check_setup is not clean"
    }
    puts "flow: every endpoint constrained but $scan_pins scan data pins that wait for the chains"
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { error "flow: $open supply pins are unconnected" }
    puts "flow: every supply pin connected"
}
