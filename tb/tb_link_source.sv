module tb_link_source #(
  parameter int MAX_BEATS = 16384
) (
  input  logic         lnk_clk,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic [1:0]   in_stream,
  output logic         in_sof
);

  localparam int MAX_PICTURES = 16;

  realtime drive_delay = 0.1;               // after the edge, set by the top

  // Loop bounds are variables so that the simulator's compiler keeps the loops rolled. Unrolled and
  // inlined into every caller, they made the bench take minutes to compile.
  int stream_count = 4;

  // CASE BEATS
  logic [131:0] beat_mem [MAX_BEATS];       // {0, sof, stream, data} in link order
  int beats = 0;
  int stream_beats [4] = '{default: 0};
  int stream_index [4][MAX_BEATS];          // beat_mem entry of each beat
  int pictures [4] = '{default: 0};
  int picture_start [4][MAX_PICTURES];      // stream position of each in_sof

  // SETTINGS
  bit interleave_beats = 0;
  int chunk_beats [4] = '{default: 0};
  int gap_percent = 0;
  bit paused = 0;
  bit running = 0;
  int passes = 1;                           // the whole case is sent this many times
  int pass = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // SCRIPTED CUTS
  int hold_stream = -1;                     // not offered while it stands at beat hold_at
  int hold_at = 0;
  int jump_stream = -1;                     // after beat jump_at goes on from beat jump_to, once
  int jump_at = 0;
  int jump_to = 0;
  int bare_stream = -1;                     // beat bare_at goes out once with in_sof low
  int bare_at = 0;

  // STATE
  int position [4] = '{default: 0};         // next beat of each stream to offer
  bit offer_valid = 0;
  bit offer_junk = 0;
  int offer_stream = 0;
  int offer_position = 0;
  int current_stream = 0;
  int chunk_count = 0;
  int junk_stream = 0;
  int junk_left = 0;
  bit junk_first = 0;
  int errors = 0;

  initial begin
    in_valid  = 1'b0;
    in_data   = '0;
    in_stream = '0;
    in_sof    = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t ERROR link: %s", $realtime, message);
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  task automatic seed_random(input int seed);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  // LOADING
  task automatic load(input string path, input int count);
    int stream;
    if (count > MAX_BEATS) begin
      fail($sformatf("%0d beats, the bench holds %0d", count, MAX_BEATS));
      count = MAX_BEATS;
    end
    $readmemh(path, beat_mem);
    beats = count;
    pass = 0;
    for (int t = 0; t < stream_count; t++) begin
      stream_beats[t] = 0;
      pictures[t] = 0;
      position[t] = 0;
    end
    for (int i = 0; i < beats; i++) begin
      stream = int'(beat_mem[i][129:128]);
      if (beat_mem[i][130] && pictures[stream] < MAX_PICTURES) begin
        picture_start[stream][pictures[stream]] = stream_beats[stream];
        pictures[stream]++;
      end
      stream_index[stream][stream_beats[stream]] = i;
      stream_beats[stream]++;
    end
  endtask

  function automatic int picture_of(input int stream, input int at);
    int picture = 0;
    for (int k = 0; k < pictures[stream]; k++)
      if (picture_start[stream][k] <= at)
        picture = k;
    return picture;
  endfunction

  function automatic bit done();
    bit finished = !offer_valid && junk_left == 0 && pass + 1 >= passes;
    for (int t = 0; t < stream_count; t++)
      if (position[t] < stream_beats[t])
        finished = 1'b0;
    return finished;
  endfunction

  // The picture that the stream's next new beat belongs to.
  function automatic int next_picture(input int stream);
    return picture_of(stream, position[stream]);
  endfunction

  // RESTARTS
  // A beat on offer stays on offer until taken, so a restart acts after it. An in_sof already on offer
  // starts its own picture, and the stream then goes on from there.
  function automatic int restart(input int stream, input int picture);
    if (pictures[stream] == 0)
      return 0;
    picture = picture % pictures[stream];
    if (offer_valid && !offer_junk && offer_stream == stream && beat_mem[stream_index[stream][offer_position]][130])
      return picture_of(stream, offer_position);
    position[stream] = picture_start[stream][picture];
    if (current_stream == stream)
      chunk_count = 0;
    return picture;
  endfunction

  // A link reset ends the beat on offer. The next beat is chosen at the next edge.
  task automatic abort_offer();
    offer_valid = 1'b0;
    chunk_count = 0;
  endtask

  task automatic inject(input int stream, input int count);
    junk_stream = stream;
    junk_left = count;
    junk_first = 1'b1;
  endtask

  // BEAT CHOICE
  function automatic bit offered(input int stream);
    return position[stream] < stream_beats[stream] && !(stream == hold_stream && position[stream] == hold_at);
  endfunction

  task automatic choose();
    int stream = -1;
    bit spent = 1'b1;
    for (int t = 0; t < stream_count; t++)
      if (position[t] < stream_beats[t])
        spent = 1'b0;
    if (spent && pass + 1 < passes) begin
      pass++;
      for (int t = 0; t < stream_count; t++)
        position[t] = 0;
      chunk_count = 0;
    end
    if (junk_left > 0) begin
      offer_valid = 1'b1;
      offer_junk = 1'b1;
      offer_stream = junk_stream;
      return;
    end
    if (!interleave_beats && chunk_count > 0 && offered(current_stream))
      stream = current_stream;
    else
      for (int k = 1; k <= stream_count; k++)
        if (stream < 0 && offered((current_stream + k) % 4))
          stream = (current_stream + k) % 4;
    if (stream < 0)
      return;
    if (stream != current_stream)
      chunk_count = 0;
    current_stream = stream;
    offer_valid = 1'b1;
    offer_junk = 1'b0;
    offer_stream = stream;
    offer_position = position[stream];
    position[stream]++;
    chunk_count++;
    if (chunk_count >= chunk_beats[stream])
      chunk_count = 0;
    if (stream == jump_stream && position[stream] == jump_at) begin
      position[stream] = jump_to;
      jump_stream = -1;
      chunk_count = 0;
    end
  endtask

  // DRIVE
  // in_ready is sampled at the falling edge, where it holds the value of the next rising edge.
  logic ready_sample = 0;

  always @(negedge lnk_clk)
    ready_sample = in_ready;

  always @(posedge lnk_clk) begin
    logic [131:0] beat;
    if (in_valid && ready_sample === 1'b1 && offer_valid) begin
      if (offer_junk) begin
        junk_left--;
        junk_first = 1'b0;
      end
      else if (offer_stream == bare_stream && offer_position == bare_at)
        bare_stream = -1;
      offer_valid = 1'b0;
    end
    if (!offer_valid && running && !paused && !(gap_percent > 0 && random_below(100) < gap_percent))
      choose();
    in_valid <= #(drive_delay) offer_valid;
    if (offer_valid && offer_junk) begin
      in_data   <= #(drive_delay) {random_state, ~random_state, random_state ^ 32'h5A5A_5A5A, 32'hBAD0_0000 | junk_left};
      in_stream <= #(drive_delay) 2'(offer_stream);
      in_sof    <= #(drive_delay) junk_first;
    end
    else if (offer_valid) begin
      beat = beat_mem[stream_index[offer_stream][offer_position]];
      in_data   <= #(drive_delay) beat[127:0];
      in_stream <= #(drive_delay) beat[129:128];
      in_sof    <= #(drive_delay) beat[130] && !(offer_stream == bare_stream && offer_position == bare_at);
    end
  end

endmodule
