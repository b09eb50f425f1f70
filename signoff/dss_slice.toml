include = "signoff/dss_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dss_slice/1_synth.v"
odb = "build/dss_slice/6_final.odb"
gds = "build/dss_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by placement after synthesis"

# outputs that a mode does not use still get a delay, so that no endpoint is unconstrained
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
