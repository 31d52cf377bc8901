# Functional constraints plus a false path to a missing port
source [file join [file dirname [info script]] .. .. constraints redgum_iotlb_func.sdc]

# A port that the design lost in a rename.
set_false_path -to [get_ports {host_cmp_valid host_cmp_tag}]
