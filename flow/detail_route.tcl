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
# Each threshold voltage needs its own fillers, since a row takes the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

detailed_route \
    -output_drc $build/detail_route/drc.rpt -droute_end_iter 64 -verbose 1
save_stage detail_route
