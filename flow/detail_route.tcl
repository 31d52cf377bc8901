# Detailed routing
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage global_route
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Reroute from the saved guides
# The guides are not kept in the database, so global routing runs again on the repaired placement.
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -congestion_iterations 100

# Fill the empty sites before routing
# Decap cells placed after routing can break spacing to the wires. Decaps come first, so that the gaps beside the busiest rows carry charge.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $build/detail_route/drc.rpt -droute_end_iter 64 -verbose 1
save_stage detail_route
