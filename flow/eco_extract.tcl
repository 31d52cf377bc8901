# Extraction of the routed database for the engineering change
# It runs in a session of its own: extract_parasitics rewrites the database's wires in memory, and the detailed
# router then reads them as broken (on a small block, a route after extraction in the same session began with
# 5,699 violations against 4 without it).
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage detail_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/${top}_routed.spef
