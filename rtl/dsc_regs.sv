// AHB-Lite register block: control, stream parameters, status and interrupt.
module dsc_regs
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  // AHB-LITE
  input  logic                         hclk,
  input  logic                         rst,
  input  logic                         hsel,
  input  logic [11:0]                  haddr,
  input  logic [1:0]                   htrans,
  input  logic                         hwrite,
  input  logic [2:0]                   hsize,
  input  logic [31:0]                  hwdata,
  input  logic                         hready,
  output logic                         hreadyout,
  output logic [31:0]                  hrdata,
  output logic                         hresp,
  output logic                         irq,

  // CLOCK SWITCH
  output logic                         rate_request,
  input  logic                         rate_in_use,
  input  logic                         rate_changing,
  input  logic                         rate_done,
  input  logic                         core_in_reset,

  // CORE SIDE
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         scan_en,
  output logic [NUM_STREAMS-1:0]       stream_enable,
  output logic [NUM_STREAMS-1:0][11:0] slice_width,
  output logic [NUM_STREAMS-1:0][3:0]  slices,
  output logic [NUM_STREAMS-1:0][4:0]  bpp,
  output logic [NUM_STREAMS-1:0][11:0] height,
  output logic [NUM_STREAMS-1:0][3:0]  slot_base,
  output logic [NUM_STREAMS-1:0][10:0] ls_base,
  output logic [NUM_STREAMS-1:0][6:0]  chunk_beats,
  output logic [NUM_STREAMS-1:0][5:0]  chunk_words,
  output logic [15:0]                  drop_timeout,
  input  logic [NUM_STREAMS-1:0]       sched_busy,
  input  logic [NUM_STREAMS-1:0]       ingress_busy,
  input  logic [NUM_STREAMS-1:0]       stream_overflow,
  input  logic [NUM_LANES-1:0]         line_done,
  input  logic [NUM_LANES-1:0][1:0]    line_done_stream
);

  localparam logic [31:0] ID_VALUE = 32'h0D5C0001;

  // Enable refusal causes (ERROR[2:0])
  localparam logic [2:0] CAUSE_GEOMETRY = 3'd1;
  localparam logic [2:0] CAUSE_SLICES   = 3'd2;
  localparam logic [2:0] CAUSE_CHUNK    = 3'd3;
  localparam logic [2:0] CAUSE_SLOTS    = 3'd4;
  localparam logic [2:0] CAUSE_LINES    = 3'd5;
  localparam logic [2:0] CAUSE_BUSY     = 3'd6;

  // REGISTERS
  logic [NUM_STREAMS-1:0]       enable;
  logic [NUM_STREAMS-1:0][11:0] width_reg;
  logic [NUM_STREAMS-1:0][3:0]  slices_reg;
  logic [NUM_STREAMS-1:0][4:0]  bpp_reg;
  logic [NUM_STREAMS-1:0][11:0] height_reg;
  logic [NUM_STREAMS-1:0][3:0]  slot_reg;
  logic [NUM_STREAMS-1:0][10:0] ls_base_reg;
  logic [NUM_STREAMS-1:0][15:0] lines;
  logic [15:0]                  timeout_reg;
  logic [8:0]                   irq_status;
  logic [8:0]                   irq_enable;
  logic [2:0]                   error_cause;
  logic [1:0]                   error_stream;

  // The ranges and chunk size of an accepted enable are kept without reset,
  // so that a stream still draining after hresetn keeps its slots and
  // line-store words. They are read only while the stream is busy.
  logic [NUM_STREAMS-1:0][3:0]  used_slot;
  logic [NUM_STREAMS-1:0][3:0]  used_slices;
  logic [NUM_STREAMS-1:0][10:0] used_ls_base;
  logic [NUM_STREAMS-1:0][13:0] used_ls_words;
  logic [NUM_STREAMS-1:0][6:0]  used_chunk_beats;
  logic [NUM_STREAMS-1:0][5:0]  used_chunk_words;

  // CORE SIDE STATUS
  logic [NUM_STREAMS-1:0]       stream_active;
  logic [NUM_STREAMS-1:0]       active_sync;
  logic [NUM_STREAMS-1:0]       drop_flag;
  logic [NUM_STREAMS-1:0]       drop_flag_sync;
  logic [NUM_STREAMS-1:0]       drop_ack;
  logic                         count_request;
  logic                         count_ack;
  logic                         count_ack_sync;
  logic [NUM_STREAMS-1:0][15:0] count_hold;

  // AHB-LITE FRONT END
  // The address phase and response flops have no reset. They follow the bus
  // every cycle, so a transfer that starts right after hresetn rises is taken
  // and held with wait states until the registers have left their reset.
  // Those wait states last two cycles at most, which covers the two edges of
  // the reset synchronizer. An unbounded hold could keep a data phase from
  // the power-up state alive through the reset and complete it as a write.
  logic       phase_valid;
  logic       phase_write;
  logic       phase_error;
  logic [9:0] phase_word;
  logic       error_first;
  logic       reset_access;   // address phase taken in reset, last cycle
  logic       access;
  logic       access_bad;
  logic [9:0] access_word;
  logic       write_now;

  assign access      = hsel & htrans[1] & hready;
  assign access_word = haddr[11:2];
  assign access_bad  = (hsize != 3'd2) || (haddr[1:0] != 2'd0)
                    || !((access_word <= 10'd6) || (access_word[9:5] == 5'd2));

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_valid <= access;
      phase_write <= hwrite;
      phase_error <= access_bad;
      phase_word  <= access_word;
    end
  end

  always_ff @(posedge hclk) begin
    reset_access <= rst & access;
  end

  always_ff @(posedge hclk) begin
    if (access && access_bad) begin
      hreadyout   <= 1'b0;
      hresp       <= 1'b1;
      error_first <= 1'b1;
    end else if (error_first) begin
      hreadyout   <= 1'b1;
      hresp       <= 1'b1;
      error_first <= 1'b0;
    end else if (rst && (access || reset_access)) begin
      hreadyout   <= 1'b0;
      hresp       <= 1'b0;
      error_first <= 1'b0;
    end else begin
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      error_first <= 1'b0;
    end
  end

  assign write_now = phase_valid & phase_write & ~phase_error & hreadyout;

  // WRITE DECODE
  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_timeout;
  logic [1:0] write_stream;
  logic [2:0] write_field;
  logic       write_stream_reg;
  logic       write_enable;

  assign write_stream     = phase_word[4:3];
  assign write_field      = phase_word[2:0];
  assign write_ctrl       = write_now && phase_word == 10'd1;
  assign write_irq_status = write_now && phase_word == 10'd3;
  assign write_irq_enable = write_now && phase_word == 10'd4;
  assign write_stream_reg = write_now && phase_word[9:5] == 5'd2;
  assign write_enable     = write_stream_reg && write_field == 3'd0;

  // CORE STATUS
  // The status synchronizers carry the power-up state of core flops until
  // the core clock has run through its reset, and after power-up that can
  // come later than the end of the bus reset. Their outputs are therefore
  // used only while core_in_reset is low. It crosses through two flops on
  // hclk like them, so once it shows the core out of reset they are defined.
  logic                   core_ready;
  logic [NUM_STREAMS-1:0] active_seen;
  logic [NUM_STREAMS-1:0] drop_seen;

  assign core_ready  = ~core_in_reset;
  assign active_seen = active_sync & {NUM_STREAMS{core_ready}};
  assign drop_seen   = drop_flag_sync & {NUM_STREAMS{core_ready}};

  // BUSY STREAMS
  // A stream counts as busy while enabled, while the core reports it active,
  // and for seven cycles after a write changes its enable, which covers the
  // round trip of the enable to the core and of its activity back.
  logic [NUM_STREAMS-1:0][2:0] settle;
  logic [NUM_STREAMS-1:0]      busy;

  for (genvar t = 0; t < NUM_STREAMS; t++) begin : g_busy
    assign busy[t] = enable[t] | active_seen[t] | (settle[t] != 3'd0);
  end

  assign write_timeout = write_now && phase_word == 10'd5 && busy == '0;

  // ENABLE CHECK
  // One checker serves the stream addressed by the data phase. It reads the
  // parameter registers without a register stage, so an enable written right
  // after a parameter is checked against it. Line-store ranges must lie below
  // word 1,280 and miss every busy stream's, which also keeps the sum of all
  // ranges within the 1,280 words.
  logic [11:0] check_width;
  logic [3:0]  check_slices;
  logic [4:0]  check_bpp;
  logic [3:0]  check_slot;
  logic [10:0] check_ls_base;
  logic [16:0] chunk_bits;
  logic [9:0]  chunk_beats_full;
  logic [8:0]  chunk_words_full;
  logic [9:0]  slice_words;
  logic [13:0] ls_words;
  logic        slots_bad;
  logic        lines_bad;
  logic [2:0]  refuse_cause;

  assign check_width   = width_reg[write_stream];
  assign check_slices  = slices_reg[write_stream];
  assign check_bpp     = bpp_reg[write_stream];
  assign check_slot    = slot_reg[write_stream];
  assign check_ls_base = ls_base_reg[write_stream];

  assign chunk_bits       = {5'd0, check_width} * {12'd0, check_bpp};
  assign chunk_beats_full = 10'((chunk_bits + 17'd127) >> 7);
  assign chunk_words_full = 9'((chunk_beats_full + 10'd1) >> 1);
  assign slice_words      = 10'(({1'b0, check_width} + 13'd5) / 13'd6);
  assign ls_words         = {10'd0, check_slices} * {4'd0, slice_words};

  always_comb begin
    slots_bad = ({1'b0, check_slot} + {1'b0, check_slices}) > 5'd16;
    lines_bad = ({3'd0, check_ls_base} + ls_words) > 14'd1280;
    for (int u = 0; u < NUM_STREAMS; u++) begin
      if (u[1:0] != write_stream && busy[u]) begin
        if ({1'b0, check_slot} < {1'b0, used_slot[u]} + {1'b0, used_slices[u]}
            && {1'b0, used_slot[u]} < {1'b0, check_slot} + {1'b0, check_slices}) slots_bad = 1'b1;
        if ({3'd0, check_ls_base} < {3'd0, used_ls_base[u]} + used_ls_words[u]
            && {3'd0, used_ls_base[u]} < {3'd0, check_ls_base} + ls_words) lines_bad = 1'b1;
      end
    end

    if (check_width == 12'd0 || check_width % 12'd3 != 12'd0 || height_reg[write_stream] == 12'd0) refuse_cause = CAUSE_GEOMETRY;
    else if (check_slices == 4'd0 || check_slices > 4'd8) refuse_cause = CAUSE_SLICES;
    else if (check_bpp == 5'd0 || chunk_words_full > 9'd32) refuse_cause = CAUSE_CHUNK;
    else if (slots_bad) refuse_cause = CAUSE_SLOTS;
    else if (lines_bad) refuse_cause = CAUSE_LINES;
    else if (busy[write_stream]) refuse_cause = CAUSE_BUSY;
    else refuse_cause = 3'd0;
  end

  logic enable_taken;
  logic refused;

  assign enable_taken = write_enable && hwdata[0] && !enable[write_stream] && refuse_cause == 3'd0;
  assign refused      = write_enable && hwdata[0] && !enable[write_stream] && refuse_cause != 3'd0;

  // GLOBAL REGISTERS
  logic [8:0] irq_set;

  always_comb begin
    irq_set = {rate_done, 4'd0, drop_seen & ~drop_ack};
    if (refused) irq_set[4 + write_stream] = 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      rate_request <= 1'b0;
      irq_status   <= 9'd0;
      irq_enable   <= 9'd0;
      timeout_reg  <= 16'h1000;
      error_cause  <= 3'd0;
      error_stream <= 2'd0;
      irq          <= 1'b0;
    end else begin
      if (write_ctrl) rate_request <= hwdata[0];
      if (write_irq_enable) irq_enable <= hwdata[8:0];
      if (write_timeout) timeout_reg <= hwdata[15:0];
      if (write_irq_status) irq_status <= (irq_status & ~hwdata[8:0]) | irq_set;
      else irq_status <= irq_status | irq_set;
      if (refused) begin
        error_cause  <= refuse_cause;
        error_stream <= write_stream;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // DROP HANDSHAKE
  always_ff @(posedge hclk) begin
    if (rst) drop_ack <= '0;
    else drop_ack <= drop_seen;
  end

  // STREAM REGISTERS
  always_ff @(posedge hclk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (rst) begin
        enable[t]      <= 1'b0;
        settle[t]      <= 3'd0;
        width_reg[t]   <= 12'd0;
        slices_reg[t]  <= 4'd0;
        bpp_reg[t]     <= 5'd0;
        height_reg[t]  <= 12'd0;
        slot_reg[t]    <= 4'd0;
        ls_base_reg[t] <= 11'd0;
      end else begin
        if (write_enable && write_stream == t[1:0] && !hwdata[0]) enable[t] <= 1'b0;
        if (enable_taken && write_stream == t[1:0]) enable[t] <= 1'b1;
        if (write_enable && write_stream == t[1:0] && enable[t] && !hwdata[0]) settle[t] <= 3'd7;
        else if (enable_taken && write_stream == t[1:0]) settle[t] <= 3'd7;
        else if (settle[t] != 3'd0) settle[t] <= settle[t] - 3'd1;
        if (write_stream_reg && write_stream == t[1:0] && !busy[t]) begin
          case (write_field)
            3'd1: width_reg[t]   <= hwdata[11:0];
            3'd2: slices_reg[t]  <= hwdata[3:0];
            3'd3: bpp_reg[t]     <= hwdata[4:0];
            3'd4: height_reg[t]  <= hwdata[11:0];
            3'd5: slot_reg[t]    <= hwdata[3:0];
            3'd6: ls_base_reg[t] <= hwdata[10:0];
            default: ;
          endcase
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (enable_taken) begin
      used_slot[write_stream]        <= check_slot;
      used_slices[write_stream]      <= check_slices;
      used_ls_base[write_stream]     <= check_ls_base;
      used_ls_words[write_stream]    <= ls_words;
      used_chunk_beats[write_stream] <= chunk_beats_full[6:0];
      used_chunk_words[write_stream] <= chunk_words_full[5:0];
    end
  end

  // CORE SIDE
  localparam int PARAM_BITS = 12 + 4 + 5 + 12 + 4 + 11 + 7 + 6;

  logic [NUM_STREAMS-1:0][PARAM_BITS-1:0] params_bus;
  logic [NUM_STREAMS-1:0][PARAM_BITS-1:0] params_core;

  for (genvar t = 0; t < NUM_STREAMS; t++) begin : g_params
    assign params_bus[t] = {width_reg[t], slices_reg[t], bpp_reg[t], height_reg[t], slot_reg[t], ls_base_reg[t],
                            used_chunk_beats[t], used_chunk_words[t]};
    assign {slice_width[t], slices[t], bpp[t], height[t], slot_base[t], ls_base[t], chunk_beats[t], chunk_words[t]} = params_core[t];
  end

  dsc_regs_core #(.NUM_LANES(NUM_LANES), .PARAM_BITS(PARAM_BITS)) u_core (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .enable_bus        (enable),
    .params_bus        (params_bus),
    .timeout_bus       (timeout_reg),
    .stream_enable     (stream_enable),
    .params            (params_core),
    .drop_timeout      (drop_timeout),
    .sched_busy        (sched_busy),
    .ingress_busy      (ingress_busy),
    .stream_active     (stream_active),
    .stream_overflow   (stream_overflow),
    .drop_flag         (drop_flag),
    .drop_ack_bus      (drop_ack),
    .line_done         (line_done),
    .line_done_stream  (line_done_stream),
    .count_request_bus (count_request),
    .count_ack         (count_ack),
    .count_hold        (count_hold)
  );

  dsc_sync #(.WIDTH(2 * NUM_STREAMS + 1)) u_status_sync (
    .clk (hclk),
    .d   ({stream_active, drop_flag, count_ack}),
    .q   ({active_sync, drop_flag_sync, count_ack_sync})
  );

  // LINE COUNT SNAPSHOT
  always_ff @(posedge hclk) begin
    if (rst) begin
      count_request <= 1'b0;
      lines         <= '0;
    end else if (core_ready && count_ack_sync == count_request) begin
      count_request <= ~count_request;
      lines         <= count_hold;
    end
  end

  // READ DATA
  logic [31:0] global_rdata;
  logic [31:0] stream_rdata;
  logic [1:0]  read_stream;

  assign read_stream = phase_word[4:3];

  always_comb begin
    case (phase_word[2:0])
      3'd0: global_rdata = ID_VALUE;
      3'd1: global_rdata = {31'd0, rate_request};
      3'd2: global_rdata = {23'd0, core_in_reset, busy, 2'd0, rate_changing, rate_in_use};
      3'd3: global_rdata = {23'd0, irq_status};
      3'd4: global_rdata = {23'd0, irq_enable};
      3'd5: global_rdata = {16'd0, timeout_reg};
      3'd6: global_rdata = {26'd0, error_stream, 1'b0, error_cause};
      default: global_rdata = 32'd0;
    endcase
    case (phase_word[2:0])
      3'd0: stream_rdata = {31'd0, enable[read_stream]};
      3'd1: stream_rdata = {20'd0, width_reg[read_stream]};
      3'd2: stream_rdata = {28'd0, slices_reg[read_stream]};
      3'd3: stream_rdata = {27'd0, bpp_reg[read_stream]};
      3'd4: stream_rdata = {20'd0, height_reg[read_stream]};
      3'd5: stream_rdata = {28'd0, slot_reg[read_stream]};
      3'd6: stream_rdata = {21'd0, ls_base_reg[read_stream]};
      default: stream_rdata = {16'd0, lines[read_stream]};
    endcase
  end

  assign hrdata = (phase_valid && !phase_write && !phase_error) ? (phase_word[6] ? stream_rdata : global_rdata) : 32'd0;

endmodule
