// Shared sizes of the decoder.
package dsc_pkg;

  localparam int NUM_STREAMS  = 4;
  localparam int NUM_SLOTS    = 16;
  localparam int MAX_SLICES   = 8;
  localparam int NUM_OUT      = 3;

  // PIXELS
  localparam int Y_BITS       = 12;
  localparam int C_BITS       = 13;
  localparam int PIX_BITS     = 38;   // {Y, Co, Cg}
  localparam int RGB_BITS     = 36;   // {R, G, B}
  localparam int TAG_BITS     = 8;

  // MEMORIES
  localparam int CB_WORD      = 256;
  localparam int CB_SLOT_WORDS = 32;
  localparam int LS_WORDS     = 1280;
  localparam int LS_ADDR_BITS = 11;
  localparam int LS_PIX_WORD  = 6;
  localparam int LS_WORD      = LS_PIX_WORD * PIX_BITS;   // 228
  localparam int LS_MACROS    = 5;
  localparam int CTX_WORD     = 128;
  localparam int CTX_WORDS    = 13;
  localparam int CTX_BITS     = CTX_WORDS * CTX_WORD;     // 1,664
  localparam int ICH_ENTRIES  = 32;

  // TAG FIELDS
  localparam int TAG_STREAM   = 0;    // [1:0]
  localparam int TAG_SLICE    = 2;    // [4:2]
  localparam int TAG_FIRST    = 5;
  localparam int TAG_LAST     = 6;
  localparam int TAG_TOP      = 7;

endpackage
