module tb_port_monitor (
  input  logic       ck_out,
  input  logic       core_rst_n,
  input  logic       lnk_clk,
  input  logic       lnk_rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       in_valid,
  input  logic       in_ready,
  input  logic [2:0] out_valid,
  input  logic       out_credit_ready,
  input  logic       hreadyout,
  input  logic       hresp,
  input  logic       irq
);

  // Edges of a port clock that the reset synchronizers may take before the port is held.
  localparam int LINK_GRACE = 3;
  localparam int CORE_TO_LINK_GRACE = 6;

  bit armed = 0;                            // reset has acted, outputs are judged
  bit pulse_check = 0;
  realtime min_pulse = 0.6;
  realtime last_change = -1.0;
  realtime last_rise = -1.0;
  realtime core_fall = -1.0;
  realtime shortest_pulse = 1.0e9;
  int ck_out_rises = 0;
  int errors = 0;

  int core_low_edges = 0;                   // ck_out rises with core_rst_n low
  int core_low_link_edges = 0;              // lnk_clk rises with core_rst_n low
  int link_low_edges = 0;
  int since_core_release = 0;
  bit waiting_credit_ready = 0;
  bit link_first_edge = 0;
  bit core_first_link_edge = 0;
  int beats_in_reset = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t ERROR ports: %s", $realtime, message);
  endtask

  task automatic restart_pulse_check(input bit enable);
    pulse_check = enable;
    last_change = -1.0;
  endtask

  // CK_OUT PULSES
  // Pulses are measured from the first rising edge on, since the start value is no edge.
  always @(ck_out) begin
    if (!$isunknown(ck_out)) begin
      if (pulse_check && last_change >= 0.0) begin
        if ($realtime - last_change < shortest_pulse)
          shortest_pulse = $realtime - last_change;
        if ($realtime - last_change < min_pulse - 0.0005) begin
          if (ck_out)
            fail($sformatf("low pulse of %0.3f ns on ck_out", $realtime - last_change));
          else
            fail($sformatf("high pulse of %0.3f ns on ck_out", $realtime - last_change));
        end
      end
      if (ck_out) begin
        last_rise = $realtime;
        ck_out_rises++;
      end
      if (ck_out || last_change >= 0.0)
        last_change = $realtime;
    end
  end

  // OUT_VALID ONLY AT CK_OUT RISING EDGES
  // The edge and the change are compared a picosecond later, once every event of that time has run.
  realtime valid_change = 0.0;

  // A fall as core_rst_n falls is the one change allowed between edges.
  always @(out_valid) begin
    valid_change = $realtime;
    #(0.001);
    if (armed && last_rise != valid_change && !(out_valid === 3'b000 && core_fall == valid_change))
      fail($sformatf("out_valid changed to %b away from a rising ck_out edge", out_valid));
  end

  // SAMPLES
  // Outputs are sampled at the falling edge of their clock, where they hold the values of the next
  // rising edge.
  logic [2:0] valid_sample = '0;
  logic credit_ready_sample = 0;
  logic in_ready_sample = 0;
  logic in_valid_sample = 0;
  logic [2:0] bus_sample = '0;

  always @(negedge ck_out) begin
    valid_sample = out_valid;
    credit_ready_sample = out_credit_ready;
  end

  always @(negedge lnk_clk) begin
    in_ready_sample = in_ready;
    in_valid_sample = in_valid;
  end

  always @(negedge hclk)
    bus_sample = {hreadyout, hresp, irq};

  // CORE SIDE
  // At every ck_out edge from core_rst_n's fall until the core reset is released, two edges after
  // core_rst_n rises, out_valid and out_credit_ready must be low. That includes the first edges of a
  // clock that restarts after a reset of the switch. When core_rst_n falls after the falling-edge
  // sample, the ports are read again at the rising edge, before it acts.
  realtime last_sample = -1.0;
  bit core_fell = 0;

  always @(negedge core_rst_n) begin
    core_fall = $realtime;
    core_fell = 1'b1;
  end

  always @(negedge ck_out)
    last_sample = $realtime;

  always @(posedge ck_out) begin
    logic [2:0] valid_now;
    logic credit_ready_now;
    valid_now = valid_sample;
    credit_ready_now = credit_ready_sample;
    if (core_fall > last_sample) begin
      valid_now = out_valid;
      credit_ready_now = out_credit_ready;
    end
    if (core_rst_n !== 1'b1 || core_fell) begin
      core_low_edges++;
      since_core_release = 0;
      waiting_credit_ready = 1'b1;
      if (armed) begin
        if (valid_now !== 3'b000)
          fail($sformatf("out_valid %b during core reset", valid_now));
        if (credit_ready_now !== 1'b0)
          fail("out_credit_ready high during core reset");
      end
    end
    else begin
      core_low_edges = 0;
      since_core_release++;
      if (since_core_release <= 2 && armed && valid_now !== 3'b000)
        fail($sformatf("out_valid %b at ck_out edge %0d after core_rst_n rose", valid_now, since_core_release));
      if (waiting_credit_ready && credit_ready_now === 1'b1) begin
        if (since_core_release <= 2 && armed)
          fail($sformatf("out_credit_ready high %0d ck_out cycles after core reset", since_core_release));
        waiting_credit_ready = 1'b0;
      end
    end
    core_fell = core_rst_n !== 1'b1;
    if (armed && $isunknown({valid_now, credit_ready_now}))
      fail("out_valid or out_credit_ready unknown");
  end

  // LINK SIDE
  always @(posedge lnk_clk) begin
    bit held;
    held = 1'b0;
    if (lnk_rst_n !== 1'b1) begin
      link_low_edges++;
      link_first_edge = 1'b1;
      if (link_low_edges > LINK_GRACE)
        held = 1'b1;
    end
    else begin
      link_low_edges = 0;
      if (link_first_edge)
        held = 1'b1;
      link_first_edge = 1'b0;
    end
    // A core reset shorter than the grace may end before it reaches the link side, so only a longer
    // one holds in_ready at the first edge after it.
    if (core_rst_n !== 1'b1) begin
      core_low_link_edges++;
      if (core_low_link_edges > CORE_TO_LINK_GRACE) begin
        held = 1'b1;
        core_first_link_edge = 1'b1;
      end
    end
    else begin
      core_low_link_edges = 0;
      if (core_first_link_edge)
        held = 1'b1;
      core_first_link_edge = 1'b0;
    end
    if (armed && held && in_ready_sample !== 1'b0)
      fail("in_ready high while the ingress is in reset");
    if (armed && held && in_valid_sample === 1'b1 && in_ready_sample === 1'b1)
      beats_in_reset++;
    if (armed && $isunknown(in_ready_sample))
      fail("in_ready unknown");
  end

  // FABRIC SIDE
  always @(posedge hclk)
    if (armed && hresetn === 1'b1 && $isunknown(bus_sample))
      fail("hreadyout, hresp or irq unknown");

endmodule
