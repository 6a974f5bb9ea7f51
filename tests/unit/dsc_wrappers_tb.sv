// Unit testbench of the synchronizer, reset synchronizer, clock gate and SRAM wrappers.
`timescale 1ns/1ps
module dsc_wrappers_tb;

  logic clk = 1'b0;
  int   seed;
  int   errors = 0;

  always #0.625 clk = ~clk;

  task automatic fail(input string text);
    if (errors < 20) $display("FAIL at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // SYNCHRONIZERS
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic       rst_n_in = 1'b0;
  logic       rst_n_out;

  dsc_sync #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  dsc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  // CLOCK GATE
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  dsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) gated_edges++;

  // A gated pulse is a whole high phase of the clock
  realtime gclk_rise;

  always @(posedge gclk) gclk_rise = $realtime;

  always @(negedge gclk) begin
    if ($realtime - gclk_rise < 0.62) fail("short pulse on the gated clock");
  end

  // SRAMS
  logic         ce_wide = 1'b0;
  logic         we_wide = 1'b0;
  logic [7:0]   addr_wide = '0;
  logic [255:0] wdata_wide = '0;
  logic [255:0] rdata_wide;
  logic         ce_narrow = 1'b0;
  logic         we_narrow = 1'b0;
  logic [7:0]   addr_narrow = '0;
  logic [127:0] wdata_narrow = '0;
  logic [127:0] rdata_narrow;

  dsc_sram_256x256 u_wide (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ce_wide),
    .we      (we_wide),
    .addr    (addr_wide),
    .wdata   (wdata_wide),
    .rdata   (rdata_wide)
  );

  dsc_sram_256x128 u_narrow (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ce_narrow),
    .we      (we_narrow),
    .addr    (addr_narrow),
    .wdata   (wdata_narrow),
    .rdata   (rdata_narrow)
  );

  function automatic logic [255:0] pattern(int a);
    return {8{32'(a) * 32'h9E3779B9 + 32'h12345}};
  endfunction

  // The bench drives after the falling edge and samples before the rising edge
  task automatic cycle();
    @(negedge clk);
  endtask

  task automatic sample();
    #0.5;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Synchronizer latency: two edges
    cycle();
    sync_d = 4'hA;
    cycle();
    sample();
    if (sync_q == 4'hA) fail("synchronizer passed in one edge");
    cycle();
    sample();
    if (sync_q != 4'hA) fail("synchronizer did not pass in two edges");

    // Reset synchronizer: asserted at once, released on the second edge
    if (rst_n_out) fail("reset synchronizer released while held");
    cycle();
    rst_n_in = 1'b1;
    cycle();
    sample();
    if (rst_n_out) fail("reset released on the first edge");
    cycle();
    sample();
    if (!rst_n_out) fail("reset not released on the second edge");
    #0.3;
    rst_n_in = 1'b0;
    #0.01;
    if (rst_n_out) fail("reset not asserted at once");
    rst_n_in = 1'b1;

    // Clock gate: enable sampled in the low phase, test_enable forces it on
    cycle();
    gated_edges = 0;
    repeat (5) cycle();
    if (gated_edges != 0) fail("gate passes edges while disabled");
    enable = 1'b1;
    repeat (5) cycle();
    if (gated_edges != 5) fail($sformatf("%0d edges in five enabled cycles", gated_edges));
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    #0.01;
    if (!gclk) fail("gate cut a high phase");
    cycle();
    gated_edges = 0;
    test_enable = 1'b1;
    repeat (4) cycle();
    if (gated_edges != 4) fail("test_enable does not open the gate");
    test_enable = 1'b0;
    for (int i = 0; i < 200; i++) begin
      #($urandom % 1000 * 0.001);
      enable = $urandom % 2;
    end
    enable = 1'b0;

    // SRAM write, then reads with the data two cycles after the ce cycle
    for (int a = 0; a < 256; a++) begin
      cycle();
      ce_wide = 1'b1;
      we_wide = 1'b1;
      addr_wide = 8'(a);
      wdata_wide = pattern(a);
      ce_narrow = 1'b1;
      we_narrow = 1'b1;
      addr_narrow = 8'(a);
      wdata_narrow = ~pattern(a)[127:0];
    end
    for (int i = 0, previous = -1; i < 300; i++) begin
      int a;
      a = $urandom % 256;
      if (a == previous) a = (a + 1) % 256;
      previous = a;
      cycle();
      ce_wide = 1'b1;
      we_wide = 1'b0;
      addr_wide = 8'(a);
      ce_narrow = 1'b1;
      we_narrow = 1'b0;
      addr_narrow = 8'(a);
      cycle();
      ce_wide = 1'b0;
      ce_narrow = 1'b0;
      sample();
      if (rdata_wide === pattern(a)) fail("read data one cycle early");
      cycle();
      sample();
      if (rdata_wide !== pattern(a)) fail($sformatf("wide read of row %0d", a));
      if (rdata_narrow !== ~pattern(a)[127:0]) fail($sformatf("narrow read of row %0d", a));
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
