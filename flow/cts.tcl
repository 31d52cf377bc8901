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

# Find the port registers
# Every register that captures a west or east input or launches such an output goes on a tree of its own, so that their clock arrivals stay within the port skew limit.
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {dma* host_*} -filter "direction == input"] -endpoints_only -flat] {
    dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {dma* host_*} -filter "direction == output"] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        dict set port_registers [sta::sta_to_db_inst $cell] 1
    }
}
puts "cts: [dict size $port_registers] port registers"
set port_clock_pins {}

# Clone the clock gates by location
# Each copy drives its registers without a sub-tree, so a gated register is later than a free one by one gate delay. Sub-trees below the gates had cost up to 300 ps. Port registers get copies of their own.
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set port_sinks {}
    set other_sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sink [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[dict exists $port_registers [$iterm getInst]]} {
            lappend port_sinks $sink
        } else {
            lappend other_sinks $sink
        }
    }
    set parts {}
    set port_parts 0
    if {[llength $port_sinks]} {
        set parts [split_sinks $port_sinks]
        set port_parts [llength $parts]
    }
    if {[llength $other_sinks]} {
        set parts [concat $parts [split_sinks $other_sinks]]
    }
    set part_index 0
    foreach part $parts {
        set sum_x 0
        set sum_y 0
        foreach sink $part {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $part]}]
        set y [expr {$sum_y / [llength $part]}]

        # Size the copy by its loads and their spread
        # An ICGx1 on two registers up to 20 um apart gave 46 to 60 ps of clock slew at TT, against a limit of 60 ps.
        set xs [lsort -integer [lmap sink $part {lindex $sink 1}]]
        set ys [lsort -integer [lmap sink $part {lindex $sink 2}]]
        set spread [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
        set loads [llength $part]
        if {$loads <= 2 && $spread > $::gate_single_span * $::dbu} {
            set loads 3
        }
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
        if {$part_index < $port_parts} {
            lappend port_clock_pins [expr {$part_index == 0 ? [$inst findITerm CLK] : [$clone findITerm CLK]}]
        }
        incr part_index
    }
}
puts "cts: $clones clock gate copies"

# Hang the port registers on a clock net of their own
set port_net [[$block findBTerm clk_core] getNet]
foreach iterm [$port_net getITerms] {
    if {[dict exists $port_registers [$iterm getInst]]} {
        lappend port_clock_pins $iterm
    }
}
set core_box [$block getCoreArea]
set port_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] port_clock_root]
$port_root setLocation [expr {([$core_box xMin] + [$core_box xMax]) / 2}] [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
$port_root setPlacementStatus PLACED
[$port_root findITerm A] connect $port_net
set port_clock [odb::dbNet_create $block port_clock]
$port_clock setSigType CLOCK
[$port_root findITerm Y] connect $port_clock
foreach iterm $port_clock_pins {
    $iterm disconnect
    $iterm connect $port_clock
}
puts "cts: [llength $port_clock_pins] clock pins of port registers and their gates on their own tree"

# Build the register trees
# Only the root nets are listed, so the gates' outputs get no buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -no_insertion_delay -dont_use_dummy_load \
    -sink_clustering_levels 2 -clk_nets {clk_core hclk port_clock}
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

# Move each tree's root buffer to its clock port
# The port's BUFx2 driver then sees one short net, and the root drives the long wire into the tree.
proc move_root_to_port {port_name} {
    global block dbu
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        lappend roots [$iterm getInst]
    }
    if {[llength $roots] != 1} {
        error "cts: $port_name drives [llength $roots] cells after the tree, expected its root buffer alone"
    }
    set root [lindex $roots 0]
    set box [$port getBBox]
    set die [$block getDieArea]
    set x [expr {[$box xMin] <= [$die xMin] ? [$box xMax] + $dbu : [$box xMin] - $dbu}]
    set y [expr {[$box yMax] >= [$die yMax] ? [$box yMin] - 2 * $dbu : [$box yMin]}]
    $root setLocation $x $y
    puts "cts: root [$root getName] of $port_name moved beside the port"
    return [[$root findITerm Y] getNet]
}
set core_root_net [move_root_to_port clk_core]
move_root_to_port hclk

