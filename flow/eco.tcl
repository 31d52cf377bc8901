# Engineering change on the routed database
# Slew, setup and hold are repaired on the extracted wires (flow/eco_extract.tcl); only new and resized cells move,
# the decaps and fillers go back where they stood except where a changed cell now sits, and the detailed router
# routes every net again from a whole global route (flow/eco_route.tcl).
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage detail_route
source $::env(PROJECT)/flow/eco_config.tcl
set_routing_layers -signal M2-$top_signal_layer -clock $eco_clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Read the routed wires' parasitics at SS and FF
set ::clock_tree_built 1
read_mode func
free_scan_enable
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco/${top}_routed.spef
}
puts "eco: before"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Record every cell, and every decap and filler with its place
proc is_filler {master_name} {
    return [expr {[string match DECAP* $master_name] || [string match FILLER* $master_name]}]
}
set before {}
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_filler $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set before [$inst getName] [list {*}[$inst getLocation] $master]
    }
}
puts "eco: [dict size $before] cells, [llength $fillers] decaps and fillers recorded"

remove_fillers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
global_route -start_incremental

# Repeaters on the long scan-out port nets
# The stitch stage puts each scan-out port buffer beside the chain's last register, which can stand across the die
# from its port on the south edge (up to 431 um in run r14). The buffer then drives the whole wire, and in run r14
# scan_out[14] missed setup at SS by 89 ps; repair_timing does not buffer a net that drives a port. A repeater goes
# every repeater_step um on the straight line from the buffer to the port, and legalization moves it to a free site.
set repeater_step 50.0
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} continue
    set net [$port getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [$net getITermCount] != 1} {
        error "eco: [$port getName] should be driven by its port buffer alone"
    }
    set driver_box [[lindex $drivers 0] getBBox]
    set x0 [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
    set y0 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
    set port_box [$port getBBox]
    set x1 [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
    set y1 [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set count [expr {int(ceil($length / $repeater_step)) - 1}]
    if {$count < 1} continue
    # The port keeps its own net, since the written netlist joins a net named after a port to that port: the buffer's
    # output moves to a new net, and the last repeater drives the port's net.
    set base [string map {[ _ ] {}} [$port getName]]
    set driver [lindex $drivers 0]
    set upstream [odb::dbNet_create $block ${base}_buffer_net]
    $driver disconnect
    $driver connect $upstream
    for {set k 1} {$k <= $count} {incr k} {
        set fraction [expr {double($k) / ($count + 1)}]
        set name ${base}_repeater$k
        set inst [odb::dbInst_create $block $repeater_master $name]
        $inst setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
        $inst setPlacementStatus PLACED
        set downstream [expr {$k == $count ? $net : [odb::dbNet_create $block ${name}_net]}]
        [$inst findITerm A] connect $upstream
        [$inst findITerm Y] connect $downstream
        set upstream $downstream
        incr repeaters
    }
    puts "eco: [$port getName], [format %.1f $length] um from its buffer, $count repeaters"
}
puts "eco: $repeaters repeaters on scan-out port nets"

# Port tree edits, from an estimate of this route (flow/eco_extract.tcl)
# A pad taken off hands its load to its input net; an added pad stands at its leaf buffer and drives it alone.
set listing [open $build/eco/port_tree_edits.txt]
set pads_off 0
set pads_on 0
set pad_master [$db findMaster [lindex $clock_buffers 0]]
foreach line [split [string trim [read $listing]] "\n"] {
    lassign $line action name steps
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: port tree edit on $name, which is not in the database"
    }
    if {$action eq "remove"} {
        set upstream [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "eco: pad $name drives [llength $loads] pins"
        }
        odb::dbInst_destroy $inst
        foreach load $loads {
            $load disconnect
            $load connect $upstream
        }
        odb::dbNet_destroy $output
        incr pads_off
    } elseif {$action eq "add"} {
        for {set k 0} {$k < $steps} {incr k} {
            set input [$inst findITerm A]
            set upstream [$input getNet]
            set pad_name port_clock_eco_pad_$pads_on
            set pad [odb::dbInst_create $block $pad_master $pad_name]
            $pad setLocation {*}[$inst getLocation]
            $pad setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${pad_name}_output]
            $output setSigType CLOCK
            $input disconnect
            $input connect $output
            [$pad findITerm A] connect $upstream
            [$pad findITerm Y] connect $output
            incr pads_on
        }
    } else {
        error "eco: unknown port tree edit '$line'"
    }
}
close $listing
puts "eco: port tree, $pads_off pads taken off, $pads_on added"

