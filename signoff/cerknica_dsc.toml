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

# The logic's power on the sign-off workload at TT, the macros apart, whose figure rests on their
# typical-only views. The goal is the figure of the layout that holds the repairs of the output
# port hold, the lane's slice-line completion and the realignment (24.768 mW, rounded up), so that
# a later loss shows. Its difference from release 1.2's 24.394 mW is the repairs' logic: 181 more
# registers from synthesis (22,828 against 22,647), their clock load and the logic around them.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 24.77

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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY, and the slave takes SEQ like NONSEQ"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
         "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 15, so the upper half of the write data is never read"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[28]", "hrdata[29]", "hrdata[30]",
         "hrdata[31]"]
reason = "every register reads zero in these bits, ID (0x0D5C0001) included, so synthesis ties them low"

# CROSSINGS
# The five clocks are asynchronous to each other, so no clocks are related. Mode shift only shifts the chains
# and is not searched, so the reset entries name the function modes.
[[crossing]]
scheme = "synchroniser"
modes = ["hr", "lr"]
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_rst_sync.*"]
reason = "core_rst_n is taken in by a two-flop synchronizer on the core clock, so the core enters and leaves reset on a clock edge"

[[crossing]]
scheme = "reset"
modes = ["hr", "lr"]
from = ["core_rst_n", "hresetn"]
to = ["u_clock_reset.u_core_start.*", "u_clock_reset.u_switch.u_bus_rst.*", "u_clock_reset.u_switch.u_hr_rst.*",
      "u_clock_reset.u_switch.u_lp_rst.*"]
reason = "the switch and the restart hold of the core reset clear only while core_rst_n and hresetn are both low, and release through a reset synchronizer on each clock"

[[crossing]]
scheme = "reset"
modes = ["hr", "lr"]
from = ["core_rst_n"]
to = ["u_clock_reset.u_port_hold.*"]
reason = "the port hold is cleared by core_rst_n at once, which pulls out_valid and out_credit_ready low, and is released on the core clock by its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["hr", "lr"]
from = ["lnk_rst_n"]
to = ["u_clock_reset.u_link_rst_sync.*"]
reason = "the link reset is asserted at once and released on lnk_clk by its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["hr", "lr"]
from = ["hresetn"]
to = ["u_clock_reset.u_bus_rst_sync.*"]
reason = "the fabric reset is asserted at once and released on hclk by its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["hr", "lr"]
from = ["u_clock_reset.u_core_rst_sync.stage2", "u_clock_reset.u_core_start.stage2"]
to = ["u_ingress.u_fifo.u_read_reset.*"]
reason = "the core reset clears the link side of the ingress FIFO at once and is released on lnk_clk by a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_rst_sync.stage2", "u_clock_reset.u_core_start.stage2"]
to = ["u_clock_reset.u_core_in_reset.*"]
reason = "both core reset flops cross to hclk on their own for STATUS[8]"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_switch.rate_select", "u_clock_reset.u_switch.hr_enable", "u_clock_reset.u_switch.lp_enable"]
reason = "the clock switch takes the rate select into each PLL clock and each side's enable into the other clock and hclk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wgray", "u_ingress.u_fifo.w_req", "u_ingress.u_fifo.w_ack", "u_ingress.u_fifo.rgray",
        "u_ingress.u_fifo.r_req", "u_ingress.u_fifo.r_ack"]
reason = "the ingress FIFO's Gray pointers and its clear request and acknowledge cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.tick_count[2]"]
reason = "the link tick is a level that changes every four link cycles, so the core clock samples each level at least twice"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.drop_ack", "u_regs.count_request", "u_regs.u_core.stream_active",
        "u_regs.u_core.drop_flag", "u_regs.u_core.count_ack"]
reason = "the register block's stream enables, drop handshake and line-count toggle cross as levels through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry[*].entry"]
to = ["u_ingress.head_sof", "u_ingress.head_stream", "u_ingress.head_data"]
gated_by = ["u_ingress.u_fifo.u_to_read.stage2"]
reason = "a FIFO entry is read only once the synchronized write pointer has passed it, and the link side does not write it again until the read pointer has crossed back"

[[crossing]]
scheme = "qualified"
from = ["u_regs.width_reg", "u_regs.slices_reg", "u_regs.bpp_reg", "u_regs.height_reg", "u_regs.slot_reg",
        "u_regs.ls_base_reg", "u_regs.used_chunk_beats", "u_regs.used_chunk_words"]
to = ["u_regs.u_core.g_params[*].copy"]
gated_by = ["u_regs.u_core.u_enable_sync.stage2"]
reason = "the core copies a stream's parameters when its synchronized enable rises, through the copy's clock gate, and the bus side ignores parameter writes while the stream is busy"

[[crossing]]
scheme = "qualified"
from = ["u_regs.timeout_reg"]
to = ["u_regs.u_core.drop_timeout"]
gated_by = ["u_regs.u_core.u_enable_sync.stage2"]
reason = "the core copies the drop timeout only while every synchronized enable is low, and the bus side ignores writes to it while any stream is busy"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.count_hold"]
to = ["u_regs.lines"]
gated_by = ["u_regs.u_status_sync.stage2"]
reason = "the line counts are held in the core with the acknowledge toggle, and the bus side loads them once the synchronized toggle matches its request"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode is set by the tester before the clocks start and held, and case analysis fixes it in every mode"
