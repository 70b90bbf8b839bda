// Part scheduler of the walker. A block is split into one part per unit that
// it covers, in Z order, and each part is numbered within its unit. A part
// goes straight to the output register only when its unit is the current
// unit and admitted; otherwise it is parked, two parts deep, and leaves once
// the units before it have closed. The output register writes the record copy
// to the record store and then offers the part to the cutter.
module part_scheduler
  import sbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic block_valid,
  output logic block_busy,
  input  logic [RECORD_W-1:20] block_record,
  input  logic [11:0] block_x4,
  input  logic [11:0] block_y4,
  input  logic [5:0] block_w4,
  input  logic [5:0] block_h4,
  input  logic [3:0] block_units,
  input  logic [UNIT_W-1:0] block_unit_base,
  input  logic block_unit1_in,
  input  logic block_close,
  input  logic block_frame_start,
  output logic busy,

  input  logic [UNIT_W-1:0] seq_head,

  output logic rec_wr_valid,
  input  logic rec_wr_ready,
  output logic rec_wr_slot,
  output logic [7:0] rec_wr_index,
  output logic [RECORD_W-1:0] rec_wr_data,
  input  logic [UNIT_W-1:0] pk_unit,
  input  logic [8:0] pk_index,

  output logic part_valid,
  input  logic part_ready,
  output logic [UNIT_W-1:0] part_unit,
  output logic [GEOM_W-1:0] part_geom,
  output logic part_inter,
  output logic part_close,
  output logic [8:0] part_records,
  output logic [2:0] part_ref_frame,
  output logic [15:0] part_mv_row,
  output logic [15:0] part_mv_col,
  output logic [11:0] part_frame_x,
  output logic [11:0] part_frame_y,
  output logic [5:0] part_block_w4,
  output logic [5:0] part_block_h4,
  output logic [11:0] part_block_x4,
  output logic [11:0] part_block_y4
);

  typedef struct packed {
    logic [RECORD_W-1:20] record;
    logic [UNIT_W-1:0] unit;
    logic [7:0] index;
    logic close;
    logic first;
    logic frame_start;
    logic [3:0] h_m1;
    logic [3:0] w_m1;
    logic [3:0] y0;
    logic [3:0] x0;
    logic [11:0] frame_x;
    logic [11:0] frame_y;
    logic [11:0] block_x4;
    logic [11:0] block_y4;
    logic [5:0] block_w4;
    logic [5:0] block_h4;
  } part_t;

  // Block register
  logic held_valid;
  logic [RECORD_W-1:20] held_record;
  logic [11:0] held_x4;
  logic [11:0] held_y4;
  logic [5:0] held_w4;
  logic [5:0] held_h4;
  logic [3:0] held_units;
  logic [UNIT_W-1:0] held_unit_base;
  logic held_unit1_in;
  logic held_close;
  logic held_frame_start;
  logic held_first;

  // Current unit and record counts
  logic [UNIT_W-1:0] current_unit;
  logic [7:0] unit_count [4];

  // Parking and output register
  logic [1:0] park_count;
  part_t park_first;
  part_t park_second;
  logic out_valid;
  logic out_written;
  part_t out_part;

  assign block_busy = held_valid;
  assign busy = held_valid | (park_count != 2'd0) | out_valid;

  // Next part of the held block
  logic [1:0] quad;
  logic last_quad;
  part_t candidate;

  always_comb begin
    quad = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (held_units[q]) begin
        quad = 2'(q);
      end
    end
  end

  assign last_quad = (held_units & ~(4'b0001 << quad)) == 4'd0;

  always_comb begin
    logic [1:0] offset;
    case (quad)
      2'd0: offset = 2'd0;
      2'd1: offset = 2'd1;
      2'd2: offset = 2'd1 + 2'(held_unit1_in);
      default: offset = 2'd3;
    endcase
    candidate.record = held_record;
    candidate.unit = held_unit_base + offset;
    candidate.index = unit_count[candidate.unit];
    candidate.close = held_close;
    candidate.first = held_first;
    candidate.frame_start = held_frame_start & held_first;
    candidate.block_x4 = held_x4;
    candidate.block_y4 = held_y4;
    candidate.block_w4 = held_w4;
    candidate.block_h4 = held_h4;
    // A block 128 wide or high covers whole units, one part each
    if (held_w4[5]) begin
      candidate.x0 = 4'd0;
      candidate.w_m1 = 4'd15;
      candidate.frame_x = held_x4 | {7'd0, quad[0], 4'd0};
    end else begin
      candidate.x0 = held_x4[3:0];
      candidate.w_m1 = 4'(held_w4 - 6'd1);
      candidate.frame_x = held_x4;
    end
    if (held_h4[5]) begin
      candidate.y0 = 4'd0;
      candidate.h_m1 = 4'd15;
      candidate.frame_y = held_y4 | {7'd0, quad[1], 4'd0};
    end else begin
      candidate.y0 = held_y4[3:0];
      candidate.h_m1 = 4'(held_h4 - 6'd1);
      candidate.frame_y = held_y4;
    end
  end

  // Routing: straight, released from parking, or parked
  logic [UNIT_W-1:0] admit_distance;
  logic current_admitted;
  logic match_first;
  logic match_second;
  logic parked_current;
  logic out_fire;
  logic out_free;
  logic release_park;
  logic candidate_straight;
  logic take_straight;
  logic take_park;
  logic take;
  logic load_out;
  part_t load_part;

  // A part of the current unit can be parked behind a part of a later unit
  // when the current unit was not yet admitted, so either entry may leave.
  assign admit_distance = current_unit - seq_head;
  assign current_admitted = (admit_distance == 2'd0) || (admit_distance == 2'd1);
  assign match_first = (park_count != 2'd0) && (park_first.unit == current_unit);
  assign match_second = (park_count == 2'd2) && (park_second.unit == current_unit);
  assign parked_current = match_first || match_second;
  assign out_free = !out_valid || out_fire;
  assign release_park = parked_current && current_admitted && out_free;
  assign candidate_straight = (candidate.unit == current_unit) && current_admitted && !parked_current;
  assign take_straight = held_valid && candidate_straight && out_free;
  assign take_park = held_valid && !candidate_straight && (park_count != 2'd2);
  assign take = take_straight || take_park;
  assign load_out = release_park || take_straight;
  assign load_part = !release_park ? candidate : (match_first ? park_first : park_second);

  // Block register
  logic block_clk;

  clock_gate block_gate (
    .clk(clk),
    .enable(block_valid | rst),
    .test_enable(test_enable),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (block_valid) begin
      held_record <= block_record;
      held_x4 <= block_x4;
      held_y4 <= block_y4;
      held_w4 <= block_w4;
      held_h4 <= block_h4;
      held_unit_base <= block_unit_base;
      held_unit1_in <= block_unit1_in;
      held_close <= block_close;
      held_frame_start <= block_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_units <= 4'd0;
      held_first <= 1'b0;
    end else if (block_valid) begin
      held_valid <= 1'b1;
      held_units <= block_units;
      held_first <= 1'b1;
    end else if (take) begin
      held_valid <= !last_quad;
      held_units <= held_units & ~(4'b0001 << quad);
      held_first <= 1'b0;
    end
  end

  // Record index in each unit
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int u = 0; u < 4; u++) begin
        unit_count[u] <= 8'd0;
      end
    end else if (take) begin
      unit_count[candidate.unit] <= candidate.close ? 8'd0 : candidate.index + 8'd1;
    end
  end

  // Parking, oldest in the first entry
  logic park_shift;
  logic park_into_first;
  logic park_first_load;
  logic park_second_load;
  logic park_first_clk;
  logic park_second_clk;

  assign park_shift = release_park && match_first;
  assign park_into_first = (park_count == 2'd0) || ((park_count == 2'd1) && park_shift);
  assign park_first_load = park_shift || (take_park && park_into_first);
  assign park_second_load = take_park && !park_into_first;

  clock_gate park_first_gate (
    .clk(clk),
    .enable(park_first_load | rst),
    .test_enable(test_enable),
    .gated_clk(park_first_clk)
  );

  clock_gate park_second_gate (
    .clk(clk),
    .enable(park_second_load | rst),
    .test_enable(test_enable),
    .gated_clk(park_second_clk)
  );

  always_ff @(posedge park_first_clk) begin
    if (take_park && park_into_first) begin
      park_first <= candidate;
    end else if (park_shift) begin
      park_first <= park_second;
    end
  end

  always_ff @(posedge park_second_clk) begin
    if (park_second_load) begin
      park_second <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      park_count <= 2'd0;
    end else begin
      park_count <= park_count + 2'(take_park) - 2'(release_park);
    end
  end

  // Current unit moves on when its close leaves for the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      current_unit <= '0;
    end else if (load_out && load_part.close) begin
      current_unit <= current_unit + 2'd1;
    end
  end

  // Record store hand-off: index i of unit u waits for the packer to read
  // index i of unit u-2
  logic [UNIT_W-1:0] pack_distance;
  logic handoff_ok;
  logic rec_fire;
  logic rec_done;

  assign pack_distance = pk_unit - out_part.unit + 2'd2;
  assign handoff_ok = (pack_distance == 2'd1) || (pack_distance == 2'd2) ||
                      ((pack_distance == 2'd0) && (pk_index > {1'b0, out_part.index}));
  assign rec_wr_valid = out_valid && !out_written && handoff_ok;
  assign rec_fire = rec_wr_valid && rec_wr_ready;
  assign rec_done = out_written || rec_fire;

  // The part is offered once its record is written, so the unit cannot be
  // released ahead of its last record copy.
  assign part_valid = out_valid && rec_done;
  assign out_fire = part_valid && part_ready;

  logic out_clk;

  clock_gate out_gate (
    .clk(clk),
    .enable(load_out | rst),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load_out) begin
      out_part <= load_part;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_written <= 1'b0;
    end else if (load_out) begin
      out_valid <= 1'b1;
      out_written <= 1'b0;
    end else begin
      if (out_fire) begin
        out_valid <= 1'b0;
      end
      if (rec_fire) begin
        out_written <= 1'b1;
      end
    end
  end

  // Record store write
  assign rec_wr_slot = out_part.unit[0];
  assign rec_wr_index = out_part.index;
  assign rec_wr_data = {out_part.record, 2'b00, out_part.frame_start, out_part.first,
                        out_part.h_m1, out_part.w_m1, out_part.y0, out_part.x0};

  // Part stream
  assign part_unit = out_part.unit;
  assign part_geom = {1'b0, out_part.h_m1, out_part.w_m1, out_part.y0, out_part.x0};
  assign part_inter = out_part.record[REC_INTER];
  assign part_close = out_part.close;
  assign part_records = {1'b0, out_part.index} + 9'd1;
  assign part_ref_frame = out_part.record[REC_REF +: 3];
  assign part_mv_row = out_part.record[REC_MV_ROW +: 16];
  assign part_mv_col = out_part.record[REC_MV_COL +: 16];
  assign part_frame_x = out_part.frame_x;
  assign part_frame_y = out_part.frame_y;
  assign part_block_w4 = out_part.block_w4;
  assign part_block_h4 = out_part.block_h4;
  assign part_block_x4 = out_part.block_x4;
  assign part_block_y4 = out_part.block_y4;

endmodule
