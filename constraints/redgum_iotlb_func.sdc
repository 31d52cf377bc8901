# redgum_iotlb functional mode

set core_period 1111
set ahb_period 2000
set test_value 0

source [file join [file dirname [info script]] redgum_iotlb_common.sdc]

# Reset inputs
# Both resets are asserted asynchronously and reach only the clear pins of their two-flop synchronizers here, so they are bounded like a crossing.
set_max_delay 1100 -ignore_clock_latency -from [get_ports {rst_core_n hresetn}]
# An asynchronous assertion has no hold relation with either clock.
set_false_path -hold -from [get_ports {rst_core_n hresetn}]
