// One slice lane: bit fetch, entropy decode, prediction and reconstruction.
module dsc_lane
  import dsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,          // synchronous, active high
  input  logic                    scan_en,

  // SLICE-LINE COMMAND
  input  logic                    cmd_valid,    // one cycle; lane must be idle
  input  logic [3:0]              cmd_slot,
  input  logic                    cmd_first_line,
  output logic                    idle,         // may take a command

  // CONTEXT RESTORE, WORDS 0 TO 15 OF THE SLOT
  input  logic                    ctx_valid,
  input  logic [3:0]              ctx_index,
  input  logic [CTX_WORD-1:0]     ctx_data,

  // CONTEXT SAVE, WORDS 0 TO 12
  output logic                    save_valid,   // save buffer full
  output logic [3:0]              save_slot,
  input  logic [3:0]              save_index,
  output logic [CTX_WORD-1:0]     save_data,    // word save_index, combinational
  input  logic                    save_done,    // last word written, frees the buffer

  output logic                    line_done,    // one cycle: last pixel sent and last line-store word written
  output logic [3:0]              line_done_slot,

  // COMPRESSED BUFFER
  output logic                    cb_req,
  output logic [3:0]              cb_slot,
  output logic [4:0]              cb_offset,    // word of the chunk
  input  logic                    cb_gnt,
  input  logic                    cb_rvalid,    // data of the oldest granted read
  input  logic [CB_WORD-1:0]      cb_rdata,
  output logic                    cb_release,   // one cycle: chunk consumed
  output logic [3:0]              cb_release_slot,
  output logic [5:0]              cb_release_words,

  // LINE STORE
  output logic                    ls_rd_req,
  output logic [LS_ADDR_BITS-1:0] ls_rd_addr,
  input  logic                    ls_rd_gnt,
  input  logic                    ls_rvalid,    // data of the oldest granted read
  input  logic [LS_WORD-1:0]      ls_rdata,
  output logic                    ls_wr_req,
  output logic [LS_ADDR_BITS-1:0] ls_wr_addr,
  output logic [LS_WORD-1:0]      ls_wr_data,
  input  logic                    ls_wr_gnt,

  // PIXELS
  output logic                    pix_valid,
  input  logic                    pix_ready,
  output logic [RGB_BITS-1:0]     pix_data,     // {R, G, B}
  output logic [TAG_BITS-1:0]     pix_tag
);

  // FRONT STATE
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    FINISH
  } front_state_t;

  front_state_t        state;
  logic [15:0]         received;
  logic                first_line;
  logic [3:0]          slot;
  logic                start;
  logic                params_valid;
  logic                context_ready;
  logic                line_saved;

  // STREAM PARAMETERS
  logic [11:0]             width;
  logic [6:0]              group_budget;
  logic [5:0]              chunk_words;
  logic [1:0]              stream;
  logic [2:0]              slice_index;
  logic [LS_ADDR_BITS-1:0] base;

  // UNIT CONNECTIONS
  logic                    advance;
  logic                    parse_done;
  logic                    fetch_busy;
  logic [11:0]             sp;
  logic [12:0]             fullness;
  logic                    unit_valid;
  logic [1:0]              unit_comp;
  logic [1:0]              unit_mode;
  logic [1:0]              unit_distance;
  logic [14:0]             unit_index;
  logic [63:0]             unit_window;
  logic [4:0]              unit_start;
  logic [3:0]              unit_size;
  logic [5:0]              unit_length;
  logic                    unit_first;
  logic                    unit_second;
  logic                    unit_odd;
  logic                    unit_last;
  logic                    above_valid;
  logic [1:0]              above_comp;
  logic                    above_odd;
  logic                    above_first;
  logic                    above_last;
  logic                    above_ready;
  logic [3:0][C_BITS-1:0]  above;
  logic [1:0]              history_comp;
  logic [31:0][C_BITS-1:0] history;
  logic                    history_write;
  logic [1:0]              history_write_comp;
  logic [2:0][C_BITS-1:0]  value;
  logic [2:0][PIX_BITS-1:0] newest;
  logic [ICH_ENTRIES*PIX_BITS-1:0] packed_history;
  logic                    group_done;
  logic                    group_first;
  logic                    group_odd;
  logic                    group_last;
  logic                    read_busy;
  logic                    write_busy;
  logic                    last_written;
  logic                    load_ready;
  logic                    last_sent;
  logic                    g_valid;
  logic                    g_first;
  logic                    g_odd;
  logic                    g_last;
  logic                    g_ready;
  logic                    group_fire;
  logic                    save_free;
  logic                    done_full;

  // CONTEXT WORDS
  logic       take_word;
  logic       restore;
  logic       word_params;
  logic       word_base;
  logic       word_state;

  assign start = cmd_valid && (state == IDLE);
  assign take_word = ctx_valid && (state == LOAD);
  assign restore = take_word && !first_line && (ctx_index <= 4'd9);
  assign word_params = take_word && (ctx_index == 4'd13);
  assign word_base = take_word && (ctx_index == 4'd14);
  assign word_state = restore && (ctx_index == 4'd9);
  assign params_valid = received[13] && received[14];
  assign context_ready = params_valid && (first_line || (&received[9:0]));

  always_ff @(posedge clk) begin
    if (word_params) begin
      width <= ctx_data[11:0];
      group_budget <= 7'd3 * {2'd0, ctx_data[16:12]};
      chunk_words <= (ctx_data[33:29] == 5'd0) ? 6'd32 : {1'b0, ctx_data[33:29]};
      stream <= ctx_data[35:34];
      slice_index <= ctx_data[38:36];
    end
    if (word_base) begin
      base <= ctx_data[LS_ADDR_BITS-1:0];
    end
  end

  // FRONT CONTROL
  // The state moves to RUN a cycle after the last context word, so the
  // parse's candidate lengths are computed from the restored predictors.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      received <= 16'd0;
      first_line <= 1'b0;
      slot <= 4'd0;
      line_saved <= 1'b0;
      cb_release <= 1'b0;
    end else begin
      cb_release <= 1'b0;
      if (take_word) begin
        received[ctx_index] <= 1'b1;
      end
      if (group_fire && g_last) begin
        line_saved <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            state <= LOAD;
            received <= 16'd0;
            first_line <= cmd_first_line;
            slot <= cmd_slot;
            line_saved <= 1'b0;
          end
        end
        LOAD: begin
          if (context_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (parse_done) begin
            state <= FINISH;
          end
        end
        default: begin
          if (line_saved && !fetch_busy && !read_busy) begin
            state <= IDLE;
            cb_release <= 1'b1;
          end
        end
      endcase
    end
  end

  assign idle = (state == IDLE) && !done_full;
  assign cb_release_slot = slot;
  assign cb_release_words = chunk_words;

  // PARSE
  dsc_lane_parse u_parse (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (start),
    .slot          (start ? cmd_slot : slot),
    .params_valid  (params_valid),
    .chunk_words   (chunk_words),
    .width         (width),
    .run           (state == RUN),
    .sp_reset      (start && cmd_first_line),
    .sp_load       (word_state),
    .sp_data       (ctx_data[88:77]),
    .sp            (sp),
    .parse_done    (parse_done),
    .fetch_busy    (fetch_busy),
    .cb_req        (cb_req),
    .cb_slot       (cb_slot),
    .cb_offset     (cb_offset),
    .cb_gnt        (cb_gnt),
    .cb_rvalid     (cb_rvalid),
    .cb_rdata      (cb_rdata),
    .advance       (advance),
    .unit_valid    (unit_valid),
    .unit_comp     (unit_comp),
    .unit_mode     (unit_mode),
    .unit_distance (unit_distance),
    .unit_index    (unit_index),
    .unit_window   (unit_window),
    .unit_start    (unit_start),
    .unit_size     (unit_size),
    .unit_length   (unit_length),
    .unit_first    (unit_first),
    .unit_second   (unit_second),
    .unit_odd      (unit_odd),
    .unit_last     (unit_last)
  );

  // RECONSTRUCTION
  dsc_lane_recon u_recon (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .fullness_reset     (start && cmd_first_line),
    .fullness_load      (word_state),
    .fullness_data      (ctx_data[76:64]),
    .group_budget       (group_budget),
    .fullness           (fullness),
    .unit_valid         (unit_valid),
    .unit_comp          (unit_comp),
    .unit_mode          (unit_mode),
    .unit_distance      (unit_distance),
    .unit_index         (unit_index),
    .unit_window        (unit_window),
    .unit_start         (unit_start),
    .unit_size          (unit_size),
    .unit_length        (unit_length),
    .unit_first         (unit_first),
    .unit_second        (unit_second),
    .unit_odd           (unit_odd),
    .unit_last          (unit_last),
    .above_valid        (above_valid),
    .above_comp         (above_comp),
    .above_odd          (above_odd),
    .above_first        (above_first),
    .above_last         (above_last),
    .above              (above),
    .history_comp       (history_comp),
    .history            (history),
    .history_write      (history_write),
    .history_write_comp (history_write_comp),
    .value              (value),
    .group_done         (group_done),
    .group_first        (group_first),
    .group_odd          (group_odd),
    .group_last         (group_last)
  );

  // COLOR HISTORY
  dsc_lane_ich u_ich (
    .clk            (clk),
    .scan_en        (scan_en),
    .restore        (restore),
    .restore_index  (ctx_index),
    .restore_data   (ctx_data),
    .reset_load     (start && cmd_first_line),
    .write          (history_write),
    .write_comp     (history_write_comp),
    .write_value    (value),
    .read_comp      (history_comp),
    .read_entry     (history),
    .newest         (newest),
    .packed_history (packed_history)
  );

  // GROUP STAGE
  // A finished group waits here for the output hold, for the line-store
  // write register when it starts a word, and for the save buffer when it
  // ends the line. Every stall of the lane comes from this stage or from a
  // previous-line word that has not arrived.
  assign g_ready = load_ready && (g_odd || !write_busy) && (!g_last || save_free);
  assign advance = !(g_valid && !g_ready) && !(above_valid && !above_ready);
  assign group_fire = g_valid && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
    end else if (advance) begin
      g_valid <= group_done;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      g_first <= group_first;
      g_odd <= group_odd;
      g_last <= group_last;
    end
  end

  // LINE BUFFER
  dsc_lane_linebuf u_linebuf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .start        (start),
    .first_line   (first_line),
    .params_valid (params_valid && state != IDLE),
    .base         (base),
    .width        (width),
    .read_busy    (read_busy),
    .above_valid  (above_valid),
    .above_comp   (above_comp),
    .above_odd    (above_odd),
    .above_first  (above_first),
    .above_last   (above_last),
    .above_ready  (above_ready),
    .above        (above),
    .store_low    (group_fire && !g_odd),
    .store_high   (group_fire && g_odd),
    .store_last   (g_last),
    .store_first  (g_first),
    .store_pixel  (newest),
    .write_busy   (write_busy),
    .last_written (last_written),
    .ls_rd_req    (ls_rd_req),
    .ls_rd_addr   (ls_rd_addr),
    .ls_rd_gnt    (ls_rd_gnt),
    .ls_rvalid    (ls_rvalid),
    .ls_rdata     (ls_rdata),
    .ls_wr_req    (ls_wr_req),
    .ls_wr_addr   (ls_wr_addr),
    .ls_wr_data   (ls_wr_data),
    .ls_wr_gnt    (ls_wr_gnt)
  );

  // OUTPUT
  logic [TAG_BITS-1:0] group_tag;

  always_comb begin
    group_tag = '0;
    group_tag[TAG_STREAM +: 2] = stream;
    group_tag[TAG_SLICE +: 3] = slice_index;
    group_tag[TAG_FIRST] = g_first;
    group_tag[TAG_LAST] = g_last;
    group_tag[TAG_TOP] = first_line;
  end

  dsc_lane_output u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load       (group_fire),
    .load_pixel (newest),
    .load_tag   (group_tag),
    .load_ready (load_ready),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_tag    (pix_tag),
    .last_sent  (last_sent)
  );

  // SAVE BUFFER
  localparam int SAVE_BITS = ICH_ENTRIES * PIX_BITS + 13 + 12;

  logic                 save_load;
  logic                 save_clock;
  logic [SAVE_BITS-1:0] save_buffer;
  logic [16*CTX_WORD-1:0] save_image;

  // A save buffer freed in this cycle is taken a cycle later, to keep
  // save_done off the lane's stall path.
  assign save_free = !save_valid;
  assign save_load = group_fire && g_last;

  dsc_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_load),
    .test_enable (scan_en),
    .gclk        (save_clock)
  );

  always_ff @(posedge save_clock) begin
    save_buffer <= {sp, fullness, packed_history};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      save_valid <= 1'b0;
    end else if (save_load) begin
      save_valid <= 1'b1;
    end else if (save_done) begin
      save_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (save_load) begin
      save_slot <= slot;
    end
  end

  assign save_image = {{(16*CTX_WORD - SAVE_BITS){1'b0}}, save_buffer};
  assign save_data = save_image[CTX_WORD*save_index +: CTX_WORD];

  // LINE DONE
  // The lane takes its next command once its last group is saved and its
  // reads are done, so the last pixels and the last line-store word of
  // earlier slice-lines may still be in the lane. Each saved slice-line
  // waits here with its own slot. Last pixels and last words come in line
  // order, so those not yet matched belong to the oldest entries, the
  // oldest is done once one of each is counted, and at most one is done a
  // cycle. The lane takes no command while every entry is in use.
  localparam int DONE_DEPTH = 4;

  logic [DONE_DEPTH-1:0][3:0] done_slot;
  logic [1:0]                 done_head;     // entry of the oldest
  logic [2:0]                 done_count;    // saved and not yet done
  logic [2:0]                 pixels_seen;   // of those, last pixel sent
  logic [2:0]                 writes_seen;   // of those, last word written
  logic                       done_now;

  assign done_now = (pixels_seen != 3'd0 || last_sent) && (writes_seen != 3'd0 || last_written);
  assign done_full = done_count == 3'(DONE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_head <= 2'd0;
      done_count <= 3'd0;
      pixels_seen <= 3'd0;
      writes_seen <= 3'd0;
      line_done <= 1'b0;
    end else begin
      line_done <= done_now;
      done_count <= done_count + {2'd0, save_load} - {2'd0, done_now};
      pixels_seen <= pixels_seen + {2'd0, last_sent} - {2'd0, done_now};
      writes_seen <= writes_seen + {2'd0, last_written} - {2'd0, done_now};
      if (done_now) begin
        done_head <= done_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (save_load) begin
      done_slot[done_head + done_count[1:0]] <= slot;
    end
    if (done_now) begin
      line_done_slot <= done_slot[done_head];
    end
  end

  // Every last pixel and last word belongs to a saved slice-line.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(last_sent && pixels_seen == done_count));
      assert (!(last_written && writes_seen == done_count));
      assert (!(save_load && done_full));
    end
  end

endmodule
