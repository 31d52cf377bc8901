# Hold repair on the routed database with delay buffers at the missing endpoints
# The ECO stage repairs hold on the first route's wires, in the functional mode, and then routes every net again;
# that route moves the clock arrivals, and the shift mode's port budgets differ. In run r27 the finished route read
# hold at FF -12.8 ps in the functional mode and -24.5 ps in the shift mode, and -15.5 ps at SS in the shift mode,
# all on inputs from DMA ports into port registers whose leaf had a pad added by the ECO.
# Here each endpoint under hold_margin_ps, in either mode at SS or FF as sign-off reads them, gets a chain of
# buffers in front of its pin. Each buffer takes the place of a decap or filler near the endpoint's register, the
# rest of that span gets one-site fillers of the same flavour. The endpoint's net, the new nets and the nets of the
# cells beside each new buffer are routed again, once more with the nets at any violation left, and every other wire
# is kept. No other cell moves.
# Steps, each in a session of its own:
#   ECO_HOLD_STEP=extract                      extraction, which rewrites the wires in memory;
#   ECO_HOLD_STEP=find, CORNERS=ss|ff, MODE=   the endpoints under the margin, one corner and one mode a session,
#                                              with the parasitics read before the mode, as flow/eco_report.tcl does,
#                                              FF before SS, whose sessions also read the setup slack of them all;
#   ECO_HOLD_STEP=repair                       the chains and the route.
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
source $::env(PROJECT)/flow/eco_config.tcl
source $::env(PROJECT)/flow/eco_drc_checks.tcl
open_stage eco_drc
set spef $build/eco_hold/$top.spef
set step $::env(ECO_HOLD_STEP)
set hold_margin_ps 5.0
# The chain's buffer, and its delay with a buffer of its kind as load, taken low for the count
set buffer_name BUFx2_ASAP7_75t_R
set buffer_delay_ps {ff 9.0 ss 15.0}
# Setup at SS that a chain must leave on its endpoint, with the buffer's delay taken high
set setup_floor_ps 15.0
set buffer_delay_high_ss_ps 25.0
set chain_limit 6

if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $build/eco_hold
    write_spef $spef
    puts "eco_hold: wrote $spef"
    exit
}

if {$step eq "find"} {
    set corner $::env(CORNERS)
    set mode $::env(MODE)
    if {$corner ni {ss ff} || $mode ni {func shift}} {
        error "eco_hold: find needs CORNERS=ss or ff and MODE=func or shift"
    }
    if {$corner eq "ss"} {
        read_spef $spef
    } else {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_mode $mode
    set_propagated_clock [all_clocks]
    puts "eco_hold: $corner $mode hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    set listing [open $build/eco_hold/misses_${corner}_$mode.txt w]
    # The paths go stale once another slack is asked for, so their endpoints and slacks are read first
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin_ps] {
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach item $found {
        puts $listing $item
    }
    close $listing
    # At SS, the setup slack of every endpoint found here or at FF (whose sessions run first), for the chains' room
    if {$corner eq "ss"} {
        set pins {}
        foreach item $found {
            dict set pins [lindex $item 0] 1
        }
        foreach other {func shift} {
            set listing [open $build/eco_hold/misses_ff_$other.txt]
            foreach line [split [string trim [read $listing]] "\n"] {
                dict set pins [lindex $line 0] 1
            }
            close $listing
        }
        set listing [open $build/eco_hold/setup_ss_$mode.txt w]
        foreach pin_name [dict keys $pins] {
            set setup [get_property [get_pins $pin_name] slack_max]
            if {![string is double -strict $setup]} {
                error "eco_hold: no setup slack at $pin_name"
            }
            puts $listing [list $pin_name $setup]
        }
        close $listing
    }
    set count [llength $found]
    puts "eco_hold: $corner $mode, $count endpoints under $hold_margin_ps ps"
    exit
}

if {$step ne "repair"} {
    error "eco_hold: ECO_HOLD_STEP is extract, find or repair"
}

set_routing_layers -signal M2-$top_signal_layer -clock $eco_clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $buffer_name]
set buffer_width [$buffer_master getWidth]

