# Floorplan
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl

read_verilog $build/synth/$top.v
link_design $top
bar_cells
read_mode func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the die at 3:2, long edges west and east
# The core keeps the size that 54% utilization gave the RTL at freeze (3,312 sites by 1,001 rows), since the
# outline is fixed from then on. The die keeps exactly 1.5 times its width in height.
set site_width 0.054
set row_height 0.27
set core_width [expr {$frozen_core_sites * $site_width}]
set core_height [expr {$frozen_core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$aspect * $die_width}]
set bottom_margin [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set core_x0 $core_margin
set core_y0 $bottom_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Find the macros by master and name
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set kind ""
        if {![regexp -nocase $pattern [$inst getName] -> index kind]} {
            error "floorplan: macro [$inst getName] does not match $pattern"
        }
        dict set found [string trim "$index [string tolower $kind]"] $inst
    }
    return $found
}
set bank_macros [find_macros $bank_macro $bank_pattern]
set descriptor_macros [find_macros $descriptor_macro $descriptor_pattern]
if {[dict size $bank_macros] != 8 || [dict size $descriptor_macros] != 4} {
    error "floorplan: expected 8 bank and 4 descriptor macros, found [dict size $bank_macros] and [dict size $descriptor_macros]"
}

proc snap {value step origin} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
proc micron {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Lay out the bank field
# Each bank is a data and a tag macro with their pin edges facing the bank channel between them. The south row is flipped so that every read-data end faces the central channel.
set ram [[dict get $bank_macros "0 data"] getMaster]
set ram_width [micron [$ram getWidth]]
set ram_height [micron [$ram getHeight]]
set bank_width [expr {2 * $ram_width + $bank_channel}]
set field_width [expr {2 * $bank_width + $bank_gap}]
set field_x0 [snap [expr {$core_x0 + $west_share * ($core_width - $field_width)}] $site_width $core_x0]
set spare_height [expr {$core_height - 2 * $ram_height}]
set central_channel [expr {$central_share * $spare_height}]
set south_y [snap [expr {$core_y0 + ($spare_height - $central_channel) / 2}] $row_height $core_y0]
set north_y [snap [expr {$south_y + $ram_height + $central_channel}] $row_height $core_y0]

foreach bank {0 1 2 3} {
    set column [expr {$bank % 2}]
    set data_x [snap [expr {$field_x0 + $column * ($bank_width + $bank_gap)}] $site_width $core_x0]
    set tag_x [snap [expr {$data_x + $ram_width + $bank_channel}] $site_width $core_x0]
    if {$bank < 2} {
        set y $north_y
        set data_orient MY
        set tag_orient R0
    } else {
        set y $south_y
        set data_orient R180
        set tag_orient MX
    }
    place_macro -macro_name [[dict get $bank_macros "$bank data"] getName] -location [list $data_x $y] -orientation $data_orient
    place_macro -macro_name [[dict get $bank_macros "$bank tag"] getName] -location [list $tag_x $y] -orientation $tag_orient
}

# Measure the central channel between the placed rows
# place_macro moves each macro onto the track grid of its pins, so the rows end slightly off the computed heights.
set channel_y0 0.0
set channel_y1 $core_y1
dict for {key inst} $bank_macros {
    set box [$inst getBBox]
    if {[lindex $key 0] < 2} {
        set channel_y1 [expr {min($channel_y1, [micron [$box yMin]])}]
    } else {
        set channel_y0 [expr {max($channel_y0, [micron [$box yMax]])}]
    }
}

# Place the descriptor macros in the west band
# Each sits beside its port slice with its pins facing west to the port logic, and none reaches into the mouth of the central channel, which the directory holds.
set regfile [[dict get $descriptor_macros 0] getMaster]
set regfile_width [micron [$regfile getWidth]]
set regfile_height [micron [$regfile getHeight]]
set regfile_x [snap [expr {$field_x0 - $descriptor_gap - $regfile_width}] $site_width $core_x0]
set slice_height [expr {$core_height / 4.0}]
foreach port {0 1 2 3} {
    set centre [expr {$core_y1 - ($port + 0.5) * $slice_height}]
    set y [expr {$centre - $regfile_height / 2}]
    if {$port == 1} {
        set y [expr {max($y, $channel_y1 + $mouth_margin)}]
    } elseif {$port == 2} {
        set y [expr {min($y, $channel_y0 - $mouth_margin - $regfile_height)}]
    }
    set y [snap $y $row_height $core_y0]
    place_macro -macro_name [[dict get $descriptor_macros $port] getName] -location [list $regfile_x $y] -orientation R0
}

# Fix the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Cut the rows under the macros and their halos
# Row pieces shorter than the minimum width are dropped, since they would hold little but their end caps.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Keep logic out of the gap between the banks of a row
# The halos already remove the rows there. The blockage also keeps the global placer from spreading cells into the gap.
proc hard_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach {left right} {0 1 2 3} {
    set west_box [[dict get $bank_macros "$left tag"] getBBox]
    set east_box [[dict get $bank_macros "$right data"] getBBox]
    hard_blockage [micron [$west_box xMax]] [micron [$west_box yMin]] [micron [$east_box xMin]] [micron [$west_box yMax]]
}

# Order the pins
proc bus {name} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            return [list $term_name]
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $term_name -> base bit] && $base eq $name} {
            lappend bits [list $bit $term_name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
proc ports {names} {
    set found {}
    foreach name $names {
        lappend found {*}[bus $name]
    }
    return $found
}

set west {}
foreach port {0 1 2 3} {
    if {$port == 2} {
        lappend west clk_core rst_core_n
    }
    set p dma$port
    lappend west {*}[ports [list ${p}_req_valid ${p}_req_ready ${p}_req_pasid ${p}_req_va ${p}_req_slot ${p}_req_write]]
    lappend west {*}[ports [list ${p}_rsp_valid ${p}_rsp_pa ${p}_rsp_perm ${p}_rsp_hit ${p}_rsp_slot]]
    lappend west {*}[ports [list ${p}_ret_valid ${p}_ret_slot]]
}
set east [ports {host_miss_valid host_miss_ready host_miss_tag host_miss_pasid host_miss_vpn host_miss_write
    host_fill_valid host_fill_ready host_fill_data
    host_inv_valid host_inv_ready host_inv_range host_inv_pasid host_inv_vpn host_inv_pages host_inv_id
    host_cmp_valid host_cmp_id}]
set north [ports {hclk hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
    ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}]
set south [ports {test_mode scan_en scan_in scan_out}]

set placed [concat $west $east $north $south]
foreach term [$block getBTerms] {
    if {[$term getName] ni $placed} {
        error "floorplan: port [$term getName] has no edge"
    }
}

# Place the pins along each edge
# Pins alternate between the two layers of their edge, each on the nearest track of its layer.
proc place_edge {names edge layers first last} {
    global pin_depth die_width die_height
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set count [llength $names]
    set step [expr {($last - $first) / double(max($count - 1, 1))}]
    for {set index 0} {$index < $count} {incr index} {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set width [micron [$layer getWidth]]
        set grid [$block findTrackGrid $layer]
        set along [expr {$first + $index * $step}]
        if {$edge in {west east}} {
            set tracks [$grid getGridY]
        } else {
            set tracks [$grid getGridX]
        }
        set target [expr {round($along * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        set best [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        set along [micron $best]
        switch $edge {
            west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            north { set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
            south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location -pin_size $size -placed_status
    }
}

# West and east run north to south, north and south run west to east.
set high_y [expr {$die_height - $corner_keepout}]
set high_x [expr {$die_width - $corner_keepout}]
place_edge $west west $west_pin_layers $high_y $corner_keepout
place_edge $east east $east_pin_layers $high_y $corner_keepout
place_edge $north north $north_pin_layers $corner_keepout $high_x
place_edge $south south $south_pin_layers $corner_keepout $high_x

# Record the plan for later stages
foreach {key value} [list cell_area $cell_area macro_area $macro_area core_area $core_area \
        channel_y0 $channel_y0 channel_y1 $channel_y1 field_x0 $field_x0 field_x1 [expr {$field_x0 + $field_width}]] {
    odb::dbDoubleProperty_create $block floorplan_$key $value
}

report_design_area
save_stage floorplan
