# Timing of the finished route, one corner and one mode per session
# With SS and FF loaded in one session the flow read hold at FF 2.6 ps below sign-off's reading in run r19, so each
# corner gets a session of its own here, as in sign-off. The mode's constraints are read as they stand, with scan_en
# held by case analysis, after the parasitics, since the port budgets are taken from the extracted clock arrivals.
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
set_thread_count 4
open_stage eco_hold
set corner $::env(CORNERS)
set mode $::env(MODE)
set spef $build/eco_report/$top.spef

# Extract the routed wires once
if {$mode eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $build/eco_report
    write_spef $spef
    puts "eco_report: wrote $spef"
    exit
}

# Read the parasitics, then the mode
if {$corner eq "ss"} {
    read_spef $spef
} else {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]

# Report the worst slacks and their endpoints
set setup_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts "eco_report: $corner $mode setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
