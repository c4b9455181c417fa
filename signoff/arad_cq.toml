include = "signoff/arad_cq.limits.toml"
design = "design.json"

[files]
synth = "build/arad_cq/1_synth.v"
def = "build/arad_cq/6_final.def"
gds = "build/arad_cq/6_final.gds"

# Clocks, resets and scan. The scan ports sit at the east end of the south edge, so the tester
# gets 100 ps of the core period (see the function-mode SDC).
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.1]
load_ff = 4

# The locked budgets hold in function mode; shift mode keeps the same ones
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/arad_cq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arad_cq.shift.sdc"]

[[macro]]
name = "cq_partition"
lef = "build/cq_partition/views/cq_partition.lef"
gds = "build/cq_partition/6_final.gds"
lib = { slow = "build/cq_partition/views/cq_partition_ss.lib", typical = "build/cq_partition/views/cq_partition_tt.lib", fast = "build/cq_partition/views/cq_partition_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "raw resets at the pins, each synchronized in its own domain"

# Register handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.cross_request", "u_register_port.core_ack", "u_register_port.core_ready"]
reason = "request, acknowledge and core-ready levels of the register handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.addr_held", "u_register_port.wdata_held", "u_register_port.write_held"]
reason = "held by the front end from the accepted request until the acknowledge; the core uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata"]
to = ["u_register_port.reg_rdata"]
reason = "held by the core from the access until the request falls; reg_rdata loads it only once the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after a first placement"

# Coverage
[[coverage.exclude]]
module = "cq_registers"
text = ["since_last != '1"]
reason = "the BATCH_CYCLES distance saturates only after 2^32 - 1 cycles (3.9 s at 1.1 GHz) with no batch ending, which no bench run reaches, and the bench may not preset the counter inside the design"
