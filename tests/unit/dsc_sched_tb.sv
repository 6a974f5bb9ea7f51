// Unit testbench of the scheduler: ownership, context data, order, credits, realignment and reset.
module dsc_sched_tb;
  import dsc_pkg::*;

  parameter int NUM_LANES = 3;

  localparam int RESTORE_CYCLES = 13;   // command to the last context word the lane needs
  localparam int FIRST_CYCLES   = 3;    // the same on line 0, parameter words only

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // DUT PORTS
  logic [NUM_STREAMS-1:0]             stream_enable;
  logic [NUM_STREAMS-1:0][11:0]       slice_width;
  logic [NUM_STREAMS-1:0][3:0]        slices;
  logic [NUM_STREAMS-1:0][4:0]        bpp;
  logic [NUM_STREAMS-1:0][11:0]       height;
  logic [NUM_STREAMS-1:0][3:0]        slot_base;
  logic [NUM_STREAMS-1:0][10:0]       ls_base;
  logic [NUM_STREAMS-1:0][5:0]        chunk_words;
  logic [NUM_STREAMS-1:0]             sched_busy;
  logic [NUM_STREAMS-1:0]             stream_drop;
  logic [NUM_STREAMS-1:0]             ingress_busy;
  logic [NUM_STREAMS-1:0][12:0]       picture_base;
  logic [NUM_STREAMS-1:0]             resync;
  logic [NUM_SLOTS-1:0][5:0]          slot_fill;
  logic                               flush_valid;
  logic [3:0]                         flush_slot;
  logic [NUM_STREAMS-1:0]             credit_pulse;
  logic [NUM_OUT-1:0]                 line_left;
  logic [NUM_OUT-1:0][1:0]            line_left_stream;
  logic [NUM_OUT-1:0][2:0]            line_left_slice;
  logic [NUM_LANES-1:0]               lane_idle;
  logic [NUM_LANES-1:0]               fill_lane;
  logic [NUM_LANES-1:0]               cmd_valid;
  logic [NUM_LANES-1:0][3:0]          cmd_slot;
  logic [NUM_LANES-1:0]               cmd_first_line;
  logic [NUM_LANES-1:0]               ctx_valid;
  logic [3:0]                         ctx_index;
  logic [CTX_WORD-1:0]                ctx_data;
  logic [NUM_LANES-1:0]               save_valid;
  logic [NUM_LANES-1:0][3:0]          save_slot;
  logic [3:0]                         save_index;
  logic [NUM_LANES-1:0][CTX_WORD-1:0] save_data;
  logic [NUM_LANES-1:0]               save_done;
  logic [NUM_LANES-1:0]               line_done;
  logic [NUM_LANES-1:0][3:0]          line_done_slot;
  logic [NUM_LANES-1:0][1:0]          line_done_stream;
  logic [NUM_LANES-1:0]               cb_release;
  logic [NUM_LANES-1:0][3:0]          cb_release_slot;

  dsc_sched #(.NUM_LANES(NUM_LANES)) dut (.*);

  int cycle;
  int errors;
  int link_rate;
  int credit_room [NUM_STREAMS];

  task automatic fail(string text);
    $display("ERROR cycle %0d %s", cycle, text);
    errors++;
  endtask

  function automatic int words_per_slice(int width);
    return (width + 5) / 6;
  endfunction

  int slot_stream [NUM_SLOTS];

  function automatic int stream_of(int slot);
    return slot_stream[slot];
  endfunction

  function automatic logic [CTX_WORD-1:0] parameter_word(int slot, int word);
    int t;
    int i;
    logic [CTX_WORD-1:0] value;
    t = stream_of(slot);
    i = slot - int'(slot_base[t]);
    value = '0;
    if (word == 13) begin
      value[11:0]  = slice_width[t];
      value[16:12] = bpp[t];
      value[33:29] = chunk_words[t][4:0];
      value[35:34] = 2'(t);
      value[38:36] = 3'(i);
    end else if (word == 14) begin
      value[10:0] = 11'(int'(ls_base[t]) + i * words_per_slice(int'(slice_width[t])));
    end
    return value;
  endfunction

  function automatic logic [CTX_WORD-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // COMPRESSED BUFFER AND LINK
  // Each slot holds a queue of whole chunks, each tagged with its picture line
  // and with its picture, counted from the in_sof that brought the stream into step.
  int   chunk_line [NUM_SLOTS][32];
  int   chunk_picture [NUM_SLOTS][32];
  int   source_picture [NUM_STREAMS];
  int   cut_picture [NUM_STREAMS];     // picture that a drop cut, -1 for none or a disable
  logic drop_cuts [NUM_STREAMS];       // the next drop is not a disable
  int   chunk_head [NUM_SLOTS];
  int   chunk_count [NUM_SLOTS];
  int   source_slice [NUM_STREAMS];
  int   source_line [NUM_STREAMS];
  logic synced [NUM_STREAMS];
  logic drop_wait [NUM_STREAMS];
  logic drop_request [NUM_STREAMS];
  int   link_stop_at [NUM_STREAMS];    // the link pauses before this slice, -1 never
  int   drop_delay;
  int   drop_timer [NUM_STREAMS];
  int   link_stream;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      int t;
      t = stream_of(s);
      slot_fill[s] = (t < 0) ? 6'd0 : 6'(chunk_count[s] * int'(chunk_words[t]));
    end
    for (int t = 0; t < NUM_STREAMS; t++) begin
      ingress_busy[t] = synced[t];
    end
  end

  task automatic clear_slot(int s);
    chunk_head[s]  = 0;
    chunk_count[s] = 0;
  endtask

  task automatic link_cycle();
    int t;
    int s;
    logic [NUM_STREAMS-1:0] drops;
    link_stream = (link_stream + 1) % NUM_STREAMS;
    t = link_stream;
    drops = '0;

    // disable: the ingress drops a stream in sync a few cycles later
    for (int u = 0; u < NUM_STREAMS; u++) begin
      if (!stream_enable[u] && synced[u]) begin
        // the ingress sees the disable after some cycles, at most a line later
        drop_timer[u]++;
        if (drop_timer[u] == 3 + drop_delay) begin
          drop_request[u] = 1'b1;
          drop_timer[u]   = 0;
        end
      end
      if (drop_request[u]) begin
        drops[u]        = 1'b1;
        synced[u]       = 1'b0;
        drop_wait[u]    = 1'b1;
        drop_request[u] = 1'b0;
        cut_picture[u]  = drop_cuts[u] ? source_picture[u] : -1;
        drop_cuts[u]    = 1'b0;
      end
      if (drop_wait[u] && resync[u]) begin
        drop_wait[u] = 1'b0;
      end
    end
    stream_drop <= drops;

    if (!stream_enable[t] || ($urandom % 100) >= link_rate) begin
      return;
    end
    if (!synced[t]) begin
      if (drop_wait[t] || resync[t]) begin
        return;
      end
      synced[t]         = 1'b1;
      source_slice[t]   = 0;
      source_line[t]    = 0;
      source_picture[t] = 0;
      picture_base[t]   = 13'd0;
    end
    if (source_slice[t] == link_stop_at[t]) begin
      return;
    end
    s = int'(slot_base[t]) + source_slice[t];
    if ((chunk_count[s] + 1) * int'(chunk_words[t]) > CB_SLOT_WORDS) begin
      return;
    end
    chunk_line[s][(chunk_head[s] + chunk_count[s]) % 32]    = source_line[t];
    chunk_picture[s][(chunk_head[s] + chunk_count[s]) % 32] = source_picture[t];
    chunk_count[s]++;
    source_slice[t]++;
    if (source_slice[t] == int'(slices[t])) begin
      source_slice[t] = 0;
      source_line[t]  = (source_line[t] + 1) % int'(height[t]);
      if (source_line[t] == 0) begin
        source_picture[t]++;
        picture_base[t] = picture_base[t] + {1'b0, height[t]};
      end
    end
  endtask

  task automatic drop_stream(int t);
    @(posedge clk);
    drop_request[t] = 1'b1;
    drop_cuts[t]    = 1'b1;
  endtask

  // REFERENCE OF THE SCHEDULER STATE
  logic owned [NUM_SLOTS];
  logic write_back [NUM_SLOTS];
  logic leaving [NUM_SLOTS];
  logic done_due [NUM_SLOTS];
  logic saved [NUM_SLOTS];
  logic [CTX_WORD-1:0] context_image [NUM_SLOTS][13];
  int   expect_slice [NUM_STREAMS];
  int   expect_line [NUM_STREAMS];
  int   lines_started [NUM_STREAMS];
  int   credits_given [NUM_STREAMS];
  int   lines_done [NUM_STREAMS];
  int   dispatches [NUM_STREAMS];
  int   flushed [NUM_SLOTS];
  logic resync_seen [NUM_STREAMS];
  int   worst_restore;
  int   worst_first;

  // LANE MODELS
  int   lane_state [NUM_LANES];        // 0 idle, 1 load, 2 run, 3 finish
  int   lane_slot [NUM_LANES];
  logic lane_first [NUM_LANES];
  int   lane_line [NUM_LANES];
  int   lane_start [NUM_LANES];
  int   lane_timer [NUM_LANES];
  logic [NUM_STREAMS-1:0] enable_before;     // stream_enable one cycle earlier
  logic lane_fill [NUM_LANES];
  int   fills;
  logic [15:0] lane_got [NUM_LANES];
  logic [CTX_WORD-1:0] lane_save [NUM_LANES][13];
  logic save_full [NUM_LANES];
  int   save_of [NUM_LANES];
  int   done_timer [NUM_LANES];
  int   done_slot [NUM_LANES];

  // output events per output lane: cycle due and slot, in order
  int   left_due [NUM_OUT][64];
  int   left_slot [NUM_OUT][64];
  int   left_head [NUM_OUT];
  int   left_tail [NUM_OUT];

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_idle[l]  = lane_state[l] == 0;
      save_valid[l] = save_full[l];
      save_slot[l]  = 4'(save_of[l]);
      save_data[l]  = lane_save[l][save_index < 13 ? save_index : 0];
    end
  end

  task automatic dispatch_check(int l, int s, logic first);
    int t;
    int i;
    int line;
    t = stream_of(s);
    if (t < 0) begin
      fail($sformatf("lane %0d given unused slot %0d", l, s));
      return;
    end
    i = s - int'(slot_base[t]);
    if (lane_state[l] != 0) fail($sformatf("lane %0d commanded while busy", l));
    if (!enable_before[t] && !resync[t]) fail($sformatf("slot %0d dispatched while its stream is disabled", s));
    if (owned[s]) fail($sformatf("slot %0d owned twice", s));
    if (write_back[s]) fail($sformatf("slot %0d dispatched before its write-back", s));
    if (leaving[s]) fail($sformatf("slot %0d dispatched before its previous line left", s));
    if (done_due[s]) fail($sformatf("slot %0d dispatched before its line_done", s));
    // Without a whole chunk only a fill line of a cut line may run.
    lane_fill[l] = chunk_count[s] == 0;
    if (lane_fill[l] && !(resync[t] && i != 0)) begin
      fail($sformatf("slot %0d dispatched without a whole chunk", s));
      return;
    end

    line = lane_fill[l] ? expect_line[t] : chunk_line[s][chunk_head[s]];
    if (i != expect_slice[t] || line != expect_line[t]) begin
      fail($sformatf("stream %0d dispatched slice %0d line %0d, expected slice %0d line %0d",
                     t, i, line, expect_slice[t], expect_line[t]));
    end
    if (first != (line == 0)) fail($sformatf("slot %0d first-line flag %0b", s, first));
    if (lane_fill[l]) fills++;
    if (i == 0) begin
      lines_started[t]++;
      if (lines_started[t] > credits_given[t]) begin
        fail($sformatf("stream %0d starts line %0d with %0d credits", t, lines_started[t], credits_given[t]));
      end
    end
    expect_slice[t] = i + 1;
    if (expect_slice[t] == int'(slices[t])) begin
      expect_slice[t] = 0;
      expect_line[t]  = (line + 1) % int'(height[t]);
    end
    owned[s]      = 1'b1;
    dispatches[t]++;
    lane_state[l] = 1;
    lane_slot[l]  = s;
    lane_first[l] = first;
    lane_line[l]  = line;
    lane_start[l] = cycle;
    lane_got[l]   = '0;
  endtask

  // The models run on the falling edge, so the scheduler sees their outputs
  // settled at its rising edge.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    enable_before <= stream_enable;
    if (rst) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_state[l] = 0;
        save_full[l]  = 1'b0;
        done_timer[l] = 0;
      end
      line_done  <= '0;
      cb_release <= '0;
      line_left  <= '0;
      for (int o = 0; o < NUM_OUT; o++) begin
        left_head[o] = 0;
        left_tail[o] = 0;
      end
    end else begin
      line_done  <= '0;
      cb_release <= '0;
      line_left  <= '0;

      for (int l = 0; l < NUM_LANES; l++) begin
        // commands and context words
        if (cmd_valid[l]) begin
          dispatch_check(l, int'(cmd_slot[l]), cmd_first_line[l]);
          if (fill_lane[l] != lane_fill[l]) fail($sformatf("lane %0d fill flag %0b", l, fill_lane[l]));
        end
        if (lane_state[l] != 0 && lane_state[l] != 3 && fill_lane[l] != lane_fill[l]) begin
          fail($sformatf("lane %0d fill flag %0b during its line", l, fill_lane[l]));
        end
        if (ctx_valid[l]) begin
          if (lane_state[l] != 1) begin
            fail($sformatf("context word to lane %0d outside a restore", l));
          end else begin
            int k;
            k = int'(ctx_index);
            lane_got[l][k] = 1'b1;
            if (k >= 13 && ctx_data !== parameter_word(lane_slot[l], k)) begin
              fail($sformatf("slot %0d parameter word %0d is %h", lane_slot[l], k, ctx_data));
            end
            if (k < 10 && !lane_first[l] && saved[lane_slot[l]] && ctx_data !== context_image[lane_slot[l]][k]) begin
              fail($sformatf("slot %0d context word %0d is not the last one saved", lane_slot[l], k));
            end
            if (k < 10 && !lane_first[l] && !saved[lane_slot[l]]) begin
              fail($sformatf("slot %0d restored without a saved context", lane_slot[l]));
            end
          end
        end

        // a save_done empties the buffer before a last pixel can refill it
        if (save_done[l]) begin
          if (!save_full[l]) begin
            fail($sformatf("save_done to lane %0d with an empty save buffer", l));
          end else begin
            for (int k = 0; k < 13; k++) begin
              context_image[save_of[l]][k] = lane_save[l][k];
            end
            saved[save_of[l]]      = 1'b1;
            write_back[save_of[l]] = 1'b0;
            save_full[l]           = 1'b0;
          end
        end

        // decode
        case (lane_state[l])
          1: begin
            if (lane_got[l][13] && lane_got[l][14] && (lane_first[l] || &lane_got[l][9:0])) begin
              if (lane_first[l]) begin
                worst_first = (cycle - lane_start[l] > worst_first) ? cycle - lane_start[l] : worst_first;
              end else begin
                worst_restore = (cycle - lane_start[l] > worst_restore) ? cycle - lane_start[l] : worst_restore;
              end
              lane_state[l] = 2;
              lane_timer[l] = 4 + $urandom % 40;
            end
          end
          2: begin
            if (lane_timer[l] > 0) begin
              lane_timer[l]--;
            end else if (!save_full[l]) begin
              int s;
              int o;
              s = lane_slot[l];
              // last pixel: release the chunk, fill the save buffer
              cb_release[l]      <= 1'b1;
              cb_release_slot[l] <= 4'(s);
              if (!lane_fill[l]) begin
                chunk_head[s]  = (chunk_head[s] + 1) % 32;
                chunk_count[s] = chunk_count[s] - 1;
              end
              save_full[l] = 1'b1;
              save_of[l]   = s;
              for (int k = 0; k < 13; k++) begin
                lane_save[l][k] = random_word();
              end
              write_back[s] = 1'b1;
              leaving[s]    = 1'b1;
              done_due[s]   = 1'b1;
              done_timer[l] = 1 + $urandom % 5;
              done_slot[l]  = s;
              o = l % NUM_OUT;
              left_due[o][left_tail[o] % 64]  = cycle + 1 + (($urandom % 8 == 0) ? 60 + $urandom % 80 : $urandom % 30);
              left_slot[o][left_tail[o] % 64] = s;
              left_tail[o]++;
              lane_state[l] = 3;
              lane_timer[l] = $urandom % 3;
            end
          end
          3: begin
            if (lane_timer[l] > 0) begin
              lane_timer[l]--;
            end else begin
              lane_state[l] = 0;
            end
          end
          default: ;
        endcase

        // line_done and save buffer
        if (done_timer[l] > 0) begin
          done_timer[l]--;
          if (done_timer[l] == 0) begin
            line_done[l]      <= 1'b1;
            line_done_slot[l] <= 4'(done_slot[l]);
            owned[done_slot[l]]    = 1'b0;
            done_due[done_slot[l]] = 1'b0;
            lines_done[stream_of(done_slot[l])]++;
          end
        end
      end

      // slice-lines leave the port
      for (int o = 0; o < NUM_OUT; o++) begin
        if (left_head[o] != left_tail[o] && left_due[o][left_head[o] % 64] <= cycle) begin
          int s;
          int t;
          s = left_slot[o][left_head[o] % 64];
          t = stream_of(s);
          line_left[o]        <= 1'b1;
          line_left_stream[o] <= 2'(t);
          line_left_slice[o]  <= 3'(s - int'(slot_base[t]));
          leaving[s] = 1'b0;
          left_head[o]++;
        end
      end
    end
  end

  // LINK, FLUSH AND CREDITS
  int credit_wait [NUM_STREAMS];
  int left_count [NUM_STREAMS];

  always @(negedge clk) begin
    if (rst) begin
      stream_drop  <= '0;
      credit_pulse <= '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        clear_slot(s);
        owned[s]      = 1'b0;
        write_back[s] = 1'b0;
        leaving[s]    = 1'b0;
        done_due[s]   = 1'b0;
        saved[s]      = 1'b0;
        flushed[s]    = 0;
      end
      for (int t = 0; t < NUM_STREAMS; t++) begin
        synced[t]        = 1'b0;
        drop_wait[t]     = 1'b0;
        drop_timer[t]    = 0;
        drop_request[t]  = 1'b0;
        drop_cuts[t]     = 1'b0;
        cut_picture[t]   = -1;
        source_picture[t] = 0;
        picture_base[t]  = 13'd0;
        expect_slice[t]  = 0;
        expect_line[t]   = 0;
        lines_started[t] = 0;
        credits_given[t] = 0;
        credit_wait[t]   = credit_room[t];
        left_count[t]    = 0;
        resync_seen[t]   = 1'b0;
      end
    end else begin
      // a flush discards the whole chunks of a slot
      if (flush_valid) begin
        int t;
        t = stream_of(int'(flush_slot));
        flushed[flush_slot]++;
        if (t < 0 || !resync[t]) fail($sformatf("flush of slot %0d outside a realignment", flush_slot));
        if (owned[flush_slot] || write_back[flush_slot] || leaving[flush_slot] || done_due[flush_slot]) begin
          fail($sformatf("flush of slot %0d while it is in use", flush_slot));
        end
        if (t >= 0 && synced[t]) fail($sformatf("flush of slot %0d while ingress holds its stream", flush_slot));
        for (int k = 0; t >= 0 && k < chunk_count[flush_slot]; k++) begin
          if (chunk_picture[flush_slot][(chunk_head[flush_slot] + k) % 32] < cut_picture[t]) begin
            fail($sformatf("flush of slot %0d discards a chunk of picture %0d, which arrived whole before picture %0d was cut",
                           flush_slot, chunk_picture[flush_slot][(chunk_head[flush_slot] + k) % 32], cut_picture[t]));
          end
        end
        clear_slot(int'(flush_slot));
      end

      // realignment ends: the next slice-line is slice 0 of line 0
      for (int t = 0; t < NUM_STREAMS; t++) begin
        if (resync[t]) begin
          resync_seen[t] = 1'b1;
        end else if (resync_seen[t]) begin
          resync_seen[t] = 1'b0;
          for (int s = int'(slot_base[t]); s < int'(slot_base[t]) + int'(slices[t]); s++) begin
            if (flushed[s] != 1) fail($sformatf("slot %0d flushed %0d times in one realignment", s, flushed[s]));
            flushed[s] = 0;
            if (chunk_count[s] != 0) fail($sformatf("slot %0d keeps chunks after its realignment", s));
          end
          if (expect_slice[t] != 0) begin
            fail($sformatf("stream %0d restarts with its line cut at slice %0d", t, expect_slice[t]));
          end
          expect_slice[t] = 0;
          expect_line[t]  = 0;
          cut_picture[t]  = -1;
        end
      end

      link_cycle();

      // the downstream returns a credit for every whole line that leaves
      for (int o = 0; o < NUM_OUT; o++) begin
        if (line_left[o]) begin
          int t;
          t = int'(line_left_stream[o]);
          left_count[t]++;
          if (left_count[t] == int'(slices[t])) begin
            left_count[t] = 0;
            credit_wait[t]++;
          end
        end
      end
      for (int t = 0; t < NUM_STREAMS; t++) begin
        credit_pulse[t] <= 1'b0;
        if (credit_wait[t] > 0 && ($urandom % 4) == 0) begin
          credit_pulse[t] <= 1'b1;
          credit_wait[t]--;
          credits_given[t]++;
        end
      end
    end
  end

  // INVARIANTS
  always @(negedge clk) begin
    if (!rst) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (line_done[l] && line_done_stream[l] != 2'(stream_of(int'(line_done_slot[l])))) begin
          fail($sformatf("lane %0d line_done_stream %0d for slot %0d", l, line_done_stream[l], line_done_slot[l]));
        end
      end
      for (int t = 0; t < NUM_STREAMS; t++) begin
        logic in_use;
        in_use = 1'b0;
        for (int s = 0; s < NUM_SLOTS; s++) begin
          if (stream_of(s) == t && (owned[s] || write_back[s] || leaving[s] || done_due[s])) begin
            in_use = 1'b1;
          end
        end
        if (in_use && !sched_busy[t] && !stream_enable[t]) begin
          fail($sformatf("stream %0d in use but not busy", t));
        end
      end
    end
  end

  // SEQUENCE
  task automatic configure(int t, int width, int count, int rate_bpp, int lines, int base, int words_base);
    slice_width[t] = 12'(width);
    slices[t]      = 4'(count);
    bpp[t]         = 5'(rate_bpp);
    height[t]      = 12'(lines);
    slot_base[t]   = 4'(base);
    ls_base[t]     = 11'(words_base);
    chunk_words[t] = 6'((width * rate_bpp + 255) / 256);
    for (int i = 0; i < count; i++) begin
      slot_stream[base + i] = t;
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_progress(int t, int from, string what);
    if (lines_done[t] <= from) fail($sformatf("stream %0d made no progress %s", t, what));
  endtask

  initial begin
    int seed;
    int mark [NUM_STREAMS];
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle         = 0;
    errors        = 0;
    link_rate     = 60;
    link_stream   = 0;
    worst_restore = 0;
    worst_first   = 0;
    fills         = 0;
    drop_delay    = 60;
    stream_enable = '0;
    stream_drop   = '0;
    line_left     = '0;
    slice_width   = '0;
    slices        = '0;
    bpp           = '0;
    height        = '0;
    slot_base     = '0;
    ls_base       = '0;
    chunk_words   = '0;
    for (int t = 0; t < NUM_STREAMS; t++) begin
      credit_room[t]  = 2;
      link_stop_at[t] = -1;
      lines_done[t]  = 0;
      dispatches[t]  = 0;
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      flushed[s]     = 0;
      slot_stream[s] = -1;
    end

    // four slices of stream 0 and two of stream 1, one line of credit each
    configure(0, 30, 4, 12, 5, 0, 0);
    configure(1, 12, 2, 16, 3, 8, 100);
    credit_room[0] = 1;
    credit_room[1] = 1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    stream_enable <= 4'b0011;
    run(4000);
    expect_progress(0, 0, "at the start");
    expect_progress(1, 0, "on one credit");

    // drops of stream 0 at random points of its lines, some on a slow link
    // so that the cut line lacks chunks
    for (int i = 0; i < 8; i++) begin
      mark[0] = lines_done[0];
      mark[1] = lines_done[1];
      if (i % 2 == 0) begin
        run(200 + $urandom % 600);
      end else begin
        link_stop_at[0] = 1 + (i / 2) % 3;
        for (int c = 0; c < 40000 && chunk_count[link_stop_at[0]] != 0; c++) begin
          @(posedge clk);
        end
        run(200);
      end
      drop_stream(0);
      link_stop_at[0] = -1;
      run(1500);
      expect_progress(0, mark[0], "after its drop");
      expect_progress(1, mark[1], "beside a drop");
    end

    // disable stream 1, then enable stream 2 with one slice on its slots
    stream_enable[1] <= 1'b0;
    run(10);
    for (int i = 0; i < 5000 && sched_busy[1]; i++) begin
      @(posedge clk);
    end
    if (sched_busy[1]) fail("stream 1 still busy 5,000 cycles after its disable");
    run(10);
    configure(2, 9, 1, 8, 4, 8, 200);
    stream_enable[2] <= 1'b1;
    mark[0] = lines_done[0];
    mark[2] = lines_done[2];
    run(3000);
    expect_progress(0, mark[0], "beside a disable");
    expect_progress(2, mark[2], "on reused slots");

    // core reset in mid-traffic, then more credit space
    credit_room[0] = 4;
    credit_room[2] = 3;
    @(posedge clk);
    rst <= 1'b1;
    run(5);
    rst <= 1'b0;
    mark[0] = lines_done[0];
    mark[2] = lines_done[2];
    run(3000);
    expect_progress(0, mark[0], "after core reset");
    expect_progress(2, mark[2], "after core reset");

    // every lane busy: fast link
    link_rate = 100;
    mark[0] = lines_done[0];
    run(3000);
    expect_progress(0, mark[0], "at full rate");

    if (worst_restore > RESTORE_CYCLES) fail($sformatf("restore took %0d cycles", worst_restore));
    if (worst_first > FIRST_CYCLES) fail($sformatf("line-0 restore took %0d cycles", worst_first));
    if (fills == 0) fail("no fill line ran");
    $display("lanes %0d, slice-lines %p, fill lines %0d, restore %0d cycles, line 0 %0d cycles",
             NUM_LANES, lines_done, fills, worst_restore, worst_first);
    if (errors == 0) begin
      $display("PASS dsc_sched");
    end else begin
      $display("FAIL dsc_sched with %0d errors", errors);
    end
    $finish;
  end

endmodule
