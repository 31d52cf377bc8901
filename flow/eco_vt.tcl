# Threshold-voltage swaps on the routed database
# Cells on paths that miss setup at SS take a faster flavour of the same cell. The flavours share their outline and
# pins, so no wire changes: only the implant layers of the GDS do. Parasitics are those extracted after the ECO's
# route (flow/eco.tcl), which stay valid.
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode func
free_scan_enable
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco/$top.spef
}
puts "eco_vt: before"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
# The global router follows cell changes through a callback that fails without a route of its own, so it routes
# first; its guides are not used.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp

# Every change must be a flavour of the same cell, with the same outline and pins
proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "eco_vt: new cell $name"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old eq $new} continue
    regsub {_(R|L|SL)$} [$old getName] "" old_base
    regsub {_(R|L|SL)$} [$new getName] "" new_base
    if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "eco_vt: $name changed from [$old getName] to [$new getName], not a flavour of the same cell"
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
            error "eco_vt: pin [$mterm getName] of [$new getName] differs from [$old getName]"
        }
    }
    incr swapped
}
if {[dict size $masters] != [llength [$block getInsts]]} {
    error "eco_vt: the cell count changed"
}
puts "eco_vt: $swapped cells swapped to a faster flavour"
puts "eco_vt: after"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
save_stage eco_vt
