include = "signoff/napier_tsq.limits.toml"
design = "design.json"

[files]
synth = "build/napier_tsq/synth/napier_tsq.v"
def = "build/napier_tsq/final/napier_tsq.def"
gds = "build/napier_tsq/final/napier_tsq.gds"

[[mode]]
name = "func"
sdc = ["constraints/napier_tsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/napier_tsq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the floorplan and placement scripts"

[[crossing]]
scheme = "synchroniser"
from = ["rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous domain resets from the chip's reset controller"

[power]
mode = "func"
workload = "test=workload"

# the scan ports carry no function in func, but stay timed there at 40% of clk_fast
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
