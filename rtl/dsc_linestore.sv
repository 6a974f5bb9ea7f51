// Line store of five word-interleaved macros shared by the lanes.
module dsc_linestore
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // LANE READS
  input  logic [NUM_LANES-1:0]                   rd_req,
  input  logic [NUM_LANES-1:0][LS_ADDR_BITS-1:0] rd_addr,
  output logic [NUM_LANES-1:0]                   rd_gnt,
  output logic [NUM_LANES-1:0]                   rvalid,
  output logic [NUM_LANES-1:0][LS_WORD-1:0]      rdata,

  // LANE WRITES
  input  logic [NUM_LANES-1:0]                   wr_req,
  input  logic [NUM_LANES-1:0][LS_ADDR_BITS-1:0] wr_addr,
  input  logic [NUM_LANES-1:0][LS_WORD-1:0]      wr_data,
  output logic [NUM_LANES-1:0]                   wr_gnt
);

  // Requester r is lane r/2, a read when r is even and a write when odd.
  localparam int NUM_REQ  = 2 * NUM_LANES;
  localparam int REQ_BITS = $clog2(NUM_REQ);
  localparam int ROW_BITS = 8;

  logic [NUM_REQ-1:0]                   req;
  logic [NUM_REQ-1:0][LS_ADDR_BITS-1:0] addr;
  logic [NUM_REQ-1:0]                   pending;       // address decoded, still waiting
  logic [NUM_REQ-1:0][2:0]              macro_index;
  logic [NUM_REQ-1:0][ROW_BITS-1:0]     row;
  logic [NUM_REQ-1:0]                   gnt;

  logic [LS_MACROS-1:0][NUM_REQ-1:0]    want;
  logic [LS_MACROS-1:0][NUM_REQ-1:0]    grant;
  logic [LS_MACROS-1:0][REQ_BITS-1:0]   last;          // last requester granted
  logic [LS_MACROS-1:0]                 mem_ce;
  logic [LS_MACROS-1:0]                 mem_we;
  logic [LS_MACROS-1:0][ROW_BITS-1:0]   mem_addr;
  logic [LS_MACROS-1:0][255:0]          mem_wdata;
  logic [LS_MACROS-1:0][255:0]          mem_rdata;

  logic [NUM_LANES-1:0]                 rd_issued;
  logic [NUM_LANES-1:0]                 rd_stage;
  logic [NUM_LANES-1:0][2:0]            issue_macro;
  logic [NUM_LANES-1:0][2:0]            stage_macro;

  // REQUESTERS
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      req[2*l]      = rd_req[l];
      req[2*l+1]    = wr_req[l];
      addr[2*l]     = rd_addr[l];
      addr[2*l+1]   = wr_addr[l];
      rd_gnt[l]     = gnt[2*l];
      wr_gnt[l]     = gnt[2*l+1];
    end
  end

  // ADDRESS DECODE
  // A request is held until granted, so the macro and row decoded from the
  // port one cycle earlier still belong to it. This keeps the divide by five
  // out of the path from the arbiter to the macro pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= req & ~gnt;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_REQ; r++) begin
      macro_index[r] <= 3'(addr[r] % LS_MACROS);
      row[r]         <= ROW_BITS'(addr[r] / LS_MACROS);
    end
  end

  // ROUND ROBIN PER MACRO
  // A request is never withdrawn before its grant, so the grant is taken
  // from registers alone and the lanes' request wires stay off the path.
  always_comb begin
    for (int m = 0; m < LS_MACROS; m++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        want[m][r] = pending[r] & (macro_index[r] == 3'(m));
      end
    end
  end

  always_comb begin
    for (int m = 0; m < LS_MACROS; m++) begin
      logic [NUM_REQ-1:0] after;
      logic [NUM_REQ-1:0] first;
      logic               found;
      for (int r = 0; r < NUM_REQ; r++) begin
        after[r] = REQ_BITS'(r) > last[m];
      end
      first    = ((want[m] & after) != '0) ? (want[m] & after) : want[m];
      grant[m] = '0;
      found    = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        if (!found && first[r]) begin
          grant[m][r] = 1'b1;
          found       = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < LS_MACROS; m++) begin
      if (rst) begin
        last[m] <= REQ_BITS'(NUM_REQ - 1);
      end else begin
        for (int r = 0; r < NUM_REQ; r++) begin
          if (grant[m][r]) begin
            last[m] <= REQ_BITS'(r);
          end
        end
      end
    end
  end

  always_comb begin
    gnt = '0;
    for (int m = 0; m < LS_MACROS; m++) begin
      gnt = gnt | grant[m];
    end
  end

  // MACRO INPUTS
  always_comb begin
    for (int m = 0; m < LS_MACROS; m++) begin
      mem_ce[m]    = |grant[m];
      mem_we[m]    = 1'b0;
      mem_addr[m]  = '0;
      mem_wdata[m] = '0;
      for (int r = 0; r < NUM_REQ; r++) begin
        mem_addr[m] = mem_addr[m] | ({ROW_BITS{grant[m][r]}} & row[r]);
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        mem_we[m]                 = mem_we[m] | grant[m][2*l+1];
        mem_wdata[m][LS_WORD-1:0] = mem_wdata[m][LS_WORD-1:0] | ({LS_WORD{grant[m][2*l+1]}} & wr_data[l]);
      end
    end
  end

  for (genvar m = 0; m < LS_MACROS; m++) begin : g_macro
    dsc_sram_256x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (mem_ce[m]),
      .we      (mem_we[m]),
      .addr    (mem_addr[m]),
      .wdata   (mem_wdata[m]),
      .rdata   (mem_rdata[m])
    );
  end

  // READ RETURN
  // The wrapper presents a word two cycles after its grant and the crossbar
  // register adds one, so every read returns three cycles after its grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_issued <= '0;
      rd_stage  <= '0;
      rvalid    <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        rd_issued[l] <= gnt[2*l];
      end
      rd_stage <= rd_issued;
      rvalid   <= rd_stage;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      issue_macro[l] <= macro_index[2*l];
    end
    stage_macro <= issue_macro;
  end

  // The crossbar registers load only in the cycle their read returns, so
  // each lane's bank sits behind its own clock gate instead of a hold mux.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_return
    logic               return_clk;
    logic [LS_WORD-1:0] selected;
    logic [LS_WORD-1:0] held;

    dsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_stage[l]),
      .test_enable (scan_en),
      .gclk        (return_clk)
    );

    always_comb begin
      selected = '0;
      for (int m = 0; m < LS_MACROS; m++) begin
        selected = selected | ({LS_WORD{stage_macro[l] == 3'(m)}} & mem_rdata[m][LS_WORD-1:0]);
      end
    end

    always_ff @(posedge return_clk) begin
      held <= selected;
    end

    assign rdata[l] = held;
  end

endmodule
