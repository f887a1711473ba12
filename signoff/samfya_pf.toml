include = ["signoff/samfya_pf.limits.toml", "signoff/samfya_pf.bumps.toml"]
design = "eco/design.json"

# Release 1.1 folders (-D build=FOLDER), and the release 1.0 build that
# its ECO started from (-D base=FOLDER)
[vars]
build = "build/eco"
base = "build"

# The reference netlist is the 1.1 RTL synthesized alone, as equivalence
# needs it after a functional change.
[files]
synth = "$build/synth/results/1_2_yosys.v"
odb = "$build/samfya_pf/results/6_final.odb"
gds = "$build/samfya_pf/results/6_final.gds"

# Release 1.1 is an ECO on the released top, which keeps its placement,
# pins and outline.
[frozen]
start = "$base/samfya_pf/results/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]

# reset, from the far mesh stop like the register port
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan ports, timed in both modes from the tester's pins
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clock pin driver
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# the functional ports keep their budgets in scan shift mode
[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "burst_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/samfya_pf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/samfya_pf_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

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

[[macro]]
name = "pf_bank"
lef = "$build/samfya_pf/views/pf_bank.lef"
gds = "$build/pf_bank/results/6_final.gds"
report = "$build/signoff/pf_bank/report.json"
lib = { slow = "$build/samfya_pf/views/pf_bank_slow.lib", typical = "$build/samfya_pf/views/pf_bank_typical.lib", fast = "$build/samfya_pf/views/pf_bank_fast.lib" }

[[macro]]
name = "pf_builder"
lef = "$build/samfya_pf/views/pf_builder.lef"
gds = "$build/pf_builder/results/6_final.gds"
report = "$build/signoff/pf_builder/report.json"
lib = { slow = "$build/samfya_pf/views/pf_builder_slow.lib", typical = "$build/samfya_pf/views/pf_builder_typical.lib", fast = "$build/samfya_pf/views/pf_builder_fast.lib" }

# register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]"]
reason = "addresses are word aligned, so bits 1:0 are ignored, and the widest writable field is WINDOW, bits 14:0; the register map gives both"
