// Unit testbench of the output router: pixel order, whole slice-lines, hold and credits.
module dsc_outrouter_tb;
  import dsc_pkg::*;

  parameter int NUM_LANES = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic ports_open = 1'b0;                  // opens after reset as the port hold does

  always #1 clk = ~clk;

  logic [NUM_LANES-1:0]               pix_valid;
  logic [NUM_LANES-1:0]               pix_ready;
  logic [NUM_LANES-1:0][RGB_BITS-1:0] pix_data;
  logic [NUM_LANES-1:0][TAG_BITS-1:0] pix_tag;
  logic [NUM_OUT-1:0]                 out_valid;
  logic [NUM_OUT-1:0]                 out_ready;
  logic [NUM_OUT-1:0][RGB_BITS-1:0]   out_pixel;
  logic [NUM_OUT-1:0][TAG_BITS-1:0]   out_tag;
  logic [NUM_OUT-1:0]                 line_left;
  logic [NUM_OUT-1:0][1:0]            line_left_stream;
  logic [NUM_OUT-1:0][2:0]            line_left_slice;
  logic [NUM_STREAMS-1:0]             out_credit;
  logic                               out_credit_ready;
  logic [NUM_STREAMS-1:0]             credit_pulse;

  dsc_outrouter #(.NUM_LANES(NUM_LANES)) dut (.*);

  always @(posedge clk)
    ports_open <= !rst;

  int cycle;
  int errors;
  int valid_rate;
  int ready_rate;
  int credit_rate;
  int since_reset;

  // LANE MODELS
  // Pixel data carries the lane in [35:34] and a sequence number below it.
  int lane_seq [NUM_LANES];
  int lane_left [NUM_LANES];
  int lane_lines [NUM_LANES];

  function automatic logic [TAG_BITS-1:0] make_tag(int lane, int left, logic first);
    logic [TAG_BITS-1:0] tag;
    tag = '0;
    tag[1:0]                 = 2'(lane);
    tag[4:2]                 = 3'(lane_lines[lane]);
    tag[TAG_FIRST]           = first;
    tag[TAG_LAST]            = left == 1;
    tag[TAG_TOP]             = lane_lines[lane] == 0;
    return tag;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      pix_valid <= '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_left[l] = 0;
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (!pix_valid[l] || pix_ready[l]) begin
          logic first;
          if (pix_valid[l]) begin
            lane_seq[l]++;
            lane_left[l]--;
            if (lane_left[l] == 0) begin
              lane_lines[l]++;
            end
          end
          first = 1'b0;
          if (lane_left[l] == 0) begin
            lane_left[l] = 1 + $urandom % 12;
            first        = 1'b1;
          end
          pix_valid[l] <= ($urandom % 100) < valid_rate;
          pix_data[l]  <= {2'(l), 34'(lane_seq[l])};
          pix_tag[l]   <= make_tag(l, lane_left[l], first);
        end
      end
    end
  end

  // OUTPUT CHECK
  int                 next_seq [NUM_LANES];
  logic               synced [NUM_LANES];
  logic [NUM_OUT-1:0] open;
  int                 open_lane [NUM_OUT];
  int                 received [NUM_LANES];
  logic [NUM_OUT-1:0] held_valid;
  logic [NUM_OUT-1:0][RGB_BITS-1:0] held_pixel;
  logic [NUM_OUT-1:0][TAG_BITS-1:0] held_tag;

  function automatic logic lane_allowed(int o, int lane);
    if (NUM_LANES == 4 && o == 2) begin
      return lane == 2 || lane == 3;
    end
    return lane == o;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (rst_seen && out_valid != '0) begin
        $display("ERROR cycle %0d out_valid high in reset", cycle);
        errors++;
      end
      open       = '0;
      held_valid = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        synced[l] = 1'b0;
      end
    end else begin
      for (int o = 0; o < NUM_OUT; o++) begin
        if (held_valid[o] && (!out_valid[o] || out_pixel[o] !== held_pixel[o] || out_tag[o] !== held_tag[o])) begin
          $display("ERROR cycle %0d lane %0d dropped or changed a pixel while stalled", cycle, o);
          errors++;
        end
        held_valid[o] = out_valid[o] && !out_ready[o];
        held_pixel[o] = out_pixel[o];
        held_tag[o]   = out_tag[o];
        if (out_valid[o] && out_ready[o]) begin
          int lane;
          int seq;
          lane = int'(out_pixel[o][35:34]);
          seq  = int'(out_pixel[o][33:0]);
          if (!lane_allowed(o, lane)) begin
            $display("ERROR cycle %0d output lane %0d carries decoder lane %0d", cycle, o, lane);
            errors++;
          end
          if (open[o] && open_lane[o] != lane) begin
            $display("ERROR cycle %0d output lane %0d mixes slice-lines", cycle, o);
            errors++;
          end
          if (!synced[lane]) begin
            if (!out_tag[o][TAG_FIRST]) begin
              $display("ERROR cycle %0d lane %0d restarts inside a slice-line", cycle, lane);
              errors++;
            end
            synced[lane]   = 1'b1;
            next_seq[lane] = seq;
          end
          if (seq != next_seq[lane]) begin
            $display("ERROR cycle %0d lane %0d pixel %0d, expected %0d", cycle, lane, seq, next_seq[lane]);
            errors++;
          end
          next_seq[lane] = seq + 1;
          received[lane]++;
          open[o]      = !out_tag[o][TAG_LAST];
          open_lane[o] = lane;
        end
      end
    end
    for (int o = 0; o < NUM_OUT; o++) begin
      out_ready[o] <= ($urandom % 100) < ready_rate;
    end
  end

  // LINE LEFT CHECK
  logic [NUM_OUT-1:0]       left_due;
  logic [NUM_OUT-1:0][4:0]  left_tag;

  always @(posedge clk) begin
    if (rst) begin
      left_due = '0;
    end else begin
      for (int o = 0; o < NUM_OUT; o++) begin
        if (line_left[o] != left_due[o] || (left_due[o] && {line_left_slice[o], line_left_stream[o]} != left_tag[o])) begin
          $display("ERROR cycle %0d output lane %0d line_left %0b, expected %0b", cycle, o, line_left[o], left_due[o]);
          errors++;
        end
        left_due[o] = out_valid[o] && out_ready[o] && out_tag[o][TAG_LAST];
        left_tag[o] = out_tag[o][4:0];
      end
    end
  end

  // CREDIT CHECK
  // Registers clear at the first edge inside reset, so they are checked from
  // the second reset cycle on.
  logic rst_seen;

  always @(posedge clk) begin
    rst_seen <= rst;
  end

  int   credits_sent [NUM_STREAMS];
  int   credits_seen [NUM_STREAMS];
  logic [NUM_STREAMS-1:0] credit_counted;

  always @(posedge clk) begin
    if (rst) begin
      since_reset = 0;
      if (rst_seen && out_credit_ready) begin
        $display("ERROR cycle %0d out_credit_ready high in reset", cycle);
        errors++;
      end
      if (credit_counted != '0) begin
        for (int t = 0; t < NUM_STREAMS; t++) begin
          credits_sent[t] -= int'(credit_counted[t]);
        end
      end
      credit_counted = '0;
    end else begin
      if (out_credit_ready != (since_reset >= 2)) begin
        $display("ERROR cycle %0d out_credit_ready %0b, %0d cycles after reset", cycle, out_credit_ready, since_reset);
        errors++;
      end
      since_reset++;
      for (int t = 0; t < NUM_STREAMS; t++) begin
        credits_seen[t] += int'(credit_pulse[t]);
      end
      credit_counted = out_credit & {NUM_STREAMS{out_credit_ready}};
      for (int t = 0; t < NUM_STREAMS; t++) begin
        credits_sent[t] += int'(credit_counted[t]);
      end
    end
    for (int t = 0; t < NUM_STREAMS; t++) begin
      out_credit[t] <= ($urandom % 100) < credit_rate;
    end
  end

  task automatic core_reset(int cycles);
    @(posedge clk);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic traffic(int valid_percent, int ready_percent, int cycles);
    valid_rate = valid_percent;
    ready_rate = ready_percent;
    repeat (cycles) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle       = 0;
    errors      = 0;
    valid_rate  = 0;
    ready_rate  = 0;
    credit_rate = 30;
    since_reset = 0;
    open        = '0;
    held_valid  = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_seq[l]   = 0;
      lane_left[l]  = 0;
      lane_lines[l] = 0;
      received[l]   = 0;
      synced[l]     = 1'b0;
    end
    for (int t = 0; t < NUM_STREAMS; t++) begin
      credits_sent[t] = 0;
      credits_seen[t] = 0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    traffic(100, 100, 2000);
    traffic(100, 40, 2000);
    traffic(40, 100, 2000);
    traffic(70, 70, 2000);

    // reset in mid-traffic, then a credit in the first ready cycle
    core_reset(7);
    traffic(100, 60, 2000);
    credit_rate = 100;
    core_reset(3);
    traffic(100, 100, 1000);
    credit_rate = 30;

    // drain
    credit_rate = 0;
    traffic(0, 100, 100);

    for (int l = 0; l < NUM_LANES; l++) begin
      if (received[l] < 1000) begin
        $display("ERROR decoder lane %0d sent only %0d pixels", l, received[l]);
        errors++;
      end
    end
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (credits_sent[t] != credits_seen[t] || credits_sent[t] == 0) begin
        $display("ERROR stream %0d credits sent %0d, counted %0d", t, credits_sent[t], credits_seen[t]);
        errors++;
      end
    end
    $display("lanes %0d, pixels %p, credits %p", NUM_LANES, received, credits_seen);
    if (errors == 0) begin
      $display("PASS dsc_outrouter");
    end else begin
      $display("FAIL dsc_outrouter with %0d errors", errors);
    end
    $finish;
  end

endmodule
