# Clock insertion delay check
# usage: CHECK_DB=... CHECK_CORNER=ss|ff [CHECK_SPEF=... | CHECK_GLOBAL_ROUTE=1] [CHECK_EXTRA_SDC=...] openroad -exit scripts/check_insertion.tcl
# One corner a session, so that no delay of the other corner leaks in.
set limit_ps 350.0
set lead_plan_ps 45.0
set project [file normalize [file dirname [info script]]/..]
set corner $::env(CHECK_CORNER)
set ::env(CORNERS) $corner
set ::env(TOP) redgum_iotlb
if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) $project/build/redgum_iotlb
}
if {![info exists ::env(LIB_DIR)]} {
    set ::env(LIB_DIR) $::env(BUILD)/lib
}
source $project/flow/setup.tcl

# Read the database with propagated clocks
puts "insertion: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/redgum_iotlb_func.sdc
# CHECK_EXTRA_SDC adds constraints after the mode's, to show the check failing on a bad input.
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    read_sdc $::env(CHECK_EXTRA_SDC)
    puts "insertion: extra constraints from $::env(CHECK_EXTRA_SDC)"
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    puts "insertion: parasitics from $::env(CHECK_SPEF)"
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTE)] && $::env(CHECK_GLOBAL_ROUTE)} {
    # An estimate of the route that the ECO stage makes: every wire comes off, as the ECO takes them off, and the
    # database is routed globally with the ECO's layers and adjustments. On run r23's ECO placement this read
    # 357.0 ps at SS against 356.2 ps on its final route.
    source $project/flow/config.tcl
    source $project/flow/eco_config.tcl
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal M2-$top_signal_layer -clock $eco_clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    puts "insertion: parasitics estimated from a global route with the ECO's layers (an estimate, not the check)"
} else {
    estimate_parasitics -placement
    puts "insertion: parasitics estimated from placement"
}

# Collect the clock pins of registers and macros
set block [ord::get_db_block]
set register_pins {}
set macro_pins {}
set macros {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "CLOCK" && ![string match {CLK} [$mterm getName]] && ![string match {clk} [$mterm getName]]} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$iterm getNet] eq "NULL"} continue
        set name "[$inst getName]/[$mterm getName]"
        if {[$master isBlock]} {
            lappend macro_pins $name
            dict set macros [$inst getName] 1
            dict lappend macro_clock_pins [$inst getName] $name
        } elseif {[string match ICG* [$master getName]]} {
            continue
        } else {
            lappend register_pins $name
        }
    }
}
puts "insertion: [llength $register_pins] register clock pins, [llength $macro_pins] clock pins on [dict size $macros] macros"
if {![llength $register_pins] || [dict size $macros] != 12} {
    puts "insertion: FAIL, expected register clock pins and 12 clocked macros"
    exit 1
}

# Read the latest rising clock arrival at each pin
proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} {
        puts "insertion: FAIL, no clock arrival at $pin"
        exit 1
    }
    return $value
}
# Find the clk_core registers, against which the macros' lead is measured
set core_registers {}
foreach cell [all_registers -clock [get_clocks clk_core] -cells] {
    dict set core_registers [string map {\\ ""} [get_full_name $cell]] 1
}

set failed 0
set worst -1.0
set worst_pin ""
set earliest 1e9
set earliest_pin ""
foreach pin $register_pins {
    set value [arrival $pin]
    if {$value > $worst} {
        set worst $value
        set worst_pin $pin
    }
    if {$value < $earliest && [dict exists $core_registers [string map {\\ ""} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]} {
        set earliest $value
        set earliest_pin $pin
    }
}
if {$earliest_pin eq ""} {
    puts "insertion: FAIL, no clk_core register found"
    exit 1
}
# Measure each macro's lead over the registers that launch into its inputs
# Those registers decide the macro's input hold, which the lead is there to cover.
set register_clock {}
foreach pin $register_pins {
    dict set register_clock [string map {\\ ""} [string range $pin 0 [expr {[string last / $pin] - 1}]]] $pin
}
set latest_macro -1.0
set worst_lead 1e9
set worst_lead_macro ""
foreach macro [dict keys $macros] {
    set macro_arrival -1.0
    foreach pin [dict get $macro_clock_pins $macro] {
        set macro_arrival [expr {max($macro_arrival, [arrival $pin])}]
    }
    set latest_macro [expr {max($latest_macro, $macro_arrival)}]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set launch_earliest 1e9
    set launchers 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set instance [string map {\\ ""} [get_full_name $start]]
        if {![dict exists $register_clock $instance]} {
            set instance [string range $instance 0 [expr {[string last / $instance] - 1}]]
        }
        if {![dict exists $register_clock $instance]} continue
        incr launchers
        set launch_earliest [expr {min($launch_earliest, [arrival [dict get $register_clock $instance]])}]
    }
    if {!$launchers} {
        puts "insertion: FAIL, no register launches into $macro"
        exit 1
    }
    set lead [expr {$launch_earliest - $macro_arrival}]
    if {$lead < $worst_lead} {
        set worst_lead $lead
        set worst_lead_macro $macro
    }
}
# Read the slack that the lead is there to serve
# At FF, hold into the macros' inputs; at SS, setup from the macros' outputs (the tag compare and way select of
# S5, and the descriptor reads).
set macro_inputs {}
set macro_outputs {}
foreach macro [dict keys $macros] {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend macro_inputs $pin
        }
    }
    lappend macro_outputs {*}[get_pins -of_objects [get_cells $macro] -filter "direction == output"]
}
proc worst_slack_of {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst == 1e9} {
        puts "insertion: FAIL, no timed path found for the macro slack"
        exit 1
    }
    return $worst
}
set macro_hold [worst_slack_of [find_timing_paths -to $macro_inputs -path_delay min -group_path_count 1]]
set macro_setup [worst_slack_of [find_timing_paths -through $macro_outputs -path_delay max -group_path_count 1]]

puts [format "insertion: %s, registers up to %.1f ps (latest %s), macros at most %.1f ps" \
    $corner $worst $worst_pin $latest_macro]
puts [format "insertion: %s, macro lead over the registers feeding it at least %.1f ps (%s)" \
    $corner $worst_lead $worst_lead_macro]
puts [format "insertion: %s, earliest clk_core register %.1f ps (%s), %.1f ps after the latest macro" \
    $corner $earliest $earliest_pin [expr {$earliest - $latest_macro}]]
puts [format "insertion: %s, worst hold slack into the macros' inputs %.1f ps, worst setup slack from their outputs %.1f ps" \
    $corner $macro_hold $macro_setup]
set lead $worst_lead
if {$worst > $limit_ps || $latest_macro > $limit_ps} {
    puts "insertion: FAIL at $corner, over $limit_ps ps"
    set failed 1
}
# The macro lead is the means, and the slack that it serves is the requirement (specification, Budgets):
# hold into the macros' inputs at FF, and setup from their outputs at SS.
if {$corner eq "ff" && $lead < $lead_plan_ps} {
    puts [format "insertion: note, macro lead under the planned %.1f ps at ff" $lead_plan_ps]
}
if {$corner eq "ff" && $macro_hold < 0} {
    puts "insertion: FAIL at ff, hold into the macros' inputs is negative"
    set failed 1
}
if {$corner eq "ss" && $macro_setup < 0} {
    puts "insertion: FAIL at ss, setup from the macros' outputs is negative"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "insertion: PASS at $corner"
