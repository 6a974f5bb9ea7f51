// Output router: lane FIFOs, three tagged output lanes and credit capture.
module dsc_outrouter
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 ports_open,     // low from core_rst_n's fall
  input  logic                                 scan_en,

  // DECODER LANES
  input  logic [NUM_LANES-1:0]                 pix_valid,
  output logic [NUM_LANES-1:0]                 pix_ready,
  input  logic [NUM_LANES-1:0][RGB_BITS-1:0]   pix_data,
  input  logic [NUM_LANES-1:0][TAG_BITS-1:0]   pix_tag,

  // OUTPUT LANES
  output logic [NUM_OUT-1:0]                   out_valid,
  input  logic [NUM_OUT-1:0]                   out_ready,
  output logic [NUM_OUT-1:0][RGB_BITS-1:0]     out_pixel,
  output logic [NUM_OUT-1:0][TAG_BITS-1:0]     out_tag,
  output logic [NUM_OUT-1:0]                   line_left,      // last pixel of a slice-line taken
  output logic [NUM_OUT-1:0][1:0]              line_left_stream,
  output logic [NUM_OUT-1:0][2:0]              line_left_slice,

  // CREDITS
  input  logic [NUM_STREAMS-1:0]               out_credit,
  output logic                                 out_credit_ready,
  output logic [NUM_STREAMS-1:0]               credit_pulse
);

  localparam int DEPTH      = 4;
  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int ENTRY_BITS = TAG_BITS + RGB_BITS;

  // LANE FIFOS
  logic [NUM_LANES-1:0][DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [NUM_LANES-1:0][PTR_BITS-1:0]              wr_ptr;
  logic [NUM_LANES-1:0][PTR_BITS-1:0]              rd_ptr;
  logic [NUM_LANES-1:0][PTR_BITS:0]                count;
  logic [NUM_LANES-1:0]                            push;
  logic [NUM_LANES-1:0]                            pop;
  logic [NUM_LANES-1:0]                            nonempty;
  logic [NUM_LANES-1:0][ENTRY_BITS-1:0]            front;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      pix_ready[l] = count[l] < (PTR_BITS+1)'(DEPTH);
      push[l]      = pix_valid[l] & pix_ready[l];
      nonempty[l]  = count[l] != '0;
      front[l]     = entry[l][rd_ptr[l]];
    end
  end

  // Each entry sits behind its own clock gate, opened by the write to it.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [ENTRY_BITS-1:0] held;

      dsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push[l] && wr_ptr[l] == PTR_BITS'(e)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held <= {pix_tag[l], pix_data[l]};
      end

      assign entry[l][e] = held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (push[l]) begin
          wr_ptr[l] <= wr_ptr[l] + 1'b1;
        end
        if (pop[l]) begin
          rd_ptr[l] <= rd_ptr[l] + 1'b1;
        end
        if (push[l] && !pop[l]) begin
          count[l] <= count[l] + 1'b1;
        end else if (pop[l] && !push[l]) begin
          count[l] <= count[l] - 1'b1;
        end
      end
    end
  end

  // SOURCE OF EACH OUTPUT LANE
  // A fourth decoder lane shares output lane 2 with lane 2, taking turns by
  // whole slice-lines so that a slice-line never mixes with another.
  logic [NUM_OUT-1:0]                  valid_held;
  logic [NUM_OUT-1:0]                  taken;
  logic [NUM_OUT-1:0]                  load;
  logic [NUM_OUT-1:0][$clog2(NUM_LANES)-1:0] source;

  assign out_valid = valid_held & {NUM_OUT{ports_open}};

  always_comb begin
    for (int o = 0; o < NUM_OUT; o++) begin
      taken[o] = out_valid[o] && out_ready[o];
      load[o]  = !valid_held[o] || taken[o];
    end
  end

  if (NUM_LANES == 4) begin : g_merge
    logic merge_lane;                   // 1 while lane 3 holds output lane 2
    logic merge_open;                   // a slice-line is partly sent
    logic next_lane;

    always_comb begin
      if (merge_open) begin
        next_lane = merge_lane;
      end else if (merge_lane ? nonempty[2] : nonempty[3]) begin
        next_lane = !merge_lane;
      end else begin
        next_lane = merge_lane;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        merge_lane <= 1'b1;
        merge_open <= 1'b0;
      end else if (load[2] && nonempty[next_lane ? 3 : 2]) begin
        merge_lane <= next_lane;
        merge_open <= !front[next_lane ? 3 : 2][RGB_BITS+TAG_LAST];
      end
    end

    always_comb begin
      source[0] = 2'd0;
      source[1] = 2'd1;
      source[2] = next_lane ? 2'd3 : 2'd2;
    end
  end else begin : g_direct
    always_comb begin
      for (int o = 0; o < NUM_OUT; o++) begin
        source[o] = ($clog2(NUM_LANES))'(o);
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int o = 0; o < NUM_OUT; o++) begin
      if (load[o] && nonempty[source[o]]) begin
        pop[source[o]] = 1'b1;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_held <= '0;
    end else begin
      for (int o = 0; o < NUM_OUT; o++) begin
        if (load[o]) begin
          valid_held[o] <= nonempty[source[o]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_OUT; o++) begin
      if (load[o] && nonempty[source[o]]) begin
        {out_tag[o], out_pixel[o]} <= front[source[o]];
      end
    end
  end

  // SLICE-LINES THAT HAVE LEFT
  always_ff @(posedge clk) begin
    if (rst) begin
      line_left <= '0;
    end else begin
      line_left <= taken & {out_tag[2][TAG_LAST], out_tag[1][TAG_LAST], out_tag[0][TAG_LAST]};
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_OUT; o++) begin
      line_left_stream[o] <= out_tag[o][TAG_STREAM +: 2];
      line_left_slice[o]  <= out_tag[o][TAG_SLICE +: 3];
    end
  end

  // CREDIT CAPTURE
  // A credit counts only if out_credit_ready was high in the cycle the
  // downstream side drove it, so the ready flag is delayed with the sample.
  logic ready_wait;
  logic ready_held;
  logic ready_seen;
  logic [NUM_STREAMS-1:0] credit_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_wait    <= 1'b0;
      ready_held    <= 1'b0;
      ready_seen    <= 1'b0;
      credit_sample <= '0;
    end else begin
      ready_wait    <= 1'b1;
      ready_held    <= ready_wait;
      ready_seen    <= out_credit_ready;
      credit_sample <= out_credit;
    end
  end

  assign out_credit_ready = ready_held & ports_open;

  assign credit_pulse = credit_sample & {NUM_STREAMS{ready_seen}};

endmodule
