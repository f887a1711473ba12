include = "signoff/pf_bank.limits.toml"
design = "eco/designs/pf_bank.json"

# Release 1.1 folders (-D build=FOLDER), and the release 1.0 build that
# its ECO started from (-D base=FOLDER)
[vars]
build = "build/eco"
base = "build"

# The reference netlist is the 1.1 bank RTL synthesized alone, as
# equivalence needs the changed tag update logic in it.
[files]
synth = "$build/synth_bank/results/1_2_yosys.v"
odb = "$build/pf_bank/results/6_final.odb"
gds = "$build/pf_bank/results/6_final.gds"

# Release 1.1 adds the tag update's write flag and spare cells to the
# released partition, which keeps its placement, pins and outline.
[frozen]
start = "$base/pf_bank/results/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]

# partition port budgets, derived from the top floorplan (see Partition budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.23]
output_ns = [0.0, 0.14]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# threshold from the configuration registers in the east region
[[timing.port]]
name = "cfg_threshold*"
input_ns = [0.0, 0.31]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# reset from the top's first reset stage
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# response valid into the station's gate, loaded by the whole station
[[timing.port]]
name = "rsp_valid"
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 30

# counter pulses into the counter gates in the east region
[[timing.port]]
name = "ev_*"
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan ports from the top's north pins
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 35

[[mode]]
name = "func"
sdc = ["constraints/pf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

# The top's testbench builds the whole design, so the other partition's
# arrays need their models too.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained by location after global placement"

# The bank's own testbench checks what only its ports show, such as the
# write generation of a place in each response. It counts for coverage and
# mutants, not at a release.
[[extra_bench]]
top = "pf_bank_tb"
files = ["tests/pf_bank_tb.sv"]
plusargs = ["+test=generations", "+test=reset", "+test=update_writes"]
