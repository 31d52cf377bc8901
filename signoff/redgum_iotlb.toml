# redgum_iotlb sign-off configuration
include = "signoff/redgum_iotlb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/redgum_iotlb/synth/redgum_iotlb.v"
odb = "build/redgum_iotlb/final/redgum_iotlb.odb"
gds = "build/redgum_iotlb/final/redgum_iotlb.gds"

# macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/redgum_iotlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redgum_iotlb_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
