include = "signoff/cq_partition.limits.toml"
design = "designs/cq_partition.json"

[files]
synth = "build/cq_partition/1_synth.v"
def = "build/cq_partition/6_final.def"
gds = "build/cq_partition/6_final.gds"

# Port budgets, derived in the function-mode SDC: inputs come from registers of the top and outputs
# end at registers of the top
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["wr_*"]
input_ns = [0.03, 0.72]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst", "load_*", "pass_*"]
input_ns = [0.025, 0.675]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.025, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["next_ready", "list_*"]
output_ns = [0.0, 0.74]
load_ff = 4

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.325]
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/cq_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cq_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Only in the top's RTL, which the bench runs around the partition
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after a first placement"
