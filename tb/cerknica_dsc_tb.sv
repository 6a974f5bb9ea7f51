module cerknica_dsc_tb;

  // REGISTER MAP
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] DROP_TIMEOUT = 12'h014;
  localparam logic [11:0] ERROR        = 12'h018;
  localparam logic [11:0] S_CTRL       = 12'h00;
  localparam logic [11:0] S_WIDTH      = 12'h04;
  localparam logic [11:0] S_SLICES     = 12'h08;
  localparam logic [11:0] S_BPP        = 12'h0C;
  localparam logic [11:0] S_HEIGHT     = 12'h10;
  localparam logic [11:0] S_SLOT       = 12'h14;
  localparam logic [11:0] S_LSBASE     = 12'h18;
  localparam logic [11:0] S_LINES      = 12'h1C;
  localparam logic [31:0] ID_VALUE     = 32'h0D5C_0001;

  localparam int SLOTS = 16;
  localparam int LINE_STORE_WORDS = 1280;
  localparam int RATE_CHANGE_LP_CYCLES = 12;
  localparam int HR_MPIX_PER_S = 2000;
  localparam int LR_MPIX_PER_S = 1000;
  localparam int SOURCE_HR = 1;
  localparam int SOURCE_LP = 2;
  localparam int SOURCE_SCAN = 3;

  // Loop bounds are variables so that the simulator's compiler keeps the loops rolled. Unrolled and
  // inlined into every caller, they made the bench take minutes to compile.
  int stream_count = 4;
  int register_count = 8;
  int core_resets = 3;

  // RUN SETTINGS
  string   test = "workload";
  string   case_name;
  int      seed = 1;
  real     period_ns = 1.25;
  real     scale = 1.0;
  bit setup_done = 0;
  realtime time_limit = 300000.0;
  realtime stall_limit = 20000.0;
  bit traffic_running = 0;
  int errors = 0;

  // Inputs change a little after the clock edge, so that no register sees an input change at its own
  // edge, whatever order a simulator gives to the events of one time.
  realtime drive_delay = 0.1;

  // CLOCKS AND RESETS
  logic ck_hr;
  logic ck_lp;
  logic lnk_clk;
  logic hclk;
  logic scan_clk;
  bit   core_clocks_on = 1'b1;
  bit   lp_clock_on = 1'b1;
  realtime hr_rise = -1.0;
  realtime lp_rise = -1.0;
  realtime scan_rise = -1.0;
  logic core_rst_n;
  logic lnk_rst_n;
  logic hresetn;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;

  // DUT PORTS
  logic [7:0]   scan_out;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [1:0]   in_stream;
  logic         in_sof;
  logic         ck_out;
  logic [2:0]   out_valid;
  logic [2:0]   out_ready;
  logic [107:0] out_pixel;
  logic [23:0]  out_tag;
  logic [3:0]   out_credit;
  logic         out_credit_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;

  // CASE
  logic [31:0] params [40] = '{default: 0};
  bit [3:0] case_streams = 0;               // streams with beats
  int width [4] = '{default: 0};
  int slices [4] = '{default: 0};
  int bpp [4] = '{default: 0};
  int height [4] = '{default: 0};
  int first_slot [4] = '{default: 0};
  int ls_base [4] = '{default: 0};
  int lines_sent [4] = '{default: 0};
  bit accept [4] = '{default: 0};

  // CK_OUT EDGES
  int rise_count = 0;
  realtime rise_time [16] = '{default: 0};
  int watch_source = 0;
  realtime watch_from = 1.0e12;
  realtime first_new_edge = -1.0;
  int scan_edges = 0;
  int foreign_edges = 0;
  realtime worst_rate_change = 0.0;
  bit hr_steady = 0;                        // ck_out must run on ck_hr alone
  realtime steady_rise = -1.0;

  // A build with four decoder lanes defines DUT_PARAMETERS, since a netlist takes none.
