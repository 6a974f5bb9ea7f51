// Unit testbench of the ingress FIFO across random clock ratios and resets.
`timescale 1ns/1ps
module dsc_fifo_tb;

  logic        wclk = 1'b0;
  logic        rclk = 1'b0;
  logic        lnk_rst_n = 1'b0;
  logic        wrst_n;
  logic        wrst;
  logic        rrst = 1'b1;
  logic        w_valid = 1'b0;
  logic        w_ready;
  logic [31:0] w_data = '0;
  logic        r_valid;
  logic        r_pop = 1'b0;
  logic [31:0] r_data;
  logic        r_link_reset;

  dsc_reset_sync u_wrst (
    .clk       (wclk),
    .rst_n_in  (lnk_rst_n),
    .rst_n_out (wrst_n)
  );

  assign wrst = ~wrst_n;

  dsc_ingress_fifo #(.WIDTH(32)) dut (
    .scan_en      (1'b0),
    .wclk         (wclk),
    .wrst         (wrst),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_data       (w_data),
    .rclk         (rclk),
    .rrst         (rrst),
    .r_valid      (r_valid),
    .r_pop        (r_pop),
    .r_data       (r_data),
    .r_link_reset (r_link_reset)
  );

  real w_half;
  real r_half;
  int  seed;
  int  errors = 0;

  initial begin
    #0.13;
    forever #(w_half) wclk = ~wclk;
  end

  // The read clock can be stopped low, as the core clock is in a power-up reset
  bit read_clock_on = 1'b1;

  initial begin
    #0.41;
    forever begin
      #(r_half);
      if (read_clock_on || rclk) rclk = ~rclk;
    end
  end

  task automatic fail(input string text);
    $display("FAIL at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // WRITER
  // A value is {epoch, count}. The count goes up with every push and the
  // epoch with the end of every clear of the write side.
  logic [7:0]  epoch = 8'd0;
  logic [23:0] count = 24'd0;
  logic        clear_last = 1'b0;
  int          valid_percent = 100;
  int          pushes = 0;

  always @(posedge wclk) begin
    if (w_valid && w_ready && !dut.w_clear) begin
      pushes++;
      count = count + 24'd1;
    end
    if (clear_last && !dut.w_clear) epoch = epoch + 8'd1;
    clear_last = dut.w_clear;
    w_valid <= ($urandom % 100) < valid_percent;
    w_data  <= {epoch, count};
  end

  // READER
  // Without a clear of the read side the values follow each other. After one,
  // the next value must come from a later epoch, so no stale beat survives.
  logic [31:0] last_value = '0;
  bit          read_cleared = 1'b0;
  int          pop_percent = 100;
  int          pops = 0;

  always @(posedge rclk) begin
    if (dut.r_clear) read_cleared = 1'b1;
    if (r_valid && r_pop) begin
      pops++;
      if (read_cleared) begin
        if (r_data[31:24] <= last_value[31:24]) fail($sformatf("stale value %h after %h and a clear", r_data, last_value));
      end else if (r_data != last_value + 32'd1) begin
        fail($sformatf("value %h after %h", r_data, last_value));
      end
      last_value = r_data;
      read_cleared = 1'b0;
    end
    r_pop <= ($urandom % 100) < pop_percent;
  end

  // The write port must stay closed while the read side is in reset.
  realtime read_reset_start;

  always @(posedge rrst) read_reset_start = $realtime;

  always @(posedge wclk) begin
    if (rrst && $realtime - read_reset_start > 3 * 2 * r_half + 3 * 2 * w_half && w_ready) begin
      fail("w_ready high while the read side is in reset");
    end
    if (wrst && w_ready) fail("w_ready high in link reset");
  end

  task automatic read_reset(input int cycles);
    @(negedge rclk);
    rrst = 1'b1;
    repeat (cycles) @(negedge rclk);
    rrst = 1'b0;
  endtask

  task automatic link_reset(input real length);
    #($urandom % 1000 * 0.001);
    lnk_rst_n = 1'b0;
    #(length);
    lnk_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    w_half = 0.8 + ($urandom % 2400) * 0.001;
    r_half = 0.6 + ($urandom % 2400) * 0.001;
    $display("seed %0d: write period %0.3f ns, read period %0.3f ns", seed, 2 * w_half, 2 * r_half);

    #30;
    lnk_rst_n = 1'b1;
    read_reset(1);

    for (int round = 0; round < 24; round++) begin
      valid_percent = 30 + $urandom % 71;
      pop_percent = 20 + $urandom % 81;
      #(200 + $urandom % 400);
      case ($urandom % 4)
        0: read_reset(1 + $urandom % 4);
        1: link_reset(0.2 + ($urandom % 20));
        2: fork
             read_reset(1 + $urandom % 4);
             link_reset(0.2 + ($urandom % 20));
           join
        default: ;
      endcase
    end

    // READ CLOCK STOPPED IN RESET
    // A power-up reset stops the core clock as the core reset rises, while the
    // link side may stay out of reset with its port open.
    valid_percent = 0;
    #200;
    @(negedge rclk);
    read_clock_on = 1'b0;
    rrst = 1'b1;
    #(20 * w_half);
    if (w_ready) fail("w_ready high with the read side in reset and its clock stopped");
    read_clock_on = 1'b1;
    repeat (2) @(negedge rclk);
    rrst = 1'b0;
    valid_percent = 60;
    #400;

    pop_percent = 100;
    valid_percent = 0;
    #200;
    if (r_valid) fail("FIFO not drained");
    if (pushes - pops > 24 * 8) fail("more beats lost than the resets can explain");
    $display("%0d pushed, %0d popped", pushes, pops);
    if (pops < 500) fail("too little traffic");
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
