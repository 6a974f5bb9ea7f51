// Multi-stream DSC decoder of the MST hub.
module cerknica_dsc
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  // CLOCKS AND TEST
  input  logic         ck_hr,
  input  logic         ck_lp,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // INGRESS
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_stream,
  input  logic         in_sof,

  // OUTPUT
  output logic         ck_out,
  output logic [2:0]   out_valid,
  input  logic [2:0]   out_ready,
  output logic [107:0] out_pixel,
  output logic [23:0]  out_tag,
  input  logic [3:0]   out_credit,
  output logic         out_credit_ready,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic core_rst;
  logic core_ports_open;
  logic link_clk;
  logic link_rst;
  logic bus_clk;
  logic bus_rst;
  logic rate_request;
  logic rate_in_use;
  logic rate_changing;
  logic rate_done;
  logic core_in_reset;

  dsc_clock_reset u_clock_reset (
    .ck_hr         (ck_hr),
    .ck_lp         (ck_lp),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .core_rst_n    (core_rst_n),
    .lnk_clk       (lnk_clk),
    .lnk_rst_n     (lnk_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_ports_open (core_ports_open),
    .link_clk      (link_clk),
    .link_rst      (link_rst),
    .bus_clk       (bus_clk),
    .bus_rst       (bus_rst),
    .rate_request  (rate_request),
    .rate_in_use   (rate_in_use),
    .rate_changing (rate_changing),
    .rate_done     (rate_done),
    .core_in_reset (core_in_reset)
  );

  assign ck_out = core_clk;

  // Chains are inserted after synthesis.
  assign scan_out = '0;

  // REGISTERS
  logic [NUM_STREAMS-1:0]       stream_enable;
  logic [NUM_STREAMS-1:0][11:0] slice_width;
  logic [NUM_STREAMS-1:0][3:0]  slices;
  logic [NUM_STREAMS-1:0][4:0]  bpp;
  logic [NUM_STREAMS-1:0][11:0] height;
  logic [NUM_STREAMS-1:0][3:0]  slot_base;
  logic [NUM_STREAMS-1:0][10:0] ls_base;
  logic [NUM_STREAMS-1:0][6:0]  chunk_beats;
  logic [NUM_STREAMS-1:0][5:0]  chunk_words;
  logic [15:0]                  drop_timeout;
  logic [NUM_STREAMS-1:0]       sched_busy;
  logic [NUM_STREAMS-1:0]       ingress_busy;
  logic [NUM_STREAMS-1:0]       stream_overflow;
  logic [NUM_LANES-1:0]         line_done;
  logic [NUM_LANES-1:0][1:0]    line_done_stream;

  dsc_regs #(.NUM_LANES(NUM_LANES)) u_regs (
    .hclk             (bus_clk),
    .rst              (bus_rst),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .irq              (irq),
    .rate_request     (rate_request),
    .rate_in_use      (rate_in_use),
    .rate_changing    (rate_changing),
    .rate_done        (rate_done),
    .core_in_reset    (core_in_reset),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .stream_enable    (stream_enable),
    .slice_width      (slice_width),
    .slices           (slices),
    .bpp              (bpp),
    .height           (height),
    .slot_base        (slot_base),
    .ls_base          (ls_base),
    .chunk_beats      (chunk_beats),
    .chunk_words      (chunk_words),
    .drop_timeout     (drop_timeout),
    .sched_busy       (sched_busy),
    .ingress_busy     (ingress_busy),
    .stream_overflow  (stream_overflow),
    .line_done        (line_done),
    .line_done_stream (line_done_stream)
  );

  // INGRESS AND COMPRESSED BUFFER
  logic [NUM_STREAMS-1:0] resync;
  logic [NUM_STREAMS-1:0] stream_drop;
  logic [NUM_STREAMS-1:0][12:0] picture_base;
  logic                   cb_wr_valid;
  logic                   cb_wr_rewind;
  logic [3:0]             cb_wr_slot;
  logic [CB_WORD-1:0]     cb_wr_data;
  logic                   cb_wr_last;
  logic                   cb_wr_ready;
  logic [NUM_SLOTS-1:0]   slot_full;
  logic [NUM_SLOTS-1:0][5:0] slot_fill;
  logic                   flush_valid;
  logic [3:0]             flush_slot;

  dsc_ingress u_ingress (
    .scan_en         (scan_en),
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_stream       (in_stream),
    .in_sof          (in_sof),
    .clk             (core_clk),
    .rst             (core_rst),
    .stream_enable   (stream_enable),
    .slices          (slices),
    .height          (height),
    .slot_base       (slot_base),
    .chunk_beats     (chunk_beats),
    .drop_timeout    (drop_timeout),
    .resync          (resync),
    .stream_drop     (stream_drop),
    .stream_overflow (stream_overflow),
    .stream_busy     (ingress_busy),
    .picture_base    (picture_base),
    .wr_valid        (cb_wr_valid),
    .wr_rewind       (cb_wr_rewind),
    .wr_slot         (cb_wr_slot),
    .wr_data         (cb_wr_data),
    .wr_last         (cb_wr_last),
    .wr_ready        (cb_wr_ready),
    .slot_full       (slot_full)
  );

  logic [NUM_LANES-1:0]              cb_req;
  logic [NUM_LANES-1:0][3:0]         cb_slot;
  logic [NUM_LANES-1:0][4:0]         cb_offset;
  logic [NUM_LANES-1:0]              cb_gnt;
  logic [NUM_LANES-1:0]              cb_rvalid;
  logic [NUM_LANES-1:0][CB_WORD-1:0] cb_rdata;
  logic [NUM_LANES-1:0]              cb_release;
  logic [NUM_LANES-1:0]              buffer_release;
  logic [NUM_LANES-1:0][3:0]         cb_release_slot;
  logic [NUM_LANES-1:0][5:0]         cb_release_words;

  dsc_cbuf #(.NUM_LANES(NUM_LANES)) u_cbuf (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .wr_valid         (cb_wr_valid),
    .wr_rewind        (cb_wr_rewind),
    .wr_slot          (cb_wr_slot),
    .wr_data          (cb_wr_data),
    .wr_last          (cb_wr_last),
    .wr_ready         (cb_wr_ready),
    .slot_full        (slot_full),
    .slot_fill        (slot_fill),
    .flush_valid      (flush_valid),
    .flush_slot       (flush_slot),
    .cb_req           (cb_req),
    .cb_slot          (cb_slot),
    .cb_offset        (cb_offset),
    .cb_gnt           (cb_gnt),
    .cb_rvalid        (cb_rvalid),
    .cb_rdata         (cb_rdata),
    .cb_release       (buffer_release),
    .cb_release_slot  (cb_release_slot),
    .cb_release_words (cb_release_words)
  );

  // SCHEDULER
  logic [NUM_LANES-1:0]               fill_lane;
  logic [NUM_LANES-1:0]               cmd_valid;
  logic [NUM_LANES-1:0][3:0]          cmd_slot;
  logic [NUM_LANES-1:0]               cmd_first_line;
  logic [NUM_LANES-1:0]               lane_idle;
  logic [NUM_LANES-1:0]               ctx_valid;
  logic [3:0]                         ctx_index;
  logic [CTX_WORD-1:0]                ctx_data;
  logic [NUM_LANES-1:0]               save_valid;
  logic [NUM_LANES-1:0][3:0]          save_slot;
  logic [3:0]                         save_index;
  logic [NUM_LANES-1:0][CTX_WORD-1:0] save_data;
  logic [NUM_LANES-1:0]               save_done;
  logic [NUM_LANES-1:0][3:0]          line_done_slot;
  logic [NUM_OUT-1:0]                 line_left;
  logic [NUM_OUT-1:0][1:0]            line_left_stream;
  logic [NUM_OUT-1:0][2:0]            line_left_slice;
  logic [NUM_STREAMS-1:0]             credit_pulse;

  dsc_sched #(.NUM_LANES(NUM_LANES)) u_sched (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .stream_enable    (stream_enable),
    .slice_width      (slice_width),
    .slices           (slices),
    .bpp              (bpp),
    .height           (height),
    .slot_base        (slot_base),
    .ls_base          (ls_base),
    .chunk_words      (chunk_words),
    .sched_busy       (sched_busy),
    .stream_drop      (stream_drop),
    .ingress_busy     (ingress_busy),
    .picture_base     (picture_base),
    .resync           (resync),
    .slot_fill        (slot_fill),
    .flush_valid      (flush_valid),
    .flush_slot       (flush_slot),
    .credit_pulse     (credit_pulse),
    .line_left        (line_left),
    .line_left_stream (line_left_stream),
    .line_left_slice  (line_left_slice),
    .lane_idle        (lane_idle),
    .fill_lane        (fill_lane),
    .cmd_valid        (cmd_valid),
    .cmd_slot         (cmd_slot),
    .cmd_first_line   (cmd_first_line),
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
    .line_done_stream (line_done_stream),
    .cb_release       (cb_release),
    .cb_release_slot  (cb_release_slot)
  );

  // Lanes on a fill line read zeros instead of their slot.
  logic [NUM_LANES-1:0][CB_WORD-1:0] lane_cb_rdata;

  dsc_sched_fill #(.NUM_LANES(NUM_LANES)) u_fill (
    .fill_lane      (fill_lane),
    .buffer_rdata   (cb_rdata),
    .buffer_release (buffer_release),
    .lane_rdata     (lane_cb_rdata),
    .lane_release   (cb_release)
  );

  // SLICE LANES
  logic [NUM_LANES-1:0]                   ls_rd_req;
  logic [NUM_LANES-1:0][LS_ADDR_BITS-1:0] ls_rd_addr;
  logic [NUM_LANES-1:0]                   ls_rd_gnt;
  logic [NUM_LANES-1:0]                   ls_rvalid;
  logic [NUM_LANES-1:0][LS_WORD-1:0]      ls_rdata;
  logic [NUM_LANES-1:0]                   ls_wr_req;
  logic [NUM_LANES-1:0][LS_ADDR_BITS-1:0] ls_wr_addr;
  logic [NUM_LANES-1:0][LS_WORD-1:0]      ls_wr_data;
  logic [NUM_LANES-1:0]                   ls_wr_gnt;
  logic [NUM_LANES-1:0]                   pix_valid;
  logic [NUM_LANES-1:0]                   pix_ready;
  logic [NUM_LANES-1:0][RGB_BITS-1:0]     pix_data;
  logic [NUM_LANES-1:0][TAG_BITS-1:0]     pix_tag;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    dsc_lane u_lane (
      .clk              (core_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .cmd_valid        (cmd_valid[l]),
      .cmd_slot         (cmd_slot[l]),
      .cmd_first_line   (cmd_first_line[l]),
      .idle             (lane_idle[l]),
      .ctx_valid        (ctx_valid[l]),
      .ctx_index        (ctx_index),
      .ctx_data         (ctx_data),
      .save_valid       (save_valid[l]),
      .save_slot        (save_slot[l]),
      .save_index       (save_index),
      .save_data        (save_data[l]),
      .save_done        (save_done[l]),
      .line_done        (line_done[l]),
      .line_done_slot   (line_done_slot[l]),
      .cb_req           (cb_req[l]),
      .cb_slot          (cb_slot[l]),
      .cb_offset        (cb_offset[l]),
      .cb_gnt           (cb_gnt[l]),
      .cb_rvalid        (cb_rvalid[l]),
      .cb_rdata         (lane_cb_rdata[l]),
      .cb_release       (cb_release[l]),
      .cb_release_slot  (cb_release_slot[l]),
      .cb_release_words (cb_release_words[l]),
      .ls_rd_req        (ls_rd_req[l]),
      .ls_rd_addr       (ls_rd_addr[l]),
      .ls_rd_gnt        (ls_rd_gnt[l]),
      .ls_rvalid        (ls_rvalid[l]),
      .ls_rdata         (ls_rdata[l]),
      .ls_wr_req        (ls_wr_req[l]),
      .ls_wr_addr       (ls_wr_addr[l]),
      .ls_wr_data       (ls_wr_data[l]),
      .ls_wr_gnt        (ls_wr_gnt[l]),
      .pix_valid        (pix_valid[l]),
      .pix_ready        (pix_ready[l]),
      .pix_data         (pix_data[l]),
      .pix_tag          (pix_tag[l])
    );
  end

  // LINE STORE
  dsc_linestore #(.NUM_LANES(NUM_LANES)) u_linestore (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .rd_req  (ls_rd_req),
    .rd_addr (ls_rd_addr),
    .rd_gnt  (ls_rd_gnt),
    .rvalid  (ls_rvalid),
    .rdata   (ls_rdata),
    .wr_req  (ls_wr_req),
    .wr_addr (ls_wr_addr),
    .wr_data (ls_wr_data),
    .wr_gnt  (ls_wr_gnt)
  );

  // OUTPUT ROUTER
  dsc_outrouter #(.NUM_LANES(NUM_LANES)) u_outrouter (
    .clk              (core_clk),
    .rst              (core_rst),
    .ports_open       (core_ports_open),
    .scan_en          (scan_en),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .pix_tag          (pix_tag),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_pixel        (out_pixel),
    .out_tag          (out_tag),
    .line_left        (line_left),
    .line_left_stream (line_left_stream),
    .line_left_slice  (line_left_slice),
    .out_credit       (out_credit),
    .out_credit_ready (out_credit_ready),
    .credit_pulse     (credit_pulse)
  );

endmodule
