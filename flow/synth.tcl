# Synthesis
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM)

# Read the libraries
# RVT comes first so that flops, ties and clock gates are RVT cells.
set vt_list {RVT LVT SLVT}
set cell_libs {}
foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib]
    }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib]

foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# Bar cells from mapping
# DFFHQx4 has no scan twin, and the scan flops, clock gates and latches are never inferred.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *DC_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}

# Elaborate the RTL
set slang_args [list --top $top --keep-hierarchy -D SYNTHESIS]
if {[info exists ::env(CONTEXTS)] && $::env(CONTEXTS) ne ""} {
    lappend slang_args -G CONTEXTS=$::env(CONTEXTS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep one flop for each RTL register
# Sign-off pairs the netlist's flops with the RTL's registers. Map register arrays word by word before memory sharing can widen them into one word under another name, and keep equal flops apart, because copies without a reset can start with different values.
select -set elaborated w:*
memory_map
splitnets w:* @elaborated %d
setattr -set keep 1 {t:$*dff*} {t:$*ff}

# List the synchronizer instances
# The elaborator names each module copy after its instance path, and scan leaves the flops below these paths alone.
set file [open $out/synchronizers.txt w]
foreach module [tee -q -s result.string select -list-mod =*] {
    if {[regexp "^(iotlb_sync|iotlb_reset_sync)\\\$$top\\.(.*)\$" $module -> kind path]} {
        puts $file $path
    }
}
close $file

# Flatten and run the generic passes
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
opt -purge

# Name every register after the net it drives
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to DFFHQN
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic at the SS corner
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file
setundef -zero
abc -script /opt/orfs/flow/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constr -D $::env(PERIOD_PS)

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Report and write
tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat {*}$lib_args -liberty $seq_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
