# Well taps
source $::env(PROJECT)/flow/setup.tcl
source $::env(PROJECT)/flow/config.tcl
open_stage power

# Tap every row segment
# The tap doubles as the end cap, so each row segment that a macro or blockage cuts short starts and ends with a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
global_connect

save_stage tap