# Feed the port registers' tree from the root
# The tree builder hangs the port tree's root on a leaf of the register tree, which would put the port registers a whole tree late. Buffers that then drive nothing are removed.
set port_root_input [$port_root findITerm A]
set leaf_net [$port_root_input getNet]
$port_root_input disconnect
$port_root_input connect $core_root_net
set removed 0
while {$leaf_net ne "NULL" && [$leaf_net getITermCount] == 1} {
    set driver [[lindex [$leaf_net getITerms] 0] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set upper_net [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
    incr removed
    set leaf_net $upper_net
}
puts "cts: port tree fed from the clk_core root, $removed idle buffers removed"

# Build the macro branch
# One buffer for each row of macros, half way to the row, hangs off the root's output beside the port, and each macro gets its own last buffer at its clock pin. This keeps the macros ahead of the registers that feed them.
set port_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {[$port_box xMax] + 2 * $dbu}]
set root_y [$port_box yMin]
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
    set group_net [add_clock_buffer $macro_root_buffer macro_clock_$group $x $y $core_root_net]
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

# Repeaters on the long branches of the clk_core register tree
# The root buffer stands beside the clk_core port on the west edge, and the tree's first level and its fourth-level
# fans reach their loads over up to 150 um of wire, whose delay also follows how the route bends. Each load buffer of
# a clk_core tree net that stands more than clock_repeater_reach um (Manhattan) from its driver gets its own repeater
# half way, which drives it alone; the net that it drives gets the double-width rule below, as every net that drives
# clock buffers does. The root's branches to the macro row buffers and to the port tree's root are among them; the
# nets below those buffers are left as they are. The repeaters move subtrees of the tree by different amounts, so
# they go in ahead of the legalization and of every timing repair.
proc add_clock_repeaters {reach master_name} {
    global block db
    set dbu [$block getDbUnitsPerMicron]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock_repeaters: no $master_name"
    }
    set branches {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk_core [$net getName]]} continue
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $drivers] != 1} {
            error "clock_repeaters: [$net getName] has [llength $drivers] drivers"
        }
        lassign [[lindex $drivers 0] getAvgXY] found x0 y0
        if {!$found} {
            error "clock_repeaters: no position for the driver of [$net getName]"
        }
        foreach load $loads {
            lassign [$load getAvgXY] found x1 y1
            if {!$found} {
                error "clock_repeaters: no position for a load of [$net getName]"
            }
            set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            if {$distance > $reach} {
                lappend branches [list $net $load $x0 $y0 $x1 $y1 $distance]
            }
        }
    }
    set count 0
    foreach branch $branches {
        lassign $branch net load x0 y0 x1 y1 distance
        set name clock_repeater_$count
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_output]
        $output setSigType CLOCK
        $load disconnect
        $load connect $output
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        puts [format "clock_repeaters: %s on %s, %.1f um to %s" $name [$net getName] $distance [[$load getInst] getName]]
        incr count
    }
    return $count
}
puts "cts: [add_clock_repeaters $clock_repeater_reach $clock_root_buffer] repeaters on long clk_core tree branches"

