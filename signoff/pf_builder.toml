include = "signoff/pf_builder.limits.toml"
design = "eco/designs/pf_builder.json"

# Release 1.1 folders (-D build=FOLDER), and the release 1.0 build that
# its ECO started from (-D base=FOLDER)
[vars]
build = "build/eco"
base = "build"

# The partition's RTL is release 1.0's, and so is its synthesized netlist.
[files]
synth = "$base/pf_builder/results/1_2_yosys.v"
odb = "$build/pf_builder/results/6_final.odb"
gds = "$build/pf_builder/results/6_final.gds"

# Release 1.1 adds spare cells to the released partition, which keeps its
# placement, pins, outline and logic.
[frozen]
start = "$base/pf_builder/results/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "logic"]
except = ["spare_*"]
reason = "spare cells, with inputs tied low and outputs open, are placed in free space for later metal-only changes"

# partition port budgets, derived from the top floorplan (see Partition budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.17]
output_ns = [0.0, 0.14]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# configuration from the registers in the east region
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.23]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# merged responses, the merge included
[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# burst ready from the burst buffer
[[timing.port]]
name = "bst_ready"
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# reset from the top's first reset stage
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.19]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan ports from the top's north pins
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# requests into the request station's gates, then to its flops
[[timing.port]]
name = "lkp_valid"
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 35

[[timing.port]]
name = "lkp_bank*"
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 35

[[timing.port]]
name = "lkp_*"
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 35

[[timing.port]]
name = "upd_valid"
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "upd_bank*"
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "upd_*"
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "wr_valid"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 45

[[timing.port]]
name = "wr_bank*"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 45

[[timing.port]]
name = "wr_*"
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 45

# bursts to the burst buffer in the pin strip
[[timing.port]]
name = "bst_valid"
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "bst_data*"
output_ns = [0.0, 0.14]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

# counter pulses into the counter gates beside the builder
[[timing.port]]
name = "ev_*"
output_ns = [0.0, 0.3]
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
