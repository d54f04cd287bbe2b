include = "signoff/napier_tsq.limits.toml"
design = "eco/design.json"

# the workload window that power reads; the idle ratio runs it again on the idle window
[vars]
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "build/eco/synth/napier_tsq.v"
def = "build/eco/final/napier_tsq.def"
gds = "build/eco/final/napier_tsq.gds"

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the floorplan and placement scripts, and the inferred clock gates take test_mode on their test pins there; both are compared in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous domain resets from the chip's reset controller"

# release 1.4 is a metal-only change on the routed release 1.3 database
[frozen]
start = "build/napier_tsq/final/napier_tsq.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.4 adds LINK_STATUS bit dropped and ID revision 0x03 on spare cells only; every cell, fill included, ports, pins and outline stay as in release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "$power_from"
to_ns = "$power_to"
# feed points: the chip's bumps land on the M9 straps, one every 43.2 um along each strap
sources.VDD = [["M9", 224.920, 25.911], ["M9", 224.920, 69.111], ["M9", 224.920, 112.311], ["M9", 224.920, 155.511], ["M9", 224.920, 198.711], ["M9", 203.320, 25.911], ["M9", 203.320, 69.111], ["M9", 203.320, 112.311], ["M9", 203.320, 155.511], ["M9", 203.320, 198.711], ["M9", 181.720, 25.911], ["M9", 181.720, 69.111], ["M9", 181.720, 112.311], ["M9", 181.720, 155.511], ["M9", 181.720, 198.711], ["M9", 160.120, 25.911], ["M9", 160.120, 69.111], ["M9", 160.120, 112.311], ["M9", 160.120, 155.511], ["M9", 160.120, 198.711], ["M9", 138.520, 25.911], ["M9", 138.520, 69.111], ["M9", 138.520, 112.311], ["M9", 138.520, 155.511], ["M9", 138.520, 198.711], ["M9", 116.920, 25.911], ["M9", 116.920, 69.111], ["M9", 116.920, 112.311], ["M9", 116.920, 155.511], ["M9", 116.920, 198.711], ["M9", 95.320, 25.911], ["M9", 95.320, 69.111], ["M9", 95.320, 112.311], ["M9", 95.320, 155.511], ["M9", 95.320, 198.711], ["M9", 73.720, 25.911], ["M9", 73.720, 69.111], ["M9", 73.720, 112.311], ["M9", 73.720, 155.511], ["M9", 73.720, 198.711], ["M9", 52.120, 25.911], ["M9", 52.120, 69.111], ["M9", 52.120, 112.311], ["M9", 52.120, 155.511], ["M9", 52.120, 198.711], ["M9", 30.520, 25.911], ["M9", 30.520, 69.111], ["M9", 30.520, 112.311], ["M9", 30.520, 155.511], ["M9", 30.520, 198.711], ["M9", 8.920, 25.911], ["M9", 8.920, 69.111], ["M9", 8.920, 112.311], ["M9", 8.920, 155.511], ["M9", 8.920, 198.711]]
sources.VSS = [["M9", 222.320, 25.911], ["M9", 222.320, 69.111], ["M9", 222.320, 112.311], ["M9", 222.320, 155.511], ["M9", 222.320, 198.711], ["M9", 200.720, 25.911], ["M9", 200.720, 69.111], ["M9", 200.720, 112.311], ["M9", 200.720, 155.511], ["M9", 200.720, 198.711], ["M9", 179.120, 25.911], ["M9", 179.120, 69.111], ["M9", 179.120, 112.311], ["M9", 179.120, 155.511], ["M9", 179.120, 198.711], ["M9", 157.520, 25.911], ["M9", 157.520, 69.111], ["M9", 157.520, 112.311], ["M9", 157.520, 155.511], ["M9", 157.520, 198.711], ["M9", 135.920, 25.911], ["M9", 135.920, 69.111], ["M9", 135.920, 112.311], ["M9", 135.920, 155.511], ["M9", 135.920, 198.711], ["M9", 114.320, 25.911], ["M9", 114.320, 69.111], ["M9", 114.320, 112.311], ["M9", 114.320, 155.511], ["M9", 114.320, 198.711], ["M9", 92.720, 25.911], ["M9", 92.720, 69.111], ["M9", 92.720, 112.311], ["M9", 92.720, 155.511], ["M9", 92.720, 198.711], ["M9", 71.120, 25.911], ["M9", 71.120, 69.111], ["M9", 71.120, 112.311], ["M9", 71.120, 155.511], ["M9", 71.120, 198.711], ["M9", 49.520, 25.911], ["M9", 49.520, 69.111], ["M9", 49.520, 112.311], ["M9", 49.520, 155.511], ["M9", 49.520, 198.711], ["M9", 27.920, 25.911], ["M9", 27.920, 69.111], ["M9", 27.920, 112.311], ["M9", 27.920, 155.511], ["M9", 27.920, 198.711], ["M9", 6.320, 25.911], ["M9", 6.320, 69.111], ["M9", 6.320, 112.311], ["M9", 6.320, 155.511], ["M9", 6.320, 198.711]]

# the scan ports carry no function in func, but stay timed there at 40% of clk_fast
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# scan lockup latches between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
