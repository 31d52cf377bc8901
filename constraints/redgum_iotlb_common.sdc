# redgum_iotlb constraints shared by both modes

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock domain crossings
# The clocks are asynchronous and meet only in the request and acknowledge handshakes, whose data is held until it is acknowledged. Bound the core-to-AHB paths instead of timing them against hclk.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Bound the AHB-to-core paths the same way.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# A held word has no hold relation with the capturing clock, in either direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# Same for the AHB-to-core direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Test controls
# Hold test_mode and scan_en at this mode's value, 0 in func and 1 in shift.
set_case_analysis $test_value [get_ports {test_mode scan_en}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set ahb_reference [at_mean_arrival hclk]

# West edge: DMA request, response and retire ports
set west_inputs [get_ports dma* -filter "direction == input"]
set west_outputs [get_ports dma* -filter "direction == output"]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# East edge: miss, fill, invalidation and completion ports
set east_inputs [get_ports host_* -filter "direction == input"]
set east_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# North edge: AHB-Lite slave on hclk
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$ahb_reference -max [expr {0.45 * $ahb_period}] $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max [expr {0.45 * $ahb_period}] $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# South edge: test and scan
# Chain 16 runs in hclk and the other sixteen in clk_core.
set core_test_inputs [get_ports {test_mode scan_en scan_in[*]} -filter "name != scan_in\[16\]"]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_test_inputs
set_input_delay {*}$core_reference -min 0 $core_test_inputs
set_input_delay {*}$ahb_reference -max [expr {0.40 * $ahb_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$ahb_reference -min 0 [get_ports {scan_in[16]}]
set core_test_outputs [get_ports {scan_out[*]} -filter "name != scan_out\[16\]"]
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_test_outputs
set_output_delay {*}$core_reference -min 0 $core_test_outputs
set_output_delay {*}$ahb_reference -max [expr {0.40 * $ahb_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ahb_reference -min 0 [get_ports {scan_out[16]}]

# Reset inputs
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_core_n]
set_input_delay {*}$ahb_reference -max [expr {0.40 * $ahb_period}] [get_ports hresetn]
set_input_delay {*}$ahb_reference -min 0 [get_ports hresetn]
