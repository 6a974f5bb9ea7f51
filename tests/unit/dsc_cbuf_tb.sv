// Unit testbench of the compressed buffer: data, fill, rewind, flush and arbitration.
`timescale 1ns/1ps
module dsc_cbuf_tb;
  import dsc_pkg::*;

  parameter int LANES = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  logic               wr_valid = 1'b0;
  logic               wr_rewind = 1'b0;
  logic [3:0]         wr_slot = '0;
  logic [CB_WORD-1:0] wr_data = '0;
  logic               wr_last = 1'b0;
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

  dsc_cbuf #(.NUM_LANES(LANES)) dut (.*);

  always #0.625 clk = ~clk;

  int seed;
  int errors = 0;
  string test;

  task automatic fail(input string text);
    if (errors < 20) $display("FAIL at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // MODEL
  // Per slot a queue of whole-chunk words and the words of the chunk being
  // written. A word is {slot, serial number}, so a stale word is seen.
  int           chunk_words [NUM_SLOTS];
  logic [255:0] committed [NUM_SLOTS][$];
  int           partial [NUM_SLOTS];
  int           serial = 1;
  bit           slot_owned [NUM_SLOTS];
  int           chunks_read = 0;
  int           words_written = 0;
  int           rewinds = 0;
  int           flushes = 0;
  bit           macro0_only = 1'b0;
  int           read_percent = 100;

  function automatic logic [255:0] word_value(int s, int n);
    return {4'(s), 28'(n), 224'(n) * 224'h9E3779B97F4A7C15};
  endfunction

  // WRITER
  // Acts like ingress: one word in flight, never into a full slot, and a
  // chunk sometimes abandoned with a rewind.
  logic [255:0] pending_words [NUM_SLOTS][$];

  // The bench drives after a falling edge and samples just before the
  // rising edge, so the design never sees a change in its own edge.
  task automatic wait_room(int s);
    while (slot_full[s] && !rst) @(negedge clk);
  endtask

  task automatic wait_write();
    bit accepted;
    do begin
      #0.5;
      accepted = wr_ready | rst;
      @(negedge clk);
    end while (!accepted);
  endtask

  initial begin
    forever begin
      int s;
      int words;
      @(negedge clk);
      if (rst) continue;
      s = macro0_only ? $urandom % 8 : $urandom % NUM_SLOTS;
      words = chunk_words[s];
      for (int w = 0; w < words; w++) begin
        logic [255:0] value;
        wait_room(s);
        if (rst) break;
        if (($urandom % 60) == 0) begin
          wr_valid  = 1'b1;
          wr_rewind = 1'b1;
          wr_slot   = 4'(s);
          wait_write();
          wr_valid  = 1'b0;
          wr_rewind = 1'b0;
          pending_words[s].delete();
          rewinds++;
          break;
        end
        value = word_value(s, serial);
        serial++;
        wr_valid  = 1'b1;
        wr_slot   = 4'(s);
        wr_data   = value;
        wr_last   = (w == words - 1);
        wait_write();
        wr_valid = 1'b0;
        if (rst) break;
        words_written++;
        pending_words[s].push_back(value);
        if (w == words - 1) begin
          while (pending_words[s].size() > 0) committed[s].push_back(pending_words[s].pop_front());
        end
        repeat ($urandom % 2) @(negedge clk);
      end
    end
  end

  // FILL AND FULL
  always @(negedge clk) begin
    #0.3;
    if (!rst) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (int'(slot_fill[s]) != committed[s].size()) begin
          fail($sformatf("slot %0d fill %0d, model %0d", s, slot_fill[s], committed[s].size()));
        end
        if (slot_full[s] != (committed[s].size() + pending_words[s].size() == 32)) begin
          fail($sformatf("slot %0d full flag %0d with %0d words", s, slot_full[s], committed[s].size() + pending_words[s].size()));
        end
      end
    end
  end

  // Handshakes are sampled at the falling edge and complete at the next rising edge
  task automatic wait_grant(int l);
    bit granted;
    do begin
      #0.5;
      granted = cb_gnt[l] | rst;
      @(negedge clk);
    end while (!granted);
  endtask

  // LANES
  // A lane gives up its chunk when a reset came since it started
  int resets = 0;

  always @(posedge rst) resets++;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    initial begin
      forever begin
        int s;
        int words;
        int returned;
        int start_resets;
        logic [255:0] data [32];
        @(negedge clk);
        s = -1;
        if (!rst && ($urandom % 100) < read_percent) begin
          for (int k = 0; k < NUM_SLOTS; k++) begin
            int c;
            c = (k + $urandom % NUM_SLOTS) % NUM_SLOTS;
            if (!slot_owned[c] && committed[c].size() >= chunk_words[c]) begin
              s = c;
              break;
            end
          end
        end
        if (s < 0) continue;
        slot_owned[s] = 1'b1;
        words = chunk_words[s];
        returned = 0;
        start_resets = resets;
        fork
          for (int w = 0; w < words && resets == start_resets; w++) begin
            cb_req[l]    = 1'b1;
            cb_slot[l]   = 4'(s);
            cb_offset[l] = 5'(w);
            wait_grant(l);
            cb_req[l] = 1'b0;
          end
          while (returned < words && resets == start_resets) begin
            #0.5;
            if (cb_rvalid[l]) begin
              data[returned] = cb_rdata[l];
              returned++;
            end
            @(negedge clk);
          end
        join
        if (resets == start_resets) begin
          for (int w = 0; w < words; w++) begin
            if (data[w] !== committed[s][w]) fail($sformatf("lane %0d slot %0d word %0d wrong", l, s, w));
          end
          cb_release[l]       = 1'b1;
          cb_release_slot[l]  = 4'(s);
          cb_release_words[l] = 6'(words);
          @(negedge clk);
          cb_release[l] = 1'b0;
          for (int w = 0; w < words; w++) void'(committed[s].pop_front());
          chunks_read++;
        end
        slot_owned[s] = 1'b0;
      end
    end
  end

  // FLUSH
  initial begin
    forever begin
      @(negedge clk);
      if (!rst && test == "flush" && ($urandom % 200) == 0) begin
        int s;
        s = $urandom % NUM_SLOTS;
        if (!slot_owned[s]) begin
          slot_owned[s] = 1'b1;
          flush_valid = 1'b1;
          flush_slot  = 4'(s);
          @(negedge clk);
          flush_valid = 1'b0;
          committed[s].delete();
          flushes++;
          slot_owned[s] = 1'b0;
        end
      end
    end
  end

  // ARBITRATION
  // A waiting read is served within LANES cycles and a waiting write within
  // LANES cycles, as the round robin promises.
  int read_wait [LANES];
  int write_wait = 0;
  int worst_read = 0;
  int worst_write = 0;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (dut.read_pending[l] && !dut.read_served[l]) read_wait[l]++;
      else read_wait[l] = 0;
      if (read_wait[l] > worst_read) worst_read = read_wait[l];
    end
    if (wr_valid && !wr_ready) write_wait++;
    else write_wait = 0;
    if (write_wait > worst_write) worst_write = write_wait;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "default";
    void'($urandom(seed));
    for (int s = 0; s < NUM_SLOTS; s++) chunk_words[s] = 1 + $urandom % 32;
    $display("seed %0d, test %s, %0d lanes", seed, test, LANES);
    #10;
    @(negedge clk);
    rst = 1'b0;

    // Mixed traffic, then every requester on macro 0
    wait (chunks_read >= 300);
    macro0_only = 1'b1;
    for (int s = 0; s < 8; s++) chunk_words[s] = 1 + $urandom % 3;
    wait (chunks_read >= 900);
    macro0_only = 1'b0;

    // Core reset in the middle of traffic, then traffic again
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      committed[s].delete();
      pending_words[s].delete();
    end
    rst = 1'b0;
    wait (chunks_read >= 1200);

    // Fill every slot, then drain
    read_percent = 0;
    #2000;
    read_percent = 100;
    wait (chunks_read >= 1500);

    $display("%0d chunks read, %0d words written, %0d rewinds, %0d flushes", chunks_read, words_written, rewinds, flushes);
    $display("worst wait: read %0d cycles, write %0d cycles", worst_read, worst_write);
    if (worst_read > LANES) fail("a read waited longer than the round robin allows");
    if (worst_write > LANES) fail("a write waited longer than the round robin allows");
    if (worst_read < 2) fail("the arbitration was never loaded");
    if (rewinds == 0) fail("no rewind exercised");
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
