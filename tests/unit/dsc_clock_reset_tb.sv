// Unit testbench of the clock switch, test muxes and reset synchronizers.
`timescale 1ns/1ps
module dsc_clock_reset_tb;

  logic ck_hr = 1'b0;
  logic ck_lp = 1'b0;
  logic scan_clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic lnk_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rate_request = 1'b0;

  logic core_clk;
  logic core_rst;
  logic core_ports_open;
  logic link_clk;
  logic link_rst;
  logic bus_clk;
  logic bus_rst;
  logic rate_in_use;
  logic rate_changing;
  logic rate_done;
  logic core_in_reset;

  dsc_clock_reset dut (.*);

  // CLOCKS
  bit  hr_run = 1'b1;
  bit  lp_run = 1'b1;
  bit  slow_run = 1'b1;
  bit  scan_run = 1'b0;
  real lp_offset;
  real lnk_half;
  real hclk_half;
  int  seed;
  int  errors = 0;

  always #0.625 ck_hr = hr_run ? ~ck_hr : 1'b0;
  always #5.0 scan_clk = scan_run ? ~scan_clk : 1'b0;

  initial begin
    #(lp_offset);
    forever #1.25 ck_lp = lp_run ? ~ck_lp : 1'b0;
  end

  initial begin
    #0.1;
    forever #(lnk_half) lnk_clk = slow_run ? ~lnk_clk : 1'b0;
  end

  // The bus clock drifts against ck_hr so that requests meet every phase
  initial begin
    #0.23;
    forever #(hclk_half) hclk = slow_run ? ~hclk : 1'b0;
  end

  task automatic fail(input string text);
    $display("FAIL at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // PULSE MONITOR
  // Every phase of the switch output must last 600 ps or more, and the two
  // gated clocks must never be high together.
  realtime last_edge = 0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  int      hr_edges = 0;
  int      lp_edges = 0;
  int      core_edges = 0;
  realtime last_rise = 0;

  always @(dut.switch_clk) begin
    if ($realtime > 0) begin
      if (dut.switch_clk) begin
        if ($realtime - last_edge < min_low) min_low = $realtime - last_edge;
      end else begin
        if ($realtime - last_edge < min_high) min_high = $realtime - last_edge;
      end
      if ($realtime - last_edge < 0.6) fail($sformatf("switch phase of %0.3f ns", $realtime - last_edge));
    end
    last_edge = $realtime;
  end

  always @(posedge dut.switch_clk) begin
    if (dut.u_switch.hr_gclk) hr_edges++;
    else lp_edges++;
  end

  always @(posedge core_clk) begin
    core_edges++;
    last_rise = $realtime;
  end

  always @(dut.u_switch.hr_gclk or dut.u_switch.lp_gclk) begin
    if (dut.u_switch.hr_gclk && dut.u_switch.lp_gclk) fail("both gated clocks high");
  end

  // The core reset may change only on a core clock edge.
  always @(core_rst) begin
    if (!scan_mode && $realtime > 0 && $realtime != last_rise && dut.core_started_n) begin
      fail("core_rst changed between core clock edges");
    end
  end

  // The port hold is low while core_rst_n is low, and opens only on a core clock edge with the core
  // out of reset.
  always @(core_ports_open or core_rst_n) begin
    #0.001;
    if (core_rst_n === 1'b0 && core_ports_open !== 1'b0) fail("port hold open with core_rst_n low");
  end

  always @(posedge core_ports_open) begin
    if ($realtime != last_rise) fail("port hold opened between core clock edges");
    if (core_rst) fail("port hold opened in core reset");
  end

  // RATE CHANGE
  realtime worst_change = 0;
  int      changes = 0;

  task automatic change_rate(input logic rate, input int wait_cycles);
    realtime start;
    int      hr_before;
    int      lp_before;
    @(posedge hclk);
    repeat (wait_cycles) @(posedge hclk);
    start = $realtime;
    #0.02;
    rate_request = rate;
    hr_before = hr_edges;
    lp_before = lp_edges;
    if (rate) wait (lp_edges > lp_before);
    else wait (hr_edges > hr_before);
    if ($realtime - start > worst_change) worst_change = $realtime - start;
    if ($test$plusargs("verbose")) $display("change to %0d took %0.3f ns", rate, $realtime - start);
    if ($realtime - start > 30.0) fail($sformatf("rate change took %0.3f ns", $realtime - start));
    changes++;
    wait (!rate_changing);
    if (rate_in_use != rate) fail("rate_in_use wrong after a change");
  endtask

  // Count the output edges of each source over an interval.
  task automatic expect_source(input logic rate, input int cycles);
    int hr_before;
    int lp_before;
    hr_before = hr_edges;
    lp_before = lp_edges;
    repeat (cycles) @(posedge hclk);
    if (rate && (hr_edges != hr_before || lp_edges == lp_before)) fail("ck_lp expected alone");
    if (!rate && (lp_edges != lp_before || hr_edges == hr_before)) fail("ck_hr expected alone");
  endtask

  int done_pulses = 0;

  always @(posedge bus_clk) begin
    if (rate_done) done_pulses++;
  end

  // SEQUENCE
  initial begin
    int      order;
    int      edges_before;
    realtime start;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    lp_offset = 0.05 + ($urandom % 1150) * 0.001;
    lnk_half = 1.6 + ($urandom % 200) * 0.001;
    hclk_half = 2.5 + ($urandom % 25) * 0.001;
    order = seed % 2;
    $display("seed %0d: ck_lp offset %0.3f ns, lnk_clk period %0.3f ns, hclk period %0.3f ns", seed, lp_offset, 2 * lnk_half, 2 * hclk_half);

    // Power-up, releasing the two resets in either order
    #40;
    if (core_edges != 0) fail("core clock runs during the power-up reset");
    if (!link_rst || !bus_rst || !core_rst) fail("resets not asserted at power-up");
    if (order == 0) begin
      hresetn = 1'b1;
      #50;
      if (core_edges < 30) fail("core clock not running in core reset after hresetn");
      if (!core_rst) fail("core_rst released early");
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #1;
      edges_before = core_edges;
      hresetn = 1'b1;
      wait (core_edges == edges_before + 1);
      if (!core_rst) fail("core_rst not asserted on the first edge after the clock starts");
      @(posedge core_clk);
      if (!core_rst) fail("core_rst not asserted on the second edge");
    end
    lnk_rst_n = 1'b1;
    #30;
    if (core_rst || link_rst || bus_rst) fail("resets still asserted");
    if (rate_in_use || rate_changing) fail("switch not settled on ck_hr");
    expect_source(1'b0, 10);
    if (done_pulses != 0) fail("rate_done pulsed at power-up");

    // Rate changes at random moments
    for (int i = 0; i < 40; i++) begin
      change_rate(i[0] ? 1'b0 : 1'b1, $urandom % 7);
      expect_source(i[0] ? 1'b0 : 1'b1, 6);
    end
    if (done_pulses != 40) fail($sformatf("%0d rate_done pulses for 40 changes", done_pulses));

    // A second request during a change: the switch ends on the last value
    #0.02;
    rate_request = 1'b1;
    repeat (2) @(posedge hclk);
    #0.02;
    rate_request = 1'b0;
    repeat (20) @(posedge hclk);
    if (rate_changing || rate_in_use) fail("switch did not return to ck_hr");
    expect_source(1'b0, 6);

    // core_rst_n alone on ck_lp: the clock keeps running
    change_rate(1'b1, 0);
    #($urandom % 5 + 0.37);
    core_rst_n = 1'b0;
    edges_before = core_edges;
    #100;
    if (core_edges - edges_before < 36) fail("core clock stopped in core reset");
    if (!core_rst) fail("core_rst not asserted");
    @(posedge bus_clk);
    @(posedge bus_clk);
    if (!core_in_reset) fail("core_in_reset not seen on the bus clock");
    if (rate_changing || !rate_in_use) fail("core reset moved the switch");
    #($urandom % 3 + 0.11);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    @(posedge core_clk);
    #0.01;
    if (core_rst) fail("core_rst held after release");

    // hresetn alone on ck_lp: CTRL.RATE returns to 0, an ordinary change to ck_hr
    #($urandom % 7 + 0.21);
    hresetn = 1'b0;
    start = $realtime;
    #0.01;
    if (!bus_rst) fail("bus_rst not asserted at once");
    if (core_rst) fail("hresetn reset the core");
    @(posedge hclk);
    #0.02;
    rate_request = 1'b0;
    wait (hr_edges > 0 && dut.u_switch.hr_gclk);
    if ($realtime - start > 40.0) fail("hresetn did not bring back ck_hr");
    #40;
    hresetn = 1'b1;
    @(posedge hclk);
    #0.01;
    if (!bus_rst) fail("bus_rst released edges_before two hclk edges");
    @(posedge hclk);
    #0.01;
    if (bus_rst) fail("bus_rst not released on the second hclk edge");
    expect_source(1'b0, 6);

    // lnk_rst_n alone
    lnk_rst_n = 1'b0;
    #0.01;
    if (!link_rst) fail("link_rst not asserted at once");
    #20;
    lnk_rst_n = 1'b1;
    @(posedge lnk_clk);
    #0.01;
    if (!link_rst) fail("link_rst released on the first edge");
    @(posedge lnk_clk);
    #0.01;
    if (link_rst) fail("link_rst not released on the second edge");

    // Scan: only scan_clk runs, resets come from the pins
    scan_mode = 1'b1;
    hr_run = 1'b0;
    lp_run = 1'b0;
    slow_run = 1'b0;
    scan_run = 1'b1;
    #2;
    edges_before = core_edges;
    #100;
    if (core_edges - edges_before != 10) fail($sformatf("%0d core edges in 100 ns of scan shift", core_edges - edges_before));
    if (link_clk !== scan_clk || bus_clk !== scan_clk || core_clk !== scan_clk) fail("tree roots not on scan_clk");
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    hresetn = 1'b0;
    #0.01;
    if (!core_rst || !link_rst || !bus_rst) fail("resets not controlled by the pins in scan");
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    hresetn = 1'b1;
    #0.01;
    if (core_rst || link_rst || bus_rst) fail("resets not released by the pins in scan");

    $display("FIGURE rate_change_worst_ns %0.3f", worst_change);
    $display("FIGURE rate_change_worst_lp_cycles %0.2f", worst_change / 2.5);
    $display("FIGURE switch_min_high_ns %0.3f", min_high);
    $display("FIGURE switch_min_low_ns %0.3f", min_low);
    $display("%0d rate changes", changes);
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