# Repair slew, then setup at SS and hold at FF, on the extracted wires
# The margins cover the change of every net's wires in the new route. Slew moves most: in run r25, of the 2,359 nets
# with more than 12 pins and over 100 ps of slew at SS, 32 came out of the ECO's route over 1.2 times their slew on
# the first route, and one scan enable net of 48 loads 1.77 times (210.5 to 372.7 ps, against a limit of 320 ps),
# after a repair to 25% under the limit. A repair to 45% under it leaves room for that factor; on run r25's first
# route it buffered 1,140 nets (1,999 buffers, 326 cells resized, 1.1% more cell area).
repair_design -slew_margin 45 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 8

# Legalize only the new and resized cells
# Every other cell is locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that are new, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] $master]} continue
    lappend changed $inst
}
puts "eco: [llength $changed] cells new, resized or moved"

# Put each decap and filler back unless a changed cell overlaps it
proc threshold_of {master_name} {
    if {![regexp {_(R|L|SL)$} $master_name -> vt]} {
        error "eco: no threshold voltage in $master_name"
    }
    return $vt
}
set rows {}
foreach inst $changed {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set freed {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set master_object [$db findMaster $master]
    set x_max [expr {$x + [$master_object getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend freed [list $y $x $x_max [threshold_of $master] $orient]
        continue
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored decaps and fillers restored in place, [llength $freed] dropped under changed cells"

# Fill what the dropped decaps and the moved, resized or removed cells left free
# The detailed placer's filler placement does not see the restored cells, so the gaps are filled here, each site
# with a one-site filler of the threshold voltage that stood there before. These fillers hold no metal.
dict for {name record} $before {
    lassign $record x y master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [[$inst getMaster] getName]] eq $record} continue
    set orient R0
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            set orient [$row getOrient]
            break
        }
    }
    lappend freed [list $y $x [expr {$x + [[$db findMaster $master] getWidth]}] [threshold_of $master] $orient]
}
set occupied {}
set freed_rows {}
foreach span $freed {
    dict set freed_rows [lindex $span 0] 1
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $freed_rows [$box yMin]]} {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set site_width [[$db findMaster FILLERxp5_ASAP7_75t_R] getWidth]
set gap_fillers 0
foreach span $freed {
    lassign $span y x0 x1 vt orient
    set cuts {}
    if {[dict exists $occupied $y]} {
        foreach box [dict get $occupied $y] {
            if {[lindex $box 0] < $x1 && [lindex $box 1] > $x0} {
                lappend cuts $box
            }
        }
    }
    set cuts [lsort -integer -index 0 $cuts]
    set x $x0
    lappend cuts [list $x1 $x1]
    foreach box $cuts {
        while {$x + $site_width <= [lindex $box 0]} {
            set inst [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_$vt] eco_filler_$gap_fillers]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr gap_fillers
            set x [expr {$x + $site_width}]
        }
        set x [expr {max($x, [lindex $box 1])}]
    }
}
puts "eco: $gap_fillers one-site fillers in the freed sites"
global_connect
check_placement -verbose

# Take the wires off every net of a changed cell and of its row neighbours
# A new cell can block the pin access of the cells beside it. Every other net keeps its wires, so its parasitics
# stay those that the repair read.
global_route -end_incremental
set touched {}
proc touch_net {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}
set neighbour_reach 500
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
    }
}
set changed_boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    dict lappend changed_boxes [$box yMin] [list [expr {[$box xMin] - $neighbour_reach}] [expr {[$box xMax] + $neighbour_reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[is_filler [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $changed_boxes [$box yMin]]} continue
    foreach span [dict get $changed_boxes [$box yMin]] {
        if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
            foreach iterm [$inst getITerms] {
                touch_net [$iterm getNet]
            }
            incr neighbours
            break
        }
    }
}
set listing [open $build/eco/rerouted_nets.txt w]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing $name
}
close $listing
puts "eco: [dict size $touched] nets to route again ($neighbours cells beside changed cells included)"
save_stage eco_place
