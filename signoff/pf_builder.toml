include = "signoff/pf_builder.limits.toml"
design = "designs/pf_builder.json"

[files]
synth = "build/pf_builder/results/1_2_yosys.v"
odb = "build/pf_builder/results/6_final.odb"
gds = "build/pf_builder/results/6_final.gds"

# partition port budgets, derived from the top floorplan (doc/floorplan.rst)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# responses come from the station at the hub, about 80 um away
[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# requests and counter pulses go to the hub and the east region
[[timing.port]]
name = "lkp_*"
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_*"
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "upd_*"
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ev_*"
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/pf_builder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_builder_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The top's testbench builds the whole design, so the other partition's
# arrays need their models too.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained by location after global placement"
