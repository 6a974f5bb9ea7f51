// Core clock switch, scan clock muxes and reset synchronizers.
module dsc_clock_reset (
  input  logic ck_hr,
  input  logic ck_lp,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic lnk_clk,
  input  logic lnk_rst_n,
  input  logic hclk,
  input  logic hresetn,

  output logic core_clk,
  output logic core_rst,
  output logic core_ports_open,     // out_valid and out_credit_ready may rise
  output logic link_clk,
  output logic link_rst,
  output logic bus_clk,
  output logic bus_rst,

  // RATE CONTROL, BUS_CLK DOMAIN
  input  logic rate_request,
  output logic rate_in_use,
  output logic rate_changing,
  output logic rate_done,
  output logic core_in_reset
);

  logic scan_mode_n;
  logic switch_rst_n;
  logic switch_clk;
  logic core_rst_sync_n;
  logic core_started_n;
  logic core_rst_n_functional;
  logic core_rst_n_selected;
  logic [1:0] core_reset_on_bus;
  logic link_rst_sync_n;
  logic link_rst_n_selected;
  logic bus_rst_sync_n;
  logic bus_rst_n_selected;

  assign scan_mode_n = ~scan_mode;

  // CLOCK SWITCH
  // Only a reset of both the core and the bus resets the switch, so that the
  // selected clock runs on through core_rst_n alone.
  assign switch_rst_n = core_rst_n | hresetn;

  dsc_clock_switch u_switch (
    .ck_hr         (ck_hr),
    .ck_lp         (ck_lp),
    .bus_clk       (bus_clk),
    .rst_n         (switch_rst_n),
    .rate_request  (rate_request),
    .clk_out       (switch_clk),
    .rate_in_use   (rate_in_use),
    .rate_changing (rate_changing),
    .rate_done     (rate_done)
  );

  // TEST MUXES
  // The switch clock enters the core mux at A2, whose arc delays a falling edge least against a
  // rising one, because each picosecond of difference narrows the low phase against its 600 ps
  // floor.
  AO22x2_ASAP7_75t_R u_core_mux (
    .A1 (scan_mode_n),
    .A2 (switch_clk),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (core_clk)
  );

  AO22x2_ASAP7_75t_R u_link_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (lnk_clk),
    .B2 (scan_mode_n),
    .Y  (link_clk)
  );

  AO22x2_ASAP7_75t_R u_bus_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (hclk),
    .B2 (scan_mode_n),
    .Y  (bus_clk)
  );

  // CORE RESET
  // The core reset is taken in and released on core clock edges. After a
  // power-up reset it is held for two more edges of the restarted clock, so
  // the core sees its reset even when core_rst_n rose while the clock was off.
  dsc_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  dsc_reset_sync u_core_start (
    .clk       (core_clk),
    .rst_n_in  (switch_rst_n),
    .rst_n_out (core_started_n)
  );

  assign core_rst_n_functional = core_rst_sync_n & core_started_n;

  // RESET TEST MUXES
  // In scan_mode each reset comes straight from its pin. The bypasses are
  // cells like the clock test muxes, because synthesis built the core one with
  // a consensus term that kept core_rst_n live when scan_mode is held at 0.
  AO22x2_ASAP7_75t_R u_core_rst_mux (
    .A1 (core_rst_n),
    .A2 (scan_mode),
    .B1 (core_rst_n_functional),
    .B2 (scan_mode_n),
    .Y  (core_rst_n_selected)
  );

  assign core_rst = ~core_rst_n_selected;

  // PORT HOLD
  // core_rst_n clears this synchronizer at once, so the output ports fall before the next ck_out edge,
  // also while the core clock is stopped and the core reset cannot act yet. It opens two edges after
  // core_rst_n rises, no earlier than the core reset is released.
  dsc_reset_sync u_port_hold (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_ports_open)
  );

  // Both core reset flops cross on their own, so that each first stage has
  // a single source.
  dsc_sync #(.WIDTH(2)) u_core_in_reset (
    .clk (bus_clk),
    .d   ({core_rst_sync_n, core_started_n}),
    .q   (core_reset_on_bus)
  );

  assign core_in_reset = ~(core_reset_on_bus[1] & core_reset_on_bus[0]);

  // LINK AND BUS RESETS
  dsc_reset_sync u_link_rst_sync (
    .clk       (link_clk),
    .rst_n_in  (lnk_rst_n),
    .rst_n_out (link_rst_sync_n)
  );

  AO22x2_ASAP7_75t_R u_link_rst_mux (
    .A1 (lnk_rst_n),
    .A2 (scan_mode),
    .B1 (link_rst_sync_n),
    .B2 (scan_mode_n),
    .Y  (link_rst_n_selected)
  );

  assign link_rst = ~link_rst_n_selected;

  dsc_reset_sync u_bus_rst_sync (
    .clk       (bus_clk),
    .rst_n_in  (hresetn),
    .rst_n_out (bus_rst_sync_n)
  );

  AO22x2_ASAP7_75t_R u_bus_rst_mux (
    .A1 (hresetn),
    .A2 (scan_mode),
    .B1 (bus_rst_sync_n),
    .B2 (scan_mode_n),
    .Y  (bus_rst_n_selected)
  );

  assign bus_rst = ~bus_rst_n_selected;

endmodule
