kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.5

# CLOCKS
[[timing.clock]]
name = ["ck_hr"]
modes = ["hr"]
period_ns = 1.25

[[timing.clock]]
name = ["ck_lp"]
modes = ["lr"]
period_ns = 2.5

[[timing.clock]]
name = ["lnk_clk"]
modes = ["hr", "lr"]
period_ns = 3.2

[[timing.clock]]
name = ["hclk"]
modes = ["hr", "lr"]
period_ns = 5.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["hr"]
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["lr"]
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.008, 0.075]

# INGRESS
[[timing.port]]
name = ["in_valid", "in_data*", "in_stream*", "in_sof"]
modes = ["hr", "lr"]
input_ns = [0.0, 1.6]

# AHB-LITE
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready"]
modes = ["hr", "lr"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["hreadyout", "hrdata*", "hresp"]
modes = ["hr", "lr"]
output_ns = [0.0, 2.25]

# PIXEL LANES AND CREDITS
[[timing.port]]
name = ["out_*"]
modes = ["hr"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
against = "pin"

[[timing.port]]
name = ["out_*"]
modes = ["lr"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.12]
against = "pin"

# THROUGHPUT
[[goal]]
figure = "bench_hr_mpix_per_s"
min = 2000

[[goal]]
figure = "bench_lr_mpix_per_s"
min = 1000

# OUTLINE
# Frozen at RTL freeze: a 1.4:1 core of 308.45 x 220.32 um at 53% starting utilization,
# with a 2.16 um margin, gives a die of 312.77 x 224.64 um.
[[goal]]
figure = "die_area_um2"
max = 70300
