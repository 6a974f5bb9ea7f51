// Unit testbench of the line store: data, grant order, latency and wait bound.
module dsc_linestore_tb;
  import dsc_pkg::*;

  parameter int NUM_LANES = 3;

  localparam int MAX_WAIT = 2 * NUM_LANES;   // request to grant: decode, then 2N-1 grants to others
  localparam int LATENCY  = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  logic [NUM_LANES-1:0]                   rd_req;
  logic [NUM_LANES-1:0][LS_ADDR_BITS-1:0] rd_addr;
  logic [NUM_LANES-1:0]                   rd_gnt;
  logic [NUM_LANES-1:0]                   rvalid;
  logic [NUM_LANES-1:0][LS_WORD-1:0]      rdata;
  logic [NUM_LANES-1:0]                   wr_req;
  logic [NUM_LANES-1:0][LS_ADDR_BITS-1:0] wr_addr;
  logic [NUM_LANES-1:0][LS_WORD-1:0]      wr_data;
  logic [NUM_LANES-1:0]                   wr_gnt;

  dsc_linestore #(.NUM_LANES(NUM_LANES)) dut (.*);

  // REFERENCE
  logic [LS_WORD-1:0] image [LS_WORDS];
  logic               known [LS_WORDS];
  localparam int DEPTH = 16;
  logic [LS_WORD-1:0] expect_data [NUM_LANES][DEPTH];
  logic               expect_known [NUM_LANES][DEPTH];
  int                 expect_cycle [NUM_LANES][DEPTH];
  int                 head [NUM_LANES];
  int                 tail [NUM_LANES];
  int                 rd_wait [NUM_LANES];
  int                 wr_wait [NUM_LANES];
  int                 reads [NUM_LANES];
  int                 writes [NUM_LANES];
  int                 worst_wait;
  int                 cycle;
  int                 errors;
  int                 phase;
  int                 rate;

  // Sequential walk of phase 3: read word, then write it once the read is granted.
  int                 walk_next [NUM_LANES];
  logic               walk_read_done [NUM_LANES];

  function automatic logic [LS_WORD-1:0] random_word();
    logic [LS_WORD-1:0] word;
    for (int i = 0; i < LS_WORD; i += 32) begin
      word = (word << 32) | LS_WORD'($urandom);
    end
    return word;
  endfunction

  function automatic logic [LS_ADDR_BITS-1:0] pick_address(int lane);
    case (phase)
      1: return LS_ADDR_BITS'(5 * ($urandom % 256));
      2: return LS_ADDR_BITS'($urandom % LS_WORDS);
      default: return LS_ADDR_BITS'(walk_next[lane]);
    endcase
  endfunction

  // LANE MODELS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      rd_req <= '0;
      wr_req <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin

        // grants in this cycle update the reference in grant order
        if (rd_req[l] && rd_gnt[l]) begin
          expect_data[l][tail[l] % DEPTH]  = image[rd_addr[l]];
          expect_known[l][tail[l] % DEPTH] = known[rd_addr[l]];
          expect_cycle[l][tail[l] % DEPTH] = cycle + LATENCY;
          tail[l]++;
          reads[l]++;
        end
        if (wr_req[l] && wr_gnt[l]) begin
          image[wr_addr[l]] = wr_data[l];
          known[wr_addr[l]] = 1'b1;
          writes[l]++;
        end

        // wait bound
        if (rd_req[l]) begin
          rd_wait[l]++;
          if (rd_gnt[l]) begin
            worst_wait = (rd_wait[l] - 1 > worst_wait) ? rd_wait[l] - 1 : worst_wait;
            rd_wait[l] = 0;
          end
        end
        if (wr_req[l]) begin
          wr_wait[l]++;
          if (wr_gnt[l]) begin
            worst_wait = (wr_wait[l] - 1 > worst_wait) ? wr_wait[l] - 1 : worst_wait;
            wr_wait[l] = 0;
          end
        end
        if (rd_wait[l] > MAX_WAIT + 1 || wr_wait[l] > MAX_WAIT + 1) begin
          $display("ERROR cycle %0d lane %0d waits %0d/%0d cycles", cycle, l, rd_wait[l], wr_wait[l]);
          errors++;
          rd_wait[l] = 0;
          wr_wait[l] = 0;
        end

        // new requests
        if (phase == 0) begin
          if (!wr_req[l] || wr_gnt[l]) begin
            wr_req[l] <= walk_next[l] < LS_WORDS;
            wr_addr[l] <= LS_ADDR_BITS'(walk_next[l]);
            wr_data[l] <= random_word();
            walk_next[l] += NUM_LANES;
          end
        end else if (phase == 3) begin
          if (rd_req[l] && rd_gnt[l]) begin
            walk_read_done[l] = 1'b1;
          end
          if ((!rd_req[l] || rd_gnt[l]) && !walk_read_done[l]) begin
            rd_req[l]  <= ($urandom % 100) < rate;
            rd_addr[l] <= pick_address(l);
          end else if (rd_gnt[l]) begin
            rd_req[l] <= 1'b0;
          end
          if (wr_req[l] && wr_gnt[l]) begin
            wr_req[l] <= 1'b0;
            walk_read_done[l] = 1'b0;
            walk_next[l] = (walk_next[l] + 1) % LS_WORDS;
          end else if (!wr_req[l] && walk_read_done[l] && !(rd_req[l] && rd_gnt[l])) begin
            wr_req[l]  <= 1'b1;
            wr_addr[l] <= LS_ADDR_BITS'(walk_next[l]);
            wr_data[l] <= random_word();
          end
        end else begin
          if (!rd_req[l] || rd_gnt[l]) begin
            rd_req[l]  <= ($urandom % 100) < rate;
            rd_addr[l] <= pick_address(l);
          end
          if (!wr_req[l] || wr_gnt[l]) begin
            wr_req[l]  <= ($urandom % 100) < rate;
            wr_addr[l] <= pick_address(l);
            wr_data[l] <= random_word();
          end
        end
      end
    end
  end

  // READ CHECK
  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (rvalid[l]) begin
          if (head[l] == tail[l]) begin
            $display("ERROR cycle %0d lane %0d data without a read", cycle, l);
            errors++;
          end else begin
            if (expect_cycle[l][head[l] % DEPTH] != cycle) begin
              $display("ERROR cycle %0d lane %0d data due at %0d", cycle, l, expect_cycle[l][head[l] % DEPTH]);
              errors++;
            end
            if (expect_known[l][head[l] % DEPTH] && rdata[l] !== expect_data[l][head[l] % DEPTH]) begin
              $display("ERROR cycle %0d lane %0d read data mismatch", cycle, l);
              errors++;
            end
            head[l]++;
          end
        end
        if (head[l] != tail[l] && expect_cycle[l][head[l] % DEPTH] < cycle) begin
          $display("ERROR cycle %0d lane %0d read lost", cycle, l);
          errors++;
          head[l]++;
        end
      end
    end
  end

  task automatic run_phase(int which, int percent, int cycles);
    phase = which;
    rate  = percent;
    repeat (cycles) @(posedge clk);
    rate = 0;
    repeat (20) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle      = 0;
    errors     = 0;
    worst_wait = 0;
    phase      = 0;
    rate       = 0;
    for (int w = 0; w < LS_WORDS; w++) begin
      known[w] = 1'b0;
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      walk_next[l]      = l;
      walk_read_done[l] = 1'b0;
      rd_wait[l]        = 0;
      head[l]           = 0;
      tail[l]           = 0;
      wr_wait[l]        = 0;
      reads[l]          = 0;
      writes[l]         = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // fill every word
    repeat (LS_WORDS + 100) @(posedge clk);
    phase = 4;

    // every lane on macro 0
    run_phase(1, 100, 2000);
    run_phase(1, 60, 2000);

    // random addresses
    run_phase(2, 100, 4000);
    run_phase(2, 30, 4000);

    // read before write, as a lane walks its line
    for (int l = 0; l < NUM_LANES; l++) begin
      walk_next[l] = 300 * l;
    end
    run_phase(3, 100, 3000);

    for (int l = 0; l < NUM_LANES; l++) begin
      if (reads[l] == 0 || writes[l] == 0) begin
        $display("ERROR lane %0d made %0d reads and %0d writes", l, reads[l], writes[l]);
        errors++;
      end
    end
    $display("lanes %0d, worst wait %0d cycles (bound %0d)", NUM_LANES, worst_wait, MAX_WAIT);
    if (errors == 0) begin
      $display("PASS dsc_linestore");
    end else begin
      $display("FAIL dsc_linestore with %0d errors", errors);
    end
    $finish;
  end

endmodule