# Merge the four readings: the worst hold slack at each corner, and the worst setup slack at SS
set hold {}
set setup {}
foreach corner {ss ff} {
    foreach mode {func shift} {
        set listing [open $build/eco_hold/misses_${corner}_$mode.txt]
        foreach line [split [string trim [read $listing]] "\n"] {
            lassign $line pin slack
            if {![dict exists $hold $pin $corner] || [dict get $hold $pin $corner] > $slack} {
                dict set hold $pin $corner $slack
            }
        }
        close $listing
    }
}
foreach mode {func shift} {
    set listing [open $build/eco_hold/setup_ss_$mode.txt]
    foreach line [split [string trim [read $listing]] "\n"] {
        lassign $line pin setup_slack
        if {![dict exists $setup $pin] || [dict get $setup $pin] > $setup_slack} {
            dict set setup $pin $setup_slack
        }
    }
    close $listing
}
dict for {pin slacks} $hold {
    if {![dict exists $setup $pin]} {
        error "eco_hold: no setup slack at SS for $pin"
    }
}
puts "eco_hold: [dict size $hold] endpoints under $hold_margin_ps ps in some corner and mode"
if {![dict size $hold]} {
    puts "eco_hold: no endpoint to repair, the database passes on unchanged"
    save_stage eco_hold
    exit
}

# Decaps and fillers wide enough for a buffer, by row
set spans {}
set span_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DECAP* $master] && ![string match FILLER* $master]} continue
    set box [$inst getBBox]
    if {[$box getDX] < $buffer_width} continue
    dict lappend spans [$box yMin] [list $inst [$box xMin] [$box getDX]]
    incr span_count
}
puts "eco_hold: $span_count decaps and fillers wide enough for a buffer"

# Take the nearest free span to a point (Manhattan distance to the span's lower left corner)
# Rows are searched outward from the point's row, and the search stops once a row lies farther than the best span.
proc take_span {x y} {
    global spans
    set rows [lsort -integer -index 1 [lmap row [dict keys $spans] {list $row [expr {abs($row - $y)}]}]]
    set best ""
    set best_distance 0
    foreach row_item $rows {
        lassign $row_item row dy
        if {$best ne "" && $dy >= $best_distance} break
        set k 0
        foreach span [dict get $spans $row] {
            set distance [expr {abs([lindex $span 1] - $x) + $dy}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $row $k]
                set best_distance $distance
            }
            incr k
        }
    }
    if {$best eq ""} {
        error "eco_hold: no decap or filler left for a buffer"
    }
    lassign $best row k
    set row_spans [dict get $spans $row]
    lassign [lindex $row_spans $k] inst sx width
    dict set spans $row [lreplace $row_spans $k $k]
    return [list $inst $sx $row $width]
}

# Put a buffer in place of a decap or filler, and fill the rest of its span with one-site fillers
set filler_count 0
proc place_buffer {name x y} {
    global block db buffer_master buffer_width filler_count
    lassign [take_span $x $y] old sx sy width
    set orient [$old getOrient]
    set old_master [[$old getMaster] getName]
    if {![regexp {_(R|L|SL)$} $old_master -> vt]} {
        error "eco_hold: no threshold voltage in $old_master"
    }
    odb::dbInst_destroy $old
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus PLACED
    set site [[$db findMaster FILLERxp5_ASAP7_75t_$vt] getWidth]
    for {set fx [expr {$sx + $buffer_width}]} {$fx + $site <= $sx + $width} {incr fx $site} {
        set filler [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_$vt] eco_hold_filler_$filler_count]
        $filler setOrient $orient
        $filler setLocation $fx $sy
        $filler setPlacementStatus PLACED
        incr filler_count
    }
    return $inst
}

# Signal nets with two or more pins and no wire, counted before any change
# The new chains' nets have no wires until the route, so the count after the route must equal this one.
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
set unrouted_before [llength [unrouted_nets $block]]

