# Constraint, macro and supply checks
source $::env(PROJECT)/flow/setup.tcl

set failures 0
proc verdict {name ok detail} {
    puts [format "check: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

set db_file $::env(CHECK_DB)
puts "check: reading $db_file"
read_db $db_file
bar_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Record object queries that match nothing
# Each pattern of a query is tried alone, so one missing name among several is caught too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $command ::check_original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects -hsc}} {
                lappend flags $word [lindex $args [incr i]]
            } elseif {[string index $word 0] eq "-"} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::check_original_COMMAND -quiet {*}$flags [list $pattern]]]} {
                lappend ::unmatched "COMMAND $pattern"
            }
        }
        return [::check_original_COMMAND {*}$args]
    }]
}

# Read one mode's constraints
set sdc $::env(CHECK_SDC)
puts "check: reading $sdc"
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
    verdict sdc_reads 0 "$sdc: $message"
} else {
    verdict sdc_reads 1 $sdc
}
source $::platform/setRC.tcl
verdict sdc_names [expr {![llength $unmatched]}] [expr {[llength $unmatched] ? "matches nothing: [join [lsort -unique $unmatched] {, }]" : "every name matches"}]

# Find unconstrained endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every gated register would read as unclocked. Releasing scan_en only adds paths from an input with a budget, so it hides nothing here.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set report [file join [file dirname $db_file] check_setup_[file rootname [file tail $sdc]].txt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set file [open $report]
set text [string trim [read $file]]
close $file
set lines [llength [split $text "\n"]]
verdict endpoints [expr {$text eq ""}] [expr {$text eq "" ? "check_setup is clean" : "check_setup reports $lines lines, first: [lindex [split $text "\n"] 0] (see $report)"}]

# Check the macros
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} {
    set grid 1
}
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "$name leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend bad "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict macros [expr {![llength $bad] && [llength $macros]}] [expr {[llength $bad] ? [join $bad {, }] : "[llength $macros] macros placed, on grid, inside the die, apart"}]

# Check that every supply pin is connected
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $open]}] [expr {[llength $open] ? "[llength $open] open, first [lindex $open 0]" : "every supply pin on VDD or VSS"}]
# Before legalization the cells are off the rails, so only the grid, macros and taps are traced.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set grid_args [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net {*}$grid_args} message]}]
    verdict grid_$net $ok [expr {$ok ? "check_power_grid is clean[expr {$legal ? {} : { on fixed instances}}]" : $message}]
}

if {$failures} {
    puts "check: FAIL, $failures checks failed"
    exit 1
}
puts "check: PASS"
