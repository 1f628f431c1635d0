include = "signoff/nne_slice.limits.toml"
design = "designs/nne_slice_g1134.json"

[files]
synth = "build/g1134/nne_slice/1_synth.v"
odb = "build/g1134/nne_slice/8_final.odb"
gds = "build/g1134/nne_slice/8_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# the top's memories, for the cluster bench that tests the slice where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nne_slice/func.sdc"]
vars = { GRADE = "g1134" }

[[mode]]
name = "func_fresh"
sdc = ["constraints/nne_slice/func_fresh.sdc"]
vars = { GRADE = "g1134" }

[[mode]]
name = "shift"
sdc = ["constraints/nne_slice/shift.sdc"]
vars = { GRADE = "g1134" }

[[mode]]
name = "shift_fresh"
sdc = ["constraints/nne_slice/shift_fresh.sdc"]
vars = { GRADE = "g1134" }

# slice budgets, set by the top's routes to and from the slice pins
[[timing.port]]
name = ["win_*", "cfg_*", "cap_*", "rst_n"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["soft_*", "cap_done", "cap_rd_data*"]
modes = ["func", "func_fresh"]
output_ns = [0.0, 0.541]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.541]

[[timing.port]]
name = ["win_*", "cfg_*", "cap_*", "rst_n"]
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["soft_*", "cap_done", "cap_rd_data*"]
modes = ["shift", "shift_fresh"]
output_ns = [0.0, 0.541]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["cfg_data[12]", "cfg_data[13]"]
reason = "a configuration value is 14 bits for every target, and the slice's widest parameters, the 12-bit biases, use bits 11 to 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice declares the scan controls of the plan, but has no reset synchronizer or clock gate for test_mode to bypass"

# the speed grade for 113.4375 GBd lanes
[[goal]]
figure = "period_ns"
max = 0.881
