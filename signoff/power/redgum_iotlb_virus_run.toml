# redgum_iotlb power of the virus run from reset to its end
# This configuration runs only the power check (--only power), beside the main one, which judges the virus window.
name = "redgum_iotlb_power_virus_run"
kind = "block"
kit = "asap7"
design = "design.json"
include = ["flow/bumps.toml"]

[files]
synth = "build/redgum_iotlb/synth/redgum_iotlb.v"
odb = "build/redgum_iotlb/final/redgum_iotlb.odb"
gds = "build/redgum_iotlb/final/redgum_iotlb.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/redgum_iotlb_func.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
mode = "func"
workload = "test=virus"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.5
