# redgum_iotlb flow settings

# Synthesis
set slvt_limit_pct 25

# Floorplan
set utilization 0.54
set frozen_core_sites 3312
set frozen_core_rows 1001
set aspect 1.5
set core_margin 2.16
set bank_channel 15.0
set bank_gap 4.32
set west_share 0.6
set central_share 0.4
set descriptor_gap 5.4
set mouth_margin 4.05
set macro_halo 2.16
set row_min_width 5.4
set pin_depth 0.3
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}
set corner_keepout 5.0
set top_signal_layer M7

# Macros by master and instance name
# The patterns pick the bank or port number and, for the banks, the tag or data macro.
set bank_macro fakeram_256x128
set bank_pattern {lookup[^0-9]*([0-3])[^0-9].*(tag|data)_memory}
set descriptor_macro fakeregfile_128x64
set descriptor_pattern {response[^0-9]*([0-3])[^0-9].*tracker}

# Power grid
# Strap sizes come from the static drop at the virus load, estimated on a placed database (scripts/ir_estimate.tcl) and derived in the specification. M5 straps every 2.7 um feed the rails through twice the via stacks, and M6 runs through the central channel like everywhere else.
set bump_pitch 50.0
set bump_pad 16.0
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 5.4
set top_width 2.0
set top_spacing 1.125
set top_pitch 6.25
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set place_density 0.62

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_root_buffer BUFx16f_ASAP7_75t_SL
set macro_leaf_buffer BUFx6f_ASAP7_75t_SL
set gate_loads 12
set gate_span 20.0
set gate_single_span 8.0
# A clk_core tree branch longer than this (um, Manhattan) gets a repeater half way (flow/cts.tcl)
set clock_repeater_reach 90.0
# A port tree leaf whose registers arrive on average more than this (ps, SS, placement estimate) before the mean of all
# port registers gets a buffer ahead of it, for at most port_pad_rounds rounds (flow/cts.tcl)
set port_pad_threshold 20.0
set port_pad_rounds 4

# Routing
# M2 and M3 carry most of the pin access, so global routing keeps more of their tracks free.
set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_end_iteration 40