# Delay the early leaves of the port tree
# The tree builder balances the port tree coarsely. In run r25 one leaf buffer of the port tree hung straight off the
# tree's third level, where its neighbours hang off a long-wire buffer one level lower; its two registers were
# clocked 75 ps before the mean of the 847 port registers at SS on the routed database, and sign-off's port skew was
# 64.3 ps against 55.6 ps. Here the port registers' clock arrivals are estimated at SS from the placement, with clock
# wires on M5, and each leaf buffer whose registers arrive on average more than port_pad_threshold ps before the mean
# of all port registers gets one more buffer in front of it, in rounds, until none is that early or port_pad_rounds
# rounds have run. A register is counted under the last buffer ahead of it, through its clock gate if it has one.
proc pad_port_tree {threshold rounds master_name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "port_pad: no $master_name"
    }
    set added 0
    set register_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set register_pins [get_full_name $pin] 1
        }
    }
    for {set round 1} {1} {incr round} {
        estimate_parasitics -placement
        set by_leaf {}
        set sum 0.0
        set count 0
        foreach pin [get_fanout -from [get_pins port_clock_root/Y] -flat] {
            if {![dict exists $register_pins [get_full_name $pin]]} continue
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            if {$iterm eq "NULL" || $iterm eq ""} {
                error "port_pad: no database pin for [get_full_name $pin]"
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "port_pad: no clock arrival at [get_full_name $pin]"
            }
            # The last buffer ahead of the register, through its clock gate
            set leaf ""
            set net [$iterm getNet]
            for {set step 0} {$step < 3 && $leaf eq ""} {incr step} {
                set driver ""
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [$candidate getInst]
                    }
                }
                if {$driver eq ""} {
                    error "port_pad: no driver on [$net getName]"
                }
                set driver_master [[$driver getMaster] getName]
                if {[string match BUF* $driver_master]} {
                    set leaf $driver
                } elseif {[string match ICG* $driver_master]} {
                    set net [[$driver findITerm CLK] getNet]
                } else {
                    error "port_pad: [$driver getName] ($driver_master) in the port tree"
                }
            }
            if {$leaf eq ""} {
                error "port_pad: no leaf buffer ahead of [get_full_name $pin]"
            }
            dict lappend by_leaf [$leaf getName] $arrival
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {$count == 0} {
            error "port_pad: no port registers under port_clock_root"
        }
        set mean [expr {$sum / $count}]
        set early {}
        dict for {leaf arrivals} $by_leaf {
            set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$leaf_mean < $mean - $threshold} {
                lappend early [list $leaf $leaf_mean [llength $arrivals]]
            }
        }
        puts [format "port_pad: round %d, %d port registers under %d leaf buffers, mean arrival %.1f ps, %d leaves more than %.1f ps early" \
            $round $count [dict size $by_leaf] $mean [llength $early] $threshold]
        if {[llength $early] == 0} {
            return $added
        }
        if {$round > $rounds} {
            puts "port_pad: [llength $early] leaves still early after $rounds rounds"
            return $added
        }
        foreach item $early {
            lassign $item leaf_name leaf_mean registers
            set leaf [$block findInst $leaf_name]
            set input [$leaf findITerm A]
            set upstream [$input getNet]
            set name port_clock_pad_$added
            set pad [odb::dbInst_create $block $master $name]
            $pad setLocation {*}[$leaf getLocation]
            $pad setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_output]
            $output setSigType CLOCK
            $input disconnect
            $input connect $output
            [$pad findITerm A] connect $upstream
            [$pad findITerm Y] connect $output
            puts [format "port_pad: %s ahead of %s, %d registers at %.1f ps" $name $leaf_name $registers $leaf_mean]
            incr added
        }
    }
}
set ::clock_tree_built 1
read_mode func
free_scan_enable
puts "cts: [pad_port_tree $port_pad_threshold $port_pad_rounds [lindex $clock_buffers 0]] buffers ahead of early port tree leaves"


# Give the long clock nets double width
# Every net that drives clock buffers spans tens of microns, and its wire resistance, not its driver, set most of the insertion delay. Leaf nets keep the default rule.
create_ndr -name clock_double -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
set double_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            assign_ndr -ndr clock_double -net [$net getName]
            incr double_nets
            break
        }
    }
}
puts "cts: $double_nets clock nets at double width"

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
