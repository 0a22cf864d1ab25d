# Gossau-BHS hopper partition, aging revision: trial of a metal-only change on the routed layout
include = "signoff/bhs_hopper.limits.toml"
name = "bhs_hopper-$rev-metal-trial"
design = "designs/bhs_hopper_aging.json"

[vars]
rev = "aging"
hopper_build = "build/aging/hopper"
trial_build = "build/trial/hopper"

[files]
synth = "$hopper_build/synth.v"
def = "$trial_build/final.def"
gds = "$trial_build/final.gds"

# The start is the routed aging hopper. A metal-only change keeps every cell
# and fill cell in its place, and the pins and outline.
[frozen]
start = "$trial_build/start.def"
keep = ["base_layers", "pins", "outline"]
reason = "a late fix on committed base layers may change metal and vias only"

# the revision's own target: an overdue head is boosted at the first slot start past its threshold
[[goal]]
figure = "bench_boost_lag_slots"
max = 0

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

# port budgets of the hopper, derived in its SDC
[[timing.port]]
name = ["bc_valid", "bc_borrow", "bc_desc*", "rst_n", "scan_en", "scan_in*"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["bc_member", "bc_space", "scan_out*"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["ss_*", "rb_valid", "rb_write", "rb_addr*", "rb_wdata*", "tok_ready"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rb_ack", "rb_rdata*", "tok_valid", "tok_handle*"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["copy_credit"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["copy_valid", "copy_footprint*", "copy_desc*"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["bf_*"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# With 24 footprints no register of the hopper stores bits 24 to 31 of a write:
# group and plan masks drop the bits at and above FOOTPRINTS, and the other
# writable registers are narrower.
[[allow]]
what = "unread_input"
names = ["rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "bits at and above FOOTPRINTS (24) of a written mask are dropped, and no other writable hopper register is wider than 10 bits"
