// Indexed color history of a lane, one shift register a component.
module dsc_lane_ich
  import dsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  // RESTORE AND RESET CONTEXT
  input  logic                        restore,      // ctx_data is context word restore_index
  input  logic [3:0]                  restore_index,
  input  logic [CTX_WORD-1:0]         restore_data,
  input  logic                        reset_load,

  // GROUP UPDATE, ONE COMPONENT A CYCLE
  input  logic                        write,
  input  logic [1:0]                  write_comp,
  input  logic [2:0][C_BITS-1:0]      write_value,  // pixel j in element j

  // READ
  input  logic [1:0]                  read_comp,
  output logic [31:0][C_BITS-1:0]     read_entry,
  output logic [2:0][PIX_BITS-1:0]    newest,       // entries 2, 1, 0 as pixels 0, 1, 2
  output logic [ICH_ENTRIES*PIX_BITS-1:0] packed_history
);

  localparam int HISTORY_BITS = ICH_ENTRIES * PIX_BITS;

  logic [31:0][Y_BITS-1:0] history_y;
  logic [31:0][C_BITS-1:0] history_co;
  logic [31:0][C_BITS-1:0] history_cg;

  // CLOCK GATES
  logic [2:0] enable;
  logic [2:0] gated_clock;

  for (genvar c = 0; c < 3; c++) begin : g_gate
    assign enable[c] = restore || reset_load || (write && write_comp == c);

    dsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[c]),
      .test_enable (scan_en),
      .gclk        (gated_clock[c])
    );
  end

  // PACKED VIEW
  always_comb begin
    for (int k = 0; k < ICH_ENTRIES; k++) begin
      packed_history[PIX_BITS*k +: PIX_BITS] = {history_y[k], history_co[k], history_cg[k]};
    end
  end

  // RESTORE IMAGE
  // Every bit takes the restore word that holds it, so only the words of
  // the selected index change.
  logic [HISTORY_BITS-1:0] restore_image;
  logic [HISTORY_BITS-1:0] restore_mask;

  always_comb begin
    for (int b = 0; b < HISTORY_BITS; b++) begin
      restore_image[b] = restore_data[b % CTX_WORD];
      restore_mask[b] = restore && (restore_index == 4'(b / CTX_WORD));
    end
  end

  // NEXT STATE
  logic [31:0][Y_BITS-1:0] next_y;
  logic [31:0][C_BITS-1:0] next_co;
  logic [31:0][C_BITS-1:0] next_cg;

  always_comb begin
    for (int k = 0; k < ICH_ENTRIES; k++) begin
      if (k < 3) begin
        next_y[k] = write_value[2 - k][Y_BITS-1:0];
        next_co[k] = write_value[2 - k];
        next_cg[k] = write_value[2 - k];
      end else begin
        next_y[k] = history_y[k - 3];
        next_co[k] = history_co[k - 3];
        next_cg[k] = history_cg[k - 3];
      end
      if (reset_load) begin
        next_y[k] = 12'd2048;
        next_co[k] = 13'd0;
        next_cg[k] = 13'd0;
      end
      for (int b = 0; b < Y_BITS; b++) begin
        if (restore_mask[PIX_BITS*k + 26 + b]) begin
          next_y[k][b] = restore_image[PIX_BITS*k + 26 + b];
        end else if (restore) begin
          next_y[k][b] = history_y[k][b];
        end
      end
      for (int b = 0; b < C_BITS; b++) begin
        if (restore_mask[PIX_BITS*k + 13 + b]) begin
          next_co[k][b] = restore_image[PIX_BITS*k + 13 + b];
        end else if (restore) begin
          next_co[k][b] = history_co[k][b];
        end
        if (restore_mask[PIX_BITS*k + b]) begin
          next_cg[k][b] = restore_image[PIX_BITS*k + b];
        end else if (restore) begin
          next_cg[k][b] = history_cg[k][b];
        end
      end
    end
  end

  // HISTORY REGISTERS
  always_ff @(posedge gated_clock[0]) begin
    history_y <= next_y;
  end

  always_ff @(posedge gated_clock[1]) begin
    history_co <= next_co;
  end

  always_ff @(posedge gated_clock[2]) begin
    history_cg <= next_cg;
  end

  // READ
  always_comb begin
    for (int k = 0; k < ICH_ENTRIES; k++) begin
      case (read_comp)
        2'd0:    read_entry[k] = {1'b0, history_y[k]};
        2'd1:    read_entry[k] = history_co[k];
        default: read_entry[k] = history_cg[k];
      endcase
    end
    for (int j = 0; j < 3; j++) begin
      newest[j] = {history_y[2 - j], history_co[2 - j], history_cg[2 - j]};
    end
  end

endmodule
