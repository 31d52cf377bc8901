# Power grid and bump sources

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Place the bump grid over the die
# Bumps sit on a 50 um grid centred on the die, as many as fit with the whole pad inside it. VDD and VSS alternate along rows and columns.
proc bump_lines {length} {
    global bump_pitch bump_pad
    set count [expr {int(floor(($length - $bump_pad) / $bump_pitch)) + 1}]
    set first [expr {($length - ($count - 1) * $bump_pitch) / 2}]
    set lines {}
    for {set i 0} {$i < $count} {incr i} {
        lappend lines [expr {$first + $i * $bump_pitch}]
    }
    return $lines
}
set bump_columns [bump_lines $die_width]
set bump_rows [bump_lines $die_height]

# Find where the strap pairs start
# A VDD and a VSS strap pair repeats every 6.25 um (top_pitch) on M9 and M8, and one pair is centred under every bump column and row. The offset counts to the first strap's centre.
# With pairs only under the bumps, the drop reached 7.2% at the measured load, since M5 to M7 had to carry the current 25 um sideways.
set pair_offset [expr {($top_width + $top_spacing) / 2}]
set m9_offset [expr {fmod([lindex $bump_columns 0] - $pair_offset - $core_x0, $top_pitch)}]
set m8_offset [expr {fmod([lindex $bump_rows 0] - $pair_offset - $core_y0, $top_pitch)}]
while {$m9_offset < 0} { set m9_offset [expr {$m9_offset + $top_pitch}] }
while {$m8_offset < 0} { set m8_offset [expr {$m8_offset + $top_pitch}] }

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 spacing rule wants 45 nm between cuts, wider than the LEF states.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the LEF's spacing fail the stream-out check, so widen their pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Join the macros' M4 supply stripes from M5
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Write the bump sources
# Each bump feeds every M9 strap of its own net that lies wholly under its pad, over the length that the pad covers, given as points every 2 um.
proc straps_under {net_name x} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set straps {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x0 [expr {[$box xMin] / double($dbu)}]
            set x1 [expr {[$box xMax] / double($dbu)}]
            if {$x0 >= $x - $::bump_pad / 2 - 1e-6 && $x1 <= $x + $::bump_pad / 2 + 1e-6} {
                lappend straps [list [expr {($x0 + $x1) / 2}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    return [lsort -unique -index 0 -real $straps]
}
set sources [dict create VDD {} VSS {}]
set column_index 0
foreach x $bump_columns {
    set row_index 0
    foreach y $bump_rows {
        set net [expr {($column_index + $row_index) % 2 ? "VSS" : "VDD"}]
        set straps [straps_under $net $x]
        if {![llength $straps]} {
            error "power: no $net strap on M9 under the bump at $x $y"
        }
        foreach strap $straps {
            lassign $strap strap_x strap_y0 strap_y1
            for {set point [expr {$y - $bump_pad / 2}]} {$point <= $y + $bump_pad / 2 + 1e-6} {set point [expr {$point + 2.0}]} {
                if {$point >= $strap_y0 && $point <= $strap_y1} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point]
                }
            }
        }
        incr row_index
    }
    incr column_index
}
