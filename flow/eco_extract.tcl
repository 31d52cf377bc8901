# Extraction of the routed database for the engineering change
# It runs in a session of its own: extract_parasitics rewrites the database's wires in memory, and the detailed
# router then reads them as broken (on a small block, a route after extraction in the same session began with
# 5,699 violations against 4 without it).
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage detail_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/${top}_routed.spef

# Port tree edits, from an estimate of the ECO's route
# The clock tree stage pads the port tree's early leaves from a placement estimate, whose spread is wider than the
# routed one: on run r27's global route, leaves padded there came up to 48.7 ps after the mean of the 847 port
# registers, and the latest port register set the insertion delay. The ECO routes the tree's inner nets on other
# layers (flow/eco_config.tcl), which moves the arrivals again. So here, with the routed parasitics written, every
# wire comes off and the database is routed globally as the ECO routes it; scripts/check_insertion.tcl estimates
# the insertion delay the same way (CHECK_GLOBAL_ROUTE=1: 357.0 ps against 356.2 ps routed on run r23's ECO, 331.7
# against 337.0 on run r25's). A leaf buffer whose port registers arrive on average more than port_trim_threshold
# ps from the mean of all port registers at SS gets as many pad buffers taken off or added ahead of it as its
# distance from the mean holds the pads' mean delay, rounded, taking off only pads that stand ahead of it alone.
# flow/eco.tcl applies the list; this session saves no database.
source $::env(PROJECT)/flow/eco_config.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal M2-$top_signal_layer -clock $eco_clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
set ::clock_tree_built 1
read_mode func
free_scan_enable
estimate_parasitics -global_routing

# The driver of a net, or "" if a port drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Arrivals at SS of the port registers, by the last buffer ahead of each (through its clock gate)
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set register_pins [get_full_name $pin] 1
    }
}
set by_leaf {}
set sum 0.0
set count 0
foreach pin [get_fanout -from [get_pins port_clock_root/Y] -flat] {
    if {![dict exists $register_pins [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "port_trim: no clock arrival at [get_full_name $pin]"
    }
    set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
    set leaf ""
    for {set step 0} {$step < 3 && $leaf eq ""} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "port_trim: no driver on [$net getName]"
        }
        set driver_master [[$driver getMaster] getName]
        if {[string match BUF* $driver_master]} {
            set leaf $driver
        } elseif {[string match ICG* $driver_master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            error "port_trim: [$driver getName] ($driver_master) in the port tree"
        }
    }
    if {$leaf eq ""} {
        error "port_trim: no leaf buffer ahead of [get_full_name $pin]"
    }
    dict lappend by_leaf [$leaf getName] $arrival
    set sum [expr {$sum + $arrival}]
    incr count
}
if {$count == 0} {
    error "port_trim: no port registers under port_clock_root"
}
set mean [expr {$sum / $count}]

# The pads' mean delay
set pad_delays {}
foreach inst [$block getInsts] {
    if {![string match port_clock_pad_* [$inst getName]]} continue
    set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    lappend pad_delays $delay
}
set pad_delay [expr {[llength $pad_delays] ? [tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays] : 20.0}]
puts [format "port_trim: %d port registers under %d leaf buffers, mean arrival %.1f ps at SS, %d pads of %.1f ps mean delay" \
    $count [dict size $by_leaf] $mean [llength $pad_delays] $pad_delay]

set edits [open $build/eco/port_tree_edits.txt w]
dict for {leaf_name arrivals} $by_leaf {
    set deviation [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {abs($deviation) <= $port_trim_threshold} continue
    set steps [expr {int(abs($deviation) / $pad_delay + 0.5)}]
    if {$deviation < 0} {
        puts $edits "add $leaf_name $steps"
        puts [format "port_trim: %s, %d registers %.1f ps early: %d pads ahead" $leaf_name [llength $arrivals] [expr {-$deviation}] $steps]
        continue
    }
    # Pads that stand ahead of this leaf alone, nearest first
    set pads {}
    set inst [$block findInst $leaf_name]
    while {[llength $pads] < $steps} {
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match port_clock_pad_* [$driver getName]] || [$net getITermCount] != 2} break
        lappend pads [$driver getName]
        set inst $driver
    }
    foreach pad $pads {
        puts $edits "remove $pad 1"
    }
    puts [format "port_trim: %s, %d registers %.1f ps late: %d of %d pads off" $leaf_name [llength $arrivals] $deviation [llength $pads] $steps]
}
close $edits
