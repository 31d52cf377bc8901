# Floorplan and scan checks
source $::env(PROJECT)/flow/config.tcl
set build $::env(BUILD)
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    puts "check: reading settings $::env(CHECK_SETTINGS)"
    source $::env(CHECK_SETTINGS)
}

# Targets from the specification
set target_utilization 0.54
set target_aspect 1.5
set target_top_layer M7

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
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc micron {value} {
    return [expr {$value / double($::dbu)}]
}
proc property {name} {
    set found [odb::dbDoubleProperty_find $::block floorplan_$name]
    if {$found eq "NULL"} {
        error "check: the database has no floorplan_$name record"
    }
    return [$found getValue]
}

# Hold the settings to the targets
verdict settings [expr {abs($utilization - $target_utilization) < 1e-6 && abs($aspect - $target_aspect) < 1e-6 && $top_signal_layer eq $target_top_layer}] \
    "utilization $utilization, aspect $aspect, top signal layer $top_signal_layer"

# Check the outline and the utilization at the floorplan
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set ratio [expr {$die_height / $die_width}]
verdict outline [expr {abs($ratio - $target_aspect) < 0.001}] [format "die %.3f x %.3f um, height over width %.4f" $die_width $die_height $ratio]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
}
set floorplan_utilization [expr {([property cell_area] + $macro_area) / $core_area}]
verdict utilization [expr {abs($floorplan_utilization - $target_utilization) <= 0.005}] \
    [format "%.2f%% of a %.1f um2 core (%.1f um2 cells at synthesis, %.1f um2 macros)" [expr {100 * $floorplan_utilization}] $core_area [property cell_area] $macro_area]

# Find the macros
set banks {}
set descriptors {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set kind ""
    if {$master_name eq $bank_macro && [regexp -nocase $bank_pattern [$inst getName] -> index kind]} {
        dict set banks "$index [string tolower $kind]" $inst
    } elseif {$master_name eq $descriptor_macro && [regexp -nocase $descriptor_pattern [$inst getName] -> index]} {
        dict set descriptors $index $inst
    }
}
verdict macro_names [expr {[dict size $banks] == 8 && [dict size $descriptors] == 4}] "[dict size $banks] bank macros, [dict size $descriptors] descriptor macros found by name"

# Check orientations and the arrangement
# North row: data MY and tag R0, south row: data R180 and tag MX. The pins of a data macro then face east and a tag's face west, and every read-data end faces the central channel.
set wrong {}
dict for {key inst} $banks {
    lassign $key bank kind
    set north [expr {$bank < 2}]
    set expected [dict get {1 {data MY tag R0} 0 {data R180 tag MX}} $north $kind]
    if {[$inst getOrient] ne $expected} {
        lappend wrong "bank $bank $kind is [$inst getOrient], not $expected"
    }
}
foreach bank {0 1 2 3} {
    if {![dict exists $banks "$bank data"] || ![dict exists $banks "$bank tag"]} continue
    set data [[dict get $banks "$bank data"] getBBox]
    set tag [[dict get $banks "$bank tag"] getBBox]
    set channel [micron [expr {[$tag xMin] - [$data xMax]}]]
    if {$channel < 10.0 || $channel > 20.0} {
        lappend wrong [format "bank %d channel is %.2f um" $bank $channel]
    }
}
set channel_y0 [property channel_y0]
set channel_y1 [property channel_y1]
dict for {key inst} $banks {
    set bank [lindex $key 0]
    set box [$inst getBBox]
    if {$bank < 2 && [micron [$box yMin]] < $channel_y1 - 0.01} {
        lappend wrong "bank $bank reaches into the central channel"
    }
    if {$bank >= 2 && [micron [$box yMax]] > $channel_y0 + 0.01} {
        lappend wrong "bank $bank reaches into the central channel"
    }
}
set previous ""
foreach port {0 1 2 3} {
    if {![dict exists $descriptors $port]} continue
    set inst [dict get $descriptors $port]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend wrong "descriptor $port is [$inst getOrient], its pins face away from the port logic"
    }
    if {$previous ne "" && [[$inst getBBox] yMax] > [$previous yMin]} {
        lappend wrong "descriptor $port is not south of descriptor [expr {$port - 1}]"
    }
    set previous [$inst getBBox]
}
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "banks D MY / T R0 north, D R180 / T MX south, descriptors facing west"}]

