module tb_downstream #(
  parameter int MAX_PIXELS = 131072
) (
  input  logic         ck_out,
  input  logic         core_rst_n,
  input  logic [2:0]   out_valid,
  output logic [2:0]   out_ready,
  input  logic [107:0] out_pixel,
  input  logic [23:0]  out_tag,
  output logic [3:0]   out_credit,
  input  logic         out_credit_ready
);

  // Loop bounds are variables so that the simulator's compiler keeps the loops rolled. Unrolled and
  // inlined into every caller, they made the bench take minutes to compile.
  int stream_count = 4;
  int pair_count = 32;
  int lane_count = 3;

  realtime drive_delay = 0.1;               // after the edge, set by the top

  // EXPECTED PIXELS
  logic [43:0] expect_mem [MAX_PIXELS];     // {tag, R, G, B}
  logic [31:0] index_mem [64];
  int expected_pixels = 0;
  int width [4] = '{default: 0};
  int slices [4] = '{default: 0};
  int lines_sent [4] = '{default: 0};
  int height [4] = '{default: 0};
  bit traffic [4] = '{default: 0};          // stream has beats in the case
  int passes = 1;                           // the link sends the case this many times

  // SETTINGS
  bit armed = 0;                            // reset has acted, pixels are judged
  int space [4] = '{default: 0};            // lines of buffer per stream
  bit hold_credits [4] = '{default: 0};
  bit check_overrun [4] = '{default: 0};
  int ready_percent = 100;
  int ready_burst = 0;                      // longest run of one out_ready value, 0 for a new draw each cycle
  int burst_left [3] = '{default: 0};
  bit burst_ready [3] = '{default: 0};
  logic [2:0] next_ready = '0;
  int drain_percent = 100;
  bit credit_noise = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // PAIR STATE, INDEX 8 * STREAM + SLICE
  int next_line [32] = '{default: 0};
  bit resync [32] = '{default: 0};
  bit resync_strict [32] = '{default: 0};
  int restart_line [4] = '{default: 0};
  bit old_top [32] = '{default: 0};         // the pair had not begun its picture when it was cut
  bit second_top [32] = '{default: 0};      // a second line 0 may still follow
  int unchecked_lines = 0;
  int fill_lines = 0;                       // of those, lines whose pixels differ from the picture
  int started [32] = '{default: 0};         // slice-lines of this case begun since the credit state was reset
  int completed [32] = '{default: 0};
  int line_base [4] = '{default: 0};        // whole lines of earlier cases since core reset
  int slice_line_base [4] = '{default: 0};   // slice-lines of earlier cases since core reset

  // OUTPUT SAMPLES
  logic [2:0] valid_sample = '0;
  logic [107:0] pixel_sample = '0;
  logic [23:0] tag_sample = '0;

  // LANE STATE
  bit lane_busy [3] = '{default: 0};
  bit lane_unchecked [3] = '{default: 0};   // old-picture line, tags compared only
  bit lane_fill [3] = '{default: 0};
  int lane_pair [3] = '{default: 0};
  int lane_line [3] = '{default: 0};
  int lane_x [3] = '{default: 0};

  // CREDITS
  int credits_issued [4] = '{default: 0};
  int lines_drained [4] = '{default: 0};
  bit credit_ready_seen = 0;

  // MEASUREMENT
  int pixels = 0;
  int ignored_in_reset = 0;
  bit gap_watch [4] = '{default: 0};
  realtime stream_last_time [4] = '{default: 0};
  realtime stream_max_gap [4] = '{default: 0};
  realtime last_pixel_time = 0.0;
  int mark_low = -1;
  int mark_high = -1;
  realtime mark_low_time = 0.0;
  realtime mark_high_time = 0.0;
  int errors = 0;
  int mismatches = 0;

  initial begin
    out_ready  = 3'b111;
    out_credit = 4'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("%t ERROR downstream: %s", $realtime, message);
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  task automatic seed_random(input int seed);
    random_state = 32'h7F4A_7C15 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  // LOADING
  // Credits and S_LINES count from core reset, across the cases that a run loads one after another.
  task automatic close_case();
    for (int t = 0; t < stream_count; t++) begin
      line_base[t] = stream_lines_complete(t);
      for (int s = 0; s < slices[t]; s++)
        slice_line_base[t] += completed[8 * t + s];
    end
  endtask

  task automatic load(input string expect_path, input string index_path, input int count);
    if (count > MAX_PIXELS) begin
      fail($sformatf("%0d pixels, the bench holds %0d", count, MAX_PIXELS));
      count = MAX_PIXELS;
    end
    $readmemh(expect_path, expect_mem);
    $readmemh(index_path, index_mem);
    expected_pixels = count;
    for (int p = 0; p < pair_count; p++) begin
      next_line[p] = 0;
      resync[p] = 1'b0;
      resync_strict[p] = 1'b0;
      started[p] = 0;
      completed[p] = 0;
    end
  endtask

  function automatic bit pair_used(input int pair);
    return traffic[pair / 8] && (pair % 8) < slices[pair / 8] && index_mem[2 * pair + 1] != 0;
  endfunction

  // RESETS SEEN BY THE DOWNSTREAM
  // Partial slice-lines are discarded. After a core reset the next slice-line of every pair must start
  // the restarted picture. After a link or fabric reset, a drop or a disable, whole slice-lines of the old
  // picture may come first, decoded or as fill lines, so only their tags are compared. A pair cut before
  // it began its picture may give the old line 0 too, which looks like the new one until a second line 0
  // follows.
  task automatic reset_event(input bit strict, input bit [3:0] streams);
    for (int p = 0; p < pair_count; p++)
      if (streams[p / 8]) begin
        resync[p] = 1'b1;
        resync_strict[p] = strict;
        old_top[p] = !strict && height[p / 8] > 0 && next_line[p] % height[p / 8] == 0;
        second_top[p] = 1'b0;
      end
    if (strict)
      for (int lane = 0; lane < lane_count; lane++)
        if (lane_busy[lane] && streams[lane_pair[lane] / 8])
          lane_busy[lane] = 1'b0;
  endtask

  function automatic int stream_lines_complete(input int stream);
    int lines = completed[8 * stream];
    for (int s = 1; s < slices[stream]; s++)
      if (completed[8 * stream + s] < lines)
        lines = completed[8 * stream + s];
    return line_base[stream] + lines;
  endfunction

  function automatic bit complete();
    for (int p = 0; p < pair_count; p++)
      if (pair_used(p) && (resync[p] || next_line[p] < passes * lines_sent[p / 8]))
        return 1'b0;
    for (int lane = 0; lane < lane_count; lane++)
      if (lane_busy[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  // Every used pair of the stream has begun at least this many slice-lines of its current picture.
  function automatic bit stream_progress(input int stream, input int lines);
    for (int s = 0; s < slices[stream]; s++) begin
      int pair = 8 * stream + s;
      if (resync[pair] || next_line[pair] - restart_line[stream] < lines)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Some slices of the stream have begun line `lines` of their picture and others have not.
  function automatic bit stream_cut(input int stream, input int lines);
    bit ahead = 1'b0;
    bit behind = 1'b0;
    for (int s = 0; s < slices[stream]; s++) begin
      int pair = 8 * stream + s;
      if (resync[pair])
        return 1'b0;
      if (next_line[pair] - restart_line[stream] > lines)
        ahead = 1'b1;
      else
        behind = 1'b1;
    end
    return ahead && behind;
  endfunction

  // PIXEL CHECK
  task automatic take(input int lane);
    logic [35:0] pixel;
    logic [7:0]  tag;
    logic [43:0] expected;
    int stream;
    int pair;
    int at;

    pixel = pixel_sample[36 * lane +: 36];
    tag = tag_sample[8 * lane +: 8];
    if ($isunknown({pixel, tag})) begin
      fail($sformatf("lane %0d: unknown pixel or tag with out_valid high", lane));
      return;
    end
    stream = int'(tag[1:0]);
    pair = 8 * stream + int'(tag[4:2]);

    // slice-line start
    if (!lane_busy[lane]) begin
      if (!tag[5]) begin
        fail($sformatf("lane %0d: tag 0x%02h outside a slice-line", lane, tag));
        return;
      end
      if (!pair_used(pair)) begin
        fail($sformatf("lane %0d: stream %0d slice %0d is not in the case", lane, stream, pair % 8));
        return;
      end
      lane_unchecked[lane] = 1'b0;
      if (resync[pair]) begin
        if (tag[7]) begin
          next_line[pair] = restart_line[stream];
          resync[pair] = 1'b0;
          second_top[pair] = old_top[pair];
          lane_unchecked[lane] = old_top[pair];
        end
        else if (resync_strict[pair]) begin
          fail($sformatf("stream %0d slice %0d: old picture goes on after core reset", stream, pair % 8));
          return;
        end
        else
          lane_unchecked[lane] = 1'b1;
      end
      else if (second_top[pair]) begin
        second_top[pair] = 1'b0;
        if (tag[7] && next_line[pair] == restart_line[stream] + 1)
          next_line[pair] = restart_line[stream];
      end
      if (lane_unchecked[lane])
        unchecked_lines++;
      lane_fill[lane] = 1'b0;
      if (next_line[pair] >= passes * lines_sent[stream]) begin
        fail($sformatf("stream %0d slice %0d: slice-line %0d is more than the case sends", stream, pair % 8,
                       next_line[pair]));
        return;
      end
      lane_busy[lane] = 1'b1;
      lane_pair[lane] = pair;
      lane_line[lane] = next_line[pair];
      lane_x[lane] = 0;
      next_line[pair]++;
      started[pair]++;
      if (check_overrun[stream] && line_base[stream] + started[pair] > credits_issued[stream])
        fail($sformatf("stream %0d slice %0d: line %0d begins with %0d line credits given", stream,
                       pair % 8, line_base[stream] + started[pair] - 1, credits_issued[stream]));
    end

    // compare
    at = int'(index_mem[2 * lane_pair[lane]]) + lane_line[lane] % lines_sent[lane_pair[lane] / 8] *
         width[lane_pair[lane] / 8] + lane_x[lane];
    expected = expect_mem[at];
    if (lane_unchecked[lane] && pixel !== expected[35:0] && !lane_fill[lane]) begin
      lane_fill[lane] = 1'b1;
      fill_lines++;
    end
    if (lane_unchecked[lane] ? tag !== expected[43:36] : {tag, pixel} !== expected) begin
      mismatches++;
      fail($sformatf("lane %0d stream %0d slice %0d line %0d x %0d: got tag 0x%02h RGB %03h %03h %03h, expected tag 0x%02h RGB %03h %03h %03h",
                     lane, lane_pair[lane] / 8, lane_pair[lane] % 8, lane_line[lane], lane_x[lane], tag,
                     pixel[35:24], pixel[23:12], pixel[11:0], expected[43:36], expected[35:24],
                     expected[23:12], expected[11:0]));
    end
    pixels++;
    if (gap_watch[stream] && stream_last_time[stream] > 0 && $realtime - stream_last_time[stream] > stream_max_gap[stream])
      stream_max_gap[stream] = $realtime - stream_last_time[stream];
    stream_last_time[stream] = $realtime;
    last_pixel_time = $realtime;
    if (pixels == mark_low)
      mark_low_time = $realtime;
    if (pixels == mark_high)
      mark_high_time = $realtime;

    // slice-line end
    lane_x[lane]++;
    if (lane_x[lane] >= width[lane_pair[lane] / 8]) begin
      lane_busy[lane] = 1'b0;
      completed[lane_pair[lane]]++;
    end
  endtask

  // OUTPUT LANES
  // Outputs are sampled at the falling edge of ck_out, where they hold the values of the next rising edge.
  always @(negedge ck_out) begin
    valid_sample = out_valid;
    pixel_sample = out_pixel;
    tag_sample = out_tag;
  end

  // A pixel offered and not taken must stay as it is.
  bit offer_held [3] = '{default: 0};
  logic [43:0] offer_value [3] = '{default: 0};

  always @(posedge ck_out) begin
    for (int lane = 0; lane < lane_count; lane++) begin
      if (offer_held[lane] && valid_sample[lane] === 1'b1 && core_rst_n &&
          {tag_sample[8 * lane +: 8], pixel_sample[36 * lane +: 36]} !== offer_value[lane])
        fail($sformatf("lane %0d: pixel changed while out_ready was low", lane));
      offer_held[lane] = valid_sample[lane] === 1'b1 && !out_ready[lane];
      offer_value[lane] = {tag_sample[8 * lane +: 8], pixel_sample[36 * lane +: 36]};
    end
    for (int lane = 0; lane < lane_count; lane++)
      if (valid_sample[lane] === 1'b1 && out_ready[lane]) begin
        // Pixels that leave while core_rst_n is low belong to no picture.
        if (!core_rst_n || !armed)
          ignored_in_reset++;
        else
          take(lane);
      end
    // The new value is built whole, since a delayed assignment to one element of a vector took the index
    // at its end in Verilator, so only the last lane saw back-pressure.
    for (int lane = 0; lane < lane_count; lane++)
      if (ready_burst > 0) begin
        if (burst_left[lane] == 0) begin
          burst_ready[lane] = random_below(100) < ready_percent;
          burst_left[lane] = 1 + random_below(ready_burst);
        end
        burst_left[lane]--;
        next_ready[lane] = burst_ready[lane];
      end
      else
        next_ready[lane] = ready_percent >= 100 || random_below(100) < ready_percent;
    out_ready <= #(drive_delay) next_ready;
  end

  // LINE CREDITS
  // The credit state follows core_rst_n, also while ck_out stands still in a power-up reset. Credits are
  // decided at the falling edge from the value that out_credit_ready holds at the next rising edge, so
  // the first credit meets the first cycle in which it is high. Pulses in cycles where it is low must be
  // ignored by the decoder.
  always @(negedge ck_out or negedge core_rst_n) begin
    logic [3:0] pulse;
    pulse = 4'b0;
    if (!core_rst_n) begin
      credit_ready_seen = 1'b0;
      for (int t = 0; t < stream_count; t++) begin
        credits_issued[t] = 0;
        lines_drained[t] = 0;
        line_base[t] = 0;
        slice_line_base[t] = 0;
      end
      for (int p = 0; p < pair_count; p++) begin
        started[p] = 0;
        completed[p] = 0;
      end
    end
    else if (out_credit_ready === 1'b1)
      credit_ready_seen = 1'b1;
    if (!core_rst_n || out_credit_ready !== 1'b1) begin
      if (credit_noise)
        pulse = 4'(random_below(16));
    end
    else if (credit_ready_seen)
      for (int t = 0; t < stream_count; t++) begin
        if (lines_drained[t] < stream_lines_complete(t) && random_below(100) < drain_percent)
          lines_drained[t]++;
        if (traffic[t] && !hold_credits[t] && credits_issued[t] < lines_drained[t] + space[t]) begin
          pulse[t] = 1'b1;
          credits_issued[t]++;
        end
      end
    out_credit = pulse;
  end

endmodule
