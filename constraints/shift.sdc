# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The switch's own flops stay on the PLL clocks and out of the chains. Their clocks are
# declared so that those flops stay timed, though the tester may stop them.
create_clock -name ck_hr -period 1250 [get_ports ck_hr]
create_clock -name ck_lp -period 2500 [get_ports ck_lp]

# Scan shift: the test muxes pass scan_clk to every register, and every flop shifts.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

create_generated_clock -name ck_out -source [get_pins u_clock_reset.u_core_mux/Y] -master_clock scan_clk \
  -divide_by 1 [get_ports ck_out]

set_clock_uncertainty -setup 75 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives and strobes every port on scan_clk.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 4000 [get_ports {scan_in* scan_en in_valid in_data* in_stream* in_sof \
  out_ready* out_credit[*] hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in* scan_en in_valid in_data* in_stream* in_sof \
  out_ready* out_credit[*] hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_output_delay {*}$tester -max 4000 [get_ports {scan_out* in_ready out_valid* out_pixel* out_tag* \
  out_credit_ready hreadyout hrdata* hresp irq}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out* in_ready out_valid* out_pixel* out_tag* \
  out_credit_ready hreadyout hrdata* hresp irq}]

# RESETS
# Each reset is asserted asynchronously. In shift the core, link and bus resets bypass their
# synchronizers, so the bound covers every register that a reset reaches.
set_max_delay 5000 -from [get_ports {core_rst_n lnk_rst_n hresetn}] -to [all_registers]
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n hresetn}] -comment "held by the bound above"

# Through the bypass, lnk_rst_n also drops in_ready at once at the FIFO's reset gate. That path
# has its own bound of one scan cycle, which includes the output delay of in_ready.
set_max_delay 10000 -from [get_ports lnk_rst_n] -to [get_ports in_ready]

# CROSSINGS
# Clock switch: the rate select and each side's enable cross through two-flop synchronizers.
# Bounded to one ck_hr cycle, and hold is left to the synchronizers.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {scan_clk ck_lp}] -to [get_clocks ck_hr]
set_false_path -hold -from [get_clocks {scan_clk ck_lp}] -to [get_clocks ck_hr] -comment "held by the bound above"

# The same for the ck_lp side of the switch.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {scan_clk ck_hr}] -to [get_clocks ck_lp]
set_false_path -hold -from [get_clocks {scan_clk ck_hr}] -to [get_clocks ck_lp] -comment "held by the bound above"

# And for the switch state read back on the bus side.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_hr ck_lp}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {ck_hr ck_lp}] -to [get_clocks scan_clk] -comment "held by the bound above"
