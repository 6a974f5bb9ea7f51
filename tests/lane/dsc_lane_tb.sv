// Unit testbench of one slice lane against vectors from the reference model.
`timescale 1ns / 1ps

module dsc_lane_tb;
  import dsc_pkg::*;

  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_PIXELS = 1 << 18;
  localparam int MAX_ITEMS = 4096;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = !clk;

  // DUT PORTS
  logic                    cmd_valid;
  logic [3:0]              cmd_slot;
  logic                    cmd_first_line;
  logic                    idle;
  logic                    ctx_valid;
  logic [3:0]              ctx_index;
  logic [CTX_WORD-1:0]     ctx_data;
  logic                    save_valid;
  logic [3:0]              save_slot;
  logic [3:0]              save_index;
  logic [CTX_WORD-1:0]     save_data;
  logic                    save_done;
  logic                    line_done;
  logic [3:0]              line_done_slot;
  logic                    cb_req;
  logic [3:0]              cb_slot;
  logic [4:0]              cb_offset;
  logic                    cb_gnt;
  logic                    cb_rvalid;
  logic [CB_WORD-1:0]      cb_rdata;
  logic                    cb_release;
  logic [3:0]              cb_release_slot;
  logic [5:0]              cb_release_words;
  logic                    ls_rd_req;
  logic [LS_ADDR_BITS-1:0] ls_rd_addr;
  logic                    ls_rd_gnt;
  logic                    ls_rvalid;
  logic [LS_WORD-1:0]      ls_rdata;
  logic                    ls_wr_req;
  logic [LS_ADDR_BITS-1:0] ls_wr_addr;
  logic [LS_WORD-1:0]      ls_wr_data;
  logic                    ls_wr_gnt;
  logic                    pix_valid;
  logic                    pix_ready;
  logic [RGB_BITS-1:0]     pix_data;
  logic [TAG_BITS-1:0]     pix_tag;

  dsc_lane u_lane (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .cmd_valid        (cmd_valid),
    .cmd_slot         (cmd_slot),
    .cmd_first_line   (cmd_first_line),
    .idle             (idle),
    .ctx_valid        (ctx_valid),
    .ctx_index        (ctx_index),
    .ctx_data         (ctx_data),
    .save_valid       (save_valid),
    .save_slot        (save_slot),
    .save_index       (save_index),
    .save_data        (save_data),
    .save_done        (save_done),
    .line_done        (line_done),
    .line_done_slot   (line_done_slot),
    .cb_req           (cb_req),
    .cb_slot          (cb_slot),
    .cb_offset        (cb_offset),
    .cb_gnt           (cb_gnt),
    .cb_rvalid        (cb_rvalid),
    .cb_rdata         (cb_rdata),
    .cb_release       (cb_release),
    .cb_release_slot  (cb_release_slot),
    .cb_release_words (cb_release_words),
    .ls_rd_req        (ls_rd_req),
    .ls_rd_addr       (ls_rd_addr),
    .ls_rd_gnt        (ls_rd_gnt),
    .ls_rvalid        (ls_rvalid),
    .ls_rdata         (ls_rdata),
    .ls_wr_req        (ls_wr_req),
    .ls_wr_addr       (ls_wr_addr),
    .ls_wr_data       (ls_wr_data),
    .ls_wr_gnt        (ls_wr_gnt),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .pix_tag          (pix_tag)
  );

  // VECTORS
  logic [31:0]        settings [10];
  logic [255:0]       chunk_memory [MAX_WORDS];
  logic [43:0]        expect_memory [MAX_PIXELS];
  logic [127:0]       saved_memory [MAX_WORDS];

  int width;
  int bpp;
  int height;
  int slices;
  int lines;
  int chunk_words;
  int stream;
  int slot_base;
  int ls_base;
  int pixel_total;
  int items;
  int words_per_line;

  // OPTIONS
  int seed = 1;
  int stall = 0;          // random grants, ready and context gaps
  int order = 0;          // context words: 0 in index order, 1 parameters first, 2 shuffled, 3 as the scheduler
  int errors = 0;
  string vectors;

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // CONTEXT STORE
  logic [127:0] context_memory [16][16];

  // SCHEDULER STATE
  int next_item = 0;
  int item_of_slot [16];
  int latest_item [8];       // last item commanded for each slice
  int lines_done [8];
  int lines_saved [8];
  int done_items = 0;
  int saved_items = 0;
  int release_items = 0;
  int issue_order [$];       // items in command order, for line_done and save checks
  int save_queue [$];

  // context word sequence of the current command
  int word_sequence [$];
  int word_delay;

  // SWAP MEASUREMENT
  longint cycle = 0;
  longint last_pixel_cycle = -1;
  longint idle_rise_cycle = -1;
  bit     immediate [MAX_ITEMS];
  int     swap_worst = 0;
  int     swap_count = 0;
  logic   idle_before = 1'b0;

  // PIXEL CHECK
  int pixel_count = 0;
  int pixel_item = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("order=%d", order));
    void'($urandom(seed));
    $readmemh({vectors, "/settings.hex"}, settings);
    $readmemh({vectors, "/chunks.hex"}, chunk_memory);
    $readmemh({vectors, "/expect.hex"}, expect_memory);
    $readmemh({vectors, "/saved.hex"}, saved_memory);
    width = settings[0];
    bpp = settings[1];
    height = settings[2];
    slices = settings[3];
    lines = settings[4];
    chunk_words = settings[5];
    stream = settings[6];
    slot_base = settings[7];
    ls_base = settings[8];
    pixel_total = settings[9];
    items = lines * slices;
    words_per_line = (width + 5) / 6;
    if (items > MAX_ITEMS) begin
      $fatal(1, "too many slice-lines");
    end
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 16; k++) begin
        context_memory[s][k] = {$urandom, $urandom, $urandom, $urandom};
      end
      item_of_slot[s] = -1;
    end
    for (int i = 0; i < slices; i++) begin
      context_memory[slot_base + i][13] = 128'(width) | (128'(bpp) << 12) | (128'(height) << 17)
                                          | (128'(chunk_words % 32) << 29) | (128'(stream) << 34)
                                          | (128'(i) << 36) | (128'(slot_base + i) << 39);
      context_memory[slot_base + i][14] = 128'(ls_base + i * words_per_line);
      context_memory[slot_base + i][15] = '0;
      latest_item[i] = -1;
      lines_done[i] = 0;
      lines_saved[i] = 0;
    end
    $display("lane bench: %0d-pixel slices, %0d bpp, %0d slices, %0d lines, %0d words, stall %0d, order %0d",
             width, bpp, slices, lines, chunk_words, stall, order);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // SCHEDULER
  function automatic bit eligible(int item);
    int slice;
    int line;
    slice = item % slices;
    line = item / slices;
    return (lines_done[slice] == line) && (lines_saved[slice] == line);
  endfunction

  always @(negedge clk) begin
    cycle <= cycle + 1;
    cmd_valid <= 1'b0;
    ctx_valid <= 1'b0;
    if (!rst) begin
      idle_before <= idle;
      if (idle && !idle_before) begin
        idle_rise_cycle = cycle;
      end

      // command
      if (idle && !cmd_valid && word_sequence.size() == 0 && next_item < items && eligible(next_item)
          && !(stall && chance(30))) begin
        int slice;
        int line;
        slice = next_item % slices;
        line = next_item / slices;
        cmd_valid <= 1'b1;
        cmd_slot <= 4'(slot_base + slice);
        cmd_first_line <= (line % height) == 0;
        item_of_slot[slot_base + slice] = next_item;
        latest_item[slice] = next_item;
        immediate[next_item] = (cycle == idle_rise_cycle) && !stall;
        issue_order.push_back(next_item);
        save_queue.push_back(next_item);
        for (int k = 0; k < 16; k++) begin
          word_sequence.push_back(k);
        end
        if (order == 3) begin
          word_sequence = {13, 14, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
          if (line % height == 0) begin
            word_sequence = {13, 14};
          end
        end else if (order == 1) begin
          word_sequence = {13, 14, 15, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
        end else if (order == 2) begin
          word_sequence.shuffle();
        end
        word_delay = 2;
        next_item++;
      end else if (word_sequence.size() != 0) begin
        if (word_delay > 0) begin
          word_delay--;
        end else if (!(stall && chance(20))) begin
          int k;
          int slice;
          k = word_sequence.pop_front();
          slice = (next_item - 1) % slices;
          ctx_valid <= 1'b1;
          ctx_index <= 4'(k);
          ctx_data <= context_memory[slot_base + slice][k];
        end
      end
    end
  end

  // CONTEXT WRITE-BACK
  int save_word = -1;

  always @(negedge clk) begin
    save_done <= 1'b0;
    if (rst) begin
      save_word = -1;
    end else if (save_valid && !save_done) begin
      if (save_word < 0) begin
        if (!(stall && chance(50))) begin
          save_word = 0;
          save_index <= 4'd0;
        end
      end else begin
        int item;
        item = save_queue[0];
        if (save_slot != 4'(slot_base + item % slices)) begin
          fail($sformatf("save slot %0d for slice-line %0d", save_slot, item));
        end
        context_memory[save_slot][save_word] = save_data;
        if (save_data !== saved_memory[item * 13 + save_word]) begin
          fail($sformatf("slice-line %0d saved word %0d %h, model %h", item, save_word, save_data,
                         saved_memory[item * 13 + save_word]));
        end
        if (save_word == 12) begin
          save_done <= 1'b1;
          save_word = -1;
          void'(save_queue.pop_front());
          lines_saved[item % slices]++;
          saved_items++;
        end else begin
          save_word++;
          save_index <= 4'(save_word);
        end
      end
    end
  end

  // COMPRESSED BUFFER
  typedef struct {
    longint ready;
    int     item;
    int     offset;
  } cb_read_t;

  cb_read_t cb_queue [$];

  always @(negedge clk) begin
    bit grant;
    grant = stall ? chance(60) : 1'b1;
    cb_rvalid <= 1'b0;
    cb_gnt <= grant;
    if (!rst) begin
      if (cb_req && grant) begin
        cb_read_t read;
        longint ready;
        int item;
        item = item_of_slot[cb_slot];
        ready = cycle + 3 + (stall ? $urandom_range(3) : 0);
        if (cb_queue.size() != 0 && cb_queue[$].ready > ready) begin
          ready = cb_queue[$].ready;
        end
        if (item < 0 || item != issue_order[$]) begin
          fail($sformatf("read of slot %0d, which is not the lane's", cb_slot));
        end
        if (int'(cb_offset) >= chunk_words) begin
          fail($sformatf("read of word %0d of a %0d-word chunk", cb_offset, chunk_words));
        end
        read.ready = ready;
        read.item = item;
        read.offset = int'(cb_offset);
        cb_queue.push_back(read);
      end
      if (cb_queue.size() != 0 && cb_queue[0].ready <= cycle) begin
        cb_read_t read;
        read = cb_queue.pop_front();
        cb_rvalid <= 1'b1;
        cb_rdata <= chunk_memory[read.item * 32 + read.offset];
      end
      if (cb_release) begin
        if (int'(cb_release_words) != chunk_words) begin
          fail($sformatf("release of %0d words", cb_release_words));
        end
        if (cb_release_slot != 4'(slot_base + issue_order[release_items] % slices)) begin
          fail($sformatf("release of slot %0d", cb_release_slot));
        end
        release_items++;
      end
    end
  end

  // LINE STORE
  typedef struct {
    longint ready;
    int     address;
  } ls_read_t;

  ls_read_t            ls_queue [$];
  logic [LS_WORD-1:0]  ls_memory [LS_WORDS];
  int                  last_read_item [LS_WORDS];

  initial begin
    for (int a = 0; a < LS_WORDS; a++) begin
      last_read_item[a] = -1;
    end
  end

  always @(negedge clk) begin
    bit read_grant;
    bit write_grant;
    read_grant = stall ? chance(60) : 1'b1;
    write_grant = stall ? chance(60) : 1'b1;
    ls_rvalid <= 1'b0;
    ls_rd_gnt <= read_grant;
    ls_wr_gnt <= write_grant;
    if (!rst) begin
      if (ls_rd_req && read_grant) begin
        ls_read_t read;
        longint ready;
        int item;
        int slice;
        ready = cycle + 3;
        if (ls_queue.size() != 0 && ls_queue[$].ready > ready) begin
          ready = ls_queue[$].ready;
        end
        item = issue_order[$];
        slice = item % slices;
        if (int'(ls_rd_addr) < ls_base + slice * words_per_line
            || int'(ls_rd_addr) >= ls_base + (slice + 1) * words_per_line) begin
          fail($sformatf("line-store read of word %0d outside slice %0d", ls_rd_addr, slice));
        end
        if ((item / slices) % height == 0) begin
          fail("line-store read on the first line of a picture");
        end
        last_read_item[ls_rd_addr] = item;
        read.ready = ready;
        read.address = int'(ls_rd_addr);
        ls_queue.push_back(read);
      end
      if (ls_queue.size() != 0 && ls_queue[0].ready <= cycle) begin
        ls_read_t read;
        read = ls_queue.pop_front();
        ls_rvalid <= 1'b1;
        ls_rdata <= ls_memory[read.address];
      end
      if (ls_wr_req && write_grant) begin
        int slice;
        int item;
        slice = (int'(ls_wr_addr) - ls_base) / words_per_line;
        if (int'(ls_wr_addr) < ls_base || slice >= slices) begin
          fail($sformatf("line-store write of word %0d outside the stream", ls_wr_addr));
        end else begin
          item = latest_item[slice];
          if ((item / slices) % height != 0 && last_read_item[ls_wr_addr] != item) begin
            fail($sformatf("line-store word %0d written before it was read", ls_wr_addr));
          end
        end
        ls_memory[ls_wr_addr] <= ls_wr_data;
      end
    end
  end

  // PIXELS AND LINE DONE
  always @(negedge clk) begin
    bit ready;
    ready = stall ? chance(70) : 1'b1;
    pix_ready <= ready;
    if (!rst) begin
      if (pix_valid && ready) begin
        logic [43:0] expected;
        expected = expect_memory[pixel_count];
        if (pixel_count >= pixel_total) begin
          fail("pixel after the last one");
        end else if ({pix_tag, pix_data} !== expected) begin
          fail($sformatf("pixel %0d (slice-line %0d x %0d): tag %h rgb %h, model tag %h rgb %h",
                         pixel_count, pixel_count / width, pixel_count % width, pix_tag, pix_data,
                         expected[43:36], expected[35:0]));
        end
        if (pix_tag[TAG_FIRST] && last_pixel_cycle >= 0 && immediate[pixel_count / width]) begin
          int gap;
          gap = int'(cycle - last_pixel_cycle);
          swap_count++;
          if (gap > swap_worst) begin
            swap_worst = gap;
          end
        end
        if (pix_tag[TAG_LAST]) begin
          last_pixel_cycle = cycle;
        end
        pixel_count++;
      end
      if (line_done) begin
        int item;
        item = issue_order[done_items];
        if (line_done_slot != 4'(slot_base + item % slices)) begin
          fail($sformatf("line_done for slot %0d, expected %0d", line_done_slot, slot_base + item % slices));
        end
        if (pixel_count < (item + 1) * width) begin
          fail($sformatf("line_done of slice-line %0d before its last pixel", item));
        end
        lines_done[item % slices]++;
        done_items++;
      end
    end
  end

  // TRACE
  // Printed at the falling edge, so a stage shown as advancing can still be
  // held by a ready or grant that the bench changes at that edge.
  int debug = 0;

  initial begin
    void'($value$plusargs("debug=%d", debug));
  end

  always @(negedge clk) begin
    if (debug > 2) begin
      $display("%0d idle %0d cmd %0d ctx %0d:%0d state %0d cb %0d/%0d rv %0d ls %0d/%0d rv %0d fire %0d s5 %0d g %0d hold %b pix %0d%0d save %0d rel %0d done %0d",
               cycle, idle, u_lane.cmd_valid, ctx_valid, ctx_index, u_lane.state, cb_req, cb_offset, cb_rvalid,
               ls_rd_req, ls_rd_addr, ls_rvalid, u_lane.u_parse.fire, u_lane.u_recon.s5_valid, u_lane.g_valid,
               u_lane.u_output.hold_full, pix_valid, pix_tag[6:5], save_valid, cb_release, line_done);
    end
    if (debug != 0 && cb_req && u_lane.cb_gnt) begin
      $display("%0d cb read slot %0d offset %0d", cycle, cb_slot, cb_offset);
    end
    if (debug != 0 && cb_rvalid) begin
      $display("%0d cb data %h", cycle, cb_rdata[255:192]);
    end
    if (debug > 1 && u_lane.u_recon.s3_valid && u_lane.advance) begin
      $display("%0d s3 comp %0d size %0d qp %0d residual %0d %0d %0d", cycle, u_lane.u_recon.s3_comp,
               u_lane.u_recon.s3_size, u_lane.u_recon.s3_qp, $signed(u_lane.u_recon.residual[0]),
               $signed(u_lane.u_recon.residual[1]), $signed(u_lane.u_recon.residual[2]));
    end
    if (debug > 1 && u_lane.u_recon.s5_valid && u_lane.advance) begin
      $display("%0d s5 comp %0d p %0d %0d %0d value %0d %0d %0d", cycle, u_lane.u_recon.s5_comp,
               $signed(u_lane.u_recon.s5_prediction[0]), $signed(u_lane.u_recon.s5_prediction[1]),
               $signed(u_lane.u_recon.s5_prediction[2]), $signed(u_lane.u_recon.value[0]),
               $signed(u_lane.u_recon.value[1]), $signed(u_lane.u_recon.value[2]));
    end
    if (debug != 0 && u_lane.u_parse.fire) begin
      $display("%0d parse comp %0d x0 %0d count %0d window %h length %0d fill %0d fed %0d", cycle,
               u_lane.u_parse.comp, u_lane.u_parse.x0, u_lane.u_parse.bit_count, u_lane.u_parse.window,
               u_lane.u_parse.total_bits, u_lane.u_parse.fill, u_lane.u_parse.fed_words);
    end
  end

  // END
  initial begin
    longint limit;
    @(negedge rst);
    limit = longint'(pixel_total) * 20 + 10000;
    while (!(done_items == items && saved_items == items && pixel_count == pixel_total) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (done_items != items || saved_items != items || pixel_count != pixel_total) begin
      fail($sformatf("stopped at cycle %0d: %0d of %0d pixels, %0d line_done, %0d saves", cycle, pixel_count,
                     pixel_total, done_items, saved_items));
    end
    if (release_items != items) begin
      fail($sformatf("%0d releases for %0d slice-lines", release_items, items));
    end
    if (!stall) begin
      $display("FIGURE lane_swap_cycles %0d (worst of %0d immediate swaps)", swap_worst, swap_count);
    end
    $display("lane bench: %0d pixels in %0d cycles", pixel_count, cycle);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
