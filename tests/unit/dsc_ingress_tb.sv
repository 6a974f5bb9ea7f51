// Unit testbench of ingress and the compressed buffer, with a scheduler and lane readers.
`timescale 1ns/1ps
module dsc_ingress_tb;
  import dsc_pkg::*;

  localparam int LANES = 3;

  logic scan_en = 1'b0;
  logic link_clk = 1'b0;
  logic clk = 1'b0;
  logic lnk_rst_n = 1'b0;
  logic link_rst_n;
  logic link_rst;
  logic rst = 1'b1;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [1:0]   in_stream = '0;
  logic         in_sof = 1'b0;

  logic [NUM_STREAMS-1:0]       stream_enable = '0;
  logic [NUM_STREAMS-1:0][3:0]  slices = '0;
  logic [NUM_STREAMS-1:0][11:0] height = '0;
  logic [NUM_STREAMS-1:0][3:0]  slot_base = '0;
  logic [NUM_STREAMS-1:0][6:0]  chunk_beats = '0;
  logic [15:0]                  drop_timeout = 16'd0;
  logic [NUM_STREAMS-1:0]       resync = '0;
  logic [NUM_STREAMS-1:0]       stream_drop;
  logic [NUM_STREAMS-1:0]       stream_overflow;
  logic [NUM_STREAMS-1:0]       stream_busy;
  logic [NUM_STREAMS-1:0][12:0] picture_base;

  logic               wr_valid;
  logic               wr_rewind;
  logic [3:0]         wr_slot;
  logic [CB_WORD-1:0] wr_data;
  logic               wr_last;
  logic               wr_ready;
  logic [NUM_SLOTS-1:0]      slot_full;
  logic [NUM_SLOTS-1:0][5:0] slot_fill;
  logic               flush_valid = 1'b0;
  logic [3:0]         flush_slot = '0;

  logic [LANES-1:0]              cb_req = '0;
  logic [LANES-1:0][3:0]         cb_slot = '0;
  logic [LANES-1:0][4:0]         cb_offset = '0;
  logic [LANES-1:0]              cb_gnt;
  logic [LANES-1:0]              cb_rvalid;
  logic [LANES-1:0][CB_WORD-1:0] cb_rdata;
  logic [LANES-1:0]              cb_release = '0;
  logic [LANES-1:0][3:0]         cb_release_slot = '0;
  logic [LANES-1:0][5:0]         cb_release_words = '0;

  dsc_reset_sync u_link_rst (
    .clk       (link_clk),
    .rst_n_in  (lnk_rst_n),
    .rst_n_out (link_rst_n)
  );

  assign link_rst = ~link_rst_n;

  dsc_ingress u_ingress (.*);

  dsc_cbuf #(.NUM_LANES(LANES)) u_cbuf (.*);

  // CLOCKS
  real link_half;
  real core_half;
  int  seed;
  int  errors = 0;
  string test;

  initial begin
    #0.17;
    forever #(link_half) link_clk = ~link_clk;
  end

  initial begin
    #0.05;
    forever #(core_half) clk = ~clk;
  end

  task automatic fail(input string text);
    if (errors < 20) $display("FAIL at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // STREAM SET-UP
  int width [NUM_STREAMS];
  int bits_per_pixel [NUM_STREAMS];
  int words [NUM_STREAMS];
  int pictures_sent [NUM_STREAMS];

  // A beat carries {stream, picture, line, slice, beat} in its top 32 bits
  // and a pattern of them below, so every word can be checked alone.
  function automatic logic [127:0] beat_value(int t, int picture, int line, int slice, int beat);
    logic [31:0] header;
    header = {2'(t), 10'(picture), 8'(line), 4'(slice), 8'(beat)};
    return {header, header ^ 32'h5A5A5A5A, ~header, header + 32'h01234567};
  endfunction

  // LINK SOURCE
  // Sends whole pictures of every enabled stream, interleaved beat by beat in
  // random order. A stream marked for restart begins a new picture next.
  int  src_picture [NUM_STREAMS];
  int  src_line [NUM_STREAMS];
  int  src_slice [NUM_STREAMS];
  int  src_beat [NUM_STREAMS];
  bit  src_on [NUM_STREAMS];
  bit  src_restart [NUM_STREAMS];
  int  valid_percent = 90;
  bit  arm_first [NUM_STREAMS];
  int  first_picture [NUM_STREAMS];
  int  beats_taken = 0;
  int  beats_in_reset = 0;

  always @(posedge link_clk) begin
    if (in_valid && in_ready) begin
      int t;
      t = in_stream;
      beats_taken++;
      if (in_sof && arm_first[t]) begin
        first_picture[t] = src_picture[t];
        arm_first[t] = 1'b0;
      end
      if (!lnk_rst_n || link_rst) beats_in_reset++;
      if (src_beat[t] == int'(chunk_beats[t]) - 1) begin
        src_beat[t] = 0;
        if (src_slice[t] == int'(slices[t]) - 1) begin
          src_slice[t] = 0;
          if (src_line[t] == int'(height[t]) - 1) begin
            src_line[t] = 0;
            src_picture[t]++;
          end else begin
            src_line[t]++;
          end
        end else begin
          src_slice[t]++;
        end
      end else begin
        src_beat[t]++;
      end
    end
    // A link layer in reset abandons the beat it offers
    if (!lnk_rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      int choice;
      int tries;
      in_valid <= 1'b0;
      choice = $urandom % NUM_STREAMS;
      for (tries = 0; tries < NUM_STREAMS; tries++) begin
        if (src_on[(choice + tries) % NUM_STREAMS]) break;
      end
      if (tries < NUM_STREAMS && ($urandom % 100) < valid_percent) begin
        int t;
        t = (choice + tries) % NUM_STREAMS;
        if (src_restart[t]) begin
          src_restart[t] = 1'b0;
          if (src_line[t] != 0 || src_slice[t] != 0 || src_beat[t] != 0) src_picture[t]++;
          src_line[t] = 0;
          src_slice[t] = 0;
          src_beat[t] = 0;
        end
        in_valid  <= 1'b1;
        in_stream <= 2'(t);
        in_sof    <= (src_line[t] == 0 && src_slice[t] == 0 && src_beat[t] == 0);
        in_data   <= beat_value(t, src_picture[t], src_line[t], src_slice[t], src_beat[t]);
      end
    end
  end

  // Handshakes are sampled at the falling edge and complete at the next rising edge
  // Coroutines drive after a falling edge and sample just before the rising
  // edge, so the design never sees a change in its own edge.
  task automatic wait_grant(int l);
    bit granted;
    do begin
      #(core_half * 0.8);
      granted = cb_gnt[l] | rst;
      @(negedge clk);
    end while (!granted);
  endtask

  // A lane gives up its chunk when a core reset came since it started, however
  // short the reset was.
  int resets = 0;

  always @(posedge rst) resets++;

  // SCHEDULER AND LANES
  // Each slot expects its chunks in order. After a realignment the next
  // chunk must be line 0 of a later picture.
  int  exp_picture [NUM_SLOTS];
  int  last_picture [NUM_SLOTS];
  bit  check_first [NUM_SLOTS];
  bit  reset_pending [NUM_STREAMS];
  int  exp_line [NUM_SLOTS];
  bit  exp_any [NUM_SLOTS];
  bit  slot_owned [NUM_SLOTS];
  int  chunks_read [NUM_STREAMS];
  bit  reader_stopped [NUM_STREAMS];
  bit  realigning [NUM_STREAMS];
  int  drops [NUM_STREAMS];
  int  overflows [NUM_STREAMS];

  function automatic int slot_stream(int s);
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (s >= int'(slot_base[t]) && s < int'(slot_base[t]) + int'(slices[t]) && width[t] != 0) return t;
    end
    return -1;
  endfunction

  task automatic expect_new_picture(int t);
    for (int s = int'(slot_base[t]); s < int'(slot_base[t]) + int'(slices[t]); s++) exp_any[s] = 1'b1;
  endtask

  task automatic check_chunk(int s, int t, logic [CB_WORD-1:0] data [32]);
    int picture;
    int line;
    logic [127:0] value;
    picture = int'(data[0][253:244]);
    line = int'(data[0][243:236]);
    // The first picture after a reset is the first one whose in_sof the link
    // handed over once the port was open again, so no beat was lost then.
    if (check_first[s]) begin
      if (arm_first[t] || picture != first_picture[t]) fail($sformatf("slot %0d: picture %0d first after a reset, link sent %0d", s, picture, first_picture[t]));
      check_first[s] = 1'b0;
    end
    if (exp_any[s]) begin
      if (line != 0) fail($sformatf("slot %0d: line %0d after a realignment", s, line));
      if (picture <= last_picture[s]) fail($sformatf("slot %0d: old picture %0d after a realignment", s, picture));
    end else if (picture != exp_picture[s] || line != exp_line[s]) begin
      fail($sformatf("slot %0d: chunk of picture %0d line %0d, expected %0d line %0d", s, picture, line, exp_picture[s], exp_line[s]));
    end
    for (int b = 0; b < int'(chunk_beats[t]); b++) begin
      value = b[0] ? data[b / 2][127:0] : data[b / 2][255:128];
      if (value !== beat_value(t, picture, line, s - int'(slot_base[t]), b)) begin
        fail($sformatf("slot %0d word %0d: %h", s, b / 2, value));
        break;
      end
    end
    if (chunk_beats[t][0] && data[words[t] - 1][127:0] !== 128'd0) fail($sformatf("slot %0d: padding not zero", s));
    exp_any[s] = 1'b0;
    last_picture[s] = picture;
    exp_picture[s] = (line == int'(height[t]) - 1) ? picture + 1 : picture;
    exp_line[s] = (line == int'(height[t]) - 1) ? 0 : line + 1;
    chunks_read[t]++;
  endtask

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    initial begin
      logic [CB_WORD-1:0] data [32];
      int s;
      int t;
      int returned;
      int start_resets;
      forever begin
        @(negedge clk);
        s = -1;
        if (!rst) begin
          for (int k = 0; k < NUM_SLOTS; k++) begin
            int c;
            c = (k + l * 5 + $urandom % 3) % NUM_SLOTS;
            t = slot_stream(c);
            if (t >= 0 && !slot_owned[c] && !realigning[t] && !reader_stopped[t] && int'(slot_fill[c]) >= words[t] && !rst) begin
              s = c;
              break;
            end
          end
        end
        if (s >= 0) begin
          slot_owned[s] = 1'b1;
          returned = 0;
          start_resets = resets;
          fork
            begin
              for (int w = 0; w < words[t] && resets == start_resets; w++) begin
                cb_req[l]    = 1'b1;
                cb_slot[l]   = 4'(s);
                cb_offset[l] = 5'(w);
                wait_grant(l);
                cb_req[l] = 1'b0;
                repeat ($urandom % 3) @(negedge clk);
              end
            end
            begin
              while (returned < words[t] && resets == start_resets) begin
                #(core_half * 0.8);
                if (cb_rvalid[l]) begin
                  data[returned] = cb_rdata[l];
                  returned++;
                end
                @(negedge clk);
              end
            end
          join
          if (resets == start_resets) begin
            check_chunk(s, t, data);
            cb_release[l]       = 1'b1;
            cb_release_slot[l]  = 4'(s);
            cb_release_words[l] = 6'(words[t]);
            @(negedge clk);
            cb_release[l] = 1'b0;
          end
          slot_owned[s] = 1'b0;
        end
      end
    end
  end

  // Realignment: flush each slot of a dropped stream once no lane owns it.
  // Pulses in core reset are ignored, as they hold the power-up state until
  // the first edge.
  always @(posedge clk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (rst) continue;
      if (stream_drop[t]) begin
        drops[t]++;
        realigning[t] = 1'b1;
        resync[t] <= 1'b1;
      end
      if (stream_overflow[t]) overflows[t]++;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      for (int t = 0; t < NUM_STREAMS; t++) begin
        bit owned;
        owned = 1'b0;
        for (int s = int'(slot_base[t]); s < int'(slot_base[t]) + int'(slices[t]); s++) owned |= slot_owned[s];
        if (realigning[t] && !stream_drop[t] && !owned && !stream_busy[t]) begin
          for (int s = int'(slot_base[t]); s < int'(slot_base[t]) + int'(slices[t]); s++) begin
            flush_valid = 1'b1;
            flush_slot  = 4'(s);
            @(negedge clk);
          end
          flush_valid = 1'b0;
          expect_new_picture(t);
          if (reset_pending[t]) begin
            for (int s = int'(slot_base[t]); s < int'(slot_base[t]) + int'(slices[t]); s++) check_first[s] = 1'b1;
            reset_pending[t] = 1'b0;
          end
          realigning[t] = 1'b0;
          resync[t] = 1'b0;
        end
      end
    end
  end

  // PORT RULES
  always @(posedge link_clk) begin
    if (link_rst && in_ready) fail("in_ready high in link reset");
  end

  realtime core_reset_start;

  always @(posedge rst) core_reset_start = $realtime;

  always @(posedge link_clk) begin
    if (rst && $realtime - core_reset_start > 6 * core_half + 6 * link_half && in_ready) fail("in_ready high in core reset");
  end

  // SET-UP
  task automatic configure();
    int next_slot;
    int streams;
    streams = 2 + $urandom % 3;
    next_slot = 0;
    for (int t = 0; t < NUM_STREAMS; t++) begin
      int beats;
      width[t] = 0;
      if (t < streams) begin
        slices[t] = 4'(1 + $urandom % 4);
        width[t] = 3 * (1 + $urandom % 200);
        bits_per_pixel[t] = 6 + $urandom % 20;
        if (width[t] * bits_per_pixel[t] > 8192) width[t] = 3 * (8192 / bits_per_pixel[t] / 3);
        beats = (width[t] * bits_per_pixel[t] + 127) / 128;
        chunk_beats[t] = 7'(beats);
        words[t] = (beats + 1) / 2;
        height[t] = 12'(2 + $urandom % 3);
        slot_base[t] = 4'(next_slot);
        next_slot += int'(slices[t]);
        $display("stream %0d: %0d slices of %0d pixels at %0d bpp, %0d beats, %0d lines, slots %0d+",
                 t, slices[t], width[t], bits_per_pixel[t], beats, height[t], slot_base[t]);
      end
    end
  endtask

  task automatic start_streams();
    @(negedge clk);
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (width[t] != 0) begin
        stream_enable[t] = 1'b1;
        src_on[t] = 1'b1;
        expect_new_picture(t);
      end
    end
  endtask

  task automatic wait_chunks(int count);
    int start [NUM_STREAMS];
    for (int t = 0; t < NUM_STREAMS; t++) start[t] = chunks_read[t];
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (width[t] != 0 && !reader_stopped[t] && stream_enable[t]) wait (chunks_read[t] >= start[t] + count);
    end
  endtask

  // Beats taken before the FIFO has been cleared are lost by design, so the
  // first picture is the first in_sof taken once in_ready has fallen and risen.
  task automatic arm_after_clear();
    wait (!in_ready);
    wait (in_ready);
    for (int t = 0; t < NUM_STREAMS; t++) arm_first[t] = stream_enable[t];
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (2 + $urandom % 4) @(negedge clk);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      exp_any[s] = 1'b1;
      check_first[s] = slot_stream(s) >= 0;
    end
    for (int t = 0; t < NUM_STREAMS; t++) begin
      reset_pending[t] = 1'b0;
      realigning[t] = 1'b0;
      resync[t] = 1'b0;
    end
    rst = 1'b0;
    arm_after_clear();
  endtask

  task automatic link_reset();
    #($urandom % 1000 * 0.001);
    lnk_rst_n = 1'b0;
    for (int t = 0; t < NUM_STREAMS; t++) begin
      src_restart[t] = 1'b1;
      reset_pending[t] = stream_enable[t];
    end
    #(1 + $urandom % 20);
    lnk_rst_n = 1'b1;
    arm_after_clear();
  endtask

  initial begin
    for (int s = 0; s < NUM_SLOTS; s++) last_picture[s] = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    void'($urandom(seed));
    link_half = 1.6;
    core_half = 0.625 + ($urandom % 4) * 0.625 / 3;
    if (test == "ratio") begin
      link_half = 1.0 + ($urandom % 3000) * 0.001;
      core_half = 0.6 + ($urandom % 1500) * 0.001;
    end
    $display("seed %0d, test %s: link period %0.3f ns, core period %0.3f ns", seed, test, 2 * link_half, 2 * core_half);
    configure();

    #20;
    lnk_rst_n = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    start_streams();
    wait_chunks(12);

    case (test)
      "link_reset": begin
        for (int i = 0; i < 3; i++) begin
          link_reset();
          wait_chunks(10);
        end
      end
      "core_reset": begin
        for (int i = 0; i < 3; i++) begin
          core_reset();
          wait_chunks(10);
        end
      end
      "both_resets": begin
        fork
          link_reset();
          core_reset();
        join
        wait_chunks(10);
      end
      "stall": begin
        @(negedge clk);
        drop_timeout = 16'd200;
        reader_stopped[0] = 1'b1;
        #8000;
        if (overflows[0] == 0) fail("stalled stream not dropped");
        wait_chunks(10);
        reader_stopped[0] = 1'b0;
        wait_chunks(10);
      end
      "disable": begin
        @(negedge clk);
        stream_enable[1] = 1'b0;
        #1000;
        if (overflows[1] == 0) fail("no overflow for beats of a disabled stream");
        wait_chunks(5);
        @(negedge clk);
        stream_enable[1] = 1'b1;
        wait_chunks(10);
      end
      "protocol": begin
        // The link restarts stream 0 in the middle of a picture
        src_restart[0] = 1'b1;
        wait_chunks(10);
        if (overflows[0] == 0) fail("misplaced in_sof not reported");
      end
      default: wait_chunks(20);
    endcase

    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (width[t] != 0) $display("stream %0d: %0d chunks, %0d drops, %0d overflows", t, chunks_read[t], drops[t], overflows[t]);
    end
    if (beats_in_reset != 0) fail($sformatf("%0d beats taken in link reset", beats_in_reset));
    if (test == "traffic" || test == "ratio") begin
      for (int t = 0; t < NUM_STREAMS; t++) begin
        if (drops[t] != 0 || overflows[t] != 0) fail("drop without a cause");
      end
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
