# Clock tree
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage place
read_mode func
free_scan_enable
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Estimate clock wires on M5
# The kit's clock estimate is 51 ohm/um, against 19 on M5 where the trunk runs.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the macros off the register tree
# They get an early branch of their own once the tree is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Split a gate's registers in halves until each part is small and compact
proc split_sinks {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set span [expr {max($width, $height)}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $::gate_loads && $span <= $::gate_span * $::dbu)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# Clone the clock gates by location
# Each copy drives its registers without a sub-tree, so a gated register is later than a free one by one gate delay. Sub-trees below the gates had cost up to 300 ps.
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set part_index 0
    foreach part [split_sinks $sinks] {
        set sum_x 0
        set sum_y 0
        foreach sink $part {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $part]}]
        set y [expr {$sum_y / [llength $part]}]
        set loads [llength $part]
        set master [$db findMaster [expr {$loads > 8 ? "ICGx4_ASAP7_75t_SL" : ($loads > 5 ? "ICGx3_ASAP7_75t_SL" : ($loads > 2 ? "ICGx2_ASAP7_75t_SL" : "ICGx1_ASAP7_75t_SL"))}]]
        if {$part_index == 0} {
            $inst swapMaster $master
            $inst setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block $master "[$inst getName]_clone$part_index"]
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block "[$net getName]_clone$part_index"]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clones
        }
        incr part_index
    }
}
puts "cts: $clones clock gate copies"

# Build the register trees
# Only the root nets are listed, so the gates' outputs get no buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -no_insertion_delay -dont_use_dummy_load \
    -clk_nets {clk_core hclk}
repair_clock_nets

# Reconnect clock pins that the tree builder left open
# It has dropped a copied gate's clock pin without a message, so such a copy takes the leaf of its original.
set reconnected 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
    if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> original_name]} {
        error "cts: [$inst getName] has no clock after the tree"
    }
    $clock_pin connect [[[$block findInst $original_name] findITerm CLK] getNet]
    incr reconnected
}
puts "cts: $reconnected clock pins reconnected"
global_connect

# Add a buffer driving a new clock net
proc add_clock_buffer {master name x y input_net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_output]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Group the macro clock pins by row
# The descriptor macros stand in the west column, and the banks in a north and a south row.
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set groups {}
foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[[$iterm getInst] getMaster] getName] eq $descriptor_macro} {
        set group descriptors
    } elseif {$y > $middle} {
        set group north
    } else {
        set group south
    }
    dict lappend groups $group [list $iterm $x $y]
}

# Build the macro branch
# A root beside the port feeds one buffer for each row of macros, half way to the row, and each macro gets its own last buffer at its clock pin. This keeps the macros ahead of the registers that feed them.
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {[$port_box xMax] + 2 * $dbu}]
set root_y [$port_box yMin]
set macro_root [add_clock_buffer $macro_root_buffer macro_clock_root $root_x $root_y $port_net]
set leaf_index 0
dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    set x [expr {($root_x + $sum_x / $count) / 2}]
    set y [expr {($root_y + $sum_y / $count) / 2}]
    set group_net [add_clock_buffer $macro_root_buffer macro_clock_$group $x $y $macro_root]
    set by_macro {}
    foreach member $members {
        dict lappend by_macro [[[lindex $member 0] getInst] getName] $member
    }
    dict for {macro pins} $by_macro {
        lassign [lindex $pins 0] iterm x y
        set leaf [add_clock_buffer $macro_leaf_buffer macro_clock_leaf_$leaf_index $x $y $group_net]
        incr leaf_index
        foreach pin $pins {
            [lindex $pin 0] connect $leaf
        }
    }
    puts "cts: macro branch $group, $count clock pins on [dict size $by_macro] macros"
}

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the tree with propagated clocks
set ::clock_tree_built 1
read_mode func
free_scan_enable
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_min_period
puts "cts: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
save_stage cts
