# Clock tree and timing repair
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage stitch
read_mode func
free_scan_enable
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Estimate clock wires on M5
# The kit's clock estimate is 51 ohm/um, against 19 on M5 where the trunk runs.
set_wire_rc -clock -layer M5

# Build the trees
# The tree builder puts the twelve macros on a branch of their own, ahead of the registers.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
repair_clock_nets
detailed_placement

# Read the constraints again with propagated clocks
set ::clock_tree_built 1
read_mode func
free_scan_enable
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_min_period
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup at SS and hold at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
save_stage cts
