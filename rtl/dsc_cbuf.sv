// Compressed buffer: two 256x256 macros holding sixteen circular slots.
module dsc_cbuf
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // WRITE PORT
  input  logic                                 wr_valid,
  input  logic                                 wr_rewind,
  input  logic [3:0]                           wr_slot,
  input  logic [CB_WORD-1:0]                   wr_data,
  input  logic                                 wr_last,
  output logic                                 wr_ready,
  output logic [NUM_SLOTS-1:0]                 slot_full,

  // SCHEDULER
  output logic [NUM_SLOTS-1:0][5:0]            slot_fill,
  input  logic                                 flush_valid,
  input  logic [3:0]                           flush_slot,

  // LANES
  input  logic [NUM_LANES-1:0]                 cb_req,
  input  logic [NUM_LANES-1:0][3:0]            cb_slot,
  input  logic [NUM_LANES-1:0][4:0]            cb_offset,
  output logic [NUM_LANES-1:0]                 cb_gnt,
  output logic [NUM_LANES-1:0]                 cb_rvalid,
  output logic [NUM_LANES-1:0][CB_WORD-1:0]    cb_rdata,
  input  logic [NUM_LANES-1:0]                 cb_release,
  input  logic [NUM_LANES-1:0][3:0]            cb_release_slot,
  input  logic [NUM_LANES-1:0][5:0]            cb_release_words
);

  localparam int REQUESTERS = NUM_LANES + 1;   // lanes, then the write port
  localparam int PTR_BITS = $clog2(REQUESTERS);

  // SLOT POINTERS
  // Pointers count words with one extra bit, so a full slot differs from an
  // empty one. The chunk pointer marks the end of the last whole chunk.
  logic [NUM_SLOTS-1:0][5:0] write_ptr;
  logic [NUM_SLOTS-1:0][5:0] chunk_ptr;
  logic [NUM_SLOTS-1:0][5:0] read_ptr;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_fill
    assign slot_fill[s] = chunk_ptr[s] - read_ptr[s];
    assign slot_full[s] = (write_ptr[s] - read_ptr[s]) == 6'd32;
  end

  // LANE REQUEST REGISTERS
  logic [NUM_LANES-1:0]      read_pending;
  logic [NUM_LANES-1:0]      read_macro;
  logic [NUM_LANES-1:0][7:0] read_addr;
  logic [NUM_LANES-1:0]      read_served;

  assign cb_gnt = ~read_pending;

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (rst) read_pending[l] <= 1'b0;
      else if (cb_req[l] && !read_pending[l]) read_pending[l] <= 1'b1;
      else if (read_served[l]) read_pending[l] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (cb_req[l] && !read_pending[l]) begin
        read_macro[l] <= cb_slot[l][3];
        read_addr[l]  <= {cb_slot[l][2:0], read_ptr[cb_slot[l]][4:0] + cb_offset[l]};
      end
    end
  end

  // ARBITRATION PER MACRO
  // Round robin over the lanes and the write port: the requester granted last
  // goes to the back, so each waits at most NUM_LANES cycles.
  logic [1:0][REQUESTERS-1:0] request;
  logic [1:0][REQUESTERS-1:0] grant;
  logic [1:0][PTR_BITS-1:0]   last_grant;
  logic [1:0]                 macro_ce;
  logic [1:0]                 macro_we;
  logic [1:0][7:0]            macro_addr;
  logic [1:0][CB_WORD-1:0]    macro_rdata;
  logic                       write_request;

  assign write_request = wr_valid & ~wr_rewind;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_request
      assign request[m][l] = read_pending[l] & (read_macro[l] == m[0]);
    end
    assign request[m][NUM_LANES] = write_request & (wr_slot[3] == m[0]);

    always_comb begin
      grant[m] = '0;
      for (int k = REQUESTERS; k >= 1; k--) begin
        int unsigned index;
        index = (int'(last_grant[m]) + k) % REQUESTERS;
        if (request[m][index]) grant[m] = REQUESTERS'(1) << index;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        last_grant[m] <= PTR_BITS'(REQUESTERS - 1);
      end else begin
        for (int r = 0; r < REQUESTERS; r++) begin
          if (grant[m][r]) last_grant[m] <= PTR_BITS'(r);
        end
      end
    end

    always_comb begin
      macro_ce[m]   = |grant[m];
      macro_we[m]   = grant[m][NUM_LANES];
      macro_addr[m] = {wr_slot[2:0], write_ptr[wr_slot][4:0]};
      for (int l = 0; l < NUM_LANES; l++) begin
        if (grant[m][l]) macro_addr[m] = read_addr[l];
      end
    end

    dsc_sram_256x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr[m]),
      .wdata   (wr_data),
      .rdata   (macro_rdata[m])
    );
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      read_served[l] = grant[0][l] | grant[1][l];
    end
  end

  assign wr_ready = wr_valid & (wr_rewind | grant[0][NUM_LANES] | grant[1][NUM_LANES]);

  // READ RETURN
  // A read granted in cycle c has its word on the wrapper output in cycle c+2.
  logic [NUM_LANES-1:0][1:0] return_valid;
  logic [NUM_LANES-1:0][1:0] return_macro;

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (rst) begin
        return_valid[l] <= 2'b00;
      end else begin
        return_valid[l] <= {return_valid[l][0], read_served[l]};
      end
      return_macro[l] <= {return_macro[l][0], read_macro[l]};
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      cb_rvalid[l] = return_valid[l][1];
      cb_rdata[l]  = macro_rdata[return_macro[l][1]];
    end
  end

  // POINTER UPDATES
  // One adder for the write port and one a lane: a slot is released only by
  // the lane that owns it.
  logic [5:0]                write_next;
  logic [NUM_LANES-1:0][5:0] release_next;

  assign write_next = write_ptr[wr_slot] + 6'd1;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      release_next[l] = read_ptr[cb_release_slot[l]] + cb_release_words[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (rst) begin
        write_ptr[s] <= 6'd0;
        chunk_ptr[s] <= 6'd0;
        read_ptr[s]  <= 6'd0;
      end else begin
        if (wr_ready && wr_slot == s[3:0]) begin
          write_ptr[s] <= wr_rewind ? chunk_ptr[s] : write_next;
          if (!wr_rewind && wr_last) chunk_ptr[s] <= write_next;
        end
        if (flush_valid && flush_slot == s[3:0]) begin
          read_ptr[s] <= chunk_ptr[s];
        end else begin
          for (int l = 0; l < NUM_LANES; l++) begin
            if (cb_release[l] && cb_release_slot[l] == s[3:0]) read_ptr[s] <= release_next[l];
          end
        end
      end
    end
  end

endmodule
