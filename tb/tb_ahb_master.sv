module tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 64;

  realtime drive_delay = 0.1;               // after the edge, set by the top

  // OPERATIONS
  localparam int WRITE          = 0;
  localparam int READ           = 1;
  localparam int EXPECT         = 2;
  localparam int EXPECT_ERROR   = 3;
  localparam int WRITE_IN_RESET = 4;

  // A class keeps the queue, so that each posting compiles to one call and not to a copy of its body.
  class operation_queue;
    int          kind [$];
    bit          write [$];
    bit          at_edge [$];
    logic [2:0]  size [$];
    logic [11:0] address [$];
    logic [31:0] data [$];
    logic [31:0] mask [$];
    string       what [$];

    function void post(input int new_kind, input bit new_write, input logic [11:0] new_address,
                       input logic [31:0] new_data, input logic [31:0] new_mask, input string new_what,
                       input bit new_at_edge, input logic [2:0] new_size);
      kind.push_back(new_kind);
      write.push_back(new_write);
      at_edge.push_back(new_at_edge);
      size.push_back(new_size);
      address.push_back(new_address);
      data.push_back(new_data);
      mask.push_back(new_mask);
      what.push_back(new_what);
    endfunction
  endclass

  typedef struct {
    int          kind;
    bit          write;
    bit          at_edge;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    string       what;
  } operation_t;

  operation_queue queue = new;
  int posted = 0;
  int finished = 0;
  int errors = 0;
  int transfers = 0;
  realtime data_phase_end = 0.0;            // edge that ended the last data phase
  logic [31:0] read_data = '0;
  bit error_response = 0;
  bit error_first_cycle = 0;

  // One slave on the bus, so its own ready is the bus ready.
  assign hready = hreadyout;

  // Slave outputs are sampled at the falling edge, where they hold the values of the next rising edge.
  // Read at the rising edge itself, a two-state simulator can already show the values after it.
  logic ready_sample = 0;
  logic resp_sample = 0;
  logic [31:0] rdata_sample = '0;

  always @(negedge hclk) begin
    ready_sample = hreadyout;
    resp_sample = hresp;
    rdata_sample = hrdata;
  end

  initial begin
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = IDLE;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    hburst    = 3'b000;
    hprot     = 4'b0011;
    hmastlock = 1'b0;
    hwdata    = '0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t ERROR ahb: %s", $realtime, message);
  endtask

  function automatic string access_name(input bit write_access);
    if (write_access)
      return "write";
    return "read";
  endfunction

  // BUS CHECK
  // An ERROR response takes two cycles, the first with hreadyout low.
  always @(posedge hclk) begin
    if (hresetn === 1'b1 && resp_sample === 1'b1 && ready_sample === 1'b1 && !error_first_cycle)
      fail("ERROR response without its first cycle");
    error_first_cycle <= resp_sample === 1'b1 && ready_sample === 1'b0;
  end

  // POSTING
  // Operations run in order on one process. Posting does not wait, and sync() waits for all of them.
  function automatic void post(input int kind, input bit write_access, input logic [11:0] address,
                               input logic [31:0] data, input logic [31:0] mask, input string what,
                               input bit at_edge = 1'b0, input logic [2:0] size = 3'b010);
    queue.post(kind, write_access, address, data, mask, what, at_edge, size);
    posted++;
  endfunction

  task automatic sync();
    wait (finished == posted);
  endtask

  // With at_edge set the caller posts at a rising hclk edge, and the address phase starts at that edge.
  function automatic void write(input logic [11:0] address, input logic [31:0] data, input bit at_edge = 1'b0);
    post(WRITE, 1'b1, address, data, 32'h0, "", at_edge);
  endfunction

  function automatic void expect_value(input logic [11:0] address, input logic [31:0] mask,
                                       input logic [31:0] value, input string what);
    post(EXPECT, 1'b0, address, value, mask, what);
  endfunction

  function automatic void expect_error(input bit write_access, input logic [11:0] address,
                                       input logic [2:0] size = 3'b010);
    post(EXPECT_ERROR, write_access, address, 32'hDEAD_BEEF, 32'h0, "", 1'b0, size);
  endfunction

  // The master drives a write while hresetn is low. The slave is in reset and must not take it.
  function automatic void write_in_reset(input logic [11:0] address, input logic [31:0] data);
    post(WRITE_IN_RESET, 1'b1, address, data, 32'h0, "");
  endfunction

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit at_edge = 1'b0);
    post(READ, 1'b0, address, 32'h0, 32'h0, "", at_edge);
    sync();
    data = read_data;
  endtask

  // BUS PROCESS
  initial forever begin
    operation_t operation;
    int waited;
    bit first_error_cycle;
    wait (finished != posted);
    operation.kind = queue.kind.pop_front();
    operation.write = queue.write.pop_front();
    operation.at_edge = queue.at_edge.pop_front();
    operation.size = queue.size.pop_front();
    operation.address = queue.address.pop_front();
    operation.data = queue.data.pop_front();
    operation.mask = queue.mask.pop_front();
    operation.what = queue.what.pop_front();
    if (!operation.at_edge)
      @(posedge hclk);

    // address phase
    hsel   <= #(drive_delay) 1'b1;
    haddr  <= #(drive_delay) operation.address;
    htrans <= #(drive_delay) NONSEQ;
    hwrite <= #(drive_delay) operation.write;
    hsize  <= #(drive_delay) operation.size;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ready_sample !== 1'b1 && waited < WAIT_LIMIT && operation.kind != WRITE_IN_RESET);
    if (ready_sample !== 1'b1 && operation.kind != WRITE_IN_RESET)
      fail($sformatf("address phase of 0x%03h never accepted", operation.address));

    // data phase
    hsel   <= #(drive_delay) 1'b0;
    htrans <= #(drive_delay) IDLE;
    hwrite <= #(drive_delay) 1'b0;
    hsize  <= #(drive_delay) 3'b010;
    hwdata <= #(drive_delay) operation.write ? operation.data : 32'h0;
    waited = 0;
    first_error_cycle = 1'b0;
    do begin
      @(posedge hclk);
      waited++;
      if (ready_sample === 1'b0 && resp_sample === 1'b1)
        first_error_cycle = 1'b1;
    end while (ready_sample !== 1'b1 && waited < WAIT_LIMIT && operation.kind != WRITE_IN_RESET);
    hwdata <= #(drive_delay) 32'h0;
    if (operation.kind != WRITE_IN_RESET) begin
      if (ready_sample !== 1'b1)
        fail($sformatf("data phase of 0x%03h never completed", operation.address));
      data_phase_end = $realtime;
      read_data = rdata_sample;
      error_response = resp_sample === 1'b1;
      transfers++;
      if (error_response && !first_error_cycle)
        fail($sformatf("ERROR response to 0x%03h in one cycle", operation.address));
      if (!operation.write && !error_response && $isunknown(rdata_sample))
        fail($sformatf("read data of 0x%03h unknown: %h", operation.address, rdata_sample));
      case (operation.kind)
        WRITE, READ:
          if (error_response)
            fail($sformatf("%s of 0x%03h got ERROR", access_name(operation.write), operation.address));
        EXPECT:
          if (error_response)
            fail($sformatf("%s: read of 0x%03h got ERROR", operation.what, operation.address));
          else if ((read_data & operation.mask) !== (operation.data & operation.mask))
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", operation.what,
                           operation.address, read_data, operation.data, operation.mask));
        EXPECT_ERROR:
          if (!error_response)
            fail($sformatf("%s of 0x%03h with hsize %0d got OKAY", access_name(operation.write),
                           operation.address, operation.size));
        default: ;
      endcase
    end
    finished++;
  end

endmodule
