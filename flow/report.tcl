# Timing at SS after placement
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage place
set mode $::env(MODE)
read_mode $mode

# Release scan_en in shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the gated registers would go untimed. Sign-off times them.
if {$mode eq "shift"} {
    free_scan_enable
}

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
estimate_parasitics -placement

# Summarize each clock
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing: %s at SS, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" $mode $wns $tns $hold]

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 -format full_clock_expanded
report_checks -path_delay max -format end -group_path_count 200
report_check_types -max_slew -max_capacitance -max_fanout -violators
