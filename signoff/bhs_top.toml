# Gossau-BHS top level
include = "signoff/bhs_top.limits.toml"
name = "bhs_top-$rev"
design = "designs/bhs_top.json"

[vars]
rev = "base"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_top_shift.sdc"]

[[macro]]
name = "bhs_hopper"
lef = "build/hopper/views/bhs_hopper.lef"
gds = "build/hopper/final.gds"
lib = { slow = "build/hopper/views/bhs_hopper_ss.lib", typical = "build/hopper/views/bhs_hopper_tt.lib", fast = "build/hopper/views/bhs_hopper_ff.lib" }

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
