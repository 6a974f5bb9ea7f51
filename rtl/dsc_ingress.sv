// Link capture and the per-stream chunk demultiplexer into the compressed buffer.
module dsc_ingress
  import dsc_pkg::*;
(
  input  logic                         scan_en,

  // LINK SIDE
  input  logic                         link_clk,
  input  logic                         link_rst,
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [127:0]                 in_data,
  input  logic [1:0]                   in_stream,
  input  logic                         in_sof,

  // CORE SIDE
  input  logic                         clk,
  input  logic                         rst,
  input  logic [NUM_STREAMS-1:0]       stream_enable,
  input  logic [NUM_STREAMS-1:0][3:0]  slices,
  input  logic [NUM_STREAMS-1:0][11:0] height,
  input  logic [NUM_STREAMS-1:0][3:0]  slot_base,
  input  logic [NUM_STREAMS-1:0][6:0]  chunk_beats,
  input  logic [15:0]                  drop_timeout,   // link cycles, 0 never
  input  logic [NUM_STREAMS-1:0]       resync,
  output logic [NUM_STREAMS-1:0]       stream_drop,
  output logic [NUM_STREAMS-1:0]       stream_overflow,
  output logic [NUM_STREAMS-1:0]       stream_busy,
  output logic [NUM_STREAMS-1:0][12:0] picture_base,   // lines ahead of the picture in progress

  // COMPRESSED BUFFER
  output logic                         wr_valid,
  output logic                         wr_rewind,
  output logic [3:0]                   wr_slot,
  output logic [CB_WORD-1:0]           wr_data,
  output logic                         wr_last,
  input  logic                         wr_ready,
  input  logic [NUM_SLOTS-1:0]         slot_full
);

  localparam int BEAT_BITS = 1 + 2 + 128;

  // LINK SIDE
  logic [2:0] tick_count;
  logic       fifo_valid;
  logic       fifo_pop;
  logic [BEAT_BITS-1:0] fifo_data;
  logic       link_reset_seen;

  dsc_ingress_fifo #(.WIDTH(BEAT_BITS)) u_fifo (
    .scan_en      (scan_en),
    .wclk         (link_clk),
    .wrst         (link_rst),
    .w_valid      (in_valid),
    .w_ready      (in_ready),
    .w_data       ({in_sof, in_stream, in_data}),
    .rclk         (clk),
    .rrst         (rst),
    .r_valid      (fifo_valid),
    .r_pop        (fifo_pop),
    .r_data       (fifo_data),
    .r_link_reset (link_reset_seen)
  );

  // Link cycles are counted in the core clock through a slow toggle, one edge
  // every four link cycles.
  always_ff @(posedge link_clk) begin
    if (link_rst) tick_count <= 3'd0;
    else tick_count <= tick_count + 3'd1;
  end

  // HEAD BEAT
  logic         head_valid;
  logic         head_sof;
  logic [1:0]   head_stream;
  logic [127:0] head_data;
  logic         head_take;

  assign fifo_pop = ~head_valid | head_take;

  always_ff @(posedge clk) begin
    if (rst || link_reset_seen) head_valid <= 1'b0;
    else if (fifo_pop) head_valid <= fifo_valid;
  end

  // The head takes a word only when the synchronized write pointer shows
  // it written, and never samples an entry of an empty FIFO under write.
  always_ff @(posedge clk) begin
    if (fifo_pop && fifo_valid) begin
      head_sof    <= fifo_data[130];
      head_stream <= fifo_data[129:128];
      head_data   <= fifo_data[127:0];
    end
  end

  // STREAM STATE
  logic [NUM_STREAMS-1:0]        synced;
  logic [NUM_STREAMS-1:0]        drop_pending;
  logic [NUM_STREAMS-1:0]        drop_wait;
  logic [NUM_STREAMS-1:0][2:0]   slice;
  logic [NUM_STREAMS-1:0][6:0]   beat;
  logic [NUM_STREAMS-1:0][11:0]  line;
  logic [NUM_STREAMS-1:0][3:0]   slot;
  logic [NUM_STREAMS-1:0][127:0] half;

  // HEAD DECISION
  logic       head_enabled;
  logic       head_synced;
  logic       head_at_start;
  logic       head_last;
  logic       head_word;
  logic [3:0] head_slot;
  logic       out_free;
  logic       slot_room;
  logic       head_data_beat;
  logic       head_store;
  logic       head_write;
  logic       head_sync;
  logic       head_misplaced;
  logic       head_blocked;
  logic       head_wait_sof;
  logic       head_discard;
  logic       head_refused;
  logic       timeout;
  logic       drop_now;
  logic [1:0] drop_stream;

  assign head_enabled  = stream_enable[head_stream];
  assign head_synced   = synced[head_stream];
  assign head_at_start = (slice[head_stream] == 3'd0) && (beat[head_stream] == 7'd0) && (line[head_stream] == 12'd0);
  assign head_last     = (beat[head_stream] == chunk_beats[head_stream] - 7'd1);
  assign head_word     = beat[head_stream][0] | head_last;
  assign head_slot     = slot[head_stream];

  // The output register takes a word when it is empty, or when its word goes
  // this cycle to another slot. A word of the same slot must wait, because
  // slot_full does not yet count the word in flight.
  assign out_free  = ~wr_valid | (wr_ready & (wr_slot != head_slot));
  assign slot_room = ~slot_full[head_slot];

  // A beat is data when its stream is in sync at the right place, or when it
  // is the in_sof that brings the stream into sync.
  assign head_wait_sof  = head_sof & ~head_synced & (drop_wait[head_stream] | resync[head_stream]);
  assign head_sync      = head_enabled & head_sof & ~head_synced & ~head_wait_sof;
  assign head_misplaced = head_enabled & head_synced & (head_sof != head_at_start);
  assign head_data_beat = head_enabled & ((head_synced & ~head_misplaced) | head_sync);
  assign head_refused   = ~head_enabled & ~head_synced;
  assign head_discard   = head_enabled & ~head_synced & ~head_sof;

  assign head_store = head_data_beat & ~head_word;
  assign head_write = head_data_beat & head_word & out_free & slot_room;

  assign head_blocked = head_valid & ~drop_pending[head_stream] & ~drop_now
                      & ((head_data_beat & head_word & ~slot_room) | (head_enabled & head_wait_sof));

  assign head_take = head_valid & ~drop_pending[head_stream] & ~drop_now
                   & (head_store | head_write | head_refused | head_discard | timeout);

  // DROP TIMER
  logic        tick_sync;
  logic        tick_last;
  logic [16:0] blocked_cycles;

  dsc_sync u_tick_sync (
    .clk (clk),
    .d   (tick_count[2]),
    .q   (tick_sync)
  );

  always_ff @(posedge clk) begin
    tick_last <= tick_sync;
  end

  assign timeout = head_blocked & (drop_timeout != 16'd0) & (blocked_cycles >= {1'b0, drop_timeout});

  always_ff @(posedge clk) begin
    if (rst || !head_blocked || timeout) blocked_cycles <= 17'd0;
    else if (tick_sync != tick_last && !blocked_cycles[16]) blocked_cycles <= blocked_cycles + 17'd4;
  end

  // DROPS
  // One stream is dropped a cycle, through the output register, so that its
  // rewind follows every word that the stream has already handed over.
  always_comb begin
    drop_stream = 2'd0;
    for (int t = NUM_STREAMS - 1; t >= 0; t--) begin
      if (drop_pending[t]) drop_stream = t[1:0];
    end
  end

  assign drop_now = (|drop_pending) & (~wr_valid | wr_ready);

  // PER-STREAM UPDATE
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (rst) begin
        synced[t]       <= 1'b0;
        drop_pending[t] <= 1'b0;
        drop_wait[t]    <= 1'b0;
        slice[t]        <= 3'd0;
        beat[t]         <= 7'd0;
        line[t]         <= 12'd0;
      end else if (drop_now && drop_stream == t[1:0]) begin
        synced[t]       <= 1'b0;
        drop_pending[t] <= 1'b0;
        drop_wait[t]    <= 1'b1;
        slice[t]        <= 3'd0;
        beat[t]         <= 7'd0;
        line[t]         <= 12'd0;
      end else begin
        if (synced[t] && (!stream_enable[t] || link_reset_seen)) drop_pending[t] <= 1'b1;
        if (head_valid && head_stream == t[1:0] && !drop_now && !drop_pending[t]) begin
          if (head_misplaced || (timeout && head_synced)) drop_pending[t] <= 1'b1;
        end
        if (resync[t]) drop_wait[t] <= 1'b0;
        if (head_take && head_stream == t[1:0] && (head_store || head_write)) begin
          if (head_sync) synced[t] <= 1'b1;
          if (head_last) begin
            beat[t] <= 7'd0;
            if (slice[t] == slices[t][2:0] - 3'd1) begin
              slice[t] <= 3'd0;
              line[t]  <= (line[t] == height[t] - 12'd1) ? 12'd0 : line[t] + 12'd1;
            end else begin
              slice[t] <= slice[t] + 3'd1;
            end
          end else begin
            beat[t] <= beat[t] + 7'd1;
          end
        end
      end
    end
  end

  // PICTURE START
  // Lines are counted modulo 8192 from the in_sof that brought the stream into
  // step, and the count stands still from a drop to the next in_sof, so the
  // scheduler can decode every earlier picture before it flushes. The scheduler
  // counts the lines it begins in the same way; see dsc_sched for the range.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      logic       taken;
      logic       picture_end;
      logic [12:0] base;
      taken       = head_take && head_stream == t[1:0] && (head_store || head_write);
      picture_end = taken && head_last && slice[t] == slices[t][2:0] - 3'd1 && line[t] == height[t] - 12'd1;
      base        = (taken && head_sync) ? 13'd0 : picture_base[t];
      if (rst) begin
        picture_base[t] <= 13'd0;
      end else begin
        picture_base[t] <= picture_end ? base + {1'b0, height[t]} : base;
      end
    end
  end

  // Slot of the chunk in progress, kept at the first slot while out of sync
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (!synced[t] && !(head_take && head_stream == t[1:0] && head_sync)) begin
        slot[t] <= slot_base[t];
      end else if (head_take && head_stream == t[1:0] && head_write && head_last) begin
        slot[t] <= (slice[t] == slices[t][2:0] - 3'd1) ? slot_base[t] : slot[t] + 4'd1;
      end
    end
  end

  // Half-word registers and the output word load through clock gates
  for (genvar t = 0; t < NUM_STREAMS; t++) begin : g_half
    logic         half_clk;
    logic [127:0] half_word;

    dsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_take && head_store && head_stream == t[1:0]),
      .test_enable (scan_en),
      .gclk        (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_word <= head_data;
    end

    assign half[t] = half_word;
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (rst) begin
        stream_drop[t]     <= 1'b0;
        stream_overflow[t] <= 1'b0;
      end else begin
        stream_drop[t]     <= drop_now && drop_stream == t[1:0];
        stream_overflow[t] <= (synced[t] && link_reset_seen && !drop_pending[t])
                            || (head_valid && head_stream == t[1:0] && !drop_now && !drop_pending[t]
                                && (head_refused || head_misplaced || timeout));
      end
    end
  end

  assign stream_busy = synced | drop_pending;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid  <= 1'b0;
      wr_rewind <= 1'b0;
    end else if (drop_now) begin
      wr_valid  <= 1'b1;
      wr_rewind <= 1'b1;
    end else if (head_take && head_write) begin
      wr_valid  <= 1'b1;
      wr_rewind <= 1'b0;
    end else if (wr_ready) begin
      wr_valid  <= 1'b0;
      wr_rewind <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_now) begin
      wr_slot <= slot[drop_stream];
      wr_last <= 1'b0;
    end else if (head_take && head_write) begin
      wr_slot <= head_slot;
      wr_last <= head_last;
    end
  end

  logic word_clk;

  dsc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (head_take && head_write && !drop_now),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_data <= beat[head_stream][0] ? {half[head_stream], head_data} : {head_data, 128'd0};
  end

endmodule
