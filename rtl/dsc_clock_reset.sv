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
  logic link_rst_sync_n;
  logic bus_rst_sync_n;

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
  AO22x2_ASAP7_75t_R u_core_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (switch_clk),
    .B2 (scan_mode_n),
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

  assign core_rst = scan_mode ? ~core_rst_n : ~(core_rst_sync_n & core_started_n);

  dsc_sync u_core_in_reset (
    .clk (bus_clk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // LINK AND BUS RESETS
  dsc_reset_sync u_link_rst_sync (
    .clk       (link_clk),
    .rst_n_in  (lnk_rst_n),
    .rst_n_out (link_rst_sync_n)
  );

  assign link_rst = scan_mode ? ~lnk_rst_n : ~link_rst_sync_n;

  dsc_reset_sync u_bus_rst_sync (
    .clk       (bus_clk),
    .rst_n_in  (hresetn),
    .rst_n_out (bus_rst_sync_n)
  );

  assign bus_rst = scan_mode ? ~hresetn : ~bus_rst_sync_n;

endmodule
