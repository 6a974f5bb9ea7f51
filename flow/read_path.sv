// Read registers of the SRAM wrappers are sampled only in the cycle after they load.
module read_path_check #(
  parameter int MACROS = 1,
  parameter int TAKERS = 1,
  parameter int SELECT_BITS = 1
) (
  input logic                                  clk,
  input logic                                  rst,
  input logic                                  scan_en,
  input logic [MACROS-1:0]                     gate_enable,  // read gate enable of each wrapper
  input logic [TAKERS-1:0]                     take,         // a consumer samples read data
  input logic [TAKERS-1:0][SELECT_BITS-1:0]    take_macro    // from this wrapper
);

  // START
  // Registers power up anywhere, and the first edge comes with the reset asserted.
  logic started = 1'b0;
  logic [MACROS-1:0] loaded;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    loaded  <= gate_enable;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
  end

  // SAMPLES
  always_ff @(posedge clk) begin
    if (started) begin
      for (int t = 0; t < TAKERS; t++) begin
        if (take[t] && int'(take_macro[t]) < MACROS) begin
          assert (loaded[take_macro[t]]);
        end
      end
    end
  end

endmodule

// LINE STORE
// Each lane's return register loads the macro of stage_macro while rd_stage is high.
bind dsc_linestore read_path_check #(
  .MACROS(5), .TAKERS(NUM_LANES), .SELECT_BITS(3)
) u_read_path (
  .clk         (clk),
  .rst         (rst),
  .scan_en     (scan_en),
  .gate_enable ({g_macro[4].u_sram.u_read_gate.enable, g_macro[3].u_sram.u_read_gate.enable,
                 g_macro[2].u_sram.u_read_gate.enable, g_macro[1].u_sram.u_read_gate.enable,
                 g_macro[0].u_sram.u_read_gate.enable}),
  .take        (rd_stage),
  .take_macro  (stage_macro)
);

// COMPRESSED BUFFER
// A lane's prefetch entry loads cb_rdata while cb_rvalid is high.
bind dsc_cbuf read_path_check #(
  .MACROS(2), .TAKERS(NUM_LANES), .SELECT_BITS(1)
) u_read_path (
  .clk         (clk),
  .rst         (rst),
  .scan_en     (scan_en),
  .gate_enable ({g_macro[1].u_sram.u_read_gate.enable, g_macro[0].u_sram.u_read_gate.enable}),
  .take        (cb_rvalid),
  .take_macro  ({return_macro[2][1], return_macro[1][1], return_macro[0][1]})
);

// CONTEXT STORE
// Lanes take ctx_data only while ctx_valid is high, which needs read_valid[2].
bind dsc_sched_ctx read_path_check #(
  .MACROS(1), .TAKERS(1), .SELECT_BITS(1)
) u_read_path (
  .clk         (clk),
  .rst         (rst),
  .scan_en     (scan_en),
  .gate_enable (u_sram.u_read_gate.enable),
  .take        (read_valid[2]),
  .take_macro  (1'b0)
);