# Check the keep-outs
# No row may run under a macro or its halo. Once cells are legalized, none may sit there or in a blockage either.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
    }
}
proc overlapping {box keepouts} {
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 owner
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return $owner
        }
    }
    return ""
}
set intruders {}
foreach row [$block getRows] {
    set owner [overlapping [$row getBBox] $keepouts]
    if {$owner ne ""} {
        lappend intruders "row [$row getName] under the halo of $owner"
    }
}
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
if {$legal} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "a placement blockage"]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set owner [overlapping [$inst getBBox] $keepouts]
        if {$owner ne ""} {
            lappend intruders "[$inst getName] in the keep-out of $owner"
        }
    }
}
set blockages [llength [$block getBlockages]]
set scope [expr {$legal ? "no row or cell" : "no row (cells not legalized yet)"}]
verdict keepouts [expr {![llength $intruders] && $blockages >= 2}] [expr {[llength $intruders] ? "[llength $intruders] found, first: [lindex $intruders 0]" : "$scope within [format %g $macro_halo] um of a macro, $blockages blockages between the banks"}]

# Check pin sides, order and layers
proc expected_edge {name} {
    switch -glob $name {
        dma* - clk_core - rst_core_n { return west }
        host_* { return east }
        ahb_* - hclk - hresetn { return north }
        test_mode - scan_* { return south }
    }
    return none
}
proc rank {name} {
    if {[regexp {^dma([0-3])_(req|rsp|ret)_} $name -> port group]} {
        return [expr {$port * 3 + [lsearch {req rsp ret} $group]}]
    }
    if {$name in {clk_core rst_core_n}} {
        return 5.5
    }
    foreach {pattern value} {host_miss_* 0 host_fill_* 1 host_inv_* 2 host_cmp_* 3} {
        if {[string match $pattern $name]} {
            return $value
        }
    }
    return 0
}
set misplaced {}
set pins [dict create west {} east {} north {} south {}]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set found ""
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$box xMin] <= [$die xMin]} {
                set found west
                set along [$box yMin]
            } elseif {[$box xMax] >= [$die xMax]} {
                set found east
                set along [$box yMin]
            } elseif {[$box yMax] >= [$die yMax]} {
                set found north
                set along [$box xMin]
            } elseif {[$box yMin] <= [$die yMin]} {
                set found south
                set along [$box xMin]
            }
            set layer_name [$layer getName]
        }
    }
    set expected [expected_edge $name]
    if {$found eq ""} {
        lappend misplaced "$name is not on the die edge"
        continue
    }
    if {$found ne $expected} {
        lappend misplaced "$name on the $found edge, not $expected"
    }
    set layers [set ${found}_pin_layers]
    if {$layer_name ni $layers || [[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
        lappend misplaced "$name on $layer_name"
    }
    dict lappend pins $found [list $along $name]
}
set disorder {}
foreach edge {west east} {
    set previous -1
    foreach pin [lsort -integer -decreasing -index 0 [dict get $pins $edge]] {
        set name [lindex $pin 1]
        set value [rank $name]
        if {$value < $previous} {
            lappend disorder "$name out of order on the $edge edge"
        }
        set previous $value
    }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name {clk_core rst_core_n} {
    foreach pin [dict get $pins west] {
        if {[lindex $pin 1] eq $name && abs([lindex $pin 0] - $middle) > 10 * $dbu} {
            lappend disorder "$name is [format %.1f [micron [expr {[lindex $pin 0] - $middle}]]] um from the middle of the west edge"
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] pins, first: [lindex $misplaced 0]" : "every signal pin on its edge and layers"}]
verdict pin_order [expr {![llength $disorder]}] [expr {[llength $disorder] ? "[llength $disorder] pins, first: [lindex $disorder 0]" : "west in port, request, response, retire order, clock and reset at the middle, east in miss, fill, invalidation, completion order"}]

# Check the scan flops
set file [open $build/synth/synchronizers.txt]
set synchronizers [split [string trim [read $file]] "\n"]
close $file
set scan_flops 0
set plain {}
set open_enable 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        incr scan_flops
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr open_enable
            }
        }
    } elseif {[string match DFFHQN* $master_name]} {
        set name [string map {\\ ""} [$inst getName]]
        set inside 0
        foreach path $synchronizers {
            if {[string first "$path." $name] == 0} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend plain $name
        }
    }
}
verdict scan_flops [expr {$scan_flops > 0 && ![llength $plain] && !$open_enable}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops outside the synchronizers, first: [lindex $plain 0]" : "$scan_flops SDFH flops, $open_enable open scan pins, chains not stitched yet"}]

# Check the routing layers
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                if {[$net getSigType] ni {POWER GROUND}} {
                    lappend high "[$net getName] has special wiring"
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set layer [$shape cget -layer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}
set max_level [$block getMaxRoutingLayer]
if {$max_level > $top_level} {
    lappend high "the design's routing layers reach [[$tech findRoutingLayer $max_level] getName]"
}
verdict routing_layers [expr {![llength $high]}] [expr {[llength $high] ? "[llength $high] nets, first: [lindex $high 0]" : "signals on M1 to $target_top_layer, M8 and M9 only on VDD and VSS"}]

if {$failures} {
    puts "check: FAIL, $failures checks failed"
    exit 1
}
puts "check: PASS"