`ifndef DUT_PARAMETERS
`define DUT_PARAMETERS
`endif
  cerknica_dsc `DUT_PARAMETERS dut (
    .ck_hr            (ck_hr),
    .ck_lp            (ck_lp),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lnk_clk          (lnk_clk),
    .lnk_rst_n        (lnk_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_stream        (in_stream),
    .in_sof           (in_sof),
    .ck_out           (ck_out),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_pixel        (out_pixel),
    .out_tag          (out_tag),
    .out_credit       (out_credit),
    .out_credit_ready (out_credit_ready),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hmastlock        (hmastlock),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .irq              (irq)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  tb_link_source u_link (
    .lnk_clk   (lnk_clk),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_stream (in_stream),
    .in_sof    (in_sof)
  );

  tb_downstream u_down (
    .ck_out           (ck_out),
    .core_rst_n       (core_rst_n),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_pixel        (out_pixel),
    .out_tag          (out_tag),
    .out_credit       (out_credit),
    .out_credit_ready (out_credit_ready)
  );

  tb_port_monitor u_monitor (
    .ck_out           (ck_out),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk),
    .lnk_rst_n        (lnk_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .out_valid        (out_valid),
    .out_credit_ready (out_credit_ready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq)
  );

  // CLOCK GENERATION
  // Start phases are chosen so that no two clocks ever share an edge. Rise times are stored before the
  // edge so that a ck_out edge can be traced to its source clock.
  initial begin
    ck_hr = 1'b0;
    wait (setup_done);
    #(0.2 * scale);
    forever begin
      if (core_clocks_on) begin
        hr_rise = $realtime;
        ck_hr = 1'b1;
      end
      #(0.625 * scale);
      ck_hr = 1'b0;
      #(0.625 * scale);
    end
  end

  initial begin
    ck_lp = 1'b0;
    wait (setup_done);
    #(0.53 * scale);
    forever begin
      if (core_clocks_on && lp_clock_on) begin
        lp_rise = $realtime;
        ck_lp = 1'b1;
      end
      #(1.25 * scale);
      ck_lp = 1'b0;
      #(1.25 * scale);
    end
  end

  initial begin
    lnk_clk = 1'b0;
    wait (setup_done);
    #(0.91 * scale);
    forever begin
      lnk_clk = 1'b1;
      #(1.6 * scale);
      lnk_clk = 1'b0;
      #(1.6 * scale);
    end
  end

  initial begin
    hclk = 1'b0;
    wait (setup_done);
    #(1.37 * scale);
    forever begin
      hclk = 1'b1;
      #(2.5 * scale);
      hclk = 1'b0;
      #(2.5 * scale);
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (setup_done);
    #(0.1 * scale);
    forever begin
      scan_rise = $realtime;
      scan_clk = 1'b1;
      #(5.0 * scale);
      scan_clk = 1'b0;
      #(5.0 * scale);
    end
  end

  // CK_OUT EDGE SOURCES
  always @(posedge ck_out) begin
    int source;
    rise_time[rise_count % 16] = $realtime;
    rise_count++;
    source = $realtime == hr_rise ? SOURCE_HR : $realtime == lp_rise ? SOURCE_LP :
             $realtime == scan_rise ? SOURCE_SCAN : 0;
    if (source == SOURCE_SCAN)
      scan_edges++;
    if (source == 0 && u_monitor.armed)
      foreign_edges++;
    if (source == watch_source && $realtime > watch_from && first_new_edge < 0.0)
      first_new_edge = $realtime;
    if (hr_steady && source != SOURCE_HR)
      fail("ck_out rise from another clock than ck_hr with CTRL.RATE at 0");
    if (hr_steady && steady_rise >= 0.0 && $realtime - steady_rise > 1.2505 * scale)
      fail($sformatf("ck_out period of %0.3f ns with CTRL.RATE at 0", $realtime - steady_rise));
    steady_rise = $realtime;
  end

  always @(negedge ck_out)
    if (hr_steady && steady_rise >= 0.0 && $realtime - steady_rise > 0.6255 * scale)
      fail($sformatf("ck_out high for %0.3f ns with CTRL.RATE at 0", $realtime - steady_rise));

  // RESULT
  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("%t ERROR bench: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + u_ahb.errors + u_link.errors + u_down.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("%t run %s: %0d pixels checked, %0d mismatched, %0d old-picture lines by tag only (%0d fill lines), %0d left in core reset, %0d AHB transfers, shortest ck_out pulse %0.3f ns",
             $realtime, test, u_down.pixels, u_down.mismatches, u_down.unchecked_lines, u_down.fill_lines,
             u_down.ignored_in_reset, u_ahb.transfers, u_monitor.shortest_pulse);
    for (int t = 0; t < stream_count; t++)
      if (case_streams[t])
        $display("%t stream %0d: %0d of %0d beats offered, next slice-line of slice 0 is %0d of %0d, %0d credits%s",
                 $realtime, t, u_link.position[t], u_link.stream_beats[t], u_down.next_line[8 * t], lines_sent[t],
                 u_down.credits_issued[t], u_down.resync[8 * t] ? ", waiting for line 0" : "");
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // WATCHDOGS
  initial begin
    realtime last_progress;
    int last_pixels;
    wait (setup_done);
    last_progress = 0.0;
    last_pixels = 0;
    while ($realtime < time_limit * scale) begin
      #(500.0 * scale);
      if (u_down.pixels != last_pixels || !traffic_running) begin
        last_pixels = u_down.pixels;
        last_progress = $realtime;
      end
      else if ($realtime - last_progress > stall_limit * scale) begin
        fail($sformatf("watchdog: no pixel for %0.0f ns with %0d of %0d checked", $realtime - last_progress,
                       u_down.pixels, u_down.expected_pixels));
        finish_run();
      end
      if (total_errors() > 200) begin
        fail("too many errors");
        finish_run();
      end
    end
    fail($sformatf("watchdog: run longer than %0.0f ns", time_limit * scale));
    finish_run();
  end

  // STREAM PROGRAMMING
  int cfg_width [4] = '{default: 0};
  int cfg_slices [4] = '{default: 0};
  int cfg_bpp [4] = '{default: 0};
  int cfg_height [4] = '{default: 0};
  int cfg_slot [4] = '{default: 0};
  int cfg_base [4] = '{default: 0};
  bit [3:0] occupied = 0;                   // enabled by the bench and not yet seen idle

  function automatic logic [11:0] stream_register(input int stream, input logic [11:0] offset);
    return 12'h100 + 12'(32 * stream) + offset;
  endfunction

  function automatic int ls_words(input int stream);
    return cfg_slices[stream] * ((cfg_width[stream] + 5) / 6);
  endfunction

  // One process writes the parameters for every call.
  bit program_request = 0;
  int program_stream_index = 0;

  task automatic program_stream(input int stream, input int slice_width, input int slice_count,
                                input int bits_per_pixel, input int lines, input int slot, input int base);
    cfg_width[stream] = slice_width;
    cfg_slices[stream] = slice_count;
    cfg_bpp[stream] = bits_per_pixel;
    cfg_height[stream] = lines;
    cfg_slot[stream] = slot;
    cfg_base[stream] = base;
    program_stream_index = stream;
    program_request = 1'b1;
    wait (!program_request);
  endtask

  initial forever begin
    int stream;
    wait (program_request);
    stream = program_stream_index;
    u_ahb.write(stream_register(stream, S_WIDTH), cfg_width[stream]);
    u_ahb.write(stream_register(stream, S_SLICES), cfg_slices[stream]);
    u_ahb.write(stream_register(stream, S_BPP), cfg_bpp[stream]);
    u_ahb.write(stream_register(stream, S_HEIGHT), cfg_height[stream]);
    u_ahb.write(stream_register(stream, S_SLOT), cfg_slot[stream]);
    u_ahb.write(stream_register(stream, S_LSBASE), cfg_base[stream]);
    program_request = 1'b0;
  end

  // Refusal cause of an enable by the interface's checks, in their order, 0 when it is taken.
  function automatic int expected_cause(input int stream);
    int words = ls_words(stream);
    int total = words;
    if (cfg_width[stream] == 0 || cfg_width[stream] % 3 != 0 || cfg_height[stream] == 0)
      return 1;
    if (cfg_slices[stream] == 0 || cfg_slices[stream] > 8)
      return 2;
    if (cfg_bpp[stream] == 0 || (cfg_width[stream] * cfg_bpp[stream] + 255) / 256 > 32)
      return 3;
    if (cfg_slot[stream] + cfg_slices[stream] > SLOTS)
      return 4;
    for (int u = 0; u < stream_count; u++)
      if (u != stream && occupied[u] && cfg_slot[stream] < cfg_slot[u] + cfg_slices[u] &&
          cfg_slot[u] < cfg_slot[stream] + cfg_slices[stream])
        return 4;
    if (cfg_base[stream] + words > LINE_STORE_WORDS)
      return 5;
    for (int u = 0; u < stream_count; u++)
      if (u != stream && occupied[u]) begin
        total += ls_words(u);
        if (cfg_base[stream] < cfg_base[u] + ls_words(u) && cfg_base[u] < cfg_base[stream] + words)
          return 5;
      end
    if (total > LINE_STORE_WORDS)
      return 5;
    if (occupied[stream])
      return 6;
    return 0;
  endfunction

  // ENABLES
  // The register block checks an enable in the write itself, so the outcome is read back at once.
  // One process serves every call, which keeps the code of each call small.
  bit enable_request = 0;
  int enable_stream = 0;
  int enable_cause = 0;
  string enable_what;

  task automatic try_enable(input int stream, input int cause, input string what);
    enable_stream = stream;
    enable_cause = cause;
    enable_what = what;
    enable_request = 1'b1;
    wait (!enable_request);
  endtask

  initial forever begin
    logic [31:0] control;
    logic [31:0] interrupts;
    logic [31:0] error_value;
    wait (enable_request);
    u_ahb.write(stream_register(enable_stream, S_CTRL), 32'h1);
    u_ahb.read(stream_register(enable_stream, S_CTRL), control);
    u_ahb.read(IRQ_STATUS, interrupts);
    u_ahb.read(ERROR, error_value);
    if (enable_cause == 0) begin
      if (control != 32'h1 || interrupts[4 + enable_stream])
        fail($sformatf("%s: enable of stream %0d not taken (S_CTRL 0x%0h, ERROR 0x%0h)", enable_what,
                       enable_stream, control, error_value));
      occupied[enable_stream] = 1'b1;
    end
    else begin
      if (control != 32'h0)
        fail($sformatf("%s: S_CTRL of stream %0d reads 0x%0h after the enable, expected a refusal",
                       enable_what, enable_stream, control));
      if (!interrupts[4 + enable_stream])
        fail($sformatf("%s: no refusal bit for stream %0d", enable_what, enable_stream));
      if (error_value != 32'(enable_stream * 16 + enable_cause))
        fail($sformatf("%s: ERROR 0x%02h, expected cause %0d of stream %0d", enable_what, error_value,
                       enable_cause, enable_stream));
      u_ahb.write(IRQ_STATUS, 32'h1 << (4 + enable_stream));
      u_ahb.expect_value(IRQ_STATUS, 32'h1 << (4 + enable_stream), 32'h0, "refusal bit after its clear");
      u_ahb.sync();
    end
    enable_request = 1'b0;
  end

  task automatic check_enable(input int stream, input string what);
    try_enable(stream, expected_cause(stream), what);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic wait_idle(input bit [3:0] streams, input int limit, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while ((status[7:4] & streams) != 4'b0 && polls < limit);
    if ((status[7:4] & streams) != 4'b0)
      fail($sformatf("%s: streams %b still busy", what, status[7:4] & streams));
    else
      occupied = occupied & ~streams;
  endtask

  task automatic disable_streams(input bit [3:0] streams, input string what);
    for (int t = 0; t < stream_count; t++)
      if (streams[t])
        u_ahb.write(stream_register(t, S_CTRL), 32'h0);
    wait_idle(streams, 400, what);
  endtask

  // CASE LOADING
  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  bit load_request = 0;
  string load_name;

  task automatic load_case(input string name);
    load_name = name;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  initial forever begin
    string directory;
    wait (load_request);
    u_down.close_case();
    directory = {"tests/cases/", load_name, "/"};
    if (case_name != "")
      directory = {"tests/cases/", case_name, "/"};
    foreach (params[i])
      params[i] = '0;
    if (!file_exists({directory, "params.hex"}) || !file_exists({directory, "beats.hex"}) ||
        !file_exists({directory, "expect.hex"}) || !file_exists({directory, "index.hex"})) begin
      fail({"case files missing in ", directory});
      finish_run();
    end
    $readmemh({directory, "params.hex"}, params);
    case_streams = '0;
    for (int t = 0; t < stream_count; t++) begin
      width[t]      = int'(params[8 * t + 1]);
      slices[t]     = int'(params[8 * t + 2]);
      bpp[t]        = int'(params[8 * t + 3]);
      height[t]     = int'(params[8 * t + 4]);
      first_slot[t] = int'(params[8 * t + 5]);
      ls_base[t]    = int'(params[8 * t + 6]);
      lines_sent[t] = int'(params[8 * t + 7]);
      accept[t]     = params[34 + t][0];
      case_streams[t] = params[8 * t][0] && accept[t] && lines_sent[t] > 0;
      u_down.width[t] = width[t];
      u_down.slices[t] = slices[t];
      u_down.height[t] = height[t];
      u_down.lines_sent[t] = lines_sent[t];
      u_down.traffic[t] = case_streams[t];
      u_down.space[t] = 8;
      u_down.restart_line[t] = 0;
      u_down.hold_credits[t] = 1'b0;
      u_down.check_overrun[t] = 1'b0;
      u_down.gap_watch[t] = 1'b0;
      u_down.stream_max_gap[t] = 0.0;
      u_down.stream_last_time[t] = 0.0;
      u_link.chunk_beats[t] = (width[t] * bpp[t] + 127) / 128;
    end
    u_link.running = 1'b0;
    u_link.passes = 1;
    u_down.passes = 1;
    u_link.interleave_beats = params[38][0];
    u_link.load({directory, "beats.hex"}, int'(params[32]));
    u_down.load({directory, "expect.hex"}, {directory, "index.hex"}, int'(params[33]));
    $display("%t case %s: streams %b, %0d beats, %0d pixels", $realtime, directory, case_streams, params[32],
             params[33]);
    load_request = 1'b0;
  end

  // Streams are enabled in stream order, each after the previous one took effect.
  task automatic configure_case();
    int cause;
    for (int t = 0; t < stream_count; t++)
      if (params[8 * t][0]) begin
        program_stream(t, width[t], slices[t], bpp[t], height[t], first_slot[t], ls_base[t]);
        cause = expected_cause(t);
        if ((cause == 0) != accept[t])
          fail($sformatf("case stream %0d: declared taken %0d, the interface's checks give cause %0d", t,
                         accept[t], cause));
        try_enable(t, cause, $sformatf("case stream %0d", t));
      end
  endtask

  // RESET SEQUENCE
  task automatic reset_all();
    logic [31:0] status;
    int polls;

    // A two-state start has no edge at time 0, so the resets rise first and then fall. The
    // asynchronous clears of the reset synchronizers then act whatever the random start.
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    hresetn = 1'b1;
    #(0.5 * scale);
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    occupied = 4'b0;
    #(40.0 * scale);
    @(posedge hclk);
    hresetn <= #(drive_delay) 1'b1;
    @(posedge lnk_clk);
    lnk_rst_n <= #(drive_delay) 1'b1;
    #(3.3 * scale);
    core_rst_n = 1'b1;
    repeat (4)
      @(posedge hclk);
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[8] && polls < 50);
    if (status[8])
      fail("the core stays in reset");
    if (status[7:4] != 4'b0)
      fail($sformatf("streams %b busy after the power-up reset", status[7:4]));
    u_monitor.armed = 1'b1;
    u_down.armed = 1'b1;
  endtask

  // CK_OUT PERIOD
  task automatic check_period(input real expected, input string what);
    int start;
    realtime limit;
    realtime measured;
    start = rise_count;
    limit = $realtime + 200.0 * scale;
    while (rise_count < start + 10 && $realtime < limit)
      #(1.0 * scale);
    if (rise_count < start + 10) begin
      fail($sformatf("%s: ck_out does not run", what));
      return;
    end
    measured = (rise_time[(start + 9) % 16] - rise_time[(start + 1) % 16]) / 8.0;
    if (measured < expected * 0.99 || measured > expected * 1.01)
      fail($sformatf("%s: ck_out period %0.3f ns, expected %0.3f ns", what, measured, expected));
  endtask

  // RATE CHANGE
  // Completion is measured from the rising hclk edge that ends the CTRL write's data phase to the first
  // rising edge of ck_out taken from the new source clock.
  task automatic change_rate(input bit rate, input bit check_irq);
    logic [31:0] status;
    realtime limit;
    realtime delay;
    int polls;
    u_ahb.sync();
    watch_source = rate ? SOURCE_LP : SOURCE_HR;
    first_new_edge = -1.0;
    watch_from = 1.0e12;
    u_ahb.write(CTRL, {31'h0, rate});
    u_ahb.sync();
    watch_from = u_ahb.data_phase_end;
    limit = $realtime + 400.0 * scale;
    while (first_new_edge < 0.0 && $realtime < limit)
      #(0.25 * scale);
    if (first_new_edge < 0.0) begin
      fail($sformatf("rate %0d: no edge of the new clock at ck_out within 400 ns", rate));
      return;
    end
    delay = first_new_edge - watch_from;
    if (delay > worst_rate_change)
      worst_rate_change = delay;
    $display("%t rate change to %s: %0.3f ns, %0.2f ck_lp cycles", $realtime, rate ? "lr" : "hr", delay,
             delay / (2.5 * scale));
    if (delay > RATE_CHANGE_LP_CYCLES * 2.5 * scale)
      fail($sformatf("rate change to %s took %0.3f ns", rate ? "lr" : "hr", delay));
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while ((status[0] != rate || status[1]) && polls < 20);
    if (status[0] != rate || status[1])
      fail($sformatf("STATUS 0x%0h after the rate change to %0d", status, rate));
    check_period(rate ? 2.5 * scale : 1.25 * scale, "after the rate change");
    if (check_irq) begin
      u_ahb.expect_value(IRQ_STATUS, 32'h100, 32'h100, "rate change done");
      u_ahb.sync();

      // irq follows IRQ_STATUS one register later
      repeat (2)
        @(posedge hclk);
      if (irq !== 1'b1)
        fail("irq low with rate change done enabled");
    end
    u_ahb.write(IRQ_STATUS, 32'h100);
    u_ahb.expect_value(IRQ_STATUS, 32'h100, 32'h0, "rate change done after its clear");
    u_ahb.sync();
    repeat (2)
      @(posedge hclk);
    if (check_irq && irq !== 1'b0)
      fail("irq high after the clear");
  endtask

  // TRAFFIC
  task automatic start_traffic();
    traffic_running = 1'b1;
    u_link.running = 1'b1;
  endtask

  task automatic wait_complete(input string what);
    realtime limit = time_limit * scale;
    while (!(u_down.complete() && u_link.done()) && $realtime < limit)
      #(100.0 * scale);
    #(400.0 * scale);
    traffic_running = 1'b0;
    if (!u_down.complete())
      fail($sformatf("%s: pictures incomplete", what));
  endtask

  task automatic wait_progress(input bit [3:0] streams, input int lines, input string what);
    realtime limit = $realtime + 50000.0 * scale;
    bit ready;
    do begin
      #(20.0 * scale);
      ready = 1'b1;
      for (int t = 0; t < stream_count; t++)
        if (streams[t] && !u_down.stream_progress(t, lines))
          ready = 1'b0;
    end while (!ready && $realtime < limit);
    if (!ready)
      fail($sformatf("%s: streams %b never reached line %0d", what, streams, lines));
  endtask

  task automatic wait_pixels(input int count);
    realtime limit = $realtime + 100000.0 * scale;
    while (u_down.pixels < count && $realtime < limit)
      #(10.0 * scale);
  endtask

  // A restart must fall inside the picture that the stream is decoding, so that a slice-line with tag
  // bit 7 after the reset can only belong to the restarted picture. With one picture the link restarts
  // the same picture, which has no beats in flight.
  function automatic bit link_behind(input int stream);
    return u_link.pictures[stream] <= 1 || u_link.position[stream] <= u_link.picture_start[stream][1];
  endfunction

  task automatic restart_streams(input bit [3:0] streams);
    int target;
    for (int t = 0; t < stream_count; t++)
      if (streams[t]) begin
        target = u_link.restart(t, u_link.next_picture(t) + 1);
        u_down.restart_line[t] = target * height[t];
      end
  endtask

  task automatic pause_link();
    realtime limit = $realtime + 2000.0 * scale;
    u_link.paused = 1'b1;
    while (u_link.offer_valid && $realtime < limit)
      #(5.0 * scale);
    if (u_link.offer_valid)
      fail("the beat on offer is never taken");
  endtask

  // S_LINES counts since core reset, as the downstream's completed slice-lines do.
  task automatic check_lines_decoded();
    logic [31:0] data;
    int lines;
    for (int t = 0; t < stream_count; t++)
      if (case_streams[t]) begin
        lines = u_down.slice_line_base[t];
        for (int s = 0; s < slices[t]; s++)
          lines += u_down.completed[8 * t + s];
        read_register(stream_register(t, S_LINES), data);
        if (data != 32'(lines % 65536))
          fail($sformatf("S_LINES of stream %0d is %0d, expected %0d", t, data, lines));
      end
  endtask

  // S_LINES lags the core count by about four hclk and three core cycles. It is judged against the port
  // with wide margins: a slice-line must not show within one hclk cycle after its last pixel has left,
  // and must show within twice the nominal lag. A read shows the count as it stood at the edge that
  // ended the address phase. Needs out_ready high, so that a last pixel leaves as soon as it is decoded.
  bit lines_watch = 0;
  bit lines_watch_done = 1;
  int lines_watch_stream = 0;
  int lines_watch_reads = 0;
  int lines_left = 0;
  realtime lines_closest = 0.0;
  realtime line_left_time [int];

  always @(negedge ck_out) begin
    int done;
    if (lines_watch) begin
      done = 0;
      for (int s = 0; s < slices[lines_watch_stream]; s++)
        done += u_down.completed[8 * lines_watch_stream + s];
      while (lines_left < done) begin
        lines_left++;
        line_left_time[lines_left] = rise_time[(rise_count - 1) % 16];
      end
    end
  end

  task automatic watch_lines(input int stream, input real core_period);
    logic [31:0] data;
    realtime sampled;
    realtime late = 2.0 * (4.0 * 5.0 * scale + 3.0 * core_period);
    int overdue;
    lines_watch_stream = stream;
    lines_left = 0;
    line_left_time.delete();
    lines_watch_reads = 0;
    lines_closest = 1.0e9;
    lines_watch_done = 1'b0;
    lines_watch = 1'b1;
    fork
      begin
        while (lines_watch) begin
          read_register(stream_register(stream, S_LINES), data);
          sampled = u_ahb.data_phase_end - 5.0 * scale;
          lines_watch_reads++;
          if (data > 0 && int'(data) <= lines_left && sampled - line_left_time[int'(data)] < lines_closest)
            lines_closest = sampled - line_left_time[int'(data)];
          if (int'(data) > lines_left)
            fail($sformatf("S_LINES of stream %0d is %0d with %0d slice-lines out", stream, data, lines_left));
          else if (data > 0 && sampled - line_left_time[int'(data)] < 5.0 * scale)
            fail($sformatf("slice-line %0d of stream %0d in S_LINES %0.3f ns after it left", data, stream,
                           sampled - line_left_time[int'(data)]));
          overdue = 0;
          for (int k = int'(data) + 1; k <= lines_left; k++)
            if (sampled - line_left_time[k] > late)
              overdue = k;
          if (overdue > 0)
            fail($sformatf("slice-line %0d of stream %0d left %0.3f ns ago and S_LINES is %0d", overdue, stream,
                           sampled - line_left_time[overdue], data));
        end
        lines_watch_done = 1'b1;
      end
    join_none
  endtask

  task automatic stop_watch_lines();
    lines_watch = 1'b0;
    wait (lines_watch_done);
    $display("%t S_LINES of stream %0d read %0d times against %0d slice-lines, closest %0.3f ns after a line left",
             $realtime, lines_watch_stream, lines_watch_reads, lines_left, lines_closest);
    if (lines_left == 0 || lines_watch_reads < lines_left)
      fail("too few slice-lines or S_LINES reads to judge the lag");
  endtask

  task automatic check_drops(input logic [3:0] expected, input logic [3:0] mask = 4'hF);
    logic [31:0] data;
    read_register(IRQ_STATUS, data);
    if ((data[3:0] & mask) != (expected & mask))
      fail($sformatf("stream dropped bits %b, expected %b", data[3:0], expected));
  endtask

  // TESTS
  task automatic test_workload(input bit low_rate);
    int mpix;
    load_case("workload");
    reset_all();
    if (low_rate)
      change_rate(1'b1, 1'b0);
    else
      check_period(1.25 * scale, "mode hr");
    configure_case();
    u_down.mark_low = u_down.expected_pixels / 4;
    u_down.mark_high = 3 * u_down.expected_pixels / 4;
    start_traffic();
    watch_lines(0, low_rate ? 2.5 * scale : 1.25 * scale);
    wait_complete(test);
    stop_watch_lines();
    if (u_down.mark_high_time > u_down.mark_low_time && u_down.mark_low_time > 0.0) begin
      mpix = int'(1000.0 * real'(u_down.mark_high - u_down.mark_low) /
                  (u_down.mark_high_time - u_down.mark_low_time) * scale);
      $display("FIGURE %s %0d", low_rate ? "lr_mpix_per_s" : "hr_mpix_per_s", mpix);
      if (mpix < (low_rate ? LR_MPIX_PER_S : HR_MPIX_PER_S))
        fail($sformatf("%0d Mpix/s, the specification asks for %0d", mpix,
                       low_rate ? LR_MPIX_PER_S : HR_MPIX_PER_S));
    end
    else
      fail("no steady state to measure");
    check_lines_decoded();
    check_drops(4'b0);
  endtask

  // Both directions under traffic, then a second write while a change runs.
  task automatic test_rate_change();
    logic [31:0] status;
    int polls;
    load_case("workload");
    reset_all();
    u_ahb.write(IRQ_ENABLE, 32'h100);
    configure_case();
    u_down.ready_percent = 90;
    start_traffic();
    wait_pixels(u_down.expected_pixels / 5);
    change_rate(1'b1, 1'b1);
    wait_pixels(u_down.expected_pixels / 2);
    change_rate(1'b0, 1'b1);

    // RATE written twice in a row ends on the last value
    wait_pixels(3 * u_down.expected_pixels / 4);
    u_ahb.write(CTRL, 32'h1);
    u_ahb.write(CTRL, 32'h0);
    u_ahb.expect_value(STATUS, 32'h2, 32'h2, "STATUS while a change runs");
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[1] && polls < 40);
    if (status[1:0] != 2'b00)
      fail($sformatf("STATUS 0x%0h after RATE 1 then 0", status));
    check_period(1.25 * scale, "after RATE 1 then 0");
    wait_complete(test);
    $display("FIGURE rate_change_ns %0.3f", worst_rate_change / scale);
    check_lines_decoded();
    check_drops(4'b0);
  endtask

  // Core reset at two phases of ck_hr and once right after a credit pulse, with credits pulsed while the
  // decoder does not count them.
  task automatic test_reset_core();
    real phases [3] = '{0.05, 0.33, 0.0};
    real holds [3] = '{31.0, 47.0, 64.0};
    logic [31:0] status;
    load_case("pictures");
    for (int t = 0; t < stream_count; t++) begin
      u_down.space[t] = 1;
      u_down.check_overrun[t] = case_streams[t];
    end
    reset_all();
    configure_case();
    u_down.ready_percent = 80;
    u_down.drain_percent = 50;
    u_down.credit_noise = 1'b1;
    start_traffic();
    for (int i = 0; i < core_resets; i++) begin
      wait_progress(case_streams, 2, $sformatf("core reset %0d", i));
      if (phases[i] > 0.0) begin
        @(posedge ck_hr);
        #(phases[i] * 1.25 * scale);
      end
      else begin
        do
          @(negedge ck_out);
        while (u_down.out_credit == 4'b0 || !u_down.credit_ready_seen);
        #(drive_delay);
      end
      core_rst_n = 1'b0;
      $display("%t core reset %0d asserted", $realtime, i);
      u_down.reset_event(1'b1, case_streams);

      // register access during the reset
      #(20.0 * scale);
      u_ahb.expect_value(STATUS, 32'h100, 32'h100, "STATUS during core reset");
      u_ahb.expect_value(stream_register(0, S_CTRL), 32'h1, {31'h0, occupied[0]}, "S_CTRL during core reset");
      u_ahb.sync();
      #((holds[i] - 20.0) * scale);

      // The link restarts its streams once in_ready is low, since beats taken before the reset reached the
      // port are lost with the FIFO. Then the release, with an access in the first fabric cycle.
      restart_streams(case_streams);
      u_ahb.sync();
      @(posedge hclk);
      core_rst_n <= #(drive_delay) 1'b1;
      u_ahb.read(STATUS, status, 1'b1);
    end
    wait_complete(test);
    u_ahb.expect_value(STATUS, 32'h100, 32'h0, "STATUS after core reset");
    check_lines_decoded();
    if (u_monitor.beats_in_reset != 0)
      fail($sformatf("%0d beats taken during reset", u_monitor.beats_in_reset));
    short_core_resets();
    switch_resets();
  endtask

  // Core reset pulses of one cycle plus 200 ps at four phases of ck_hr, each between two passes of the
  // case, with the stream idle and its one line credit given. The next pass must come out whole, which
  // needs the credit that the downstream gives once it sees out_credit_ready again.
  task automatic short_core_resets();
    real phases [4] = '{0.1, 0.4, 0.7, 1.0};
    int stream = 1;
    load_case("oneslice");
    u_down.space[stream] = 1;
    u_down.check_overrun[stream] = 1'b1;
    reset_all();
    configure_case();
    u_link.passes = 5;
    u_down.passes = 5;
    start_traffic();
    for (int i = 0; i < 4; i++) begin
      while (u_link.pass != i || u_link.position[stream] < u_link.stream_beats[stream])
        @(negedge lnk_clk);
      u_link.paused = 1'b1;
      wait_lines(stream, (i + 1) * u_down.lines_sent[stream], "before a short core reset");
      #(200.0 * scale);
      @(posedge ck_hr);
      #(phases[i] * scale);
      core_rst_n = 1'b0;
      u_down.reset_event(1'b1, case_streams);
      #((1.25 + 0.2) * scale);
      core_rst_n = 1'b1;
      $display("%t short core reset %0d released", $realtime, i);
      #(50.0 * scale);
      u_down.restart_line[stream] = (i + 1) * u_down.lines_sent[stream];
      u_link.paused = 1'b0;
    end
    wait_complete("short core resets");
    check_lines_decoded();
  endtask

  task automatic wait_lines(input int stream, input int lines, input string what);
    realtime limit = $realtime + 20000.0 * scale;
    while ((u_down.next_line[8 * stream] < lines || u_down.lane_busy[0] || u_down.lane_busy[1] ||
            u_down.lane_busy[2]) && $realtime < limit)
      #(10.0 * scale);
    if ($realtime >= limit)
      fail($sformatf("%s: stream %0d never reached line %0d", what, stream, lines));
  endtask

  // Resets of the clock switch with a pixel waiting at the port, from hr and from lr. hresetn falls
  // first, so the switch stops the core clock before the core reset synchronizer sees an edge, and
  // core_rst_n rises while the clock is stopped. The ports must be low from core_rst_n's fall through
  // the first edges of the restarted clock.
  task automatic switch_resets();
    logic [31:0] data;
    int polls;
    for (int i = 0; i < 2; i++) begin
      load_case("oneslice");
      u_down.space[1] = 2;
      reset_all();
      if (i == 1)
        change_rate(1'b1, 1'b0);
      configure_case();
      start_traffic();
      wait_progress(case_streams, 2, "switch reset");
      u_down.ready_percent = 0;
      #(100.0 * scale);
      if (out_valid === 3'b000)
        fail("no pixel waits at the port before the switch reset");
      hresetn = 1'b0;
      #(0.28 * scale);
      core_rst_n = 1'b0;
      u_down.reset_event(1'b1, case_streams);
      $display("%t switch reset asserted with out_valid %b", $realtime, out_valid);
      #(30.0 * scale);
      core_rst_n = 1'b1;
      #((6.0 + 10.0 * i) * scale);
      hresetn = 1'b1;
      u_down.ready_percent = 100;
      polls = 0;
      do begin
        read_register(STATUS, data);
        polls++;
      end while ((data[8] || data[1:0] != 2'b00) && polls < 50);
      if (data[8] || data[1:0] != 2'b00)
        fail($sformatf("STATUS 0x%0h after a switch reset", data));
      check_period(1.25 * scale, "after a switch reset");
      wait_idle(4'hF, 400, "after a switch reset");
      occupied = 4'b0;

      // the stream again from its next picture
      pause_link();
      restart_streams(case_streams);
      configure_case();
      u_link.paused = 1'b0;
      wait_complete("after a switch reset");
      check_lines_decoded();
    end
  endtask

  // The workload case has eight slices of 23-word chunks, so the reset cuts a line whose later chunks are
  // missing, and those slices come out as fill lines.
  task automatic test_reset_link();
    realtime limit;
    load_case("workload");
    reset_all();
    configure_case();
    u_down.ready_percent = 90;
    start_traffic();
    wait_progress(case_streams, 2, "link reset");
    limit = $realtime + 20000.0 * scale;
    while (!u_down.stream_cut(0, 2) && $realtime < limit)
      #(1.0 * scale);
    if (!u_down.stream_cut(0, 2))
      fail("stream 0 never had line 2 begun on some slices only");
    for (int t = 0; t < stream_count; t++)
      if (case_streams[t] && !link_behind(t))
        fail($sformatf("link is already in the next picture of stream %0d", t));
    @(posedge lnk_clk);
    #(0.37 * 3.2 * scale);
    lnk_rst_n = 1'b0;
    $display("%t link reset asserted", $realtime);
    u_link.abort_offer();
    restart_streams(case_streams);
    u_down.reset_event(1'b0, case_streams);
    #(40.0 * scale);

    // The next in_sof is on offer when the reset ends.
    @(posedge lnk_clk);
    lnk_rst_n <= #(drive_delay) 1'b1;
    wait_complete(test);
    check_lines_decoded();
    if (u_monitor.beats_in_reset != 0)
      fail($sformatf("%0d beats taken during reset", u_monitor.beats_in_reset));
  endtask

  // Fabric reset while the core runs on ck_lp, so RATE returning to 0 moves it back to ck_hr.
  task automatic test_reset_fabric();
    logic [31:0] data;
    int polls;
    load_case("credits");
    reset_all();
    change_rate(1'b1, 1'b0);
    u_ahb.write(DROP_TIMEOUT, 32'h2000);
    u_ahb.write(IRQ_ENABLE, 32'h1F0);
    configure_case();
    start_traffic();
    wait_progress(case_streams, 2, "fabric reset");
    @(posedge hclk);
    #(0.41 * 5.0 * scale);
    hresetn = 1'b0;
    $display("%t fabric reset asserted", $realtime);
    u_down.reset_event(1'b0, case_streams);
    u_ahb.write_in_reset(stream_register(0, S_WIDTH), 32'h0AB);
    #(30.0 * scale);
    if (irq !== 1'b0)
      fail("irq high during hresetn");

    // release with a write in the first fabric cycle
    u_ahb.sync();
    @(posedge hclk);
    hresetn <= #(drive_delay) 1'b1;
    u_ahb.write(IRQ_ENABLE, 32'h004, 1'b1);
    u_ahb.expect_value(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h004, "write in the first cycle after hresetn");
    u_ahb.expect_value(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after hresetn");
    u_ahb.expect_value(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after hresetn");
    u_ahb.expect_value(DROP_TIMEOUT, 32'hFFFF_FFFF, 32'h1000, "DROP_TIMEOUT after hresetn");
    u_ahb.expect_value(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after hresetn");
    for (int t = 0; t < stream_count; t++)
      u_ahb.expect_value(stream_register(t, S_CTRL), 32'hFFFF_FFFF, 32'h0, "S_CTRL after hresetn");
    read_register(stream_register(0, S_WIDTH), data);
    if (data[11:0] == 12'h0AB)
      fail("a write during hresetn was taken");

    // back to ck_hr by the normal sequence
    polls = 0;
    do begin
      read_register(STATUS, data);
      polls++;
    end while ((data[0] || data[1]) && polls < 40);
    if (data[1:0] != 2'b00)
      fail($sformatf("STATUS 0x%0h after hresetn in lr", data));
    check_period(1.25 * scale, "after hresetn");
    wait_idle(4'hF, 400, "after hresetn");
    occupied = 4'b0;

    // streams back at their next picture
    pause_link();
    restart_streams(case_streams);
    configure_case();
    u_link.paused = 1'b0;
    wait_complete(test);
    check_lines_decoded();
    if (u_monitor.beats_in_reset != 0)
      fail($sformatf("%0d beats taken during reset", u_monitor.beats_in_reset));
  endtask

  task automatic test_credits();
    load_case("credits");
    for (int t = 0; t < stream_count; t++) begin
      u_down.space[t] = 1;
      u_down.check_overrun[t] = case_streams[t];
    end
    reset_all();
    configure_case();
    u_link.passes = 2;
    u_down.passes = 2;
    u_down.ready_percent = 60;
    u_down.ready_burst = 40;
    u_down.drain_percent = 30;
    u_link.gap_percent = 20;
    start_traffic();
    wait_complete(test);
    check_lines_decoded();
    check_drops(4'b0);

    // slice-lines in flight behind a stalled downstream, one stream of four slices and four streams
    inflight_phase("inflight/slices4", 1'b1, 1'b0, "four slices in flight");
    inflight_phase("inflight/streams4", 1'b1, 1'b0, "four streams in flight");
  endtask

  task automatic test_limits();
    int free_slot;
    int free_word;
    int good_width;
    int keep;
    int stop;
    bit taken;
    logic [31:0] status;
    logic [31:0] status_after;
    logic [31:0] control;

    // line-store total, at and over 1,280 words
    load_case("linestore");
    reset_all();
    configure_case();
    good_width = 6 * ((LINE_STORE_WORDS - ls_base[1]) / slices[1]);
    program_stream(1, good_width, slices[1], bpp[1], height[1], first_slot[1], ls_base[1]);
    check_enable(1, "line store filled to its last word");
    disable_streams(4'b0011, "line-store case");

    // chunk over its slot, another stream runs on
    load_case("oversize");
    configure_case();
    start_traffic();
    wait_complete("oversize case");
    check_lines_decoded();
    disable_streams(case_streams, "oversize case");

    // storage of a busy stream
    load_case("credits");
    configure_case();
    u_down.gap_watch[0] = 1'b1;
    keep = 0;
    stop = 2;
    start_traffic();
    free_slot = cfg_slot[stop] + cfg_slices[stop];
    free_word = cfg_base[stop] + ls_words(stop);
    for (int t = 0; t < stream_count; t++)
      if (occupied[t] && cfg_base[t] + ls_words(t) > free_word)
        free_word = cfg_base[t] + ls_words(t);

    // each refusal cause
    program_stream(1, 960, 1, 12, 4, free_slot, free_word);
    check_enable(1, "960-pixel slice at 12 bpp");
    program_stream(1, 684, 1, 12, 4, free_slot, free_word);
    check_enable(1, "684-pixel slice at 12 bpp, 33 words");
    program_stream(1, 100, 1, 12, 4, free_slot, free_word);
    check_enable(1, "width not a multiple of 3");
    program_stream(1, 96, 1, 12, 0, free_slot, free_word);
    check_enable(1, "height 0");
    program_stream(1, 96, 9, 12, 4, free_slot, free_word);
    check_enable(1, "nine slices");
    program_stream(1, 96, 2, 0, 4, free_slot, free_word);
    check_enable(1, "bpp 0");
    program_stream(1, 96, 2, 12, 4, 15, free_word);
    check_enable(1, "slots past 15");
    program_stream(1, 96, 1, 12, 4, cfg_slot[keep] + cfg_slices[keep] - 1, free_word);
    check_enable(1, "slot of stream 0");
    program_stream(1, 96, 1, 12, 4, free_slot, cfg_base[keep] + 1);
    check_enable(1, "line-store words of stream 0");
    program_stream(1, 12, 1, 12, 4, free_slot, LINE_STORE_WORDS - 1);
    check_enable(1, "line-store words past 1,279");
    program_stream(1, 681, 1, 12, 4, free_slot, free_word);
    check_enable(1, "681-pixel slice at 12 bpp, 32 words");
    disable_streams(4'b0010, "stream 1");

    // a stopping stream keeps its storage
    // The enable follows the disable in the next transfer, inside the seven hclk cycles for which the
    // interface keeps a disabled stream busy.
    wait_progress(4'(1 << stop), 2, "stream 2 before its disable");
    program_stream(1, cfg_width[stop], cfg_slices[stop], cfg_bpp[stop], cfg_height[stop], cfg_slot[stop],
                   cfg_base[stop]);
    u_ahb.write(stream_register(stop, S_CTRL), 32'h0);
    u_down.reset_event(1'b0, 4'(1 << stop));
    check_enable(1, "storage of stopping stream 2");
    taken = 1'b0;
    for (int attempt = 0; attempt < 400 && !taken; attempt++) begin
      // A busy bit only falls once the stream is disabled, so the read before bounds a refusal and the
      // read after bounds an enable that was taken.
      read_register(STATUS, status);
      u_ahb.write(stream_register(1, S_CTRL), 32'h1);
      read_register(stream_register(1, S_CTRL), control);
      read_register(STATUS, status_after);
      taken = control[0];
      if (taken && status_after[4 + stop])
        fail("stream 1 taken on the storage of stream 2 while stream 2 was busy");
      if (!taken && !status[4 + stop])
        fail("stream 1 refused with stream 2 idle");
      if (!taken)
        u_ahb.write(IRQ_STATUS, 32'h1 << 5);
    end
    if (!taken)
      fail("stream 1 never taken on the storage of stream 2");
    occupied = (occupied & ~4'(1 << stop)) | 4'b0010;
    disable_streams(4'b0010, "stream 1 on the storage of stream 2");

    // stream 2 again from its next picture
    pause_link();
    restart_streams(4'(1 << stop));
    program_stream(stop, width[stop], slices[stop], bpp[stop], height[stop], first_slot[stop], ls_base[stop]);
    check_enable(stop, "stream 2 again");
    u_link.paused = 1'b0;
    wait_complete(test);
    if (u_down.stream_max_gap[keep] > 3000.0 * scale)
      fail($sformatf("stream 0 stopped for %0.0f ns", u_down.stream_max_gap[keep]));
    check_drops(4'b0, 4'b1011);

    // a stream enabled again while it is still busy from its disable
    u_ahb.write(stream_register(keep, S_CTRL), 32'h0);
    try_enable(keep, 6, "stream 0 again right after its disable");
  endtask

  // Stream 0's credits are withheld until it is dropped, stream 2 keeps going. Six chunks of stream 0 fill
  // a slot, so the link stalls on it.
  task automatic test_stall_drop();
    localparam int TIMEOUT_CYCLES = 1024;
    logic [31:0] data;
    int polls;
    int keep = 2;
    int stall = 0;
    load_case("credits");
    for (int t = 0; t < stream_count; t++) begin
      u_down.space[t] = 1;
      u_down.check_overrun[t] = case_streams[t];
    end
    reset_all();
    u_ahb.write(DROP_TIMEOUT, TIMEOUT_CYCLES);
    u_ahb.write(IRQ_ENABLE, 32'h1 << stall);
    configure_case();
    u_down.gap_watch[keep] = 1'b1;
    start_traffic();

    wait_progress(4'(1 << stall), 2, "stream 0 before the stall");
    u_down.hold_credits[stall] = 1'b1;
    u_down.reset_event(1'b0, 4'(1 << stall));
    u_down.stream_max_gap[keep] = 0.0;
    $display("%t stream %0d credits withheld", $realtime, stall);
    polls = 0;
    do begin
      read_register(IRQ_STATUS, data);
      polls++;
    end while (!data[stall] && polls < 4000);
    if (!data[stall])
      fail("stream 0 never dropped");
    else
      $display("%t stream %0d dropped", $realtime, stall);
    if (data[keep])
      fail("stream 2 dropped");
    repeat (2)
      @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq low with the drop enabled");

    // the link restarts the stream with a new picture
    restart_streams(4'(1 << stall));
    u_down.hold_credits[stall] = 1'b0;
    u_ahb.write(IRQ_STATUS, 32'h1 << stall);
    u_ahb.expect_value(IRQ_STATUS, 32'h1 << stall, 32'h0, "drop bit after its clear");
    wait_complete(test);
    $display("%t longest gap of stream 2: %0.0f ns", $realtime, u_down.stream_max_gap[keep]);
    if (u_down.stream_max_gap[keep] > (TIMEOUT_CYCLES * 3.2 + 1500.0) * scale)
      fail($sformatf("stream 2 stopped for %0.0f ns", u_down.stream_max_gap[keep]));
    check_drops(4'b0, 4'(~(1 << stall)));

    // cuts right after a picture that arrived whole
    test_drop_whole();

    // cuts deep inside a picture taller than 256 lines
    test_drop_tall(1'b0);
  endtask

  // Protocol model cases not covered by the other runs: a drop while line 0 still waits in the slots,
  // and a disable after one slice of line 0 has left. One line of room and overrun checks throughout.
  task automatic test_protocol();
    localparam int TIMEOUT_CYCLES = 256;
    logic [31:0] data;
    int polls;
    int first;
    int keep = 2;
    int stall = 0;
    load_case("credits");
    for (int t = 0; t < stream_count; t++) begin
      u_down.space[t] = 1;
      u_down.check_overrun[t] = case_streams[t];
    end

    // Neither stream gets a credit until the full slot of stream 0 drops it, so whole chunks of stream 2
    // wait in its slots while stream 0 is flushed.
    u_down.hold_credits[stall] = 1'b1;
    u_down.hold_credits[keep] = 1'b1;
    reset_all();
    u_ahb.write(DROP_TIMEOUT, TIMEOUT_CYCLES);
    configure_case();
    u_down.reset_event(1'b0, 4'(1 << stall));
    start_traffic();
    polls = 0;
    do begin
      read_register(IRQ_STATUS, data);
      polls++;
    end while (!data[stall] && polls < 4000);
    if (!data[stall])
      fail("stream 0 never dropped with its line 0 waiting");
    if (data[keep])
      fail("stream 2 dropped");
    restart_streams(4'(1 << stall));
    u_down.hold_credits[stall] = 1'b0;
    u_down.hold_credits[keep] = 1'b0;
    u_ahb.write(IRQ_STATUS, 32'h1 << stall);
    wait_complete("drop with line 0 waiting");

    // stream 2 disabled once the first slice-line of a new picture has left
    first = u_down.completed[8 * keep] + u_down.completed[8 * keep + 1];
    u_down.reset_event(1'b0, 4'(1 << keep));
    pause_link();
    restart_streams(4'(1 << keep));
    u_link.paused = 1'b0;
    traffic_running = 1'b1;
    polls = 0;
    while (u_down.completed[8 * keep] + u_down.completed[8 * keep + 1] == first && polls < 20000) begin
      @(posedge ck_out);
      polls++;
    end
    u_ahb.write(stream_register(keep, S_CTRL), 32'h0);
    u_down.reset_event(1'b0, 4'(1 << keep));
    wait_idle(4'(1 << keep), 400, "stream 2 after its disable");
    pause_link();
    restart_streams(4'(1 << keep));
    program_stream(keep, width[keep], slices[keep], bpp[keep], height[keep], first_slot[keep], ls_base[keep]);
    check_enable(keep, "stream 2 again");
    u_link.paused = 1'b0;
    wait_complete(test);
    check_drops(4'b0, 4'(~(1 << stall) & ~(1 << keep)));
  endtask

  // Picture 0 of the case arrives whole and waits in the slots for credit while picture 1 is cut: it comes
  // without its in_sof, its in_sof comes again inside it, or the link is reset before it begins. The link
  // then sends picture 1 again from its in_sof. No partial line reaches the downstream, so every line of
  // the case is compared exactly, and a line of the cut picture or a line of picture 0 missing shows.
  // The third cut runs in lr. +cut=N runs cut N alone.
  task automatic test_drop_whole();
    string cuts [3] = '{"picture without in_sof", "in_sof inside the picture", "link reset between pictures"};
    int first_cut = 0;
    int last_cut = 2;
    int stream = 1;
    int second;
    int line_beats;
    int polls;
    realtime limit;
    realtime pulse;
    logic [31:0] data;
    if ($value$plusargs("cut=%d", first_cut))
      last_cut = first_cut;
    for (int cut = first_cut; cut <= last_cut; cut++) begin
      load_case("modes");
      u_down.space[stream] = 1;
      u_down.check_overrun[stream] = 1'b1;
      u_down.drain_percent = 0;
      if (cut == first_cut) begin
        reset_all();
        configure_case();
      end
      if (cut == 2)
        change_rate(1'b1, 1'b0);
      second = u_link.picture_start[stream][1];
      line_beats = slices[stream] * u_link.chunk_beats[stream];
      case (cut)
        0: begin
          u_link.bare_stream = stream;
          u_link.bare_at = second;
          u_link.jump_at = u_link.stream_beats[stream];
        end
        1: u_link.jump_at = second + line_beats + u_link.chunk_beats[stream] + 3;
        default: begin
          u_link.hold_stream = stream;
          u_link.hold_at = second;
        end
      endcase
      if (cut < 2) begin
        u_link.jump_stream = stream;
        u_link.jump_to = second;
      end
      $display("%t cut %0d: %s", $realtime, cut, cuts[cut]);
      start_traffic();

      // The link reset follows once the last beat of picture 0 has left the link FIFO.
      if (cut == 2) begin
        limit = $realtime + 20000.0 * scale;
        while (!(u_link.position[stream] == second && !u_link.offer_valid) && $realtime < limit)
          #(1.0 * scale);
        #(100.0 * scale);
        @(posedge lnk_clk);
        #(0.37 * 3.2 * scale);
        pulse = (4.0 + u_link.random_below(21)) * scale;
        lnk_rst_n = 1'b0;
        u_link.abort_offer();
        #(pulse);
        lnk_rst_n = 1'b1;
        $display("%t link reset of %0.1f ns", $realtime, pulse);
        u_link.hold_stream = -1;
      end

      polls = 0;
      do begin
        read_register(IRQ_STATUS, data);
        polls++;
      end while (!data[stream] && polls < 4000);
      if (!data[stream])
        fail($sformatf("%s: stream %0d never dropped", cuts[cut], stream));
      u_ahb.write(IRQ_STATUS, 32'h1 << stream);
      u_down.drain_percent = 100;
      wait_complete(cuts[cut]);
      if (u_down.unchecked_lines != 0)
        fail($sformatf("%s: %0d lines checked by tag only", cuts[cut], u_down.unchecked_lines));
    end
    check_lines_decoded();
    check_drops(4'b0);
  endtask

  // The first picture of a tall case is cut once the scheduler has begun more than 128 of its lines: by
  // the in_sof of the second picture in place of slice 1 of line 140, or by a link reset after one beat
  // of line 194. The link holds the second picture until the lines before the cut have left. The first
  // picture must leave its whole lines from line 0, the misplaced in_sof's cut line with a fill line for
  // slice 1, and then the second picture whole. No time-out is set, so nothing but the realignment can
  // release the second picture's in_sof. +tallcut=N runs cut N alone.
  task automatic test_drop_tall(input bit standalone);
    string cuts [2] = '{"in_sof after 140 lines", "link reset after 194 lines"};
    string names [2] = '{"tall/misplaced", "tall/linkreset"};
    int first_cut = 0;
    int last_cut = 1;
    int stream = 1;
    int second;
    int line_beats;
    int cut_lines;
    int unchecked;
    int fills;
    int polls;
    bit left;
    realtime limit;
    realtime pulse;
    logic [31:0] data;
    if ($value$plusargs("tallcut=%d", first_cut))
      last_cut = first_cut;
    if (standalone)
      reset_all();
    else
      disable_streams(case_streams, "streams before the tall pictures");
    u_ahb.write(DROP_TIMEOUT, 32'h0);
    for (int cut = first_cut; cut <= last_cut; cut++) begin
      load_case(names[cut]);
      u_down.space[stream] = 8;
      u_down.check_overrun[stream] = 1'b1;
      u_down.drain_percent = 100;
      configure_case();
      second = u_link.picture_start[stream][1];
      line_beats = slices[stream] * u_link.chunk_beats[stream];
      cut_lines = (cut == 0) ? 140 : 194;
      u_link.jump_stream = stream;
      u_link.jump_at = cut_lines * line_beats + ((cut == 0) ? u_link.chunk_beats[stream] : 1);
      u_link.jump_to = second;
      u_link.hold_stream = stream;
      u_link.hold_at = second;
      unchecked = u_down.unchecked_lines;
      fills = u_down.fill_lines;
      $display("%t tall cut %0d: %s, %0d beats of picture 0", $realtime, cut, cuts[cut], u_link.jump_at);
      start_traffic();

      // every slice-line before the cut has left
      limit = $realtime + 60000.0 * scale;
      do begin
        #(20.0 * scale);
        left = u_down.next_line[8 * stream] >= cut_lines + ((cut == 0) ? 1 : 0);
        for (int s = 1; s < slices[stream]; s++)
          if (u_down.next_line[8 * stream + s] < cut_lines)
            left = 1'b0;
        for (int lane = 0; lane < 3; lane++)
          if (u_down.lane_busy[lane])
            left = 1'b0;
      end while (!left && $realtime < limit);
      if (!left)
        fail($sformatf("%s: the lines before the cut never left", cuts[cut]));
      #(200.0 * scale);
      u_down.reset_event(1'b0, 4'(1 << stream));
      u_down.restart_line[stream] = height[stream];

      if (cut == 1) begin
        @(posedge lnk_clk);
        #(0.37 * 3.2 * scale);
        pulse = (4.0 + u_link.random_below(21)) * scale;
        lnk_rst_n = 1'b0;
        u_link.abort_offer();
        #(pulse);
        lnk_rst_n = 1'b1;
        $display("%t link reset of %0.1f ns", $realtime, pulse);
      end
      u_link.hold_stream = -1;

      polls = 0;
      do begin
        read_register(IRQ_STATUS, data);
        polls++;
      end while (!data[stream] && polls < 4000);
      if (!data[stream])
        fail($sformatf("%s: stream %0d never dropped", cuts[cut], stream));
      u_ahb.write(IRQ_STATUS, 32'h1 << stream);

      limit = $realtime + 100000.0 * scale;
      while (!(u_down.complete() && u_link.done()) && $realtime < limit)
        #(100.0 * scale);
      #(400.0 * scale);
      traffic_running = 1'b0;
      if (!u_down.complete())
        fail($sformatf("%s: pictures incomplete, slice 0 at slice-line %0d", cuts[cut],
                       u_down.next_line[8 * stream]));
      if (u_down.unchecked_lines - unchecked != ((cut == 0) ? 1 : 0) ||
          u_down.fill_lines - fills != ((cut == 0) ? 1 : 0))
        fail($sformatf("%s: %0d lines checked by tag only and %0d fill lines", cuts[cut],
                       u_down.unchecked_lines - unchecked, u_down.fill_lines - fills));
      check_lines_decoded();
      check_drops(4'b0);
      disable_streams(case_streams, cuts[cut]);
    end
  endtask

  // Each case is sent twice, so that every lane wraps a slice from the last line of a picture to line 0.
  // Two lines of room, so that a picture that ran ahead of its credits shows as an overrun.
  task automatic test_modes();
    string cases [7] = '{"modes", "pictures", "oneslice", "history", "restore", "small12", "small8"};
    reset_all();
    foreach (cases[i]) begin
      load_case(cases[i]);
      for (int t = 0; t < stream_count; t++) begin
        u_down.space[t] = 2;
        u_down.check_overrun[t] = case_streams[t];
      end
      u_link.passes = 2;
      u_down.passes = 2;
      configure_case();
      start_traffic();
      wait_complete(cases[i]);
      check_lines_decoded();
      check_drops(4'b0);
      disable_streams(case_streams, cases[i]);
    end
  endtask

  task automatic test_errors();
    logic [31:0] data;
    int rises;
    logic [11:0] unmapped [7] = '{12'h01C, 12'h0FC, 12'h180, 12'h400, 12'h800, 12'hFFC, 12'h020};

    // scan clock path with only scan_clk running
    core_clocks_on = 1'b0;
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    scan_mode = 1'b1;
    u_monitor.restart_pulse_check(1'b0);
    #(30.0 * scale);
    rises = scan_edges;
    #(100.0 * scale);
    if (scan_edges - rises < 9)
      fail($sformatf("ck_out took %0d rising edges from scan_clk in 100 ns", scan_edges - rises));
    scan_mode = 1'b0;
    core_clocks_on = 1'b1;
    #(20.0 * scale);
    u_monitor.restart_pulse_check(1'b1);
    foreign_edges = 0;

    // reset values
    load_case("credits");
    reset_all();
    u_ahb.expect_value(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    u_ahb.expect_value(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
    u_ahb.expect_value(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset");
    u_ahb.expect_value(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset");
    u_ahb.expect_value(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    u_ahb.expect_value(DROP_TIMEOUT, 32'hFFFF_FFFF, 32'h1000, "DROP_TIMEOUT reset");
    u_ahb.expect_value(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR reset");
    for (int t = 0; t < stream_count; t++)
      for (int r = 0; r < register_count; r++)
        u_ahb.expect_value(stream_register(t, 12'(4 * r)), 32'hFFFF_FFFF, 32'h0, "stream register reset");

    // fields and unused bits
    u_ahb.write(IRQ_ENABLE, 32'hFFFF_FFFF);
    u_ahb.expect_value(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1FF, "IRQ_ENABLE ones");
    u_ahb.write(IRQ_ENABLE, 32'h0);
    u_ahb.write(CTRL, 32'hFFFF_FFFE);
    u_ahb.expect_value(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL unused bits");
    u_ahb.write(DROP_TIMEOUT, 32'hFFFF_A5A5);
    u_ahb.expect_value(DROP_TIMEOUT, 32'hFFFF_FFFF, 32'hA5A5, "DROP_TIMEOUT pattern");
    u_ahb.write(DROP_TIMEOUT, 32'h1000);
    for (int r = 1; r < 7; r++)
      u_ahb.write(stream_register(3, 12'(4 * r)), 32'hFFFF_FFFF);
    u_ahb.expect_value(stream_register(3, S_WIDTH), 32'hFFFF_FFFF, 32'hFFF, "S_WIDTH ones");
    u_ahb.expect_value(stream_register(3, S_SLICES), 32'hFFFF_FFFF, 32'hF, "S_SLICES ones");
    u_ahb.expect_value(stream_register(3, S_BPP), 32'hFFFF_FFFF, 32'h1F, "S_BPP ones");
    u_ahb.expect_value(stream_register(3, S_HEIGHT), 32'hFFFF_FFFF, 32'hFFF, "S_HEIGHT ones");
    u_ahb.expect_value(stream_register(3, S_SLOT), 32'hFFFF_FFFF, 32'hF, "S_SLOT ones");
    u_ahb.expect_value(stream_register(3, S_LSBASE), 32'hFFFF_FFFF, 32'h7FF, "S_LSBASE ones");
    program_stream(3, 0, 0, 0, 0, 0, 0);
    u_ahb.expect_value(stream_register(3, S_WIDTH), 32'hFFFF_FFFF, 32'h0, "S_WIDTH zeros");

    // read-only registers
    u_ahb.write(ID, 32'h0);
    u_ahb.write(STATUS, 32'hFFFF_FFFF);
    u_ahb.write(ERROR, 32'hFFFF_FFFF);
    u_ahb.write(stream_register(3, S_LINES), 32'hFFFF);
    u_ahb.expect_value(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    u_ahb.expect_value(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    u_ahb.expect_value(ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a write");
    u_ahb.expect_value(stream_register(3, S_LINES), 32'hFFFF_FFFF, 32'h0, "S_LINES after a write");
    u_ahb.expect_value(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writes");

    // ERROR responses, which change nothing
    foreach (unmapped[i]) begin
      u_ahb.expect_error(1'b0, unmapped[i]);
      u_ahb.expect_error(1'b1, unmapped[i]);
    end
    u_ahb.expect_error(1'b1, IRQ_ENABLE, 3'b000);
    u_ahb.expect_error(1'b1, IRQ_ENABLE, 3'b001);
    u_ahb.expect_error(1'b0, ID, 3'b001);
    u_ahb.expect_error(1'b1, IRQ_ENABLE + 12'h2);
    u_ahb.expect_error(1'b0, ID + 12'h1);
    u_ahb.expect_value(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after ERROR responses");
    u_ahb.expect_value(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after ERROR responses");

    // beats of a stream that is not enabled, and writes that a busy stream ignores
    configure_case();
    u_ahb.write(IRQ_ENABLE, 32'h002);
    start_traffic();
    wait_pixels(u_down.expected_pixels / 3);
    u_link.inject(1, 6);
    u_ahb.write(stream_register(0, S_WIDTH), 32'h0C0);
    u_ahb.write(stream_register(0, S_SLICES), 32'h1);
    u_ahb.write(DROP_TIMEOUT, 32'h0010);
    u_ahb.write(stream_register(0, S_CTRL), 32'h1);
    u_ahb.expect_value(stream_register(0, S_WIDTH), 32'hFFFF_FFFF, width[0], "S_WIDTH of a busy stream");
    u_ahb.expect_value(stream_register(0, S_SLICES), 32'hFFFF_FFFF, slices[0], "S_SLICES of a busy stream");
    u_ahb.expect_value(DROP_TIMEOUT, 32'hFFFF_FFFF, 32'h1000, "DROP_TIMEOUT with busy streams");
    u_ahb.expect_value(stream_register(0, S_CTRL), 32'hFFFF_FFFF, 32'h1, "ENABLE written again");
    u_ahb.expect_value(IRQ_STATUS, 32'h0F1, 32'h0, "no refusal for ENABLE written again");
    data = 0;
    for (int poll = 0; poll < 200 && !data[1]; poll++)
      read_register(IRQ_STATUS, data);
    if (!data[1])
      fail("beats of disabled stream 1 set no drop bit");
    repeat (2)
      @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq low with stream 1 dropped and enabled");
    u_ahb.write(IRQ_STATUS, 32'h0);
    u_ahb.expect_value(IRQ_STATUS, 32'h002, 32'h002, "drop bit after writing zero");
    u_ahb.write(IRQ_STATUS, 32'h002);
    u_ahb.expect_value(IRQ_STATUS, 32'h002, 32'h0, "drop bit after its clear");
    u_ahb.sync();
    repeat (2)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high after the clear");
    wait_complete(test);
    check_lines_decoded();
    check_drops(4'b0);

    // power-up reset while the core runs on ck_lp, and again in the middle of a change to ck_lp: the
    // switch is reset each time and starts again on ck_hr
    change_rate(1'b1, 1'b0);
    power_up_reset(1'b0);
    u_ahb.write(CTRL, 32'h1);
    u_ahb.sync();
    #(5.0 * scale);
    power_up_reset(1'b1);

    // power-up reset while ck_lp is stopped
    // The low-power PLL may still be starting when a power-up reset ends. ck_lp stops while it runs the
    // core, so the switch's ck_lp synchronizers keep the old select, and starts again after the release.
    change_rate(1'b1, 1'b0);
    lp_clock_on = 1'b0;
    power_up_reset(1'b0);
    steady_rise = -1.0;
    hr_steady = 1'b1;
    #(20.0 * scale);
    lp_clock_on = 1'b1;
    #(60.0 * scale);
    hr_steady = 1'b0;
    u_ahb.expect_value(STATUS, 32'h3, 32'h0, "STATUS once ck_lp runs again");
    check_period(1.25 * scale, "after ck_lp started again");
  endtask

  // SLICE-LINES IN FLIGHT
  // Slice-lines of 6 pixels are short enough that a lane takes its next slice-line while the last pixels
  // of its previous one still wait in its output stage: behind a downstream that holds every out_ready low
  // until line 0 of all slices has been decoded, and with four lanes behind the other lane of a shared
  // output lane. Every slice-line must leave, S_LINES must count each of them, and the streams must go
  // idle at their disable. A phase either starts from a core reset or follows the streams of its run,
  // which it disables first.
  task automatic wait_slice_lines(input realtime limit_ns, input string what);
    realtime limit = $realtime + limit_ns * scale;
    while (!(u_down.complete() && u_link.done()) && $realtime < limit)
      #(20.0 * scale);
    #(400.0 * scale);
    traffic_running = 1'b0;
    for (int t = 0; t < stream_count; t++)
      if (case_streams[t])
        for (int s = 0; s < slices[t]; s++)
          if (u_down.completed[8 * t + s] != u_down.passes * lines_sent[t])
            fail($sformatf("%s: stream %0d slice %0d: %0d of %0d slice-lines left", what, t, s,
                           u_down.completed[8 * t + s], u_down.passes * lines_sent[t]));
  endtask

  task automatic inflight_phase(input string name, input bit stall, input bit fresh, input string what);
    int pixels_before;
    if (!fresh)
      disable_streams(occupied, {what, ": streams before it"});
    load_case(name);
    for (int t = 0; t < stream_count; t++) begin
      u_down.space[t] = 4;
      u_down.check_overrun[t] = case_streams[t];
    end
    u_down.ready_percent = stall ? 0 : 100;
    u_down.ready_burst = 0;
    u_down.drain_percent = 100;
    u_link.gap_percent = 0;
    if (fresh)
      reset_all();
    configure_case();
    pixels_before = u_down.pixels;
    start_traffic();
    if (stall) begin
      #(2000.0 * scale);
      if (u_down.pixels != pixels_before)
        fail($sformatf("%s: %0d pixels left with out_ready low", what, u_down.pixels - pixels_before));
      u_down.ready_percent = 100;
    end
    wait_slice_lines(10000.0, what);
    check_lines_decoded();
    check_drops(4'b0);
    disable_streams(case_streams, {what, " at the end"});
  endtask

  // Short slices of four streams under random back-pressure, link gaps and slow credits, twice over.
  task automatic test_inflight_random();
    load_case("inflight/mixed");
    for (int t = 0; t < stream_count; t++) begin
      u_down.space[t] = 1 + (seed + t) % 3;
      u_down.check_overrun[t] = case_streams[t];
    end
    reset_all();
    configure_case();
    u_link.passes = 2;
    u_down.passes = 2;
    u_down.ready_percent = 50;
    u_down.ready_burst = 30;
    u_down.drain_percent = 40;
    u_link.gap_percent = 20;
    start_traffic();
    wait_slice_lines(15000.0, test);
    check_lines_decoded();
    check_drops(4'b0);
    disable_streams(case_streams, {test, " at the end"});
  endtask

  // The link may stay out of reset, and in_ready must still stay low while the core clock is stopped.
  task automatic power_up_reset(input bit with_link);
    logic [31:0] data;
    int polls;
    #(drive_delay);
    core_rst_n = 1'b0;
    lnk_rst_n = !with_link;
    hresetn = 1'b0;
    u_down.reset_event(1'b1, case_streams);
    #(40.0 * scale);
    @(posedge hclk);
    hresetn <= #(drive_delay) 1'b1;
    @(posedge lnk_clk);
    lnk_rst_n <= #(drive_delay) 1'b1;
    #(3.3 * scale);
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      read_register(STATUS, data);
      polls++;
    end while (data[8] && polls < 50);
    if (data[1:0] != 2'b00 || data[8])
      fail($sformatf("STATUS 0x%0h after a power-up reset", data));
    check_period(1.25 * scale, "after a power-up reset");
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    scale = period_ns / 1.25;
    drive_delay = 0.1 * scale;
    u_ahb.drive_delay = drive_delay;
    u_link.drive_delay = drive_delay;
    u_down.drive_delay = drive_delay;
    u_monitor.min_pulse = 0.6 * scale;
    u_monitor.pulse_check = 1'b1;
    u_link.seed_random(seed);
    u_down.seed_random(seed);
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    if (test == "workload_lr" || test == "rate_change")
      time_limit = 500000.0;
    setup_done = 1'b1;
    $display("%t run %s, seed %0d, ck_hr period %0.3f ns", $realtime, test, seed, period_ns);

    case (test)
      "workload":     test_workload(1'b0);
      "workload_lr":  test_workload(1'b1);
      "rate_change":  test_rate_change();
      "reset_core":   test_reset_core();
      "reset_link":   test_reset_link();
      "reset_fabric": test_reset_fabric();
      "credits":      test_credits();
      "limits":       test_limits();
      "stall_drop":   test_stall_drop();
      "modes":        test_modes();
      "errors":       test_errors();
      "protocol":     test_protocol();
      "inflight_slices":  inflight_phase("inflight/slices4", 1'b1, 1'b1, test);
      "inflight_streams": inflight_phase("inflight/streams4", 1'b1, 1'b1, test);
      "inflight_shared":  inflight_phase("inflight/shared", 1'b0, 1'b1, test);
      "inflight_random":  test_inflight_random();
      "drop_whole":   test_drop_whole();
      "drop_tall":    test_drop_tall(1'b1);
      default:        fail({"no test ", test});
    endcase
    if (foreign_edges != 0)
      fail($sformatf("%0d ck_out edges from no source clock", foreign_edges));
    finish_run();
  end

endmodule
