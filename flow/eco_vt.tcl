# Threshold-voltage swaps on the routed database, second session: apply them
# The flavours of a cell share its outline and pins, so no wire changes: only the implant layers of the GDS do.
# The swaps go straight into the database here, with no global router attached, so every wire stays; the
# parasitics extracted after the ECO's route (flow/eco.tcl) stay valid.
#   1. setup: the faster flavours chosen at SS by flow/eco_vt_pick.tcl;
#   2. hold: for each endpoint still under the hold margin at FF, the flavour of its register with the smallest
#      hold time, then a slower flavour of the clock gate in front of the launching register. A swap stays only
#      if the endpoint gains, the worst hold does not fall and the worst setup stays at or above its level after
#      step 1 (or 0).
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage eco
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode func
free_scan_enable
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco/$top.spef
}
set_propagated_clock [all_clocks]
set hold_margin_ps 2.0

proc report_all {} {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
}
puts "eco_vt: before"
report_all

# Signal nets with two or more pins and no wire
proc unrouted_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
set unrouted_before [unrouted_nets $block]

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

# Other flavours of a cell, fastest first
proc flavours {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base vt]} {
        return {}
    }
    set found {}
    foreach other {SL L R} {
        if {$other eq $vt} continue
        set master [$::db findMaster $base$other]
        if {$master ne "NULL"} {
            lappend found $master
        }
    }
    return $found
}

# 1. Setup swaps
set in [open $build/eco_vt/swaps.txt]
set setup_swaps 0
while {[gets $in line] >= 0} {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "eco_vt: $name is not a $old in the routed database"
    }
    $inst swapMaster [$db findMaster $new]
    incr setup_swaps
}
close $in
puts "eco_vt: $setup_swaps setup swaps applied"
set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]

# 2. Hold swaps at FF
proc hold_misses {} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $::hold_margin_ps] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$slack >= $::hold_margin_ps} continue
        # The launching register is the flop whose output the path leaves from
        set launch NULL
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                set launch $inst
                break
            }
        }
        lappend misses [list [get_full_name [$path_end pin]] $slack \
                            [sta::sta_to_db_inst [[$path_end pin] instance]] $launch]
    }
    return $misses
}
proc endpoint_slack {pin_name} {
    foreach miss [hold_misses] {
        if {[lindex $miss 0] eq $pin_name} {
            return [lindex $miss 1]
        }
    }
    return $::hold_margin_ps
}
proc clock_gate_of {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
# Slower flavours of a cell, nearest first
proc slower_flavours {master_name} {
    regexp {_(R|L|SL)$} $master_name -> vt
    set order {SL L R}
    set found {}
    foreach master [flavours $master_name] {
        regexp {_(R|L|SL)$} [$master getName] -> other
        if {[lsearch $order $other] > [lsearch $order $vt]} {
            lappend found $master
        }
    }
    return $found
}
proc try_swap {inst master pin_name} {
    set old [$inst getMaster]
    set slack [endpoint_slack $pin_name]
    set worst_hold [sta::worst_slack_cmd min]
    $inst swapMaster $master
    set new_slack [endpoint_slack $pin_name]
    if {$new_slack > $slack && [sta::worst_slack_cmd min] >= min($worst_hold, 0.0)
        && [sta::worst_slack_cmd max] >= $::setup_floor} {
        puts [format "eco_vt: hold %s: %s -> %s, %.2f -> %.2f ps" $pin_name [$old getName] [$master getName] \
                  $slack $new_slack]
        return 1
    }
    $inst swapMaster $old
    return 0
}
set hold_swaps 0
foreach miss [hold_misses] {
    lassign $miss pin_name slack capture launch
    puts [format "eco_vt: hold miss %s %.2f ps" $pin_name $slack]
    set candidates {}
    foreach master [flavours [[$capture getMaster] getName]] {
        lappend candidates [list $capture $master]
    }
    set gate [expr {$launch eq "NULL" ? "NULL" : [clock_gate_of $launch]}]
    if {$gate ne "NULL"} {
        puts "eco_vt: launching register [$launch getName] behind clock gate [$gate getName]"
    }
    if {$gate ne "NULL"} {
        foreach master [slower_flavours [[$gate getMaster] getName]] {
            lappend candidates [list $gate $master]
        }
    }
    foreach candidate $candidates {
        if {[endpoint_slack $pin_name] >= $hold_margin_ps} break
        lassign $candidate inst master
        # A later flavour of the same cell replaces an earlier one only if it gains more
        incr hold_swaps [try_swap $inst $master $pin_name]
    }
}
puts "eco_vt: $hold_swaps hold swaps"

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
puts "eco_vt: $swapped cells swapped to another flavour"

# Every wire stays
set unrouted_after [unrouted_nets $block]
if {[llength $unrouted_after] != [llength $unrouted_before]} {
    error "eco_vt: [expr {[llength $unrouted_after] - [llength $unrouted_before]}] nets lost their wires: [lrange $unrouted_after 0 9]"
}
puts "eco_vt: [llength $unrouted_after] signal nets without wires, as before the swaps"

puts "eco_vt: after"
report_all
save_stage eco_vt
