`timescale 1ns/1ps

module reset_xstate_tb;

  logic         ck_hr;
  logic         ck_lp;
  logic         scan_clk;
  logic         lnk_clk;
  logic         hclk;
  logic         core_rst_n;
  logic         lnk_rst_n;
  logic         hresetn;
  logic         scan_mode;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [31:0]  hwdata;
  logic         in_ready;
  logic         ck_out;
  logic [2:0]   out_valid;
  logic         out_credit_ready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic [7:0]   scan_out;

  cerknica_dsc dut (
    .ck_hr            (ck_hr),
    .ck_lp            (ck_lp),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .lnk_clk          (lnk_clk),
    .lnk_rst_n        (lnk_rst_n),
    .in_valid         (1'b0),
    .in_ready         (in_ready),
    .in_data          ('0),
    .in_stream        ('0),
    .in_sof           (1'b0),
    .ck_out           (ck_out),
    .out_valid        (out_valid),
    .out_ready        ('1),
    .out_pixel        (),
    .out_tag          (),
    .out_credit       ('0),
    .out_credit_ready (out_credit_ready),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (3'd2),
    .hburst           ('0),
    .hprot            ('0),
    .hmastlock        (1'b0),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .irq              (irq)
  );

  // CLOCKS
  // Functional clocks run in hr and lr; in shift only scan_clk runs. Phases are offset so that
  // no two clocks share an edge.
  string mode;
  bit    functional;

  initial begin
    if (!$value$plusargs("mode=%s", mode) || !(mode inside {"hr", "lr", "shift"})) begin
      $fatal(1, "reset_xstate_tb: +mode=hr, lr or shift is needed");
    end
    functional = mode != "shift";
  end

  initial begin
    ck_hr = 1'b0;
    #0.11;
    forever #0.625 ck_hr = functional ? ~ck_hr : 1'b0;
  end

  initial begin
    ck_lp = 1'b0;
    #0.23;
    forever #1.25 ck_lp = functional ? ~ck_lp : 1'b0;
  end

  initial begin
    lnk_clk = 1'b0;
    #0.37;
    forever #1.6 lnk_clk = functional ? ~lnk_clk : 1'b0;
  end

  initial begin
    hclk = 1'b0;
    #0.53;
    forever #2.5 hclk = functional ? ~hclk : 1'b0;
  end

  initial begin
    scan_clk = 1'b0;
    #0.71;
    forever #5 scan_clk = functional ? 1'b0 : ~scan_clk;
  end

  // CONTROL OUTPUTS
  // Once the first reset has been released and the synchronizers have settled, every control
  // output is sampled every 50 ps until the end, through each later reset too.
  // On a netlist with stitched chains scan_out shows the last flop of each chain, which no
  // reset clears, so +stitched leaves it out.
  bit armed;
  int unknown;
  int errors;
  bit stitched = $test$plusargs("stitched");

  always #0.05 begin
    if (armed) begin
      check("ck_out", ck_out);
      check("out_valid", ^out_valid);
      check("out_credit_ready", out_credit_ready);
      check("in_ready", in_ready);
      check("hreadyout", hreadyout);
      check("hresp", hresp);
      check("irq", irq);
      if (!stitched) check("scan_out", ^scan_out);
    end
  end

  string phase;

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 40) begin
        $display("XSTATE %s unknown at %0.2f ns (%s, %s)", name, $realtime, mode, phase);
      end
    end
  endfunction

  // AHB-LITE
  // hready is looped back from hreadyout, as for a lone slave. The bus is sampled at the clock
  // edge and driven half a nanosecond after it.
  task automatic bus_edge();
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
  endtask

  task automatic bus_access(logic write, logic [11:0] address, logic [31:0] data_in,
                            output logic [31:0] data_out);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    bus_edge();
    #0.5;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data_in;
    bus_edge();
    data_out = hrdata;
    #0.5;
  endtask

  // RESETS
  localparam real HOLD_NS = 100.0;
  localparam real SETTLE_NS = 300.0;

  task automatic pulse(string name);
    phase = name;
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "lnk_rst_n":  lnk_rst_n = 1'b0;
      "hresetn":    hresetn = 1'b0;
    endcase
    #(HOLD_NS);
    case (name)
      "core_rst_n": core_rst_n = 1'b1;
      "lnk_rst_n":  lnk_rst_n = 1'b1;
      "hresetn":    hresetn = 1'b1;
    endcase
    #(SETTLE_NS);
  endtask

  logic [31:0] status;
  string       skip;

  initial begin
    #20000;
    $fatal(1, "reset_xstate_tb: time-out");
  end

  initial begin
    scan_mode = 1'b0;
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hwdata    = '0;
    if (!$value$plusargs("skip=%s", skip)) begin
      skip = "";
    end
    #0.01;
    scan_mode = !functional;

    // Every register starts unknown. With +skip=all no reset is ever asserted, which the
    // self-test uses to see the check fail.
    phase = "all resets";
    core_rst_n = skip == "all" ? 1'b1 : 1'b0;
    lnk_rst_n  = skip == "all" ? 1'b1 : 1'b0;
    hresetn    = skip == "all" ? 1'b1 : 1'b0;
    #(HOLD_NS);
    core_rst_n = 1'b1;
    #7.3;
    lnk_rst_n = 1'b1;
    #5.9;
    hresetn = 1'b1;
    #(SETTLE_NS);
    armed = 1'b1;
    #(SETTLE_NS);

    // The low rate is selected by register; the switch completes within 12 ck_lp cycles.
    if (mode == "lr") begin
      phase = "rate change";
      bus_access(1'b1, 12'h004, 32'h1, status);
      for (int poll = 0; poll < 40; poll++) begin
        bus_access(1'b0, 12'h008, '0, status);
        if (status[1:0] === 2'b01) break;
      end
      $display("XSTATE lr: STATUS %h at %0.1f ns", status, $realtime);
      if (status[1:0] !== 2'b01) begin
        $display("XSTATE STATUS reads %h after the rate change, not in lr", status);
        errors++;
      end
      #(SETTLE_NS);
    end

    // ck_out must run at the mode's clock before the resets are taken one by one.
    phase = "clock";
    begin
      realtime first_edge;
      realtime period;
      real     expected;
      expected = mode == "hr" ? 1.25 : mode == "lr" ? 2.5 : 10.0;
      @(posedge ck_out);
      first_edge = $realtime;
      @(posedge ck_out);
      period = $realtime - first_edge;
      $display("XSTATE %s: ck_out period %0.3f ns", mode, period);
      if (period < expected - 0.01 || period > expected + 0.01) begin
        $display("XSTATE ck_out period %0.3f ns, not %0.3f ns", period, expected);
        errors++;
      end
    end

    pulse("core_rst_n");
    pulse("lnk_rst_n");
    pulse("hresetn");

    $display("XSTATE %s: %0d unknown samples, resets applied together and alone", mode, unknown);
    if (unknown == 0 && errors == 0) begin
      $display("XSTATE PASS");
    end else begin
      $error("XSTATE FAIL");
    end
    $finish;
  end

endmodule
