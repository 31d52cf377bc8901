# Clock insertion delay check
# usage: CHECK_DB=... CHECK_CORNER=ss|ff [CHECK_SPEF=...] openroad -exit scripts/check_insertion.tcl
# One corner a session, so that no delay of the other corner leaks in.
set limit_ps 350.0
set lead_limit_ps 45.0
set project [file normalize [file dirname [info script]]/..]
set corner $::env(CHECK_CORNER)
set ::env(CORNERS) $corner
set ::env(TOP) redgum_iotlb
if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) $project/build/redgum_iotlb
}
if {![info exists ::env(LIB_DIR)]} {
    set ::env(LIB_DIR) $::env(BUILD)/lib
}
source $project/flow/setup.tcl

# Read the database with propagated clocks
puts "insertion: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/redgum_iotlb_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    puts "insertion: parasitics from $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "insertion: parasitics estimated from placement"
}

# Collect the clock pins of registers and macros
set block [ord::get_db_block]
set register_pins {}
set macro_pins {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "CLOCK" && ![string match {CLK} [$mterm getName]] && ![string match {clk} [$mterm getName]]} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$iterm getNet] eq "NULL"} continue
        set name "[$inst getName]/[$mterm getName]"
        if {[$master isBlock]} {
            lappend macro_pins $name
            dict set macros [$inst getName] 1
        } elseif {[string match ICG* [$master getName]]} {
            continue
        } else {
            lappend register_pins $name
        }
    }
}
puts "insertion: [llength $register_pins] register clock pins, [llength $macro_pins] clock pins on [dict size $macros] macros"
if {![llength $register_pins] || [dict size $macros] != 12} {
    puts "insertion: FAIL, expected register clock pins and 12 clocked macros"
    exit 1
}

# Read the latest rising clock arrival at each pin
proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} {
        puts "insertion: FAIL, no clock arrival at $pin"
        exit 1
    }
    return $value
}
set failed 0
set worst -1.0
set worst_pin ""
set earliest 1e9
foreach pin $register_pins {
    set value [arrival $pin]
    if {$value > $worst} {
        set worst $value
        set worst_pin $pin
    }
    if {$value < $earliest} {
        set earliest $value
    }
}
set latest_macro -1.0
foreach pin $macro_pins {
    set value [arrival $pin]
    if {$value > $latest_macro} {
        set latest_macro $value
    }
}
set lead [expr {$earliest - $latest_macro}]
puts [format "insertion: %s, registers %.1f to %.1f ps (latest %s), macros at most %.1f ps, lead %.1f ps" \
    $corner $earliest $worst $worst_pin $latest_macro $lead]
if {$worst > $limit_ps || $latest_macro > $limit_ps} {
    puts "insertion: FAIL at $corner, over $limit_ps ps"
    set failed 1
}
if {$corner eq "ff" && $lead < $lead_limit_ps} {
    puts "insertion: FAIL at ff, macro lead under $lead_limit_ps ps"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "insertion: PASS at $corner"
