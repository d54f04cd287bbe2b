# napier_tsq: the specification's limits for the flat block
kind = "block"
kit = "asap7"

# ceiling: twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# capture macros taken as written, program macros as read
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 1.5

[[timing.clock]]
name = ["clk_fast*"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_half*"]
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_qtr*"]
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west edge, clk_fast
[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# east edge, clk_fast
[[timing.port]]
name = ["link_rx*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["link_tx*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# north edge, packet port on clk_half
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

# north edge, trigger bits on clk_qtr
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

# south edge, reset release distributed to the group like the links
[[timing.port]]
name = ["rst_fast_n"]
modes = ["func"]
input_ns = [0.0, 0.420]

# scan shift, every port that the shift mode times
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_samples_per_half_cycle"
min = 1.0

[[goal]]
figure = "bench_steps_per_qtr_cycle"
min = 1.0

# outline frozen at RTL freeze: 62% starting utilization, die 234.144 x 233.280 um
[[goal]]
figure = "die_area_um2"
max = 54622

# probe beat at the west pins to its condition bits on the east pins
[[goal]]
figure = "bench_probe_to_east_cycles"
max = 17
