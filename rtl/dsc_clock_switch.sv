// Glitch-free switch between the two core PLL clocks.
module dsc_clock_switch (
  input  logic ck_hr,
  input  logic ck_lp,
  input  logic bus_clk,
  input  logic rst_n,          // power-up reset, both core_rst_n and hresetn low
  input  logic rate_request,   // bus_clk domain, 0 ck_hr, 1 ck_lp
  output logic clk_out,
  output logic rate_in_use,    // bus_clk domain
  output logic rate_changing,
  output logic rate_done
);

  logic bus_rst_n;
  logic hr_rst_n;
  logic lp_rst_n;
  logic rate_select;
  logic hr_select;
  logic lp_select;
  logic hr_enable;
  logic lp_enable;
  logic lp_on_hr;              // lp_enable seen on ck_hr
  logic hr_on_lp;              // hr_enable seen on ck_lp
  logic hr_on_bus;
  logic lp_on_bus;
  logic settled;
  logic hr_gclk;
  logic lp_gclk;

  // RESETS PER CLOCK
  dsc_reset_sync u_bus_rst (
    .clk       (bus_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (bus_rst_n)
  );

  dsc_reset_sync u_hr_rst (
    .clk       (ck_hr),
    .rst_n_in  (rst_n),
    .rst_n_out (hr_rst_n)
  );

  dsc_reset_sync u_lp_rst (
    .clk       (ck_lp),
    .rst_n_in  (rst_n),
    .rst_n_out (lp_rst_n)
  );

  // SELECT, BUS SIDE
  // The select moves only when the previous change has settled, so the two
  // sides never see a select that flips back during a handover.
  dsc_sync #(.WIDTH(2)) u_on_bus (
    .clk (bus_clk),
    .d   ({hr_enable, lp_enable}),
    .q   ({hr_on_bus, lp_on_bus})
  );

  assign settled = rate_select ? (lp_on_bus & ~hr_on_bus) : (hr_on_bus & ~lp_on_bus);

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      rate_select   <= 1'b0;
      rate_in_use   <= 1'b0;
      rate_changing <= 1'b1;
      rate_done     <= 1'b0;
    end else begin
      if (settled) rate_select <= rate_request;
      if (settled) rate_in_use <= rate_select;
      rate_changing <= ~settled | (rate_request != rate_select);
      rate_done     <= settled & (rate_select != rate_in_use);
    end
  end

  // CK_HR SIDE
  dsc_sync #(.WIDTH(2)) u_hr_sync (
    .clk (ck_hr),
    .d   ({rate_select, lp_enable}),
    .q   ({hr_select, lp_on_hr})
  );

  always_ff @(posedge ck_hr or negedge hr_rst_n) begin
    if (!hr_rst_n) hr_enable <= 1'b0;
    else hr_enable <= ~hr_select & ~lp_on_hr;
  end

  // CK_LP SIDE
  dsc_sync #(.WIDTH(2)) u_lp_sync (
    .clk (ck_lp),
    .d   ({rate_select, hr_enable}),
    .q   ({lp_select, hr_on_lp})
  );

  always_ff @(posedge ck_lp or negedge lp_rst_n) begin
    if (!lp_rst_n) lp_enable <= 1'b0;
    else lp_enable <= lp_select & ~hr_on_lp;
  end

  // GATES AND OUTPUT
  // Each gate opens and closes only in the low phase of its own clock.
  dsc_clock_gate u_gate_hr (
    .clk         (ck_hr),
    .enable      (hr_enable),
    .test_enable (1'b0),
    .gclk        (hr_gclk)
  );

  dsc_clock_gate u_gate_lp (
    .clk         (ck_lp),
    .enable      (lp_enable),
    .test_enable (1'b0),
    .gclk        (lp_gclk)
  );

  OR2x2_ASAP7_75t_R u_output (
    .A (hr_gclk),
    .B (lp_gclk),
    .Y (clk_out)
  );

endmodule
