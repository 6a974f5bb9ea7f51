// One slice lane: bit fetch, entropy decode, prediction and reconstruction.
module dsc_lane
  import dsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,          // synchronous, active high
  input  logic                    scan_en,

  // SLICE-LINE COMMAND
  input  logic                    cmd_valid,    // one cycle; lane must be idle
  input  logic [3:0]              cmd_slot,
  input  logic                    cmd_first_line,
  output logic                    idle,         // may take a command

  // CONTEXT RESTORE, WORDS 0 TO 15 OF THE SLOT
  input  logic                    ctx_valid,
  input  logic [3:0]              ctx_index,
  input  logic [CTX_WORD-1:0]     ctx_data,

  // CONTEXT SAVE, WORDS 0 TO 12
  output logic                    save_valid,   // save buffer full
  output logic [3:0]              save_slot,
  input  logic [3:0]              save_index,
  output logic [CTX_WORD-1:0]     save_data,    // word save_index, combinational
  input  logic                    save_done,    // last word written, frees the buffer

  output logic                    line_done,    // one cycle: last pixel sent and last line-store word written
  output logic [3:0]              line_done_slot,

  // COMPRESSED BUFFER
  output logic                    cb_req,
  output logic [3:0]              cb_slot,
  output logic [4:0]              cb_offset,    // word of the chunk
  input  logic                    cb_gnt,
  input  logic                    cb_rvalid,    // data of the oldest granted read
  input  logic [CB_WORD-1:0]      cb_rdata,
  output logic                    cb_release,   // one cycle: chunk consumed
  output logic [3:0]              cb_release_slot,
  output logic [5:0]              cb_release_words,

  // LINE STORE
  output logic                    ls_rd_req,
  output logic [LS_ADDR_BITS-1:0] ls_rd_addr,
  input  logic                    ls_rd_gnt,
  input  logic                    ls_rvalid,    // data of the oldest granted read
  input  logic [LS_WORD-1:0]      ls_rdata,
  output logic                    ls_wr_req,
  output logic [LS_ADDR_BITS-1:0] ls_wr_addr,
  output logic [LS_WORD-1:0]      ls_wr_data,
  input  logic                    ls_wr_gnt,

  // PIXELS
  output logic                    pix_valid,
  input  logic                    pix_ready,
  output logic [RGB_BITS-1:0]     pix_data,     // {R, G, B}
  output logic [TAG_BITS-1:0]     pix_tag
);

endmodule
