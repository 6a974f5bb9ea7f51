`timescale 1ns/1ps

// The testbench marks the times of a quarter and of three quarters of its pixels, between which
// it measures the sustained rate. The activity is taken from the first mark, and both are
// printed so that a netlist run can be held to the RTL's.
module tree_power_window;

  initial begin
    wait (cerknica_dsc_tb.u_down.mark_low_time > 0.0);
    $display("PIXEL_MARK low %0.3f ns", cerknica_dsc_tb.u_down.mark_low_time);
    wait (cerknica_dsc_tb.u_down.mark_high_time > 0.0);
    $display("PIXEL_MARK high %0.3f ns", cerknica_dsc_tb.u_down.mark_high_time);
  end

endmodule
