# Global placement
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage scan
read_mode func
free_scan_enable
hold_flop_sizes

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Drop the mapper's buffers
remove_buffers

# Buffer the ports
# buffer_ports skips inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_test_mode
global_connect

# Place for timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
