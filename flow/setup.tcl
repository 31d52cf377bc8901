# Session setup for the OpenROAD stages

set platform /opt/orfs/flow/platforms/asap7
set top $::env(TOP)
set build $::env(BUILD)
set lib_dir $::env(LIB_DIR)
set_thread_count 8

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Read the SS corner, 0.63 V and 100 C, and the FF corner from the clock tree on
# The cell libraries come first so that the session works in ps and fF. The macros have one view, read at both corners.
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
if {$corners ne "ss"} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {$corners eq "ss" ? {} : [list -corner $corner]}]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty {*}$corner_option [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_2*.lib]
        }
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Bar cells from repair
# Flops stay RVT.
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* *DC_ASAP7*}
    set_dont_use {SDFH*_L SDFH*_SL DFFHQN*_L DFFHQN*_SL}
}

# Hold the flops at their mapped size
# Resizing a flop re-estimates its whole clock and scan enable nets. Before the enable tree exists that made repair run for tens of minutes.
proc hold_flop_sizes {} {
    set_dont_use {SDFHx2* SDFHx3* SDFHx4* DFFHQNx2* DFFHQNx3*}
}

# Open the previous stage
proc open_stage {stage} {
    global build top
    read_db $build/$stage/$top.odb
    bar_cells
}

# Read a mode's constraints and the kit's wire RC
proc read_mode {mode} {
    read_sdc $::env(PROJECT)/constraints/${::top}_$mode.sdc
    source $::platform/setRC.tcl
}

# Release scan_en for optimization
# Both modes hold scan_en by case analysis, which hides its net of some 18,000 loads from repair. The flow frees it and leaves it untimed, so that its buffer tree is built for slew and capacitance.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Write this stage's database
proc save_stage {stage} {
    global build top
    file mkdir $build/$stage
    write_db $build/$stage/$top.odb
}
