// Context store port: restores, write-backs and parameter words.
module dsc_sched_ctx
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3,
  localparam int LANE_BITS = $clog2(NUM_LANES)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // RESTORE
  input  logic                               restore_start,   // lane is commanded this cycle
  input  logic [LANE_BITS-1:0]               restore_lane,
  input  logic [3:0]                         restore_slot,
  input  logic                               restore_first,
  output logic                               restore_busy,

  // PARAMETER WORDS
  input  logic                               param_start,
  input  logic [1:0]                         param_stream,
  input  logic [NUM_STREAMS-1:0][11:0]       slice_width,
  input  logic [NUM_STREAMS-1:0][3:0]        slices,
  input  logic [NUM_STREAMS-1:0][4:0]        bpp,
  input  logic [NUM_STREAMS-1:0][3:0]        slot_base,
  input  logic [NUM_STREAMS-1:0][10:0]       ls_base,
  input  logic [NUM_STREAMS-1:0][5:0]        chunk_words,
  output logic                               param_busy,
  output logic                               param_done,      // one cycle, last word taken

  // WRITE-BACK
  output logic                               wb_done,         // one cycle, last word taken
  output logic [3:0]                         wb_slot,

  // LANES
  output logic [NUM_LANES-1:0]               ctx_valid,
  output logic [3:0]                         ctx_index,
  output logic [CTX_WORD-1:0]                ctx_data,
  input  logic [NUM_LANES-1:0]               save_valid,
  input  logic [NUM_LANES-1:0][3:0]          save_slot,
  output logic [3:0]                         save_index,
  input  logic [NUM_LANES-1:0][CTX_WORD-1:0] save_data,
  output logic [NUM_LANES-1:0]               save_done
);

  // RESTORE SEQUENCE
  // Parameter words go first so that the lane can start its fetches, then
  // the ten context words that hold data. Words 10 to 12 and 15 hold zeros
  // and are never read. Line 0 of a picture reads the parameter words only.
  logic                 rs_active;
  logic [LANE_BITS-1:0] rs_lane;
  logic [3:0]           rs_slot;
  logic                 rs_first;
  logic [3:0]           rs_word;          // word read in the current cycle
  logic                 read_take;
  logic [LANE_BITS-1:0] read_lane;
  logic [3:0]           read_slot;
  logic [3:0]           read_word;
  logic                 read_first;
  logic                 read_last;

  always_comb begin
    if (restore_start) begin
      read_lane  = restore_lane;
      read_slot  = restore_slot;
      read_word  = 4'd13;
      read_first = restore_first;
    end else begin
      read_lane  = rs_lane;
      read_slot  = rs_slot;
      read_word  = rs_word;
      read_first = rs_first;
    end
    read_take = restore_start || rs_active;
    read_last = (read_word == 4'd14 && read_first) || read_word == 4'd9;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_active <= 1'b0;
    end else if (read_take) begin
      rs_active <= !read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      rs_lane  <= read_lane;
      rs_slot  <= read_slot;
      rs_first <= read_first;
      case (read_word)
        4'd13:   rs_word <= 4'd14;
        4'd14:   rs_word <= 4'd0;
        default: rs_word <= read_word + 4'd1;
      endcase
    end
  end

  assign restore_busy = rs_active;

  // WRITE-BACK
  // The lane's save data is combinational on save_index, so each word is
  // registered here before it goes to the macro.
  logic                 wb_active;
  logic [LANE_BITS-1:0] wb_lane;
  logic [3:0]           fetch_index;
  logic                 word_valid;
  logic [3:0]           word_index;
  logic [CTX_WORD-1:0]  word_data;
  logic                 word_take;
  logic                 word_fetch;
  logic [NUM_LANES-1:0] wb_request;
  logic [LANE_BITS-1:0] wb_pointer;       // last lane served
  logic [LANE_BITS-1:0] wb_next;
  logic                 wb_found;

  assign word_take  = word_valid && !read_take;
  assign word_fetch = wb_active && fetch_index <= 4'd12 && (!word_valid || word_take);
  assign wb_request = save_valid & ~save_done;
  assign save_index = fetch_index;

  always_comb begin
    logic [NUM_LANES-1:0] after;
    logic [NUM_LANES-1:0] first;
    for (int l = 0; l < NUM_LANES; l++) begin
      after[l] = LANE_BITS'(l) > wb_pointer;
    end
    first    = ((wb_request & after) != '0) ? (wb_request & after) : wb_request;
    wb_next  = wb_pointer;
    wb_found = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (!wb_found && first[l]) begin
        wb_next  = LANE_BITS'(l);
        wb_found = 1'b1;
      end
    end
  end

  // Selections by comparison keep every index inside the lane range.
  logic [3:0]          next_slot;
  logic [CTX_WORD-1:0] lane_data;

  always_comb begin
    next_slot = '0;
    lane_data = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (wb_next == LANE_BITS'(l)) begin
        next_slot = save_slot[l];
      end
      if (wb_lane == LANE_BITS'(l)) begin
        lane_data = save_data[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_active  <= 1'b0;
      wb_pointer <= LANE_BITS'(NUM_LANES - 1);
      word_valid <= 1'b0;
      save_done  <= '0;
      wb_done    <= 1'b0;
    end else begin
      save_done <= '0;
      wb_done   <= 1'b0;
      if (!wb_active && wb_found) begin
        wb_active  <= 1'b1;
        wb_pointer <= wb_next;
      end
      if (word_fetch) begin
        word_valid <= 1'b1;
      end else if (word_take) begin
        word_valid <= 1'b0;
      end
      if (word_take && word_index == 4'd12) begin
        wb_active <= 1'b0;
        wb_done   <= 1'b1;
        for (int l = 0; l < NUM_LANES; l++) begin
          save_done[l] <= wb_lane == LANE_BITS'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!wb_active && wb_found) begin
      wb_lane     <= wb_next;
      wb_slot     <= next_slot;
      fetch_index <= 4'd0;
    end else if (word_fetch) begin
      fetch_index <= fetch_index + 4'd1;
    end
    if (word_fetch) begin
      word_index <= fetch_index;
    end
  end

  // The two 128-bit data registers load behind clock gates.
  logic word_clk;

  dsc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_fetch),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= lane_data;
  end

  // PARAMETER WORDS
  // Words 13, 14 and 15 of every slot of the stream, slice by slice, with
  // the line-store base advanced by ceil(width / 6) for each slice.
  logic                 pw_active;
  logic [1:0]           pw_stream;
  logic [2:0]           pw_slice;
  logic [1:0]           pw_word;          // 0, 1, 2 for words 13, 14, 15
  logic [10:0]          pw_base;
  logic [9:0]           pw_step;
  logic                 pw_take;
  logic                 pw_last;
  logic [3:0]           pw_slot;
  logic [CTX_WORD-1:0]  pw_data;

  assign pw_take    = pw_active && !read_take && !word_valid;
  assign pw_last    = pw_word == 2'd2 && {1'b0, pw_slice} == slices[pw_stream] - 4'd1;
  assign pw_slot    = slot_base[pw_stream] + {1'b0, pw_slice};
  assign param_busy = pw_active;

  always_comb begin
    pw_data = '0;
    case (pw_word)
      2'd0: begin
        pw_data[11:0]  = slice_width[pw_stream];
        pw_data[16:12] = bpp[pw_stream];
        pw_data[33:29] = chunk_words[pw_stream][4:0];
        pw_data[35:34] = pw_stream;
        pw_data[38:36] = pw_slice;
      end
      2'd1: begin
        pw_data[10:0] = pw_base;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pw_active  <= 1'b0;
      param_done <= 1'b0;
    end else begin
      param_done <= pw_take && pw_last;
      if (param_start) begin
        pw_active <= 1'b1;
      end else if (pw_take && pw_last) begin
        pw_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (param_start) begin
      pw_stream <= param_stream;
      pw_slice  <= 3'd0;
      pw_word   <= 2'd0;
      pw_base   <= ls_base[param_stream];
      pw_step   <= 10'((slice_width[param_stream] + 12'd5) / 12'd6);
    end else if (pw_take) begin
      if (pw_word == 2'd2) begin
        pw_word  <= 2'd0;
        pw_slice <= pw_slice + 3'd1;
        pw_base  <= pw_base + {1'b0, pw_step};
      end else begin
        pw_word <= pw_word + 2'd1;
      end
    end
  end

  // PORT REGISTER
  // One access a cycle: restore reads first, then write-back words, then
  // parameter words. The macro inputs come straight from this register.
  logic                 port_ce;
  logic                 port_we;
  logic [7:0]           port_addr;
  logic [CTX_WORD-1:0]  port_wdata;
  logic [CTX_WORD-1:0]  port_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= 1'b0;
    end else begin
      port_ce <= read_take || word_take || pw_take;
    end
  end

  always_ff @(posedge clk) begin
    port_we <= !read_take;
    if (read_take) begin
      port_addr <= {read_slot, read_word};
    end else if (word_take) begin
      port_addr <= {wb_slot, word_index};
    end else if (pw_take) begin
      port_addr <= {pw_slot, 4'd13 + {2'd0, pw_word}};
    end
  end

  logic wdata_clk;

  dsc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (word_take || pw_take),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    port_wdata <= word_take ? word_data : pw_data;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_take && word_take) && !(read_take && pw_take) && !(word_take && pw_take));
    end
  end

  dsc_sram_256x128 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce),
    .we      (port_we),
    .addr    (port_addr),
    .wdata   (port_wdata),
    .rdata   (port_rdata)
  );

  // RESTORE DATA
  // A read registered in cycle c is on the macro pins in c + 1 and on the
  // wrapper output in c + 3, so the word's lane and index follow it.
  logic [2:0]                 read_valid;
  logic [2:0][LANE_BITS-1:0]  read_lane_stage;
  logic [2:0][3:0]            read_index_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], read_take};
    end
  end

  always_ff @(posedge clk) begin
    read_lane_stage  <= {read_lane_stage[1:0], read_lane};
    read_index_stage <= {read_index_stage[1:0], read_word};
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      ctx_valid[l] = read_valid[2] && read_lane_stage[2] == LANE_BITS'(l);
    end
  end

  assign ctx_index = read_index_stage[2];
  assign ctx_data  = port_rdata;

endmodule
