// Residual extraction, rate control, prediction and reconstruction of a lane.
module dsc_lane_recon
  import dsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    advance,

  // RATE CONTROL
  input  logic                    fullness_reset,
  input  logic                    fullness_load,
  input  logic [12:0]             fullness_data,
  input  logic [6:0]              group_budget,   // 3 * BPP
  output logic [12:0]             fullness,

  // UNIT FROM THE PARSE
  input  logic                    unit_valid,
  input  logic [1:0]              unit_comp,
  input  logic [1:0]              unit_mode,
  input  logic [1:0]              unit_distance,
  input  logic [14:0]             unit_index,
  input  logic [63:0]             unit_window,
  input  logic [4:0]              unit_start,
  input  logic [3:0]              unit_size,
  input  logic [5:0]              unit_length,
  input  logic                    unit_first,
  input  logic                    unit_second,
  input  logic                    unit_odd,
  input  logic                    unit_last,

  // PREVIOUS LINE
  output logic                    above_valid,    // stage 3 holds a unit
  output logic [1:0]              above_comp,
  output logic                    above_odd,
  output logic                    above_first,
  output logic                    above_last,
  input  logic [3:0][C_BITS-1:0]  above,          // A[x0 - 1] to A[x0 + 2]

  // HISTORY
  output logic [1:0]              history_comp,
  input  logic [31:0][C_BITS-1:0] history,
  output logic                    history_write,
  output logic [1:0]              history_write_comp,
  output logic [2:0][C_BITS-1:0]  value,          // reconstructed pixel j

  // GROUP COMPLETE
  output logic                    group_done,     // last component of a group leaves stage 5
  output logic                    group_first,
  output logic                    group_odd,
  output logic                    group_last
);

  localparam logic [1:0] MODE_MMAP = 2'd0;
  localparam logic [1:0] MODE_BP   = 2'd1;
  localparam logic [1:0] MODE_ICH  = 2'd3;

  // STAGE 2: RESIDUAL FIELDS
  logic [63:0] residual_bits;
  logic [63:0] field_one;
  logic [63:0] field_two;

  assign residual_bits = unit_window << unit_start;
  assign field_one = residual_bits << unit_size;
  assign field_two = residual_bits << {unit_size, 1'b0};

  // RATE CONTROL
  // The fullness changes when the last unit of a group leaves stage 2, so
  // every unit of the next group takes its qp there, whatever the stalls.
  logic [7:0]         group_bits;
  logic signed [13:0] fullness_sum;
  logic [3:0]         qp;

  assign fullness_sum = $signed({fullness[12], fullness}) + $signed({6'd0, group_bits})
                        + $signed({8'd0, unit_length}) - $signed({7'd0, group_budget});

  always_ff @(posedge clk) begin
    if (fullness_reset) begin
      fullness <= 13'd0;
    end else if (fullness_load) begin
      fullness <= fullness_data;
    end else if (advance && unit_valid && unit_comp == 2'd2) begin
      if (fullness_sum < -14'sd1024) begin
        fullness <= 13'h1C00;
      end else if (fullness_sum > 14'sd4095) begin
        fullness <= 13'd4095;
      end else begin
        fullness <= fullness_sum[12:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && unit_valid) begin
      group_bits <= (unit_comp == 2'd2) ? 8'd0 : group_bits + {2'd0, unit_length};
    end
    if (fullness_reset || fullness_load) begin
      group_bits <= 8'd0;
    end
  end

  always_comb begin
    if ($signed(fullness) <= 0) begin
      qp = 4'd0;
    end else if (fullness > 13'd320) begin
      qp = 4'd11;
    end else begin
      qp = 4'((fullness + 13'd31) >> 5);
    end
  end

  // STAGE 3 REGISTER
  logic                     s3_valid;
  logic [1:0]               s3_comp;
  logic [1:0]               s3_mode;
  logic [1:0]               s3_distance;
  logic [14:0]              s3_index;
  logic [2:0][13:0]         s3_field;
  logic [3:0]               s3_size;
  logic [3:0]               s3_qp;
  logic                     s3_first;
  logic                     s3_second;
  logic                     s3_odd;
  logic                     s3_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= unit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_comp <= unit_comp;
      s3_mode <= unit_mode;
      s3_distance <= unit_distance;
      s3_index <= unit_index;
      s3_field[0] <= residual_bits[63:50];
      s3_field[1] <= field_one[63:50];
      s3_field[2] <= field_two[63:50];
      s3_size <= unit_size;
      s3_qp <= qp;
      s3_first <= unit_first;
      s3_second <= unit_second;
      s3_odd <= unit_odd;
      s3_last <= unit_last;
    end
  end

  // STAGE 3: INVERSE QUANTIZATION
  // Residuals saturate at 14 bits, which leaves every clamped result as it
  // would be with the full product.
  logic [2:0][13:0] residual;

  function automatic logic [13:0] dequantize(input logic [13:0] field, input logic [3:0] size,
                                             input logic [3:0] shift);
    logic signed [13:0] q;
    logic signed [27:0] product;
    q = $signed(field) >>> (4'd14 - size);
    product = {{14{q[13]}}, q} <<< shift;
    if (size == 4'd0) begin
      return 14'd0;
    end
    if (product > 28'sd8191) begin
      return 14'h1FFF;
    end
    if (product < -28'sd8192) begin
      return 14'h2000;
    end
    return product[13:0];
  endfunction

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      residual[j] = dequantize(s3_field[j], s3_size, s3_qp);
    end
  end

  assign above_valid = s3_valid;
  assign above_comp = s3_comp;
  assign above_odd = s3_odd;
  assign above_first = s3_first;
  assign above_last = s3_last;

  // STAGE 4 REGISTER
  logic                      s4_valid;
  logic [1:0]                s4_comp;
  logic [1:0]                s4_mode;
  logic [1:0]                s4_distance;
  logic [14:0]               s4_index;
  logic [2:0][13:0]          s4_residual;
  logic [2:0][C_BITS-1:0]    s4_above;       // A[x]
  logic [2:0][13:0]          s4_gradient;    // A[x] - A[x - 1]
  logic                      s4_first;
  logic                      s4_second;
  logic                      s4_odd;
  logic                      s4_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_comp <= s3_comp;
      s4_mode <= s3_mode;
      s4_distance <= s3_distance;
      s4_index <= s3_index;
      s4_residual <= residual;
      for (int j = 0; j < 3; j++) begin
        s4_above[j] <= above[j + 1];
        s4_gradient[j] <= 14'($signed(above[j + 1]) - $signed(above[j]));
      end
      s4_first <= s3_first;
      s4_second <= s3_second;
      s4_odd <= s3_odd;
      s4_last <= s3_last;
    end
  end

  // STAGE 4: PREDICTION
  logic signed [13:0]       low;
  logic signed [13:0]       high;
  logic signed [13:0]       midpoint;
  logic signed [13:0]       left;
  logic [2:0][C_BITS-1:0]   prediction;

  assign history_comp = s4_comp;
  assign low = (s4_comp == 2'd0) ? 14'sd0 : -14'sd4095;
  assign high = 14'sd4095;
  assign midpoint = (s4_comp == 2'd0) ? 14'sd2048 : 14'sd0;
  assign left = s4_first ? 14'($signed(s4_above[0])) : 14'($signed(history[0]));

  function automatic logic signed [13:0] median3(input logic signed [13:0] a, input logic signed [13:0] b,
                                                 input logic signed [13:0] c);
    logic signed [13:0] lower;
    logic signed [13:0] upper;
    lower = (a < b) ? a : b;
    upper = (a < b) ? b : a;
    if (c < lower) begin
      return lower;
    end
    if (c > upper) begin
      return upper;
    end
    return c;
  endfunction

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic signed [14:0] sum;
      logic signed [13:0] gradient;
      logic signed [13:0] up;
      logic signed [13:0] middle;
      logic               edge_case;
      logic [2:0]         back;

      up = 14'($signed(s4_above[j]));
      sum = 15'(left) + 15'($signed(s4_gradient[j]));
      if (sum < 15'(low)) begin
        gradient = low;
      end else if (sum > 15'(high)) begin
        gradient = high;
      end else begin
        gradient = sum[13:0];
      end

      middle = median3(left, up, gradient);

      // entry d - j - 1 holds R[x - d]
      edge_case = s4_first || (s4_second && (j < {1'b0, s4_distance}));
      back = 3'd2 + {1'b0, s4_distance} - 3'(j);

      case (s4_mode)
        MODE_MMAP: prediction[j] = middle[C_BITS-1:0];
        MODE_BP:   prediction[j] = edge_case ? s4_above[j] : history[back];
        MODE_ICH:  prediction[j] = history[s4_index[14 - 5*j -: 5]];
        default:   prediction[j] = midpoint[C_BITS-1:0];
      endcase
    end
  end

  // STAGE 5 REGISTER
  logic                      s5_valid;
  logic [1:0]                s5_comp;
  logic                      s5_ich;
  logic [2:0][C_BITS-1:0]    s5_prediction;
  logic [2:0][13:0]          s5_residual;
  logic                      s5_first;
  logic                      s5_odd;
  logic                      s5_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_comp <= s4_comp;
      s5_ich <= (s4_mode == MODE_ICH);
      s5_prediction <= prediction;
      s5_residual <= s4_residual;
      s5_first <= s4_first;
      s5_odd <= s4_odd;
      s5_last <= s4_last;
    end
  end

  // STAGE 5: RECONSTRUCTION
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic signed [14:0] sum;
      sum = 15'($signed(s5_prediction[j])) + 15'($signed(s5_residual[j]));
      if (s5_ich) begin
        value[j] = s5_prediction[j];
      end else if (s5_comp == 2'd0 && sum < 15'sd0) begin
        value[j] = 13'd0;
      end else if (sum < -15'sd4095) begin
        value[j] = 13'h1001;
      end else if (sum > 15'sd4095) begin
        value[j] = 13'd4095;
      end else begin
        value[j] = sum[12:0];
      end
    end
  end

  assign history_write = s5_valid && advance;
  assign history_write_comp = s5_comp;
  assign group_done = s5_valid && s5_comp == 2'd2;
  assign group_first = s5_first;
  assign group_odd = s5_odd;
  assign group_last = s5_last;

endmodule
