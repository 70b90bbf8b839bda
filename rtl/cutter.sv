// Fragment cutter. Every inter part becomes one fragment: we take a tracking
// entry from the sequencer and push the descriptor, with its reference origin,
// into the fragment queue in the same cycle. An intra part that closes its
// unit sends a close-only update, and other intra parts are dropped here.
module cutter
  import sbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic part_valid,
  output logic part_ready,
  input  logic [UNIT_W-1:0] part_unit,
  input  logic [GEOM_W-1:0] part_geom,
  input  logic part_inter,
  input  logic part_close,
  input  logic [8:0] part_records,
  input  logic [2:0] part_ref_frame,
  input  logic [15:0] part_mv_row,
  input  logic [15:0] part_mv_col,
  input  logic [11:0] part_frame_x,
  input  logic [11:0] part_frame_y,
  input  logic [5:0] part_block_w4,
  input  logic [5:0] part_block_h4,
  input  logic [11:0] part_block_x4,
  input  logic [11:0] part_block_y4,

  output logic upd_valid,
  input  logic upd_ready,
  output logic upd_frag,
  output logic upd_close,
  output logic [UNIT_W-1:0] upd_unit,
  output logic [GEOM_W-1:0] upd_geom,
  output logic [8:0] upd_records,
  input  logic [TAG_W-1:0] free_tag,

  output logic fq_push_valid,
  input  logic fq_push_ready,
  output logic [DESC_W-1:0] fq_push_data
);

  typedef struct packed {
    logic [UNIT_W-1:0] unit;
    geom_t geom;
    logic inter;
    logic close;
    logic [8:0] records;
    logic [2:0] ref_frame;
    logic [15:0] mv_row;
    logic [15:0] mv_col;
    logic [11:0] frame_x;
    logic [11:0] frame_y;
    logic [5:0] block_w4;
    logic [5:0] block_h4;
    logic block_x4_odd;
    logic block_y4_odd;
  } cut_t;

  cut_t incoming;
  cut_t part;
  logic valid;
  logic issue;

  assign incoming.unit = part_unit;
  assign incoming.geom = part_geom;
  assign incoming.inter = part_inter;
  assign incoming.close = part_close;
  assign incoming.records = part_records;
  assign incoming.ref_frame = part_ref_frame;
  assign incoming.mv_row = part_mv_row;
  assign incoming.mv_col = part_mv_col;
  assign incoming.frame_x = part_frame_x;
  assign incoming.frame_y = part_frame_y;
  assign incoming.block_w4 = part_block_w4;
  assign incoming.block_h4 = part_block_h4;
  assign incoming.block_x4_odd = part_block_x4[0];
  assign incoming.block_y4_odd = part_block_y4[0];

  // The block origin is needed only for its lowest bits
  logic unused_origin;

  assign unused_origin = ^{part_block_x4[11:1], part_block_y4[11:1]};

  skid_buffer #(
    .WIDTH($bits(cut_t))
  ) input_buffer (
    .clk(clk),
    .rst(rst),
    .rst_ready(rst),
    .test_enable(test_enable),
    .accept(1'b1),
    .in_valid(part_valid),
    .in_ready(part_ready),
    .in_data(incoming),
    .out_valid(valid),
    .out_ready(issue),
    .out_data(part)
  );

  // Sub-8x8 chroma groups
  logic narrow;
  logic short;
  logic sub8x8;
  logic chroma_block;
  logic group_intra;
  logic chroma_group;

  assign narrow = (part.block_w4 == 6'd1);
  assign short = (part.block_h4 == 6'd1);
  assign sub8x8 = narrow || short;
  assign chroma_block = sub8x8 && (!narrow || part.block_x4_odd) && (!short || part.block_y4_odd);
  assign chroma_group = chroma_block && part.inter && group_intra;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_intra <= 1'b0;
    end else if (valid && issue) begin
      group_intra <= sub8x8 && !chroma_block && (group_intra || !part.inter);
    end
  end

  // Reference origin in 1/8 sample: 32 times the 4-sample position plus the vector
  logic [17:0] ref_x;
  logic [17:0] ref_y;

  assign ref_x = {1'b0, part.frame_x, 5'd0} + {{2{part.mv_col[15]}}, part.mv_col};
  assign ref_y = {1'b0, part.frame_y, 5'd0} + {{2{part.mv_row[15]}}, part.mv_row};

  // Update and push leave together
  logic need_update;
  geom_t geom;

  assign need_update = part.inter || part.close;
  assign issue = (!need_update || upd_ready) && (!part.inter || fq_push_ready);
  assign upd_valid = valid && need_update && (!part.inter || fq_push_ready);
  assign fq_push_valid = valid && part.inter && upd_ready;

  always_comb begin
    geom = part.geom;
    geom.chroma_group = chroma_group;
  end

  assign upd_frag = part.inter;
  assign upd_close = part.close;
  assign upd_unit = part.unit;
  assign upd_geom = geom;
  assign upd_records = part.records;
  assign fq_push_data = {1'b0, geom, ref_y, ref_x, part.ref_frame, free_tag};

endmodule
