`timescale 1ns/1ps

module scan_shift_tb;

  logic       scan_clk;
  logic       resets_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Only scan_clk toggles: the functional clocks stay low, as on a tester with the PLLs off.
  cerknica_dsc dut (
    .ck_hr            (1'b0),
    .ck_lp            (1'b0),
    .scan_clk         (scan_clk),
    .core_rst_n       (resets_n),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lnk_clk          (1'b0),
    .lnk_rst_n        (resets_n),
    .in_valid         (1'b0),
    .in_ready         (),
    .in_data          ('0),
    .in_stream        ('0),
    .in_sof           (1'b0),
    .ck_out           (),
    .out_valid        (),
    .out_ready        ('0),
    .out_pixel        (),
    .out_tag          (),
    .out_credit       ('0),
    .out_credit_ready (),
    .hclk             (1'b0),
    .hresetn          (resets_n),
    .hsel             (1'b0),
    .haddr            ('0),
    .htrans           ('0),
    .hwrite           (1'b0),
    .hsize            ('0),
    .hburst           ('0),
    .hprot            ('0),
    .hmastlock        (1'b0),
    .hwdata           ('0),
    .hready           (1'b1),
    .hreadyout        (),
    .hrdata           (),
    .hresp            (),
    .irq              ()
  );

  logic [7:0] stimulus [0:65535];
  int         cycles;
  int         release_at;
  int         trace;
  string      stimulus_file;
  string      trace_file;

  // One scan_in byte a cycle, driven on the falling edge; scan_out is written after each
  // falling edge, so line c of the trace holds the chains' outputs after rising edge c.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("release=%d", release_at) ||
        !$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_shift_tb: +cycles, +release, +stimulus and +trace are needed");
    end
    $readmemh(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_file);
    end

    scan_clk = 1'b0;
    resets_n = 1'b0;
    scan_in  = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == release_at) begin
        resets_n = 1'b1;
      end
      scan_in = stimulus[cycle];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      $fdisplay(trace, "%b", scan_out);
    end
    $fclose(trace);
    $display("scan_shift_tb: %0d cycles done", cycles);
    $finish;
  end

endmodule
