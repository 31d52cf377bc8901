# Detailed routing
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage global_route
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Reroute from the saved guides
# The guides are not kept in the database, so global routing runs again on the repaired placement.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

# Place the decaps before routing
# Their M1 obstructions would break spacing to wires placed before them. The one-site filler closes gaps that no decap fits. Decaps come first so that the gaps beside the busiest rows carry charge, and each threshold voltage needs its own cells, since a row takes the implant of its neighbours.
set decaps {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend decaps ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $decaps
global_connect

# Route
detailed_route \
    -output_drc $build/detail_route/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
save_stage detail_route
