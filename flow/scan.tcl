# Scan flop replacement
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage tap

set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer paths
set file [open $build/synth/synchronizers.txt]
set synchronizers [split [string trim [read $file]] "\n"]
close $file
if {![llength $synchronizers]} {
    error "scan: no synchronizer instances listed"
}

proc in_synchronizer {name} {
    set name [string map {\\ ""} $name]
    foreach path $::synchronizers {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

# Replace DFFHQN by SDFH of the same drive and Vt
# The two masters differ in pin count, so each flop is rebuilt under its own name. SDFH has QN only, like DFFHQN, so data and clock stay where they are. Until the chains are stitched, SI takes the flop's own QN and SE takes scan_en.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    if {[in_synchronizer [$inst getName]]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets QN]} {
        error "scan: $name drives nothing"
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect
puts "scan: $swapped flops replaced by SDFH, $kept synchronizer flops kept"
if {!$kept} {
    error "scan: no synchronizer flop found among the DFFHQN flops"
}

save_stage scan
