// Scheduler: slice table, line credits, dispatch and realignment.
module dsc_sched
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3,
  localparam int LANE_BITS = $clog2(NUM_LANES)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // STREAMS
  input  logic [NUM_STREAMS-1:0]             stream_enable,
  input  logic [NUM_STREAMS-1:0][11:0]       slice_width,
  input  logic [NUM_STREAMS-1:0][3:0]        slices,
  input  logic [NUM_STREAMS-1:0][4:0]        bpp,
  input  logic [NUM_STREAMS-1:0][11:0]       height,
  input  logic [NUM_STREAMS-1:0][3:0]        slot_base,
  input  logic [NUM_STREAMS-1:0][10:0]       ls_base,
  input  logic [NUM_STREAMS-1:0][5:0]        chunk_words,
  output logic [NUM_STREAMS-1:0]             sched_busy,

  // INGRESS AND COMPRESSED BUFFER
  input  logic [NUM_STREAMS-1:0]             stream_drop,
  input  logic [NUM_STREAMS-1:0]             ingress_busy,
  input  logic [NUM_STREAMS-1:0][12:0]       picture_base,   // lines ahead of the picture ingress was in
  output logic [NUM_STREAMS-1:0]             resync,
  input  logic [NUM_SLOTS-1:0][5:0]          slot_fill,
  output logic                               flush_valid,
  output logic [3:0]                         flush_slot,

  // OUTPUT
  input  logic [NUM_STREAMS-1:0]             credit_pulse,
  input  logic [NUM_OUT-1:0]                 line_left,
  input  logic [NUM_OUT-1:0][1:0]            line_left_stream,
  input  logic [NUM_OUT-1:0][2:0]            line_left_slice,

  // LANES
  input  logic [NUM_LANES-1:0]               lane_idle,
  output logic [NUM_LANES-1:0]               fill_lane,      // the lane's chunk reads return zeros
  output logic [NUM_LANES-1:0]               cmd_valid,
  output logic [NUM_LANES-1:0][3:0]          cmd_slot,
  output logic [NUM_LANES-1:0]               cmd_first_line,
  output logic [NUM_LANES-1:0]               ctx_valid,
  output logic [3:0]                         ctx_index,
  output logic [CTX_WORD-1:0]                ctx_data,
  input  logic [NUM_LANES-1:0]               save_valid,
  input  logic [NUM_LANES-1:0][3:0]          save_slot,
  output logic [3:0]                         save_index,
  input  logic [NUM_LANES-1:0][CTX_WORD-1:0] save_data,
  output logic [NUM_LANES-1:0]               save_done,
  input  logic [NUM_LANES-1:0]               line_done,
  input  logic [NUM_LANES-1:0][3:0]          line_done_slot,
  output logic [NUM_LANES-1:0][1:0]          line_done_stream,
  input  logic [NUM_LANES-1:0]               cb_release,
  input  logic [NUM_LANES-1:0][3:0]          cb_release_slot
);

  typedef enum logic [2:0] {
    OFF,
    INIT,
    RUN,
    DRAIN,
    FINISH,
    FLUSH
  } stream_state_t;

  // STREAM STATE
  stream_state_t [NUM_STREAMS-1:0]       state;
  logic [NUM_STREAMS-1:0][2:0]           cursor_slice;
  logic [NUM_STREAMS-1:0][11:0]          cursor_line;   // picture line
  logic [NUM_STREAMS-1:0][15:0]          line_seq;      // lines begun since core reset
  logic [NUM_STREAMS-1:0][15:0]          limit;         // credited lines since core reset
  logic [NUM_STREAMS-1:0][12:0]          aligned_lines; // lines begun since ingress came into step
  logic [NUM_STREAMS-1:0]                drop_seen;
  logic [NUM_STREAMS-1:0][2:0]           flush_count;

  // SLOT STATE
  // A slot is free for its next slice-line once the lane's line_done,
  // chunk release, context write-back and the last pixel at the port have
  // all been seen.
  logic [NUM_SLOTS-1:0]                  slot_valid;
  logic [NUM_SLOTS-1:0][1:0]             slot_stream;
  logic [NUM_SLOTS-1:0]                  wait_done;
  logic [NUM_SLOTS-1:0]                  wait_release;
  logic [NUM_SLOTS-1:0]                  wait_save;
  logic [NUM_SLOTS-1:0]                  wait_left;
  logic [NUM_SLOTS-1:0]                  slot_busy;

  // CANDIDATES
  logic [NUM_STREAMS-1:0]                cand_valid;
  logic [NUM_STREAMS-1:0][3:0]           cand_slot;
  logic [NUM_STREAMS-1:0]                cand_first;
  logic [NUM_STREAMS-1:0]                cand_fill;

  // CONTEXT STORE
  logic                                  restore_busy;
  logic                                  param_start;
  logic [1:0]                            param_stream;
  logic                                  param_busy;
  logic                                  param_done;
  logic                                  wb_done;
  logic [3:0]                            wb_slot;

  assign slot_busy = wait_done | wait_release | wait_save | wait_left;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      line_done_stream[l] = slot_stream[line_done_slot[l]];
    end
    for (int t = 0; t < NUM_STREAMS; t++) begin
      sched_busy[t] = state[t] != OFF;
      resync[t]     = state[t] == FINISH || state[t] == FLUSH;
    end
  end

  // SLOTS OF EACH STREAM
  logic [NUM_STREAMS-1:0][NUM_SLOTS-1:0] owned_slots;     // slot table
  logic [NUM_STREAMS-1:0][NUM_SLOTS-1:0] config_slots;    // from the parameters
  logic [NUM_STREAMS-1:0]                in_use;

  always_comb begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        owned_slots[t][s]  = slot_valid[s] && slot_stream[s] == 2'(t);
        config_slots[t][s] = 5'(s) >= {1'b0, slot_base[t]} && 5'(s) < {1'b0, slot_base[t]} + {1'b0, slices[t]};
      end
      in_use[t] = |(owned_slots[t] & slot_busy);
    end
  end

  // LINES BEFORE THE CUT PICTURE
  // Both counts run modulo 8192 from the in_sof that brought the stream into
  // step, so their difference is exact while it lies in -4096 to 4095. It
  // lies in -4094 to 33: the scheduler is at most 33 lines behind ingress,
  // whose count holds whole pictures only, and at most 4,094 lines into a cut
  // picture, which has fewer lines than S_HEIGHT's 4,095.
  logic [NUM_STREAMS-1:0] before_cut;

  always_comb begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      logic [12:0] lines_left;
      lines_left    = picture_base[t] - aligned_lines[t];
      before_cut[t] = !lines_left[12] && lines_left != 13'd0;
    end
  end

  // ELIGIBILITY
  // Each stream offers one slice-line, the next one in link order, which is
  // its oldest. It runs when the stream is running, its line is below the
  // credited limit, its chunk is whole in the slot and the slot is free.
  // A dropped stream first decodes the pictures that had arrived whole. While
  // a stopped stream finishes its cut line, a slice without a whole chunk
  // runs on a chunk of zeros (a fill line), so that the downstream side
  // always receives whole lines. The zeros come from dsc_sched_fill.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      logic [3:0]  slot;
      logic [15:0] headroom;
      logic        whole;
      logic        running;
      logic        draining;
      logic        finishing;
      slot      = slot_base[t] + {1'b0, cursor_slice[t]};
      headroom  = limit[t] - line_seq[t];
      whole     = slot_fill[slot] >= chunk_words[t];
      running   = state[t] == RUN && stream_enable[t] && !drop_seen[t] && !stream_drop[t] && whole;
      draining  = state[t] == DRAIN && stream_enable[t] && before_cut[t] && whole;
      finishing = state[t] == FINISH && !ingress_busy[t] && cursor_slice[t] != 3'd0;
      if (rst) begin
        cand_valid[t] <= 1'b0;
      end else begin
        cand_valid[t] <= (running || draining || finishing) && headroom != 16'd0 && !headroom[15] && !slot_busy[slot];
      end
      cand_slot[t]  <= slot;
      cand_first[t] <= cursor_line[t] == 12'd0;
      cand_fill[t]  <= !whole;
    end
  end

  // DISPATCH
  logic [NUM_STREAMS-1:0] stream_ready;
  logic [1:0]             stream_pointer;   // last stream served
  logic [1:0]             pick;
  logic                   pick_found;
  logic [NUM_LANES-1:0]   lane_free;
  logic [NUM_LANES-1:0]   lane_after;
  logic [NUM_LANES-1:0]   lane_first;
  logic [LANE_BITS-1:0]   lane_pointer;     // last lane commanded
  logic [LANE_BITS-1:0]   lane;
  logic                   lane_found;
  logic                   dispatch;

  always_comb begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      stream_ready[t] = cand_valid[t] && (state[t] == RUN || state[t] == DRAIN || state[t] == FINISH);
    end
    lane_free = lane_idle & ~cmd_valid;

    pick       = stream_pointer;
    pick_found = 1'b0;
    for (int k = 1; k <= NUM_STREAMS; k++) begin
      logic [1:0] candidate;
      candidate = stream_pointer + 2'(k);
      if (!pick_found && stream_ready[candidate]) begin
        pick       = candidate;
        pick_found = 1'b1;
      end
    end

    for (int l = 0; l < NUM_LANES; l++) begin
      lane_after[l] = LANE_BITS'(l) > lane_pointer;
    end
    lane_first = ((lane_free & lane_after) != '0) ? (lane_free & lane_after) : lane_free;
    lane       = lane_pointer;
    lane_found = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (!lane_found && lane_first[l]) begin
        lane       = LANE_BITS'(l);
        lane_found = 1'b1;
      end
    end

    dispatch = pick_found && lane_found && !restore_busy;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid      <= '0;
      fill_lane      <= '0;
      stream_pointer <= 2'd3;
      lane_pointer   <= LANE_BITS'(NUM_LANES - 1);
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        cmd_valid[l] <= dispatch && lane == LANE_BITS'(l);
        if (dispatch && lane == LANE_BITS'(l)) begin
          fill_lane[l] <= cand_fill[pick];
        end else if (cb_release[l]) begin
          fill_lane[l] <= 1'b0;
        end
      end
      if (dispatch) begin
        stream_pointer <= pick;
        lane_pointer   <= lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (dispatch && lane == LANE_BITS'(l)) begin
        cmd_slot[l]       <= cand_slot[pick];
        cmd_first_line[l] <= cand_first[pick];
      end
    end
  end

  // A slot is never given to a lane while its last slice-line or its
  // context write-back is unfinished.
  always_ff @(posedge clk) begin
    if (!rst && dispatch) begin
      assert (!slot_busy[cand_slot[pick]]);
    end
  end

  // REALIGNMENT
  // A dropped stream goes on up to the first line of the picture that ingress
  // was receiving, and a disabled one takes no new line. Once ingress holds
  // nothing of it, its cut line is finished, and once its slots are free
  // they are flushed one a cycle, which discards the rest of the cut picture.
  // It then restarts at slice 0 of line 0.
  logic [NUM_STREAMS-1:0] flush_ready;
  logic [1:0]             flush_stream;
  logic                   flush_found;
  logic                   flush_last;

  always_comb begin
    flush_stream = 2'd0;
    flush_found  = 1'b0;
    for (int t = 0; t < NUM_STREAMS; t++) begin
      flush_ready[t] = state[t] == FLUSH && !in_use[t];
      if (!flush_found && flush_ready[t]) begin
        flush_stream = 2'(t);
        flush_found  = 1'b1;
      end
    end
    flush_valid = flush_found;
    flush_slot  = slot_base[flush_stream] + {1'b0, flush_count[flush_stream]};
    flush_last  = {1'b0, flush_count[flush_stream]} == slices[flush_stream] - 4'd1;
  end

  // PARAMETER WORDS AT ENABLE
  logic [NUM_STREAMS-1:0] init_request;

  always_comb begin
    param_start  = 1'b0;
    param_stream = 2'd0;
    for (int t = NUM_STREAMS - 1; t >= 0; t--) begin
      init_request[t] = state[t] == OFF && stream_enable[t];
      if (init_request[t] && !param_busy) begin
        param_start  = 1'b1;
        param_stream = 2'(t);
      end
    end
  end

  // STREAM CONTROL
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (rst) begin
        state[t]         <= OFF;
        cursor_slice[t]  <= 3'd0;
        cursor_line[t]   <= 12'd0;
        line_seq[t]      <= 16'd0;
        aligned_lines[t] <= 13'd0;
        limit[t]         <= 16'd0;
        drop_seen[t]     <= 1'b0;
        flush_count[t]   <= 3'd0;
      end else begin
        limit[t] <= limit[t] + {15'd0, credit_pulse[t]};

        if (dispatch && pick == 2'(t)) begin
          if ({1'b0, cursor_slice[t]} == slices[t] - 4'd1) begin
            cursor_slice[t]  <= 3'd0;
            cursor_line[t]   <= (cursor_line[t] == height[t] - 12'd1) ? 12'd0 : cursor_line[t] + 12'd1;
            line_seq[t]      <= line_seq[t] + 16'd1;
            aligned_lines[t] <= aligned_lines[t] + 13'd1;
          end else begin
            cursor_slice[t] <= cursor_slice[t] + 3'd1;
          end
        end

        case (state[t])
          OFF: begin
            drop_seen[t]     <= 1'b0;
            aligned_lines[t] <= 13'd0;
            if (param_start && param_stream == 2'(t)) begin
              state[t]        <= INIT;
              cursor_slice[t] <= 3'd0;
              cursor_line[t]  <= 12'd0;
            end
          end
          INIT: begin
            drop_seen[t] <= drop_seen[t] || stream_drop[t];
            if (param_done) begin
              state[t] <= RUN;
            end
          end
          RUN: begin
            drop_seen[t] <= drop_seen[t] || stream_drop[t];
            if (!stream_enable[t]) begin
              state[t] <= FINISH;
            end else if (drop_seen[t] || stream_drop[t]) begin
              state[t] <= DRAIN;
            end
          end
          DRAIN: begin
            if (!stream_enable[t] || !before_cut[t]) begin
              state[t] <= FINISH;
            end
          end
          FINISH: begin
            if (!ingress_busy[t] && cursor_slice[t] == 3'd0 && !(dispatch && pick == 2'(t))) begin
              state[t]       <= FLUSH;
              flush_count[t] <= 3'd0;
            end
          end
          default: begin
            if (flush_found && flush_stream == 2'(t)) begin
              flush_count[t] <= flush_count[t] + 3'd1;
              if (flush_last) begin
                state[t]         <= stream_enable[t] ? RUN : OFF;
                drop_seen[t]     <= 1'b0;
                aligned_lines[t] <= 13'd0;
                cursor_slice[t]  <= 3'd0;
                cursor_line[t]   <= 12'd0;
              end
            end
          end
        endcase
      end
    end
  end

  // SLOT TABLE
  logic [NUM_SLOTS-1:0] left_slots;
  logic [NUM_SLOTS-1:0] done_slots;
  logic [NUM_SLOTS-1:0] release_slots;
  logic [NUM_SLOTS-1:0] slot_valid_next;

  always_comb begin
    slot_valid_next = slot_valid;
    if (flush_found && flush_last && !stream_enable[flush_stream]) begin
      slot_valid_next = slot_valid_next & ~owned_slots[flush_stream];
    end
    if (param_start) begin
      slot_valid_next = slot_valid_next | config_slots[param_stream];
    end
  end

  always_comb begin
    left_slots    = '0;
    done_slots    = '0;
    release_slots = '0;
    for (int o = 0; o < NUM_OUT; o++) begin
      if (line_left[o]) begin
        left_slots[slot_base[line_left_stream[o]] + {1'b0, line_left_slice[o]}] = 1'b1;
      end
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      if (line_done[l]) begin
        done_slots[line_done_slot[l]] = 1'b1;
      end
      if (cb_release[l]) begin
        release_slots[cb_release_slot[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid   <= '0;
      wait_done    <= '0;
      wait_release <= '0;
      wait_save    <= '0;
      wait_left    <= '0;
    end else begin
      wait_done    <= wait_done & ~done_slots;
      wait_release <= wait_release & ~release_slots;
      wait_left    <= wait_left & ~left_slots;
      if (wb_done) begin
        wait_save[wb_slot] <= 1'b0;
      end

      if (dispatch) begin
        wait_done[cand_slot[pick]]    <= 1'b1;
        wait_release[cand_slot[pick]] <= 1'b1;
        wait_save[cand_slot[pick]]    <= 1'b1;
        wait_left[cand_slot[pick]]    <= 1'b1;
      end

      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (param_start && config_slots[param_stream][s]) begin
        slot_stream[s] <= param_stream;
      end
    end
  end

  // CONTEXT STORE
  dsc_sched_ctx #(.NUM_LANES(NUM_LANES)) u_ctx (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .restore_start (dispatch),
    .restore_lane  (lane),
    .restore_slot  (cand_slot[pick]),
    .restore_first (cand_first[pick]),
    .restore_busy  (restore_busy),
    .param_start   (param_start),
    .param_stream  (param_stream),
    .slice_width   (slice_width),
    .slices        (slices),
    .bpp           (bpp),
    .slot_base     (slot_base),
    .ls_base       (ls_base),
    .chunk_words   (chunk_words),
    .param_busy    (param_busy),
    .param_done    (param_done),
    .wb_done       (wb_done),
    .wb_slot       (wb_slot),
    .ctx_valid     (ctx_valid),
    .ctx_index     (ctx_index),
    .ctx_data      (ctx_data),
    .save_valid    (save_valid),
    .save_slot     (save_slot),
    .save_index    (save_index),
    .save_data     (save_data),
    .save_done     (save_done)
  );

endmodule
