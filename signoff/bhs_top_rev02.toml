# Gossau-BHS top level, revision 0x02: the sync-slip flag made in metal on the routed base top
include = ["signoff/bhs_top.limits.toml", "signoff/bhs_top.bumps.toml", "signoff/bhs_top.coverage.toml"]
name = "bhs_top-$rev-rev02"
design = "designs/bhs_top_rev02.json"

[vars]
rev = "base"
hopper_build = "build/hopper"
hopper_views = "build/hopper/views_final"
top_build = "build/top"
edit_dir = "build/rev02"
edit_build = "$edit_dir/top"

# The reference for equivalence is the patched RTL synthesized with the top's
# settings; the layout is the routed top after the metal edit.
[files]
synth = "build/rev02/synth/synth.v"
def = "$edit_build/final.def"
gds = "$edit_build/final.gds"

# The start is the routed top. The edit rewires spare cells and tie
# cells that are already placed, so every cell and fill cell keeps its place,
# and the pins and outline stay.
[frozen]
start = "$top_build/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a functional change on the routed top's base layers may change metal and vias only"

# the revision's own targets: every sync-slip case of the bench is exercised and none misses
[[goal]]
figure = "bench_slip_cases"
min = 6

[[goal]]
figure = "bench_slip_misses"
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
