// Unit testbench of the AHB-Lite register block.
`timescale 1ns/1ps
module dsc_regs_tb;
  import dsc_pkg::*;

  localparam int LANES = 3;

  logic        hclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        bus_rst_n;
  logic        rst;
  logic        core_rst = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  logic rate_request;
  logic rate_in_use = 1'b0;
  logic rate_changing = 1'b0;
  logic rate_done = 1'b0;
  logic core_in_reset;

  logic [NUM_STREAMS-1:0]       stream_enable;
  logic [NUM_STREAMS-1:0][11:0] slice_width;
  logic [NUM_STREAMS-1:0][3:0]  slices;
  logic [NUM_STREAMS-1:0][4:0]  bpp;
  logic [NUM_STREAMS-1:0][11:0] height;
  logic [NUM_STREAMS-1:0][3:0]  slot_base;
  logic [NUM_STREAMS-1:0][10:0] ls_base;
  logic [NUM_STREAMS-1:0][6:0]  chunk_beats;
  logic [NUM_STREAMS-1:0][5:0]  chunk_words;
  logic [15:0]                  drop_timeout;
  logic [NUM_STREAMS-1:0]       sched_busy = '0;
  logic [NUM_STREAMS-1:0]       ingress_busy = '0;
  logic [NUM_STREAMS-1:0]       stream_overflow = '0;
  logic [LANES-1:0]             line_done = '0;
  logic [LANES-1:0][1:0]        line_done_stream = '0;

  dsc_reset_sync u_bus_rst (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (bus_rst_n)
  );

  assign rst = ~bus_rst_n;
  assign hready = hreadyout;

  dsc_sync u_core_in_reset (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  dsc_regs #(.NUM_LANES(LANES)) dut (.*);

  initial begin
    #0.3;
    forever #2.5 hclk = ~hclk;
  end

  // The core clock is stopped at power-up until the switch restarts it, and
  // the core reset is held meanwhile, so core-side flops are still unknown
  // when the bus leaves its reset.
  bit core_clock_on = 1'b0;

  initial begin
    #0.1;
    forever begin
      #0.625;
      if (core_clock_on || core_clk) core_clk = ~core_clk;
    end
  end

  int seed;
  int errors = 0;
  bit errors_bit;
  realtime reset_end = 0;

  always @(negedge rst) reset_end = $realtime;

  task automatic fail(input string text);
    if (errors < 30) $display("FAIL at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // AHB MASTER
  // The master drives after the falling edge and samples 1 ns before the
  // rising edge. Single transfers unless a task says otherwise.
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] DROP_TIMEOUT = 12'h014;
  localparam logic [11:0] ERROR = 12'h018;

  function automatic logic [11:0] sreg(int t, int field);
    return 12'(32'h100 + 32'h20 * t + 4 * field);
  endfunction

  task automatic data_phase(input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit first_error;
    first_error = 1'b0;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    forever begin
      #1.5;
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        if (hresp && !first_error) fail("ERROR response in one cycle");
        if (!hresp && first_error) fail("ERROR response ended with OKAY");
        @(negedge hclk);
        break;
      end
      if (hresp) first_error = 1'b1;
      else if (!rst && $realtime - reset_end > 10.0) fail("wait state outside reset");
      @(negedge hclk);
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output bit error);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    data_phase(wdata, rdata, error);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    @(negedge hclk);
    transfer(1'b1, addr, wdata, 3'd2, rdata, error);
    if (error != expect_error) fail($sformatf("write %h: response %0d", addr, error));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    @(negedge hclk);
    transfer(1'b0, addr, 32'd0, 3'd2, rdata, error);
    if (error != expect_error) fail($sformatf("read %h: response %0d", addr, error));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    read(addr, rdata);
    if (rdata !== value) fail($sformatf("%s: read %h from %h, expected %h", what, rdata, addr, value));
  endtask

  // Two writes back to back, the second address phase in the first data phase
  task automatic write_pair(input logic [11:0] addr1, input logic [31:0] data1, input logic [11:0] addr2, input logic [31:0] data2);
    logic [31:0] rdata;
    bit error;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr1;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    haddr  = addr2;
    hwdata = data1;
    #1.5;
    if (!hreadyout || hresp) fail("first write of a pair not OKAY");
    data_phase(data2, rdata, error);
    if (error) fail("second write of a pair not OKAY");
  endtask

  task automatic program_stream(int t, int width, int count, int bits, int lines, int slot, int base);
    write(sreg(t, 1), width);
    write(sreg(t, 2), count);
    write(sreg(t, 3), bits);
    write(sreg(t, 4), lines);
    write(sreg(t, 5), slot);
    write(sreg(t, 6), base);
  endtask

  task automatic expect_refused(int t, int cause, string what);
    logic [31:0] rdata;
    write(sreg(t, 0), 1);
    read(sreg(t, 0), rdata);
    if (rdata[0]) fail($sformatf("%s: enable taken", what));
    read(ERROR, rdata);
    if (rdata[2:0] != 3'(cause) || rdata[5:4] != 2'(t)) fail($sformatf("%s: ERROR %h, expected cause %0d stream %0d", what, rdata, cause, t));
    read(IRQ_STATUS, rdata);
    if (!rdata[4 + t]) fail($sformatf("%s: refusal not in IRQ_STATUS", what));
    write(IRQ_STATUS, 32'h1F0);
  endtask

  task automatic expect_enabled(int t, string what);
    logic [31:0] rdata;
    write(sreg(t, 0), 1);
    read(sreg(t, 0), rdata);
    if (!rdata[0]) begin
      read(ERROR, rdata);
      fail($sformatf("%s: enable refused with ERROR %h", what, rdata));
    end
  endtask

  task automatic bus_reset();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  // CORE-SIDE STIMULUS
  task automatic overflow(int t);
    @(negedge core_clk);
    stream_overflow[t] = 1'b1;
    @(negedge core_clk);
    stream_overflow[t] = 1'b0;
  endtask

  task automatic lines_done(int t, int count);
    int remaining;
    remaining = count;
    while (remaining > 0) begin
      int lanes;
      lanes = 1 + $urandom % LANES;
      if (lanes > remaining) lanes = remaining;
      @(negedge core_clk);
      line_done = '0;
      for (int l = 0; l < lanes; l++) begin
        line_done[l] = 1'b1;
        line_done_stream[l] = 2'(t);
      end
      remaining -= lanes;
    end
    @(negedge core_clk);
    line_done = '0;
  endtask

  initial begin
    logic [31:0] rdata;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // POWER-UP STATE OF THE FRONT END
    // A data phase left in the unreset front-end flops, with hreadyout low,
    // must not survive the reset as a write.
    @(posedge hclk);
    #0.1;
    dut.phase_valid = 1'b1;
    dut.phase_write = 1'b1;
    dut.phase_error = 1'b0;
    dut.phase_word = DROP_TIMEOUT[11:2];
    dut.hreadyout = 1'b0;
    dut.hresp = 1'b0;
    dut.error_first = 1'b0;

    // FIRST ACCESS AFTER RESET
    #20;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = ID;
    hwrite = 1'b0;
    data_phase(32'd0, rdata, errors_bit);
    if (rdata !== 32'h0D5C0001) fail($sformatf("ID read %h in the first cycle after hresetn", rdata));

    // RESET VALUES
    expect_read(CTRL, 0, "CTRL reset");
    expect_read(IRQ_STATUS, 0, "IRQ_STATUS reset");
    expect_read(IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    expect_read(DROP_TIMEOUT, 32'h1000, "DROP_TIMEOUT reset");
    expect_read(ERROR, 0, "ERROR reset");
    expect_read(STATUS, 32'h100, "STATUS in core reset");
    for (int t = 0; t < NUM_STREAMS; t++) begin
      for (int f = 0; f < 8; f++) expect_read(sreg(t, f), 0, "stream register reset");
    end

    // UNMAPPED AND NON-WORD ACCESSES
    read(12'h01C, rdata, 1'b1);
    read(12'h0FC, rdata, 1'b1);
    read(12'h180, rdata, 1'b1);
    write(12'h200, 32'hFFFF_FFFF, 1'b1);
    read(12'hFFC, rdata, 1'b1);
    begin
      bit error;
      @(negedge hclk);
      transfer(1'b1, CTRL, 32'd1, 3'd0, rdata, error);
      if (!error) fail("byte write not refused");
      @(negedge hclk);
      transfer(1'b0, 12'h006, 32'd0, 3'd2, rdata, error);
      if (!error) fail("unaligned read not refused");
    end
    expect_read(CTRL, 0, "CTRL after refused writes");

    // ACCESSES DURING CORE RESET
    // The core clock is still stopped, so no stream may read as busy.
    write(CTRL, 1);
    if (rate_request !== 1'b1) fail("rate_request not set");
    expect_read(CTRL, 1, "CTRL written in core reset");
    write(CTRL, 0);
    write(IRQ_ENABLE, 32'h1FF);
    program_stream(0, 480, 8, 12, 10, 0, 0);
    expect_enabled(0, "stream 0 during core reset");
    expect_read(IRQ_STATUS, 0, "IRQ_STATUS before the core clock starts");
    if (irq !== 1'b0) fail("irq not low before the core clock starts");
    core_clock_on = 1'b1;
    repeat (4) @(posedge core_clk);
    if (stream_enable[0]) fail("stream enabled in core reset");
    @(negedge core_clk);
    core_rst = 1'b0;
    repeat (6) @(posedge core_clk);
    #0.1;
    if (!stream_enable[0]) fail("stream 0 not enabled after core reset");
    if (slice_width[0] != 480 || slices[0] != 8 || bpp[0] != 12 || height[0] != 10) fail("core copy of stream 0 wrong");
    if (chunk_beats[0] != 45 || chunk_words[0] != 23) fail($sformatf("chunk of %0d beats, %0d words", chunk_beats[0], chunk_words[0]));
    expect_read(STATUS, 32'h010, "STATUS with stream 0 enabled");
    expect_read(IRQ_STATUS, 0, "IRQ_STATUS after the core left reset");
    expect_read(sreg(0, 7), 0, "S_LINES after the core left reset");

    // PARAMETERS OF AN ENABLED STREAM
    write(sreg(0, 1), 300);
    expect_read(sreg(0, 1), 480, "width written while enabled");
    write(DROP_TIMEOUT, 32'h40);
    expect_read(DROP_TIMEOUT, 32'h1000, "DROP_TIMEOUT written while a stream is busy");

    // ENABLE REFUSALS
    program_stream(1, 0, 4, 12, 10, 8, 640);
    expect_refused(1, 1, "width zero");
    write(sreg(1, 1), 301);
    expect_refused(1, 1, "width not a multiple of three");
    write(sreg(1, 1), 480);
    write(sreg(1, 4), 0);
    expect_refused(1, 1, "height zero");
    write(sreg(1, 4), 10);
    write(sreg(1, 2), 0);
    expect_refused(1, 2, "no slices");
    write(sreg(1, 2), 9);
    expect_refused(1, 2, "nine slices");
    write(sreg(1, 2), 4);
    write(sreg(1, 3), 0);
    expect_refused(1, 3, "bpp zero");
    write(sreg(1, 3), 12);
    write_pair(sreg(1, 1), 960, sreg(1, 0), 1);
    expect_read(sreg(1, 0), 0, "oversized chunk enabled back to back");
    expect_read(ERROR, 32'h13, "oversized chunk cause");
    write(IRQ_STATUS, 32'h1F0);
    write(sreg(1, 1), 480);
    write(sreg(1, 5), 6);
    expect_refused(1, 4, "slots overlap an enabled stream");
    write(sreg(1, 5), 14);
    expect_refused(1, 4, "slots beyond 15");
    write(sreg(1, 5), 8);
    write(sreg(1, 6), 600);
    expect_refused(1, 5, "line store overlaps an enabled stream");
    write(sreg(1, 6), 1000);
    expect_refused(1, 5, "line store beyond 1,280 words");
    write(sreg(1, 6), 640);
    expect_enabled(1, "stream 1");
    program_stream(2, 480, 3, 12, 10, 12, 960);
    expect_enabled(2, "stream 2");
    program_stream(3, 486, 1, 12, 10, 15, 1199);
    expect_refused(3, 5, "line store overlaps stream 2");
    write(sreg(3, 6), 1200);
    expect_refused(3, 5, "one word over the line store");
    write(sreg(3, 1), 480);
    write_pair(sreg(3, 6), 0, sreg(3, 0), 1);
    expect_read(ERROR, 32'h35, "line store overlap enabled back to back");
    write(IRQ_STATUS, 32'h1F0);
    if (!irq) fail("irq low with refusals enabled");
    write(IRQ_STATUS, 32'h1FF);
    @(posedge hclk);
    @(posedge hclk);
    #0.1;
    if (irq) fail("irq high after clearing");

    // BUSY AFTER DISABLE
    sched_busy[2] = 1'b1;
    write(sreg(2, 0), 0);
    expect_read(sreg(2, 0), 0, "stream 2 disabled");
    repeat (10) @(posedge hclk);
    expect_read(STATUS, 32'h070, "stream 2 busy after disable");
    expect_read(STATUS, 32'h070, "stream 2 still busy");
    write(sreg(2, 5), 13);
    expect_read(sreg(2, 5), 12, "slot of a busy stream written");
    program_stream(3, 480, 1, 12, 10, 12, 1000);
    expect_refused(3, 4, "slots of a busy stream");
    write(sreg(3, 5), 15);
    expect_refused(3, 5, "line store of a busy stream");
    expect_refused(2, 6, "stream 2 enabled while busy");
    @(negedge core_clk);
    sched_busy[2] = 1'b0;
    repeat (10) @(posedge hclk);
    expect_read(STATUS, 32'h030, "stream 2 idle");
    expect_enabled(3, "stream 3 on the line store stream 2 left");

    // DROP AND RATE INTERRUPTS
    overflow(1);
    repeat (6) @(posedge hclk);
    expect_read(IRQ_STATUS, 32'h002, "drop of stream 1");
    write(IRQ_STATUS, 32'h002);
    expect_read(IRQ_STATUS, 32'h000, "drop cleared");

    // A second drop while the core still sees the first one's acknowledge
    // must set the bit again after software has cleared it.
    fork
      overflow(2);
      begin
        wait (dut.u_core.drop_ack[2]);
        overflow(2);
      end
      begin
        wait (dut.irq_status[2]);
        write(IRQ_STATUS, 32'h004);
      end
    join
    repeat (16) @(posedge hclk);
    expect_read(IRQ_STATUS, 32'h004, "drop of stream 2 during the acknowledge");
    write(IRQ_STATUS, 32'h004);
    @(negedge hclk);
    rate_done = 1'b1;
    rate_in_use = 1'b1;
    @(negedge hclk);
    rate_done = 1'b0;
    expect_read(IRQ_STATUS, 32'h100, "rate change done");
    expect_read(STATUS, 32'h0B1, "rate in use");
    write(IRQ_STATUS, 32'h100);

    // SLICE-LINE COUNTS
    lines_done(1, 37);
    repeat (12) @(posedge hclk);
    expect_read(sreg(1, 7), 37, "S_LINES of stream 1");
    expect_read(sreg(0, 7), 0, "S_LINES of stream 0");

    // HRESETN ALONE WHILE STREAMS RUN
    sched_busy[1] = 1'b1;
    bus_reset();
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = CTRL;
    hwrite = 1'b1;
    data_phase(32'd1, rdata, errors_bit);
    expect_read(CTRL, 1, "write in the first cycle after hresetn");
    write(CTRL, 0);
    expect_read(sreg(1, 0), 0, "stream 1 after hresetn");
    expect_read(sreg(1, 1), 0, "width after hresetn");
    repeat (6) @(posedge hclk);
    if (stream_enable != '0) fail("streams still enabled after hresetn");
    if (slice_width[1] != 480) fail("core copy changed by hresetn");
    expect_read(STATUS, 32'h021, "stream 1 busy after hresetn");
    program_stream(1, 480, 4, 12, 10, 8, 640);
    expect_read(sreg(1, 1), 0, "width of a busy stream after hresetn");
    program_stream(2, 480, 1, 12, 10, 9, 0);
    expect_refused(2, 4, "slots of a stream draining after hresetn");
    write(sreg(2, 5), 12);
    write(sreg(2, 6), 700);
    expect_refused(2, 5, "line store of a stream draining after hresetn");
    write(sreg(2, 6), 1200);
    expect_enabled(2, "stream 2 next to a draining stream");
    program_stream(0, 480, 8, 12, 10, 0, 0);
    expect_enabled(0, "stream 0 right after hresetn");
    write(sreg(2, 0), 0);
    write(DROP_TIMEOUT, 32'h40);
    expect_read(DROP_TIMEOUT, 32'h1000, "DROP_TIMEOUT while streams busy");
    write(sreg(0, 0), 0);
    @(negedge core_clk);
    sched_busy[1] = 1'b0;
    repeat (16) @(posedge hclk);
    write(DROP_TIMEOUT, 32'h40);
    expect_read(DROP_TIMEOUT, 32'h40, "DROP_TIMEOUT when idle");
    repeat (4) @(posedge core_clk);
    if (drop_timeout != 16'h40) fail("DROP_TIMEOUT not passed to the core");

    // CORE RESET ALONE
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_read(STATUS, 32'h101, "STATUS in core reset");
    @(negedge core_clk);
    core_rst = 1'b0;
    repeat (16) @(posedge hclk);
    expect_read(sreg(1, 7), 0, "S_LINES after core reset");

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
