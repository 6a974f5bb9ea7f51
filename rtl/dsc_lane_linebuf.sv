// Previous-line prefetch and current-line write-back of a lane.
module dsc_lane_linebuf
  import dsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    advance,

  // LINE CONTROL
  input  logic                    start,
  input  logic                    first_line,    // picture line 0, nothing is read
  input  logic                    params_valid,
  input  logic [LS_ADDR_BITS-1:0] base,
  input  logic [11:0]             width,
  output logic                    read_busy,

  // PREVIOUS LINE TO STAGE 3
  input  logic                    above_valid,
  input  logic [1:0]              above_comp,
  input  logic                    above_odd,
  input  logic                    above_first,
  input  logic                    above_last,
  output logic                    above_ready,
  output logic [3:0][C_BITS-1:0]  above,         // A[x0 - 1] to A[x0 + 2]

  // CURRENT LINE FROM THE GROUP STAGE
  input  logic                    store_low,     // pixels 0 to 2 of a word
  input  logic                    store_high,    // pixels 3 to 5, then write
  input  logic                    store_last,
  input  logic                    store_first,
  input  logic [2:0][PIX_BITS-1:0] store_pixel,
  output logic                    write_busy,
  output logic                    last_written,  // one cycle: last word of a line granted

  // LINE STORE
  output logic                    ls_rd_req,
  output logic [LS_ADDR_BITS-1:0] ls_rd_addr,
  input  logic                    ls_rd_gnt,
  input  logic                    ls_rvalid,
  input  logic [LS_WORD-1:0]      ls_rdata,
  output logic                    ls_wr_req,
  output logic [LS_ADDR_BITS-1:0] ls_wr_addr,
  output logic [LS_WORD-1:0]      ls_wr_data,
  input  logic                    ls_wr_gnt
);

  // READ STATE
  logic [LS_WORD-1:0]      word_buffer [2];
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              word_count;
  logic [1:0]              outstanding;
  logic [11:0]             request_x;      // first pixel of the next word to read
  logic [LS_ADDR_BITS-1:0] request_word;
  logic [PIX_BITS-1:0]     left_pixel;     // pixel 5 of the word before the head

  // READ REQUESTS
  logic                    granted;
  logic                    pop;
  logic [11:0]             request_x_next;
  logic [LS_ADDR_BITS-1:0] request_word_next;
  logic [1:0]              outstanding_next;
  logic [1:0]              word_count_next;
  logic                    request_next;

  assign granted = ls_rd_req && ls_rd_gnt;
  assign pop = advance && above_valid && !first_line && above_comp == 2'd2 && (above_odd || above_last);

  always_comb begin
    request_x_next = request_x + (granted ? 12'd6 : 12'd0);
    request_word_next = request_word + {10'd0, granted};
    outstanding_next = outstanding + {1'b0, granted} - {1'b0, ls_rvalid};
    word_count_next = word_count + {1'b0, ls_rvalid} - {1'b0, pop};
    request_next = !first_line && params_valid && ({1'b0, request_x_next} < {1'b0, width})
                   && ({1'b0, word_count_next} + {1'b0, outstanding_next} < 3'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ls_rd_req <= 1'b0;
      outstanding <= 2'd0;
      word_count <= 2'd0;
      request_x <= 12'd0;
      request_word <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else if (start) begin
      ls_rd_req <= 1'b0;
      outstanding <= outstanding_next;
      word_count <= 2'd0;
      request_x <= 12'd0;
      request_word <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ls_rd_req <= request_next;
      outstanding <= outstanding_next;
      word_count <= word_count_next;
      request_x <= request_x_next;
      request_word <= request_word_next;
      if (ls_rvalid) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ls_rd_req || granted) begin
      ls_rd_addr <= base + request_word_next;
    end
  end

  // WORD BUFFER
  // Each entry and the left pixel load in a few cycles of a line only, so
  // each has its own clock gate in place of a hold mux.
  logic [1:0] entry_clk;
  logic       left_clk;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [LS_WORD-1:0] word;

    dsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (ls_rvalid && write_pointer == e[0]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= ls_rdata;
    end

    assign word_buffer[e] = word;
  end

  dsc_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_pixel <= word_buffer[read_pointer][5*PIX_BITS +: PIX_BITS];
  end

  assign read_busy = (outstanding != 2'd0);

  // PREVIOUS LINE VALUES
  logic [LS_WORD-1:0]           head;
  logic [3:0][PIX_BITS-1:0]     pixels;

  assign head = word_buffer[read_pointer];
  assign above_ready = first_line || (word_count != 2'd0);

  always_comb begin
    if (above_odd) begin
      pixels = {head[5*PIX_BITS +: PIX_BITS], head[4*PIX_BITS +: PIX_BITS],
                head[3*PIX_BITS +: PIX_BITS], head[2*PIX_BITS +: PIX_BITS]};
    end else begin
      pixels = {head[2*PIX_BITS +: PIX_BITS], head[PIX_BITS +: PIX_BITS], head[0 +: PIX_BITS],
                above_first ? head[0 +: PIX_BITS] : left_pixel};
    end
    for (int k = 0; k < 4; k++) begin
      if (first_line) begin
        above[k] = (above_comp == 2'd0) ? 13'd2048 : 13'd0;
      end else begin
        case (above_comp)
          2'd0:    above[k] = {1'b0, pixels[k][37:26]};
          2'd1:    above[k] = pixels[k][25:13];
          default: above[k] = pixels[k][12:0];
        endcase
      end
    end
  end

  // WRITE-BACK
  logic [LS_ADDR_BITS-1:0] next_write_addr;
  logic                    write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      ls_wr_req <= 1'b0;
    end else if (ls_wr_req && ls_wr_gnt) begin
      ls_wr_req <= 1'b0;
    end else if (store_high || (store_low && store_last)) begin
      ls_wr_req <= 1'b1;
    end
  end

  // Each half of the write word has its own clock gate.
  logic low_clk;
  logic high_clk;

  dsc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (store_low),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  dsc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (store_high),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  logic [2:0][PIX_BITS-1:0] write_low;
  logic [2:0][PIX_BITS-1:0] write_high;

  always_ff @(posedge low_clk) begin
    write_low <= store_pixel;
    ls_wr_addr <= store_first ? base : next_write_addr;
  end

  always_ff @(posedge high_clk) begin
    write_high <= store_pixel;
  end

  assign ls_wr_data = {write_high, write_low};

  always_ff @(posedge clk) begin
    if (store_low) begin
      write_last <= store_last;
    end
    if (store_high) begin
      write_last <= store_last;
    end
    if (ls_wr_req && ls_wr_gnt) begin
      next_write_addr <= ls_wr_addr + 11'd1;
    end
  end

  assign write_busy = ls_wr_req;
  assign last_written = ls_wr_req && ls_wr_gnt && write_last;

endmodule
