// Group hold, YCoCg-R to RGB conversion and pixel output of a lane.
module dsc_lane_output
  import dsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // GROUP IN
  input  logic                     load,
  input  logic [2:0][PIX_BITS-1:0] load_pixel,
  input  logic [TAG_BITS-1:0]      load_tag,     // first and last bits mark the group
  output logic                     load_ready,

  // PIXELS
  output logic                     pix_valid,
  input  logic                     pix_ready,
  output logic [RGB_BITS-1:0]      pix_data,
  output logic [TAG_BITS-1:0]      pix_tag,
  output logic                     last_sent     // one cycle: last pixel of a line taken
);

  // GROUP HOLD
  // Two groups are held, so the lane sees a ready that depends on registers
  // alone and pix_ready stays off the lane's stall path.
  logic [1:0][2:0][PIX_BITS-1:0] hold_pixel;
  logic [1:0][TAG_BITS-1:0]      hold_tag;
  logic [1:0]                    hold_full;
  logic                          write_slot;
  logic                          read_slot;
  logic [1:0]                    hold_next;   // pixel of the read slot
  logic                          take;

  // CONVERSION STAGE
  logic                     convert_valid;
  logic signed [13:0]       convert_t;
  logic signed [12:0]       convert_co;
  logic signed [12:0]       convert_cg;
  logic [TAG_BITS-1:0]      convert_tag;
  logic                     convert_ready;
  logic                     out_ready;

  assign out_ready = !pix_valid || pix_ready;
  assign convert_ready = !convert_valid || out_ready;
  assign take = hold_full[read_slot] && convert_ready;
  assign load_ready = !hold_full[write_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      hold_next <= 2'd0;
    end else begin
      if (load) begin
        hold_full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (take) begin
        if (hold_next == 2'd2) begin
          hold_full[read_slot] <= 1'b0;
          read_slot <= !read_slot;
          hold_next <= 2'd0;
        end else begin
          hold_next <= hold_next + 2'd1;
        end
      end
    end
  end

  // Each hold slot loads once in six cycles at most, so it has its own
  // clock gate in place of a hold mux.
  logic [1:0] slot_clk;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [2:0][PIX_BITS-1:0] pixel;
    logic [TAG_BITS-1:0]      tag;

    dsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && write_slot == s[0]),
      .test_enable (scan_en),
      .gclk        (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      pixel <= load_pixel;
      tag <= load_tag;
    end

    assign hold_pixel[s] = pixel;
    assign hold_tag[s] = tag;
  end

  // FIRST STAGE: t = Y - (Cg >>> 1)
  logic [PIX_BITS-1:0] pixel;
  logic [TAG_BITS-1:0] tag;

  always_comb begin
    logic [2:0][PIX_BITS-1:0] group;
    logic [TAG_BITS-1:0]      group_tag;
    group = hold_pixel[read_slot];
    group_tag = hold_tag[read_slot];
    case (hold_next)
      2'd0:    pixel = group[0];
      2'd1:    pixel = group[1];
      default: pixel = group[2];
    endcase
    tag = group_tag;
    tag[TAG_FIRST] = group_tag[TAG_FIRST] && (hold_next == 2'd0);
    tag[TAG_LAST] = group_tag[TAG_LAST] && (hold_next == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_valid <= 1'b0;
    end else if (convert_ready) begin
      convert_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      convert_t <= $signed({2'b00, pixel[37:26]}) - 14'($signed(pixel[12:0]) >>> 1);
      convert_co <= pixel[25:13];
      convert_cg <= pixel[12:0];
      convert_tag <= tag;
    end
  end

  // SECOND STAGE: G, B, R AND CLAMPS
  logic signed [14:0] green;
  logic signed [14:0] blue;
  logic signed [14:0] red;

  function automatic logic [11:0] clamp_rgb(input logic signed [14:0] value);
    if (value < 0) begin
      return 12'd0;
    end
    if (value > 15'sd4095) begin
      return 12'd4095;
    end
    return value[11:0];
  endfunction

  always_comb begin
    green = 15'(convert_t) + 15'(convert_cg);
    blue = 15'(convert_t) - 15'(convert_co >>> 1);
    red = blue + 15'(convert_co);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
    end else if (out_ready) begin
      pix_valid <= convert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready && convert_valid) begin
      pix_data <= {clamp_rgb(red), clamp_rgb(green), clamp_rgb(blue)};
      pix_tag <= convert_tag;
    end
  end

  assign last_sent = pix_valid && pix_ready && pix_tag[TAG_LAST];

endmodule
