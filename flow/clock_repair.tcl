# Timing repair on the clock tree
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage stitch
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Read the constraints again with propagated clocks
set ::clock_tree_built 1
read_mode func
free_scan_enable
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "clock_repair: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# Buffer the clock gates' enable nets
# Each copy of a gate loads its enable and scan enable nets again, which leaves slow drivers with up to 30 loads.
repair_design -slew_margin 20 -cap_margin 10

# Repair setup at SS and hold at both corners
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "clock_repair: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
save_stage clock_repair
