// Core-clock side of the register block: enables in, status and counts out.
module dsc_regs_core
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3,
  parameter int PARAM_BITS = 61
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [NUM_STREAMS-1:0]       enable_bus,      // ENABLE bits, bus clock
  input  logic [NUM_STREAMS-1:0][PARAM_BITS-1:0] params_bus,
  input  logic [15:0]                  timeout_bus,
  output logic [NUM_STREAMS-1:0]       stream_enable,
  output logic [NUM_STREAMS-1:0][PARAM_BITS-1:0] params,
  output logic [15:0]                  drop_timeout,
  input  logic [NUM_STREAMS-1:0]       sched_busy,
  input  logic [NUM_STREAMS-1:0]       ingress_busy,
  output logic [NUM_STREAMS-1:0]       stream_active,

  // DROP EVENTS
  input  logic [NUM_STREAMS-1:0]       stream_overflow,
  output logic [NUM_STREAMS-1:0]       drop_flag,
  input  logic [NUM_STREAMS-1:0]       drop_ack_bus,

  // SLICE-LINE COUNTS
  input  logic [NUM_LANES-1:0]         line_done,
  input  logic [NUM_LANES-1:0][1:0]    line_done_stream,
  input  logic                         count_request_bus,
  output logic                         count_ack,
  output logic [NUM_STREAMS-1:0][15:0] count_hold
);

  logic [NUM_STREAMS-1:0]       enable_sync;
  logic [NUM_STREAMS-1:0]       drop_ack;
  logic                         count_request;
  logic [NUM_STREAMS-1:0][15:0] line_count;

  dsc_sync #(.WIDTH(NUM_STREAMS)) u_enable_sync (
    .clk (clk),
    .d   (enable_bus),
    .q   (enable_sync)
  );

  // PARAMETER COPIES
  // The bus-side parameters are stable whenever an enable rises, so they are
  // copied then, and the core works from the copy until the stream stops.
  // This keeps a stream that is still draining after hresetn consistent.
  always_ff @(posedge clk) begin
    if (rst) stream_enable <= '0;
    else stream_enable <= enable_sync;
  end

  // Each stream's copy and the timeout load in a few cycles of a picture, so
  // each has its own clock gate in place of a hold mux.
  logic [NUM_STREAMS-1:0] params_clk;
  logic                   timeout_clk;

  for (genvar t = 0; t < NUM_STREAMS; t++) begin : g_params
    logic [PARAM_BITS-1:0] copy;

    dsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_sync[t] && !stream_enable[t]),
      .test_enable (scan_en),
      .gclk        (params_clk[t])
    );

    always_ff @(posedge params_clk[t]) begin
      copy <= params_bus[t];
    end

    assign params[t] = copy;
  end

  dsc_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (enable_sync == '0),
    .test_enable (scan_en),
    .gclk        (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    drop_timeout <= timeout_bus;
  end

  dsc_sync #(.WIDTH(NUM_STREAMS)) u_drop_ack_sync (
    .clk (clk),
    .d   (drop_ack_bus),
    .q   (drop_ack)
  );

  dsc_sync u_count_request_sync (
    .clk (clk),
    .d   (count_request_bus),
    .q   (count_request)
  );

  always_ff @(posedge clk) begin
    stream_active <= stream_enable | sched_busy | ingress_busy;
  end

  // DROP FLAGS
  // A flag stays set until the bus side has seen it, so a one-cycle drop is
  // never lost. Drops that come while a flag is set are merged into it. A
  // drop during the acknowledge waits until it has fallen, because a flag
  // raised then would last one cycle and could pass unseen on hclk.
  logic [NUM_STREAMS-1:0] drop_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_flag    <= '0;
      drop_pending <= '0;
    end else begin
      drop_flag    <= (drop_flag | stream_overflow | drop_pending) & ~drop_ack;
      drop_pending <= (drop_pending | stream_overflow) & drop_ack;
    end
  end

  // LINE COUNTS
  logic [NUM_STREAMS-1:0][2:0] line_increment;

  always_comb begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      line_increment[t] = 3'd0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (line_done[l] && line_done_stream[l] == t[1:0]) line_increment[t] = line_increment[t] + 3'd1;
      end
    end
  end

  // The counts change only at a line end or in reset, so they share one
  // clock gate.
  logic line_clk;

  dsc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (rst || line_done != '0),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int t = 0; t < NUM_STREAMS; t++) begin
      if (rst) line_count[t] <= 16'd0;
      else line_count[t] <= line_count[t] + {13'd0, line_increment[t]};
    end
  end

  // COUNT SNAPSHOT
  // The bus side toggles the request. The counts are held together with the
  // answering toggle, and stay stable until the next request.
  logic hold_clk;

  dsc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (rst || count_request != count_ack),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      count_ack <= 1'b0;
    end else if (count_request != count_ack) begin
      count_ack <= count_request;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      count_hold <= '0;
    end else begin
      count_hold <= line_count;
    end
  end

endmodule
