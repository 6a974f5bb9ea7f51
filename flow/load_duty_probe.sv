// Load duty of register groups, bound into the RTL for a testbench run.

// COUNTER
module load_duty_count #(
  parameter string GROUP = ""
) (
  input logic clk,
  input logic load
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (load) loads <= loads + 1;
  end

  final $display("DUTY %m %s %0d %0d", GROUP, loads, cycles);

endmodule

// LANE
module lane_duty_probe (
  input logic clk,
  input logic word_params,
  input logic word_base
);

  load_duty_count #(.GROUP("params")) u_params (.clk(clk), .load(word_params));
  load_duty_count #(.GROUP("base")) u_base (.clk(clk), .load(word_base));

endmodule

module parse_duty_probe (
  input logic clk,
  input logic cb_rvalid,
  input logic write_pointer
);

  load_duty_count #(.GROUP("word_buffer[0]")) u_entry0 (.clk(clk), .load(cb_rvalid && !write_pointer));
  load_duty_count #(.GROUP("word_buffer[1]")) u_entry1 (.clk(clk), .load(cb_rvalid && write_pointer));
  load_duty_count #(.GROUP("word_buffer")) u_either (.clk(clk), .load(cb_rvalid));

endmodule

module linebuf_duty_probe (
  input logic clk,
  input logic ls_rvalid,
  input logic write_pointer,
  input logic store_low,
  input logic store_high,
  input logic pop
);

  load_duty_count #(.GROUP("word_buffer[0]")) u_entry0 (.clk(clk), .load(ls_rvalid && !write_pointer));
  load_duty_count #(.GROUP("word_buffer[1]")) u_entry1 (.clk(clk), .load(ls_rvalid && write_pointer));
  load_duty_count #(.GROUP("word_buffer")) u_either (.clk(clk), .load(ls_rvalid));
  load_duty_count #(.GROUP("ls_wr_data[low]")) u_low (.clk(clk), .load(store_low));
  load_duty_count #(.GROUP("ls_wr_data[high]")) u_high (.clk(clk), .load(store_high));
  load_duty_count #(.GROUP("ls_wr_data")) u_store (.clk(clk), .load(store_low || store_high));
  load_duty_count #(.GROUP("left_pixel")) u_left (.clk(clk), .load(pop));

endmodule

module output_duty_probe (
  input logic clk,
  input logic load,
  input logic write_slot,
  input logic take,
  input logic out_ready,
  input logic convert_valid
);

  load_duty_count #(.GROUP("hold[0]")) u_slot0 (.clk(clk), .load(load && !write_slot));
  load_duty_count #(.GROUP("hold[1]")) u_slot1 (.clk(clk), .load(load && write_slot));
  load_duty_count #(.GROUP("hold")) u_either (.clk(clk), .load(load));
  load_duty_count #(.GROUP("convert")) u_convert (.clk(clk), .load(take));
  load_duty_count #(.GROUP("pix_data")) u_pixel (.clk(clk), .load(out_ready && convert_valid));

endmodule

// MACRO READ REGISTERS
// The read register loads every cycle today. Its data is new only in the
// cycle after a read, so the duty counts reads issued one cycle earlier.
module sram_duty_probe (
  input logic clk,
  input logic ce,
  input logic we
);

  logic read_issued = 1'b0;

  always @(posedge clk) begin
    read_issued <= ce && !we;
  end

  load_duty_count #(.GROUP("rdata")) u_rdata (.clk(clk), .load(read_issued));

endmodule

// STREAM REGISTERS
module regs_core_duty_probe (
  input logic                           clk,
  input logic                           rst,
  input logic [dsc_pkg::NUM_STREAMS-1:0] enable_sync,
  input logic [dsc_pkg::NUM_STREAMS-1:0] stream_enable,
  input logic                           count_request,
  input logic                           count_ack,
  input logic [dsc_pkg::NUM_STREAMS-1:0][2:0] line_increment
);

  for (genvar t = 0; t < dsc_pkg::NUM_STREAMS; t++) begin : g_stream
    load_duty_count #(.GROUP($sformatf("params[%0d]", t))) u_params (
      .clk(clk), .load(enable_sync[t] && !stream_enable[t]));
    load_duty_count #(.GROUP($sformatf("line_count[%0d]", t))) u_line_count (
      .clk(clk), .load(rst || line_increment[t] != 3'd0));
  end

  load_duty_count #(.GROUP("drop_timeout")) u_timeout (.clk(clk), .load(enable_sync == '0));
  load_duty_count #(.GROUP("count_hold")) u_count (.clk(clk), .load(rst || count_request != count_ack));

endmodule

// SCHEDULER
// The cursor load is the union of dispatch, enable and the end of a flush,
// a superset of the cycles in which the cursor changes.
module sched_duty_probe (
  input logic                            clk,
  input logic                            rst,
  input logic [dsc_pkg::NUM_STREAMS-1:0] credit_pulse,
  input logic                            dispatch,
  input logic [1:0]                      pick,
  input logic                            param_start,
  input logic [1:0]                      param_stream,
  input logic                            flush_found,
  input logic [1:0]                      flush_stream,
  input logic                            flush_last
);

  for (genvar t = 0; t < dsc_pkg::NUM_STREAMS; t++) begin : g_stream
    load_duty_count #(.GROUP($sformatf("limit[%0d]", t))) u_limit (
      .clk(clk), .load(rst || credit_pulse[t]));
    load_duty_count #(.GROUP($sformatf("cursor[%0d]", t))) u_cursor (
      .clk(clk),
      .load(rst || (dispatch && pick == 2'(t)) || (param_start && param_stream == 2'(t))
            || (flush_found && flush_last && flush_stream == 2'(t))));
  end

  load_duty_count #(.GROUP("slot_stream")) u_slot_stream (.clk(clk), .load(param_start));
  load_duty_count #(.GROUP("cmd")) u_cmd (.clk(clk), .load(dispatch));

endmodule

module sched_ctx_duty_probe (
  input logic clk,
  input logic read_take,
  input logic word_take,
  input logic pw_take,
  input logic param_start
);

  load_duty_count #(.GROUP("port_addr")) u_port (.clk(clk), .load(read_take || word_take || pw_take));
  load_duty_count #(.GROUP("parameter_walk")) u_walk (.clk(clk), .load(param_start || pw_take));
  load_duty_count #(.GROUP("read_stage")) u_read (.clk(clk), .load(read_take));

endmodule

// INGRESS, BUFFER AND OUTPUT
module ingress_duty_probe (
  input logic clk,
  input logic fifo_pop,
  input logic fifo_valid
);

  load_duty_count #(.GROUP("head")) u_head (.clk(clk), .load(fifo_pop && fifo_valid));

endmodule

module cbuf_duty_probe (
  input logic       clk,
  input logic       rst,
  input logic       wr_ready,
  input logic [3:0] wr_slot
);

  // One slot's write pointers load only on writes into that slot.
  for (genvar s = 0; s < dsc_pkg::NUM_SLOTS; s++) begin : g_slot
    load_duty_count #(.GROUP($sformatf("write_ptr[%0d]", s))) u_write (
      .clk(clk), .load(rst || (wr_ready && wr_slot == 4'(s))));
  end

endmodule

module outrouter_duty_probe #(
  parameter int NUM_OUT = 3,
  parameter int SOURCE_BITS = 2
) (
  input logic                                 clk,
  input logic [NUM_OUT-1:0]                   load,
  input logic [2:0]                           nonempty,
  input logic [NUM_OUT-1:0][SOURCE_BITS-1:0]  source
);

  for (genvar o = 0; o < NUM_OUT; o++) begin : g_out
    load_duty_count #(.GROUP($sformatf("out_pixel[%0d]", o))) u_pixel (
      .clk(clk), .load(load[o] && nonempty[source[o]]));
  end

endmodule

// BINDINGS
bind dsc_lane lane_duty_probe u_load_duty (.*);
bind dsc_lane_parse parse_duty_probe u_load_duty (.*);
bind dsc_lane_linebuf linebuf_duty_probe u_load_duty (.*);
bind dsc_lane_output output_duty_probe u_load_duty (.*);
bind dsc_sram_256x256 sram_duty_probe u_load_duty (.*);
bind dsc_sram_256x128 sram_duty_probe u_load_duty (.*);
bind dsc_regs_core regs_core_duty_probe u_load_duty (.*);
bind dsc_sched sched_duty_probe u_load_duty (.*);
bind dsc_sched_ctx sched_ctx_duty_probe u_load_duty (.*);
bind dsc_ingress ingress_duty_probe u_load_duty (.*);
bind dsc_cbuf cbuf_duty_probe u_load_duty (.*);
bind dsc_outrouter outrouter_duty_probe u_load_duty (.*);
