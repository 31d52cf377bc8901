# redgum_iotlb scan shift mode

set core_period 10000
set ahb_period 10000
set test_value 1

source [file join [file dirname [info script]] redgum_iotlb_common.sdc]

# Reset inputs
# The tester holds both resets released while the chains shift. With test_mode high each pin would otherwise reach every register of both domains through the synchronizer bypass.
set_case_analysis 1 [get_ports {rst_core_n hresetn}]
