// Compressed-buffer fetch, bit window and unit parse of a lane.
module dsc_lane_parse
  import dsc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // LINE CONTROL
  input  logic               start,          // clears the fetch and parse state
  input  logic [3:0]         slot,
  input  logic               params_valid,
  input  logic [5:0]         chunk_words,
  input  logic [11:0]        width,
  input  logic               run,            // context is in, groups may be parsed
  input  logic               sp_reset,
  input  logic               sp_load,
  input  logic [11:0]        sp_data,        // {Y, Co, Cg}
  output logic [11:0]        sp,
  output logic               parse_done,     // last unit parsed
  output logic               fetch_busy,     // reads outstanding

  // COMPRESSED BUFFER
  output logic               cb_req,
  output logic [3:0]         cb_slot,
  output logic [4:0]         cb_offset,
  input  logic               cb_gnt,
  input  logic               cb_rvalid,
  input  logic [CB_WORD-1:0] cb_rdata,

  // UNIT TO THE RECONSTRUCTION PIPELINE
  input  logic               advance,
  output logic               unit_valid,
  output logic [1:0]         unit_comp,
  output logic [1:0]         unit_mode,
  output logic [1:0]         unit_distance,
  output logic [14:0]        unit_index,     // ICH indices, pixel 0 in the top bits
  output logic [63:0]        unit_window,
  output logic [4:0]         unit_start,     // first residual bit in the window
  output logic [3:0]         unit_size,
  output logic [5:0]         unit_length,    // bits of the component cycle
  output logic               unit_first,     // group at x = 0
  output logic               unit_second,    // group at x = 3
  output logic               unit_odd,       // second group of a line-store word
  output logic               unit_last
);

  localparam logic [1:0] MODE_BP  = 2'd1;
  localparam logic [1:0] MODE_ICH = 2'd3;

  // FETCH STATE
  logic [255:0] word_buffer [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   word_count;
  logic [1:0]   outstanding;
  logic [5:0]   request_offset;
  logic [5:0]   fed_words;
  logic         fed_all;        // every word of the chunk is in the window
  logic [1:0]   piece;

  // WINDOW STATE
  logic [191:0] bits;          // stream bits, first bit in bit 191
  logic [7:0]   bit_count;

  // PARSE STATE
  logic [1:0]   comp;
  logic [1:0]   group_mode;
  logic [11:0]  x0;
  logic         odd;
  logic         done;
  logic [3:0]   size_predictor [3];
  logic [5:0]   candidate [16]; // u + 1 + 3 * size for the next component

  // FETCH
  logic        granted;
  logic        fill;
  logic        load_piece;
  logic        pop;
  logic [5:0]  request_limit;
  logic [5:0]  request_offset_next;
  logic [1:0]  outstanding_next;
  logic [1:0]  word_count_next;
  logic [5:0]  fed_words_next;
  logic        piece_valid_next;
  logic        request_next;
  logic [63:0] piece_data;     // next 64 stream bits, registered off the word buffer
  logic        piece_valid;

  assign granted = cb_req && cb_gnt;
  assign fill = piece_valid && (bit_count <= 8'd128);
  assign load_piece = (word_count != 2'd0) && (!piece_valid || fill);
  assign pop = load_piece && (piece == 2'd3);
  assign request_limit = params_valid ? chunk_words : 6'd1;

  always_comb begin
    request_offset_next = request_offset + {5'd0, granted};
    outstanding_next = outstanding + {1'b0, granted} - {1'b0, cb_rvalid};
    word_count_next = word_count + {1'b0, cb_rvalid} - {1'b0, pop};
    fed_words_next = fed_words + {5'd0, pop};
    piece_valid_next = load_piece || (piece_valid && !fill);
    request_next = !done && (request_offset_next < request_limit)
                   && ({1'b0, word_count_next} + {1'b0, outstanding_next} < 3'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_req <= 1'b0;
      outstanding <= 2'd0;
      word_count <= 2'd0;
      request_offset <= 6'd0;
      fed_words <= 6'd0;
      fed_all <= 1'b0;
      piece <= 2'd0;
      piece_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else if (start) begin
      cb_req <= 1'b1;
      outstanding <= outstanding_next;
      word_count <= 2'd0;
      request_offset <= 6'd0;
      fed_words <= 6'd0;
      fed_all <= 1'b0;
      piece <= 2'd0;
      piece_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      cb_req <= request_next;
      outstanding <= outstanding_next;
      word_count <= word_count_next;
      request_offset <= request_offset_next;
      fed_words <= fed_words_next;
      fed_all <= params_valid && (fed_words_next == chunk_words) && !piece_valid_next;
      piece_valid <= piece_valid_next;
      if (cb_rvalid) begin
        write_pointer <= !write_pointer;
      end
      if (load_piece) begin
        piece <= piece + 2'd1;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Each prefetch entry loads once in many cycles, so it has its own clock
  // gate in place of a hold mux.
  logic [1:0] entry_clk;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [255:0] word;

    dsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (cb_rvalid && write_pointer == e[0]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= cb_rdata;
    end

    assign word_buffer[e] = word;
  end

  assign cb_slot = slot;
  assign cb_offset = request_offset[4:0];
  assign fetch_busy = (outstanding != 2'd0);

  // WINDOW FILL
  logic [255:0] head_word;
  logic [191:0] placed;
  logic [191:0] filled;

  assign head_word = word_buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (load_piece) begin
      case (piece)
        2'd0:    piece_data <= head_word[255:192];
        2'd1:    piece_data <= head_word[191:128];
        2'd2:    piece_data <= head_word[127:64];
        default: piece_data <= head_word[63:0];
      endcase
    end
  end

  always_comb begin
    placed = {piece_data, 128'd0} >> bit_count;
    filled = fill ? (bits | placed) : bits;
  end

  // UNIT PARSE
  // The loop is window, prefix, candidate select and shift. Candidate
  // lengths are registered a cycle ahead and the header offset is shifted
  // out separately, so no adder sits between the prefix and the shifter.
  logic [63:0]  window;
  logic [15:0]  prefix_field;
  logic [15:0]  prefix_bp;
  logic [15:0]  hot_field;
  logic [15:0]  hot_bp;
  logic [5:0]   length_field;
  logic [5:0]   length_bp;
  logic [1:0]   header;
  logic         is_y;
  logic [1:0]   mode;
  logic         skip;          // ICH group: no unit
  logic [4:0]   offset;
  logic [5:0]   unit_bits;
  logic [5:0]   total_bits;
  logic         bits_ready;
  logic         fire;
  logic [191:0] shifted_offset;
  logic [191:0] shifted;

  function automatic logic [15:0] prefix_hot(input logic [15:0] field);
    logic [15:0] hot;
    for (int u = 0; u < 15; u++) begin
      hot[u] = (&(field | (16'hFFFF >> u))) && !field[15 - u];
    end
    hot[15] = &field[15:1];
    return hot;
  endfunction

  function automatic logic [5:0] select_length(input logic [15:0] hot, input logic [5:0] choices [16]);
    logic [5:0] length;
    length = 6'd0;
    for (int u = 0; u < 16; u++) begin
      length = length | (choices[u] & {6{hot[u]}});
    end
    return length;
  endfunction

  assign window = bits[191:128];
  assign header = window[63:62];
  assign is_y = (comp == 2'd0);
  assign prefix_field = is_y ? window[61:46] : window[63:48];
  assign prefix_bp = window[59:44];
  assign hot_field = prefix_hot(prefix_field);
  assign hot_bp = prefix_hot(prefix_bp);
  assign length_field = select_length(hot_field, candidate);
  assign length_bp = select_length(hot_bp, candidate);

  always_comb begin
    mode = is_y ? header : group_mode;
    skip = (mode == MODE_ICH);
    if (!is_y) begin
      offset = 5'd0;
    end else if (header == MODE_ICH) begin
      offset = 5'd17;
    end else if (header == MODE_BP) begin
      offset = 5'd4;
    end else begin
      offset = 5'd2;
    end
    if (skip) begin
      unit_bits = 6'd0;
    end else if (is_y && header == MODE_BP) begin
      unit_bits = length_bp;
    end else begin
      unit_bits = length_field;
    end
    total_bits = {1'b0, offset} + unit_bits;
  end

  assign bits_ready = (bit_count >= 8'd64) || fed_all;
  assign fire = run && !done && bits_ready && advance;

  always_comb begin
    case (offset)
      5'd2:    shifted_offset = filled << 2;
      5'd4:    shifted_offset = filled << 4;
      5'd17:   shifted_offset = filled << 17;
      default: shifted_offset = filled;
    endcase
    shifted = shifted_offset << unit_bits;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bits <= 192'd0;
    end else if (fire) begin
      bits <= shifted;
    end else begin
      bits <= filled;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      bit_count <= 8'd0;
    end else begin
      bit_count <= bit_count + (fill ? 8'd64 : 8'd0) - (fire ? {2'd0, total_bits} : 8'd0);
    end
  end

  // UNIT SIZE
  logic [3:0]  prefix;
  logic [3:0]  current_sp;
  logic [3:0]  size;
  logic [15:0] hot_unit;

  function automatic logic [3:0] encode_hot(input logic [15:0] hot);
    logic [3:0] value;
    value = 4'd0;
    for (int u = 0; u < 16; u++) begin
      value = value | (u[3:0] & {4{hot[u]}});
    end
    return value;
  endfunction

  function automatic logic [3:0] unit_size_of(input logic [3:0] predictor, input logic [3:0] u);
    logic [4:0] step;
    logic [4:0] value;
    step = ({1'b0, u} + 5'd1) >> 1;
    if (u[0]) begin
      value = {1'b0, predictor} + step;
    end else begin
      value = {1'b0, predictor} - {2'b0, u[3:1]};
    end
    if (!u[0] && ({1'b0, u[3:1]} > predictor)) begin
      value = 5'd0;
    end else if (value > 5'd14) begin
      value = 5'd14;
    end
    return value[3:0];
  endfunction

  assign hot_unit = (is_y && header == MODE_BP) ? hot_bp : hot_field;
  assign prefix = encode_hot(hot_unit);
  always_comb begin
    case (comp)
      2'd0:    current_sp = size_predictor[0];
      2'd1:    current_sp = size_predictor[1];
      default: current_sp = size_predictor[2];
    endcase
  end
  assign size = unit_size_of(current_sp, prefix);

  // NEXT CANDIDATES
  logic [1:0] comp_next;
  logic [3:0] sp_next;

  assign comp_next = fire ? ((comp == 2'd2) ? 2'd0 : comp + 2'd1) : comp;
  always_comb begin
    case (comp_next)
      2'd0:    sp_next = size_predictor[0];
      2'd1:    sp_next = size_predictor[1];
      default: sp_next = size_predictor[2];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 16; u++) begin
      candidate[u] <= 6'(u + 1) + 6'd3 * {2'd0, unit_size_of(sp_next, u[3:0])};
    end
  end

  // SIZE PREDICTORS
  always_ff @(posedge clk) begin
    if (sp_reset) begin
      for (int c = 0; c < 3; c++) begin
        size_predictor[c] <= 4'd0;
      end
    end else if (sp_load) begin
      size_predictor[0] <= sp_data[11:8];
      size_predictor[1] <= sp_data[7:4];
      size_predictor[2] <= sp_data[3:0];
    end else if (fire && !skip) begin
      for (int c = 0; c < 3; c++) begin
        if (comp == 2'(c)) begin
          size_predictor[c] <= size;
        end
      end
    end
  end

  assign sp = {size_predictor[0], size_predictor[1], size_predictor[2]};

  // GROUP POSITION
  logic last_group;

  assign last_group = ({1'b0, x0} + 13'd3 >= {1'b0, width});

  always_ff @(posedge clk) begin
    if (rst) begin
      comp <= 2'd0;
      x0 <= 12'd0;
      odd <= 1'b0;
      done <= 1'b1;
    end else if (start) begin
      comp <= 2'd0;
      x0 <= 12'd0;
      odd <= 1'b0;
      done <= 1'b0;
    end else if (fire) begin
      comp <= comp_next;
      if (comp == 2'd2) begin
        x0 <= x0 + 12'd3;
        odd <= !odd;
        done <= last_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && is_y) begin
      group_mode <= header;
    end
  end

  assign parse_done = done;

  // UNIT REGISTER
  logic [1:0]  distance_held;
  logic [14:0] index_held;

  always_ff @(posedge clk) begin
    if (fire && is_y) begin
      distance_held <= window[61:60];
      index_held <= window[61:47];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_valid <= 1'b0;
    end else if (advance) begin
      unit_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      unit_comp <= comp;
      unit_mode <= mode;
      unit_distance <= is_y ? window[61:60] : distance_held;
      unit_index <= is_y ? window[61:47] : index_held;
      unit_window <= window;
      unit_start <= offset + {1'b0, prefix} + 5'd1;
      unit_size <= skip ? 4'd0 : size;
      unit_length <= total_bits;
      unit_first <= (x0 == 12'd0);
      unit_second <= (x0 == 12'd3);
      unit_odd <= odd;
      unit_last <= last_group;
    end
  end

endmodule
