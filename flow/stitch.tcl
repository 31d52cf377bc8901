# Scan chain stitching
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage place
read_mode func

set block [ord::get_db_block]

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
    dict lappend flops $clock [list $inst $x $y]
}
puts "stitch: [llength [dict get $flops clk_core]] clk_core and [llength [dict get $flops hclk]] hclk scan flops"

# Order one chain as a serpentine over lanes of the given height
proc serpentine {members lane} {
    set lanes {}
    foreach member $members {
        dict lappend lanes [expr {int([lindex $member 2] / $lane)}] $member
    }
    set order {}
    set forward 1
    foreach index [lsort -integer [dict keys $lanes]] {
        set sorted [lsort -integer -index 1 [dict get $lanes $index]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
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

# Cut the core flops into sixteen chains of equal length, in bands from south to north
set core_chains 16
set core [lsort -integer -index 2 [dict get $flops clk_core]]
set count [llength $core]
set lane [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set order [serpentine [lrange $core $first $last] $lane]
    connect_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "stitch: chain $chain, clk_core, [llength $order] flops"
}

# Chain the AHB flops
set order [serpentine [dict get $flops hclk] $lane]
connect_chain $order "scan_in\[16\]" "scan_out\[16\]"
puts "stitch: chain 16, hclk, [llength $order] flops"

# Write the chain lengths for the shift check
file mkdir $build/stitch
set file [open $build/stitch/chains.txt w]
puts $file "core_chains $core_chains"
puts $file "core_flops $count"
puts $file "hclk_flops [llength [dict get $flops hclk]]"
close $file

save_stage stitch
write_verilog $build/stitch/$top.v