# A chain of buffers in front of each missing endpoint
# The count covers the worse of the two corners with the buffer's low delay, and is held so that the chain's high
# delay at SS leaves setup_floor_ps of setup; an endpoint held short is reported and left for sign-off to judge.
set nets {}
set buffers 0
set short 0
dict for {pin_name slacks} $hold {
    set count 1
    dict for {corner slack} $slacks {
        set needed [expr {int(ceil(($hold_margin_ps - $slack) / [dict get $buffer_delay_ps $corner]))}]
        set count [expr {max($count, $needed)}]
    }
    set wanted $count
    set room [expr {int(floor(([dict get $setup $pin_name] - $setup_floor_ps) / $buffer_delay_high_ss_ps))}]
    set count [expr {min($count, $room, $chain_limit)}]
    if {$count < $wanted} {
        puts "eco_hold: $pin_name held to $count of $wanted buffers by setup at SS ([dict get $setup $pin_name] ps) or the chain limit"
        incr short
    }
    if {$count < 1} continue
    set slash [string last / $pin_name]
    # Timing names carry no escapes; the database's names escape the brackets of flattened instances
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "eco_hold: no cell $inst_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco_hold: no pin $pin_name"
    }
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    dict set nets [$net getName] $net
    set upstream $net
    for {set k 0} {$k < $count} {incr k} {
        set buffer [place_buffer eco_hold_buffer_$buffers $x $y]
        set downstream [odb::dbNet_create $block eco_hold_net_$buffers]
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $downstream
        dict set nets [$downstream getName] $downstream
        set upstream $downstream
        incr buffers
    }
    $iterm disconnect
    $iterm connect $upstream
    puts [format "eco_hold: %s at %s ps, %d buffers" $pin_name $slacks $count]
}
global_connect
check_placement -verbose
puts "eco_hold: $buffers buffers, $filler_count one-site fillers, $short endpoints held short"

# Route the endpoints' nets and the new nets again, with every other wire kept

# The nets of the cells beside each new buffer in its row are routed again too
# A buffer in a filler's place can block the pin access of the cells beside it, and a net that keeps its wires
# has no guide, so the router cannot move it: in run r27 a route of only the changed nets stopped at 18 to 43
# violations. flow/eco.tcl routes the same neighbours again for the same reason.
set neighbour_reach 500
set buffer_rows {}
foreach inst [$block getInsts] {
    if {![string match eco_hold_buffer_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend buffer_rows [$box yMin] [list [expr {[$box xMin] - $neighbour_reach}] [expr {[$box xMax] + $neighbour_reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DECAP* $master_name] || [string match FILLER* $master_name] || [[$inst getMaster] isBlock]} continue
    if {[string match eco_hold_buffer_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $buffer_rows [$box yMin]]} continue
    foreach span [dict get $buffer_rows [$box yMin]] {
        if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
            incr neighbours
            break
        }
    }
}
puts "eco_hold: $neighbours cells beside the new buffers, [dict size $nets] nets to route"

# Global route for guides, then a detailed route of the nets without wires
# Every net that keeps its wires loses its guide, and the router keeps it as it is.
proc route_changed {nets attempt} {
    global block build route_adjustments route_end_iteration router_threads
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
        $net clearGuides
    }
    set_thread_count $router_threads
    set report $build/eco_hold/drc_$attempt.rpt
    file delete $report
    route_detailed $report $route_end_iteration 1
    return [router_violations $report]
}
source $::env(PROJECT)/flow/router.tcl
set violations [route_changed $nets 1]
puts "eco_hold: [dict size $nets] nets routed again, router violations $violations"

# Once more, with the nets at the router's remaining violations taken off too
if {$violations} {
    set listing [open $build/eco_hold/drc_1.rpt]
    set text [read $listing]
    close $listing
    set again 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {![dict exists $nets $name]} {
            incr again
        }
        dict set nets $name $net
    }
    puts "eco_hold: $again more nets at the violations"
    set violations [route_changed $nets 2]
    puts "eco_hold: [dict size $nets] nets routed again, router violations $violations"
}
set unrouted_after [unrouted_nets $block]
if {[llength $unrouted_after] != $unrouted_before} {
    error "eco_hold: [llength $unrouted_after] signal nets without wires after the route, $unrouted_before before the chains"
}
if {$violations} {
    error "eco_hold: the router left $violations violations"
}
save_stage eco_hold
