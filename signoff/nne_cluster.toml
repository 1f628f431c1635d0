include = "signoff/nne_cluster.limits.toml"
design = "designs/nne_cluster.json"
patience = 4

[files]
synth = "build/nne_cluster/1_synth.v"
odb = "build/nne_cluster/8_final.odb"
gds = "build/nne_cluster/8_final.gds"

[[macro]]
name = "nne_slice"
lef = "build/nne_slice/abstract/nne_slice.lef"
gds = "build/nne_slice/8_final.gds"
lib = { slow = "build/nne_slice/abstract/nne_slice_SS.lib", typical = "build/nne_slice/abstract/nne_slice_TT.lib", fast = "build/nne_slice/abstract/nne_slice_FF.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nne_cluster/func.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/nne_cluster/func_fresh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nne_cluster/shift.sdc"]

[[mode]]
name = "shift_fresh"
sdc = ["constraints/nne_cluster/shift_fresh.sdc"]

[[timing.port]]
name = ["hresetn"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 1.25]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[timing.port]]
name = ["wchain_*"]
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["sample_*"]
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["soft_*"]
modes = ["shift", "shift_fresh"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hresetn"]
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["shift", "shift_fresh"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave tells transfers from IDLE and BUSY by htrans[1] alone; NONSEQ and SEQ are served alike"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ahb.u_core_reset_flag.caught", "u_core_reset_sync.stage"]
reason = "the asynchronous core reset pin: it clears the core's reset synchronizer, whose output is the core's synchronous reset, and the AHB half's catch flop, which sets the core-reset flag only through two plain hclk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "ahb_core_ready"]
reason = "the request and acknowledge of the four-phase handshake between the AHB half and the core half, and the AHB half's core-reset flag (its last flop, named after the top net ahb_core_ready), which the core half reads before it takes a request after a reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr"]
reason = "held by the AHB half from the request's rise until the acknowledge falls, and taken by the core half once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
reason = "held by the core half while its acknowledge is high, and taken by the AHB half once the synchronized acknowledge is seen"

# the repair bench drives the same top from its pins; sign-off counts it for
# coverage and mutants, though not at a release
[[extra_bench]]
top = "nne_repair_tb"
files = ["tb/ahb_master.sv", "tb/nne_repair_tb.sv"]
plusargs = ["+test=reset_first", "+test=reset_short", "+test=batch_armed", "+test=arm_end",
            "+test=reset_write", "+test=reset_access", "+test=reset_release",
            "+test=arm_batch_end", "+test=start_update_end"]
