# Final views
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage eco_hold

# Fill any gap left after routing
# Filler cells hold no metal, so they can follow the wires.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Write the views
save_stage final
write_def $build/final/$top.def
write_verilog $build/final/$top.v
write_verilog -include_pwr_gnd $build/final/${top}_power.v
