// Shared widths, codes and small functions
package sbd_pkg;

  // Not every unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  localparam int UNIT_W = 2;
  localparam int TAG_W = 7;
  localparam int GEOM_W = 17;
  localparam int RECORD_W = 128;
  localparam int DESC_W = 64;
  localparam int BEAT_W = 80;
  localparam int BEATS_PER_UNIT = 768;
  localparam int BEATS_PER_REGION = 48;

  // Partition codes, in AV1 order
  localparam logic [3:0] PART_NONE = 4'd0;
  localparam logic [3:0] PART_HORZ = 4'd1;
  localparam logic [3:0] PART_VERT = 4'd2;
  localparam logic [3:0] PART_SPLIT = 4'd3;
  localparam logic [3:0] PART_HORZ_A = 4'd4;
  localparam logic [3:0] PART_HORZ_B = 4'd5;
  localparam logic [3:0] PART_VERT_A = 4'd6;
  localparam logic [3:0] PART_VERT_B = 4'd7;
  localparam logic [3:0] PART_HORZ_4 = 4'd8;
  localparam logic [3:0] PART_VERT_4 = 4'd9;

  // Fragment or part geometry inside a unit, in 4-sample units
  typedef struct packed {
    logic chroma_group;
    logic [3:0] h_m1;
    logic [3:0] w_m1;
    logic [3:0] y0;
    logic [3:0] x0;
  } geom_t;

  // Input record fields
  localparam int REC_PART128 = 0;
  localparam int REC_PART64 = 4;
  localparam int REC_PART32 = 8;
  localparam int REC_PART16 = 12;
  localparam int REC_PART8 = 16;
  localparam int REC_INTER = 20;
  localparam int REC_REF = 21;
  localparam int REC_MV_ROW = 24;
  localparam int REC_MV_COL = 40;

  // Output record fields that replace bits 19:0
  localparam int OUT_FIRST = 16;
  localparam int OUT_FRAME_START = 17;

  // Descriptor fields
  localparam int DESC_TAG = 0;
  localparam int DESC_REF = 7;
  localparam int DESC_REF_X = 10;
  localparam int DESC_REF_Y = 28;
  localparam int DESC_X0 = 46;
  localparam int DESC_Y0 = 50;
  localparam int DESC_W_M1 = 54;
  localparam int DESC_H_M1 = 58;
  localparam int DESC_CHROMA_GROUP = 62;

  // Register offsets and constants
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_UNITS_OUT = 12'h00C;
  localparam logic [11:0] REG_BAD_TAGS = 12'h010;
  localparam logic [11:0] REG_RECORD_ERRORS = 12'h014;
  localparam logic [11:0] REG_ID = 12'h018;
  localparam logic [31:0] BLOCK_ID = 32'h5342_4401;
  localparam logic [10:0] WIDTH8_RESET = 11'd240;
  localparam logic [10:0] HEIGHT8_RESET = 11'd135;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Region index of a 16x16 area from its column and row (Z order)
  function automatic logic [3:0] morton(input logic [1:0] rx, input logic [1:0] ry);
    morton = {ry[1], rx[1], ry[0], rx[0]};
  endfunction

  // Distance from one unit number to another, modulo 4
  function automatic logic [1:0] unit_distance(input logic [1:0] from_unit, input logic [1:0] to_unit);
    unit_distance = to_unit - from_unit;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
