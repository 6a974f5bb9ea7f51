include = "signoff/cerknica_dsc.limits.toml"
design = "design.json"

# The layout is the finished database unless a run names another, for example
# -D layout=build/flow/cerknica_dsc_place.def while the back end is at work.
[vars]
layout = "build/flow/cerknica_dsc.def"

[files]
synth = "build/flow/synth/cerknica_dsc.v"
def = "$layout"
gds = "build/flow/cerknica_dsc.gds"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# MODES
[[mode]]
name = "hr"
sdc = ["constraints/environment.sdc", "constraints/hr.sdc"]

[[mode]]
name = "lr"
sdc = ["constraints/environment.sdc", "constraints/lr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/environment.sdc", "constraints/shift.sdc"]

# POWER
[power]
workload = "test=workload"

# PORT BUDGETS BEYOND THE LIMITS
[[timing.port]]
name = ["in_valid", "in_data*", "in_stream*", "in_sof", "out_ready*", "out_credit[*]", "hsel", "haddr*", "htrans*",
        "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hresetn", "scan_mode", "scan_en",
        "scan_in*", "core_rst_n", "lnk_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ck_hr", "ck_lp", "lnk_clk", "hclk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
load_ff = 3.0

[[timing.port]]
name = ["scan_out*"]
modes = ["hr", "lr"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["in_ready"]
modes = ["hr", "lr"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["irq"]
modes = ["hr", "lr"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["scan_in*", "scan_en", "in_valid", "in_data*", "in_stream*", "in_sof", "out_ready*", "out_credit[*]",
        "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*", "in_ready", "out_valid*", "out_pixel*", "out_tag*", "out_credit_ready", "hreadyout", "hrdata*",
        "hresp", "irq"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "the register slave takes single word accesses and needs no burst, protection or lock information"
