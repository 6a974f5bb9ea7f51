// Multi-stream DSC decoder of the MST hub.
module cerknica_dsc #(
  parameter int NUM_LANES = 3
) (
  // CLOCKS AND TEST
  input  logic         ck_hr,
  input  logic         ck_lp,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // INGRESS
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_stream,
  input  logic         in_sof,

  // OUTPUT
  output logic         ck_out,
  output logic [2:0]   out_valid,
  input  logic [2:0]   out_ready,
  output logic [107:0] out_pixel,
  output logic [23:0]  out_tag,
  input  logic [3:0]   out_credit,
  output logic         out_credit_ready,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq
);

endmodule
