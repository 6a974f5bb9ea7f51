// Zero chunk for lanes that decode a fill line.
module dsc_sched_fill
  import dsc_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic [NUM_LANES-1:0]              fill_lane,

  // COMPRESSED BUFFER SIDE
  input  logic [NUM_LANES-1:0][CB_WORD-1:0] buffer_rdata,
  output logic [NUM_LANES-1:0]              buffer_release,

  // LANE SIDE
  output logic [NUM_LANES-1:0][CB_WORD-1:0] lane_rdata,
  input  logic [NUM_LANES-1:0]              lane_release
);

  // A fill line reads zeros and leaves the slot's read pointer alone, as
  // its chunk was never written.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_rdata[l]     = fill_lane[l] ? '0 : buffer_rdata[l];
      buffer_release[l] = lane_release[l] && !fill_lane[l];
    end
  end

endmodule
