# Routing congestion after placement
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage place

# Route globally for the estimate only
# The result is not saved. The kit's layer adjustment is used, and the stage reports overflow rather than failing on it.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -verbose -allow_congestion -congestion_report_file $build/report_congestion/congestion.rpt
