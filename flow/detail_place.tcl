# Detailed placement
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage repair
read_mode func
free_scan_enable

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage place
write_def $build/place/$top.def
write_verilog $build/place/$top.v
