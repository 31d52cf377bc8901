# Global routing
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage clock_repair
set ::clock_tree_built 1
read_mode func
free_scan_enable

# Route on M2 to M7, clocks from M4
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 \
    -congestion_report_file $build/global_route/congestion.rpt -verbose

# Repair antennas and timing on the routed estimate
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
global_route -start_incremental
# Repair slew with margin, since routed nets come out slower than their estimate
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/global_route/congestion_after_repair.rpt

estimate_parasitics -global_routing
puts "global_route: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
save_stage global_route
