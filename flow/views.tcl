# Timing views for one corner
# One corner a session: with several loaded, a fast view takes slow clock-to-output delays and hides hold misses at the top.
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage final
set corner $::env(CORNERS)
set ::clock_tree_built 1
read_mode func

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_spef $build/views/${top}_$corner.spef

# Write the timing model without the ports' driving cells
# A driving cell would be counted into every arc of the model, and the top level drives the ports itself.
set_input_transition 0 [all_inputs]
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
report_worst_slack -max
report_worst_slack -min
