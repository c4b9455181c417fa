include = "signoff/arad_cq.limits.toml"
design = "design.json"

[files]
synth = "build/arad_cq/1_synth.v"
def = "build/arad_cq/6_final.def"
gds = "build/arad_cq/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after a first placement"
