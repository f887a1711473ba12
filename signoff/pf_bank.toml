include = "signoff/pf_bank.limits.toml"
design = "designs/pf_bank.json"

[files]
synth = "build/pf_bank/results/1_2_yosys.v"
odb = "build/pf_bank/results/6_final.odb"
gds = "build/pf_bank/results/6_final.gds"

# partition port budgets, derived from the top floorplan (doc/floorplan.rst)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
