# CLOCKS
create_clock -name ck_hr -period 1250 [get_ports ck_hr]
create_clock -name ck_lp -period 2500 [get_ports ck_lp]
create_clock -name lnk_clk -period 3200 [get_ports lnk_clk]
create_clock -name hclk -period 5000 [get_ports hclk]

# The switch's ck_lp input is held low at its output gate, so only ck_hr reaches the core tree.
# The ck_lp side of the switch still runs and is timed on ck_lp.
set_case_analysis 0 [get_pins u_clock_reset.u_switch.u_output/B]

# The test inputs are held low in functional use.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

create_generated_clock -name core_clk -combinational -source [get_ports ck_hr] \
  [get_pins u_clock_reset.u_switch.u_output/Y]
create_generated_clock -name ck_out -source [get_pins u_clock_reset.u_core_mux/Y] -master_clock core_clk \
  -divide_by 1 [get_ports ck_out]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# A ck_hr phase is 625 ps, so the switch and the tree may lose at most 25 ps of it.
set_min_pulse_width 600 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# INGRESS
set link [at_mean_arrival lnk_clk]
set_input_delay {*}$link -max 1600 [get_ports {in_valid in_data* in_stream* in_sof}]
set_input_delay {*}$link -min 0 [get_ports {in_valid in_data* in_stream* in_sof}]
set_output_delay {*}$link -max 1600 [get_ports in_ready]
set_output_delay {*}$link -min 0 [get_ports in_ready]

# OUTPUT LANES AND CREDITS
set_input_delay -clock ck_out -max 500 [get_ports {out_ready* out_credit[*]}]
set_input_delay -clock ck_out -min 0 [get_ports {out_ready* out_credit[*]}]
set_output_delay -clock ck_out -max 560 [get_ports {out_valid* out_pixel* out_tag* out_credit_ready}]
set_output_delay -clock ck_out -min 0 [get_ports {out_valid* out_pixel* out_tag* out_credit_ready}]

# AHB-LITE
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 2500 \
  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_input_delay {*}$fabric -min 0 \
  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_output_delay {*}$fabric -max 2250 [get_ports {hreadyout hrdata* hresp irq}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hrdata* hresp irq}]

# SCAN OUTPUTS
# Chains 0 to 5 end in the core, chain 6 in the link domain and chain 7 in the fabric domain.
# Unused in functional modes, they keep a small budget of 250 ps against their own clock.
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 250 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$link -max 250 [get_ports {scan_out[6]}]
set_output_delay {*}$link -min 0 [get_ports {scan_out[6]}]
set_output_delay {*}$fabric -max 250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer, so only a bound
# to the registers is timed.
set_max_delay 1250 -from [get_ports {core_rst_n lnk_rst_n hresetn}] -to [all_registers]
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n hresetn}] -comment "held by the bound above"

# CROSSINGS
# Into the core: ingress FIFO pointers and register-block enables through two-flop
# synchronizers, FIFO words and stream parameters qualified by them. Bounded to one core cycle,
# and hold is left to the synchronizers.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {lnk_clk hclk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {lnk_clk hclk}] -to [get_clocks core_clk] -comment "held by the bound above"

# Out of the core: FIFO read pointer and status back through synchronizers, bounded alike.
# The paths start at the core's crossing registers, not at the core clock, because the timer drops
# the pulse-width checks of a clock that an exception starts from.
set core_crossing [get_cells {u_clock_reset.u_core_rst_sync.stage2* u_clock_reset.u_core_start.stage2* \
  u_ingress.u_fifo.r_ack* u_ingress.u_fifo.r_req* u_ingress.u_fifo.rgray* u_regs.u_core.count_ack* \
  u_regs.u_core.count_hold* u_regs.u_core.drop_flag* u_regs.u_core.stream_active*}]
set_max_delay 1250 -ignore_clock_latency -from $core_crossing -to [get_clocks {lnk_clk hclk}]
set_false_path -hold -from $core_crossing -to [get_clocks {lnk_clk hclk}] -comment "held by the bound above"

# Clock switch: the rate select and each side's enable cross through two-flop synchronizers.
# Bounded to one ck_hr cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {hclk ck_lp}] -to [get_clocks ck_hr]
set_false_path -hold -from [get_clocks {hclk ck_lp}] -to [get_clocks ck_hr] -comment "held by the bound above"

# The same for the ck_lp side of the switch.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {hclk ck_hr}] -to [get_clocks ck_lp]
set_false_path -hold -from [get_clocks {hclk ck_hr}] -to [get_clocks ck_lp] -comment "held by the bound above"

# And for the switch state read back on the bus side.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_hr ck_lp}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks {ck_hr ck_lp}] -to [get_clocks hclk] -comment "held by the bound above"
