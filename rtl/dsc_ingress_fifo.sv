// Eight-entry asynchronous FIFO from the link clock to the core clock.
module dsc_ingress_fifo #(
  parameter int WIDTH = 131
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             wclk,
  input  logic             wrst,        // asserted asynchronously, released on wclk
  input  logic             w_valid,
  output logic             w_ready,
  input  logic [WIDTH-1:0] w_data,

  // READ SIDE
  input  logic             rclk,
  input  logic             rrst,        // synchronous
  output logic             r_valid,
  input  logic             r_pop,
  output logic [WIDTH-1:0] r_data,
  output logic             r_link_reset // a link reset is clearing the FIFO
);

  logic [WIDTH-1:0] memory [8];

  logic [3:0] wptr;
  logic [3:0] wptr_next;
  logic [3:0] wgray;
  logic [3:0] wgray_next;
  logic [3:0] rgray_w;
  logic       w_req;
  logic       w_ack;
  logic       read_running_w;   // read side out of reset, seen on wclk
  logic       r_req_w;
  logic       r_ack_w;
  logic       w_clear;
  logic       w_full_next;
  logic       w_ready_q;
  logic       w_push;

  logic [3:0] rptr;
  logic [3:0] rgray;
  logic [3:0] rgray_next;
  logic [3:0] wgray_r;
  logic       r_req;
  logic       r_ack;
  logic       w_req_r;
  logic       w_ack_r;
  logic       r_clear;
  logic       r_take;

  // RESET HANDSHAKE
  // Either reset clears both pointers. Each side holds a request until the
  // other side has acknowledged it and shows its own pointer at zero, so a
  // reset shorter than a cycle of the other clock is never lost.
  dsc_sync #(.WIDTH(6)) u_to_write (
    .clk (wclk),
    .d   ({rgray, r_req, r_ack}),
    .q   ({rgray_w, r_req_w, r_ack_w})
  );

  dsc_sync #(.WIDTH(6)) u_to_read (
    .clk (rclk),
    .d   ({wgray, w_req, w_ack}),
    .q   ({wgray_r, w_req_r, w_ack_r})
  );

  // The read reset also reaches the write side through a reset synchronizer.
  // A power-up reset stops the read clock as it asserts the read reset, so
  // the read side's request never starts, while the link may stay out of
  // reset. The write side then raises its own request, which only the read
  // side can acknowledge once it runs out of reset.
  dsc_reset_sync u_read_reset (
    .clk       (wclk),
    .rst_n_in  (~rrst),
    .rst_n_out (read_running_w)
  );

  // WRITE SIDE
  assign w_clear = wrst | ~read_running_w | w_req | r_req_w;
  assign w_push = w_valid & w_ready & ~w_clear;
  assign wptr_next = wptr + {3'd0, w_push};
  assign wgray_next = wptr_next ^ (wptr_next >> 1);
  assign w_full_next = (wgray_next == {~rgray_w[3:2], rgray_w[1:0]});

  always_ff @(posedge wclk) begin
    if (wrst || !read_running_w) begin
      w_req <= 1'b1;
      w_ack <= 1'b0;
    end else begin
      if (r_ack_w && rgray_w == 4'd0) w_req <= 1'b0;
      w_ack <= r_req_w & (rgray_w == 4'd0);
    end
  end

  always_ff @(posedge wclk) begin
    if (w_clear) begin
      wptr      <= 4'd0;
      wgray     <= 4'd0;
      w_ready_q <= 1'b0;
    end else begin
      wptr      <= wptr_next;
      wgray     <= wgray_next;
      w_ready_q <= ~w_full_next;
    end
  end

  // Each entry has its own clock gate, opened for the cycle that writes it
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    dsc_clock_gate u_gate (
      .clk         (wclk),
      .enable      (w_push && wptr[2:0] == e[2:0]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= w_data;
    end

    assign memory[e] = entry;
  end

  // The ready flop is reset synchronously, so the asynchronous reset also
  // gates the port to avoid taking a beat in the cycle that the reset starts.
  assign w_ready = w_ready_q & ~wrst;

  // READ SIDE
  assign r_clear = rrst | r_req | w_req_r;
  assign r_valid = ~r_clear & (rgray != wgray_r);
  assign r_take = r_valid & r_pop;
  assign rgray_next = (rptr + 4'd1) ^ ((rptr + 4'd1) >> 1);
  assign r_data = memory[rptr[2:0]];
  assign r_link_reset = w_req_r;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      r_req <= 1'b1;
      r_ack <= 1'b0;
    end else begin
      if (w_ack_r && wgray_r == 4'd0) r_req <= 1'b0;
      r_ack <= w_req_r & (wgray_r == 4'd0);
    end
  end

  always_ff @(posedge rclk) begin
    if (r_clear) begin
      rptr  <= 4'd0;
      rgray <= 4'd0;
    end else if (r_take) begin
      rptr  <= rptr + 4'd1;
      rgray <= rgray_next;
    end
  end

endmodule
