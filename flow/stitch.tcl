# Scan chain stitching
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage cts
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# Find the leaf of the clock tree that clocks a flop
# A flop behind a small clock gate without a buffer of its own belongs to the leaf that clocks the gate.
proc leaf_of {inst} {
    set driver [clock_driver $inst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
        set parent [clock_driver $driver]
        if {$parent ne "NULL"} {
            return [$parent getName]
        }
    }
    return [$driver getName]
}
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}
proc clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Sort the scan flops by clock
# Synchronizer flops were never swapped to SDFH, so no chain can reach one.
set domain_of {}
foreach clock {clk_core hclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set domain_of [string map {\\ ""} [get_full_name $cell]] $clock
    }
}
set flops {clk_core {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $domain_of $name]} {
        error "stitch: scan flop $name has no clock"
    }
    set clock [dict get $domain_of $name]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y [leaf_of $inst] [clock_arrival $inst]]
}
puts "stitch: [llength [dict get $flops clk_core]] clk_core and [llength [dict get $flops hclk]] hclk scan flops"

# Order flops by leaf, with the leaves in a serpentine over lanes of the given height
# Within a leaf the latest clocked flop comes first, so that a shift path never runs from an earlier clock to a later one inside a leaf.
proc leaf_serpentine {members lane} {
    set leaves {}
    foreach member $members {
        dict lappend leaves [lindex $member 3] $member
    }
    set centres {}
    dict for {leaf group} $leaves {
        set sx 0.0
        set sy 0.0
        foreach member $group {
            set sx [expr {$sx + [lindex $member 1]}]
            set sy [expr {$sy + [lindex $member 2]}]
        }
        set n [llength $group]
        lappend centres [list $leaf [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set lanes {}
    foreach centre $centres {
        dict lappend lanes [expr {int([lindex $centre 2] / $lane)}] $centre
    }
    set order {}
    set forward 1
    foreach index [lsort -integer [dict keys $lanes]] {
        set sorted [lsort -real -index 1 [dict get $lanes $index]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        foreach centre $sorted {
            lappend order {*}[lsort -real -decreasing -index 4 [dict get $leaves [lindex $centre 0]]]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

# Move a scan output port from its tie to the last flop's output net
proc connect_chain {order in_port out_port} {
    set block [ord::get_db_block]
    set in_net [[$block findBTerm $in_port] getNet]
    if {$in_net eq "NULL"} {
        error "stitch: $in_port has no net"
    }
    set previous $in_net
    foreach member $order {
        set inst [lindex $member 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_term [$block findBTerm $out_port]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    # Remove the tie only where the port was its sole load
    set ties {}
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {!$loads && ![llength [$old_net getBTerms]]} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}

# Tell whether a flop hangs on the port registers' tree
proc on_port_tree {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        if {[$cell getName] eq "port_clock_root"} {
            return 1
        }
        set pin [$cell findITerm A]
        if {$pin eq "NULL"} {
            set pin [$cell findITerm CLK]
        }
        if {$pin eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Put flops of the port tree at both ends of a chain
# The flops next to scan_in and scan_out are port registers for the port skew limit, so they are taken from the port tree, the nearest ones to each end.
proc port_ends {order} {
    set ports {}
    for {set index 0} {$index < [llength $order]} {incr index} {
        if {[on_port_tree [lindex [lindex $order $index] 0]]} {
            lappend ports $index
        }
    }
    if {[llength $ports] < 2} {
        puts "stitch: a chain holds [llength $ports] flops of the port tree, its ends stay on the register tree"
        return $order
    }
    set first [lindex $ports 0]
    set last [lindex $ports end]
    set head [lindex $order $first]
    set tail [lindex $order $last]
    set order [lreplace $order $last $last]
    set order [lreplace $order $first $first]
    return [list $head {*}$order $tail]
}

# Cut the core flops into sixteen chains of equal length, from south to north
set core_chains 16
set lane [expr {12 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set core [leaf_serpentine [dict get $flops clk_core] $lane]
set count [llength $core]
set orders {}
set chain_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend orders [lrange $core $first $last]
}

# Lend port tree flops to a chain that has none
# They come from the middle of a neighbouring chain, the one to the north first.
proc port_members {order} {
    set found {}
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        if {[on_port_tree [lindex [lindex $order $index] 0]]} {
            lappend found $index
        }
    }
    return $found
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set order [lindex $orders $chain]
    set needed [expr {2 - [llength [port_members [concat {{}} $order {{}}]]]}]
    foreach neighbour [list [expr {$chain + 1}] [expr {$chain - 1}]] {
        if {$needed <= 0 || $neighbour < 0 || $neighbour >= $core_chains} continue
        set donor [lindex $orders $neighbour]
        set spare [port_members $donor]
        while {$needed > 0 && [llength $spare] > 2} {
            set index [lindex $spare end]
            set spare [lrange $spare 0 end-1]
            set member [lindex $donor $index]
            set donor [lreplace $donor $index $index]
            if {$neighbour > $chain} {
                lappend order $member
            } else {
                set order [linsert $order 0 $member]
            }
            incr needed -1
        }
        lset orders $neighbour $donor
    }
    lset orders $chain $order
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
    set order [port_ends [lindex $orders $chain]]
    connect_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "stitch: chain $chain, clk_core, [llength $order] flops"
    lappend chain_lengths [llength $order]
}

# Chain the AHB flops
set order [leaf_serpentine [dict get $flops hclk] $lane]
connect_chain $order "scan_in\[16\]" "scan_out\[16\]"
puts "stitch: chain 16, hclk, [llength $order] flops"

# Buffer the scan ports
# The chains take over the port nets, so a port can reach a flop directly. Each such port gets a buffer of its own.
estimate_parasitics -placement
set port_buffers 0
foreach port [get_ports {scan_in* scan_out*}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0 + 1.0}]]
    if {[get_property $port direction] eq "input"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $loads]} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $loads \
            -location $location -buffer_name scan_port_buffer_$port_buffers
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        # Only the port's branch goes behind the buffer, which stands beside the last flop: the flop's functional
        # loads stay on its own net and the long wire to the port hangs on the buffer. With the whole net behind a
        # buffer at the port (runs r08 to r12), those loads ran to the die edge and back, and two such paths were
        # the worst setup paths at SS.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_port_buffer_$port_buffers]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block scan_port_net_$port_buffers]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    incr port_buffers
}
global_connect
puts "stitch: $port_buffers scan port buffers"

# Write the chain lengths for the shift check
file mkdir $build/stitch
set file [open $build/stitch/chains.txt w]
puts $file "core_chains $core_chains"
puts $file "core_flops $count"
puts $file "hclk_flops [llength [dict get $flops hclk]]"
for {set chain 0} {$chain < $core_chains} {incr chain} {
    puts $file "chain_length $chain [lindex $chain_lengths $chain]"
}
close $file

save_stage stitch
write_verilog $build/stitch/$top.v
