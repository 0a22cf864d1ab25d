# Gossau-BHS hopper partition
include = "signoff/bhs_hopper.limits.toml"
name = "bhs_hopper-$rev"
design = "designs/bhs_hopper.json"

[vars]
rev = "base"

[files]
synth = "build/hopper/synth.v"
def = "build/hopper/final.def"
gds = "build/hopper/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_hopper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_hopper_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
