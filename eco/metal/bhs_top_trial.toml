# Gossau-BHS top level, aging revision: trial of a metal-only change on the routed layout
include = ["signoff/bhs_top.limits.toml", "signoff/bhs_top.bumps.toml", "signoff/bhs_top.coverage.toml"]
name = "bhs_top-$rev-metal-trial"
design = "designs/bhs_top_aging.json"

[vars]
rev = "aging"
hopper_build = "build/aging/hopper"
hopper_views = "build/aging/hopper/views_final"
top_build = "build/aging/top"
trial_build = "build/trial/top"

# The aging top is not synthesized again: its netlist is the base top's.
[files]
synth = "build/top/synth.v"
def = "$trial_build/final.def"
gds = "$trial_build/final.gds"

# The start is the routed aging top. A metal-only change keeps every cell and
# fill cell in its place, and the pins and outline.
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
sdc = ["constraints/bhs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_top_shift.sdc"]

# Scan ports carry no functional data, so they get a tenth of the period in func.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.125]
output_ns = [0.0, 0.125]

# In shift only the chains move data: every data port gets a quarter of the 10 ns period outside.
[[timing.port]]
name = ["bm_*", "rel_*", "copy_*", "bf_*", "slot_sync", "reg_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[macro]]
name = "bhs_hopper"
lef = "$hopper_views/bhs_hopper.lef"
gds = "$hopper_build/final.gds"
lib = { slow = "$hopper_views/bhs_hopper_ss.lib", typical = "$hopper_views/bhs_hopper_tt.lib", fast = "$hopper_views/bhs_hopper_ff.lib" }
report = "$hopper_build/so_full/report.json"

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

[[rebuilt]]
committed = "signoff/bhs_top.bumps.toml"
built = "$top_build/bumps.toml"

# register port crossing: four-phase levels through two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request", "u_reg_core.acknowledge", "u_reg_core.alive"]
reason = "request, acknowledge and alive are levels that stay put until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_write", "u_reg_front.request_addr", "u_reg_front.request_wdata"]
reason = "held stable while the request level is high; the core side captures them after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.response_data"]
reason = "held stable while the acknowledge level is high; the front end captures it after its synchronized acknowledge"

# reset pins, each synchronized in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken as data by a two-stage synchronizer of its domain"
