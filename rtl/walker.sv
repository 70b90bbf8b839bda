// Partition walker. A stack of five levels (128 down to 8) tracks the node
// that holds the next block. Each record takes two cycles: in the first we
// open any nodes that it starts, reading their codes from the record and
// applying the frame-edge rules, and in the second we find the block's
// geometry, advance the stack to the next block and hand the block on to the
// part scheduler, which splits it into parts and puts them in unit order.
module walker
  import sbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic cfg_enable,
  input  logic cfg_sb128,
  input  logic [10:0] cfg_width8,
  input  logic [10:0] cfg_height8,
  output logic frame_open,
  output logic busy,
  output logic err_record,

  input  logic rec_valid,
  output logic rec_ready,
  input  logic [RECORD_W-1:0] rec_data,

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

  localparam int LEVELS = 5;

  // Code check at one level and edge case, returns {error, code}
  function automatic logic [4:0] checked_code(
    input logic [3:0] code,
    input int level,
    input logic rows,
    input logic cols
  );
    logic legal;
    logic horz_or_split;
    logic vert_or_split;
    legal = (code <= PART_VERT_4);
    if (level == 0) begin
      legal = (code <= PART_VERT_B);
    end
    if (level == LEVELS - 1) begin
      legal = (code <= PART_SPLIT);
    end
    horz_or_split = (code == PART_HORZ) || (code == PART_SPLIT);
    vert_or_split = (code == PART_VERT) || (code == PART_SPLIT);
    if (rows && cols) begin
      checked_code = legal ? {1'b0, code} : {1'b1, PART_SPLIT};
    end else if (cols) begin
      checked_code = horz_or_split ? {1'b0, code} : {1'b1, PART_SPLIT};
    end else if (rows) begin
      checked_code = vert_or_split ? {1'b0, code} : {1'b1, PART_SPLIT};
    end else begin
      checked_code = {1'b0, PART_SPLIT};
    end
  endfunction

  // Node fractions to 4-sample units at a level (node size 32 >> level)
  function automatic logic [5:0] scaled(input logic [2:0] quarters, input logic [2:0] level);
    logic [5:0] wide;
    wide = {3'b000, quarters};
    case (level)
      3'd0: scaled = wide << 3;
      3'd1: scaled = wide << 2;
      3'd2: scaled = wide << 1;
      3'd3: scaled = wide;
      default: scaled = wide >> 1;
    endcase
  endfunction

  function automatic logic [5:0] clamped(input logic [11:0] value);
    clamped = (value[11:6] != 6'd0) ? 6'd63 : value[5:0];
  endfunction

  // Frame state and configuration copies
  logic enable_copy;
  logic sb128;
  logic [11:0] width4;
  logic [11:0] sb_x4;
  logic [11:0] sb_y4;
  logic [11:0] rem_x;
  logic [11:0] rem_y;
  logic [5:0] rem_xc;
  logic [5:0] rem_yc;
  logic [UNIT_W-1:0] unit_base;
  logic frame_first;

  // Stack
  logic [2:0] depth;
  logic need_open;
  logic [4:0] off_x;
  logic [4:0] off_y;
  logic [3:0] stack_code [LEVELS];
  logic [1:0] stack_sub [LEVELS];
  logic [LEVELS-1:0] stack_rows;
  logic [LEVELS-1:0] stack_cols;

  logic advance_phase;
  logic [2:0] err_pending;

  // Scheduler hand-off
  logic block_busy;
  logic scheduler_busy;

  logic [2:0] top_level;
  logic [5:0] sb_size4;

  assign top_level = sb128 ? 3'd0 : 3'd1;
  assign sb_size4 = sb128 ? 6'd32 : 6'd16;

  // Open phase
  logic open_go;
  logic [3:0] open_code [LEVELS];
  logic [LEVELS-1:0] open_error;
  logic [LEVELS-1:0] open_rows;
  logic [LEVELS-1:0] open_cols;
  logic [2:0] leaf;
  logic [LEVELS-1:0] opened;
  logic [LEVELS-1:0] error_mask;
  logic [2:0] open_errors;

  assign open_go = !advance_phase && rec_valid && (frame_open || enable_copy) && (err_pending <= 3'd1);

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      logic [4:0] checked;
      open_rows[l] = ({1'b0, off_y} | 6'(16 >> l)) < rem_yc;
      open_cols[l] = ({1'b0, off_x} | 6'(16 >> l)) < rem_xc;
      if (l == LEVELS - 1) begin
        open_rows[l] = 1'b1;
        open_cols[l] = 1'b1;
      end
      checked = checked_code(rec_data[4*l +: 4], l, open_rows[l], open_cols[l]);
      open_error[l] = checked[4];
      open_code[l] = checked[3:0];
    end
  end

  // First level at or below the open node that is not split
  always_comb begin
    leaf = 3'd4;
    for (int l = LEVELS - 1; l >= 0; l--) begin
      if (3'(l) >= depth && open_code[l] != PART_SPLIT) begin
        leaf = 3'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      opened[l] = need_open && (3'(l) >= depth) && (3'(l) <= leaf);
    end
  end

  // Invalid codes are counted a cycle later, off the open path
  always_comb begin
    open_errors = 3'd0;
    for (int l = 0; l < LEVELS; l++) begin
      if (error_mask[l]) begin
        open_errors = open_errors + 3'd1;
      end
    end
  end

  // Advance phase
  logic advance_go;
  logic [3:0] node_code;
  logic [1:0] node_sub;
  logic node_rows;
  logic node_cols;
  logic [2:0] xq;
  logic [2:0] yq;
  logic [2:0] wq;
  logic [2:0] hq;
  logic [4:0] x4;
  logic [4:0] y4;
  logic [5:0] block_w4;
  logic [5:0] block_h4;
  logic [4:0] block_x;
  logic [4:0] block_y;
  logic [5:0] quarter4;
  logic fourth_rows;
  logic fourth_cols;
  logic [1:0] last_sub;
  logic last_here;

  assign advance_go = advance_phase && !block_busy;
  assign node_code = stack_code[depth];
  assign node_sub = stack_sub[depth];
  assign node_rows = stack_rows[depth];
  assign node_cols = stack_cols[depth];

  // Block inside its node, in quarters of the node
  always_comb begin
    xq = 3'd0;
    yq = 3'd0;
    wq = 3'd4;
    hq = 3'd4;
    case (node_code)
      PART_HORZ: begin
        yq = {1'b0, node_sub[0], 1'b0};
        hq = 3'd2;
      end
      PART_VERT: begin
        xq = {1'b0, node_sub[0], 1'b0};
        wq = 3'd2;
      end
      PART_SPLIT: begin
        xq = {1'b0, node_sub[0], 1'b0};
        yq = {1'b0, node_sub[1], 1'b0};
        wq = 3'd2;
        hq = 3'd2;
      end
      PART_HORZ_A: begin
        xq = {1'b0, node_sub[0], 1'b0};
        yq = {1'b0, node_sub[1], 1'b0};
        wq = node_sub[1] ? 3'd4 : 3'd2;
        hq = 3'd2;
      end
      PART_HORZ_B: begin
        xq = {1'b0, node_sub[1], 1'b0};
        yq = (node_sub != 2'd0) ? 3'd2 : 3'd0;
        wq = (node_sub != 2'd0) ? 3'd2 : 3'd4;
        hq = 3'd2;
      end
      PART_VERT_A: begin
        xq = {1'b0, node_sub[1], 1'b0};
        yq = {1'b0, node_sub[0], 1'b0};
        wq = 3'd2;
        hq = node_sub[1] ? 3'd4 : 3'd2;
      end
      PART_VERT_B: begin
        xq = (node_sub != 2'd0) ? 3'd2 : 3'd0;
        yq = {1'b0, node_sub[1], 1'b0};
        wq = 3'd2;
        hq = (node_sub != 2'd0) ? 3'd2 : 3'd4;
      end
      PART_HORZ_4: begin
        yq = {1'b0, node_sub};
        hq = 3'd1;
      end
      PART_VERT_4: begin
        xq = {1'b0, node_sub};
        wq = 3'd1;
      end
      default: begin
      end
    endcase
  end

  assign x4 = 5'(scaled(xq, depth));
  assign y4 = 5'(scaled(yq, depth));
  assign block_w4 = scaled(wq, depth);
  assign block_h4 = scaled(hq, depth);
  assign block_x = off_x | x4;
  assign block_y = off_y | y4;

  // AV1 codes the fourth block of HORZ_4 and VERT_4 only when it starts
  // inside the frame. The flags are registered, which is safe because the
  // origin and the remaining size never change in the cycle before an advance.
  assign quarter4 = 6'd8 >> depth;

  always_ff @(posedge clk) begin
    if (rst) begin
      fourth_rows <= 1'b0;
      fourth_cols <= 1'b0;
    end else begin
      fourth_rows <= ({1'b0, off_y} | quarter4 | (quarter4 << 1)) < rem_yc;
      fourth_cols <= ({1'b0, off_x} | quarter4 | (quarter4 << 1)) < rem_xc;
    end
  end

  // Blocks coded in this node
  always_comb begin
    case (node_code)
      PART_NONE: last_sub = 2'd0;
      PART_HORZ: last_sub = node_rows ? 2'd1 : 2'd0;
      PART_VERT: last_sub = node_cols ? 2'd1 : 2'd0;
      PART_SPLIT: last_sub = 2'd3;
      PART_HORZ_4: last_sub = fourth_rows ? 2'd3 : 2'd2;
      PART_VERT_4: last_sub = fourth_cols ? 2'd3 : 2'd2;
      default: last_sub = 2'd2;
    endcase
  end

  assign last_here = (node_sub == last_sub);

  // Next child of each split node above the block, skipping children
  // that start outside the frame
  logic [3:0] has_next;
  logic [1:0] next_child [4];
  logic any_next;
  logic [1:0] target;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      has_next[l] = 1'b0;
      next_child[l] = 2'd0;
      for (int k = 3; k >= 1; k--) begin
        logic in_frame;
        in_frame = (!k[0] || stack_cols[l]) && (!k[1] || stack_rows[l]);
        if (in_frame && (2'(k) > stack_sub[l])) begin
          has_next[l] = 1'b1;
          next_child[l] = 2'(k);
        end
      end
      if (3'(l) < top_level || 3'(l) >= depth) begin
        has_next[l] = 1'b0;
      end
    end
  end

  always_comb begin
    any_next = 1'b0;
    target = 2'd0;
    for (int l = 0; l < 4; l++) begin
      if (has_next[l]) begin
        any_next = 1'b1;
        target = 2'(l);
      end
    end
  end

  logic [4:0] keep_mask;
  logic [4:0] child_bit;
  logic [4:0] next_off_x;
  logic [4:0] next_off_y;

  assign keep_mask = ~(5'b11111 >> target);
  assign child_bit = 5'b10000 >> target;
  assign next_off_x = (off_x & keep_mask) | (next_child[target][0] ? child_bit : 5'd0);
  assign next_off_y = (off_y & keep_mask) | (next_child[target][1] ? child_bit : 5'd0);

  // Unit close and superblock end
  logic block_close;
  logic sb_done;
  logic more_cols;
  logic more_rows;
  logic frame_end;
  logic unit1_in;
  logic unit2_in;
  logic [UNIT_W-1:0] sb_units;
  logic [11:0] rem_x_step;
  logic [11:0] rem_y_step;

  assign block_close = (depth == 3'd0) || (last_here && (!any_next || target == 2'd0));
  assign sb_done = last_here && !any_next;
  assign more_cols = rem_xc > sb_size4;
  assign more_rows = rem_yc > sb_size4;
  assign frame_end = advance_go && sb_done && !more_cols && !more_rows;
  assign unit1_in = sb128 && (rem_xc > 6'd16);
  assign unit2_in = sb128 && (rem_yc > 6'd16);
  assign sb_units = 2'd1 + 2'(unit1_in) + 2'(unit2_in) + 2'(unit1_in & unit2_in);
  assign rem_x_step = rem_x - 12'(sb_size4);
  assign rem_y_step = rem_y - 12'(sb_size4);

  // Units the block covers, in Z order within the superblock
  logic [1:0] cover_x;
  logic [1:0] cover_y;
  logic [3:0] unit_mask;

  assign cover_x = block_w4[5] ? 2'b11 : (block_x[4] ? 2'b10 : 2'b01);
  assign cover_y = block_h4[5] ? 2'b11 : (block_y[4] ? 2'b10 : 2'b01);
  assign unit_mask[0] = cover_y[0] & cover_x[0];
  assign unit_mask[1] = cover_y[0] & cover_x[1] & unit1_in;
  assign unit_mask[2] = cover_y[1] & cover_x[0] & unit2_in;
  assign unit_mask[3] = cover_y[1] & cover_x[1] & unit1_in & unit2_in;

  // Frame configuration, taken again while no frame is open
  logic reload;
  logic [11:0] cfg_width4;
  logic [11:0] cfg_height4;

  assign reload = !frame_open || frame_end;
  assign cfg_width4 = (cfg_width8 == 11'd0) ? 12'd2 : {cfg_width8, 1'b0};
  assign cfg_height4 = (cfg_height8 == 11'd0) ? 12'd2 : {cfg_height8, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      advance_phase <= 1'b0;
      err_pending <= 3'd0;
      error_mask <= '0;
      unit_base <= '0;
      enable_copy <= 1'b0;
      sb128 <= 1'b0;
      width4 <= 12'd2;
      sb_x4 <= 12'd0;
      sb_y4 <= 12'd0;
      rem_x <= 12'd2;
      rem_y <= 12'd2;
      rem_xc <= 6'd2;
      rem_yc <= 6'd2;
      depth <= 3'd1;
      need_open <= 1'b1;
      off_x <= 5'd0;
      off_y <= 5'd0;
      frame_first <= 1'b1;
      for (int l = 0; l < LEVELS; l++) begin
        stack_code[l] <= PART_NONE;
        stack_sub[l] <= 2'd0;
      end
      stack_rows <= '0;
      stack_cols <= '0;
    end else begin
      // Error pulses, one per invalid code
      err_pending <= err_pending - 3'(err_pending != 3'd0) + open_errors;
      error_mask <= open_go ? (opened & open_error) : '0;

      // Configuration copies
      // The opening edge keeps the copies that its open phase has just
      // used, so a write or AXI reset landing then waits for the next frame.
      if (reload && !open_go) begin
        enable_copy <= cfg_enable;
        sb128 <= cfg_sb128;
        width4 <= cfg_width4;
        rem_x <= cfg_width4;
        rem_y <= cfg_height4;
        rem_xc <= clamped(cfg_width4);
        rem_yc <= clamped(cfg_height4);
        depth <= cfg_sb128 ? 3'd0 : 3'd1;
      end

      // Frame position
      if (reload) begin
        sb_x4 <= 12'd0;
        sb_y4 <= 12'd0;
        need_open <= 1'b1;
        off_x <= 5'd0;
        off_y <= 5'd0;
        frame_first <= 1'b1;
      end

      // Open nodes started by this record
      if (open_go) begin
        advance_phase <= 1'b1;
        frame_open <= 1'b1;
        if (need_open) begin
          for (int l = 0; l < LEVELS; l++) begin
            if (opened[l]) begin
              stack_code[l] <= open_code[l];
              stack_sub[l] <= 2'd0;
              stack_rows[l] <= open_rows[l];
              stack_cols[l] <= open_cols[l];
            end
          end
          depth <= leaf;
          need_open <= 1'b0;
        end
      end

      // Step to the next block
      if (advance_go) begin
        advance_phase <= 1'b0;
        frame_first <= 1'b0;
        if (!last_here) begin
          stack_sub[depth] <= node_sub + 2'd1;
        end else if (any_next) begin
          stack_sub[{1'b0, target}] <= next_child[target];
          depth <= 3'(target) + 3'd1;
          need_open <= 1'b1;
          off_x <= next_off_x;
          off_y <= next_off_y;
        end else begin
          unit_base <= unit_base + sb_units;
          if (more_cols || more_rows) begin
            depth <= top_level;
            need_open <= 1'b1;
            off_x <= 5'd0;
            off_y <= 5'd0;
          end
          if (more_cols) begin
            sb_x4 <= sb_x4 + 12'(sb_size4);
            rem_x <= rem_x_step;
            rem_xc <= clamped(rem_x_step);
          end else if (more_rows) begin
            sb_x4 <= 12'd0;
            rem_x <= width4;
            rem_xc <= clamped(width4);
            sb_y4 <= sb_y4 + 12'(sb_size4);
            rem_y <= rem_y_step;
            rem_yc <= clamped(rem_y_step);
          end else begin
            frame_open <= 1'b0;
          end
        end
      end
    end
  end

  assign err_record = (err_pending != 3'd0);
  assign rec_ready = advance_go;
  assign busy = rec_valid | advance_phase | scheduler_busy;

  // Parts of the block in unit order
  part_scheduler scheduler (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .block_valid(advance_go),
    .block_busy(block_busy),
    .block_record(rec_data[RECORD_W-1:20]),
    .block_x4(sb_x4 | {7'd0, block_x}),
    .block_y4(sb_y4 | {7'd0, block_y}),
    .block_w4(block_w4),
    .block_h4(block_h4),
    .block_units(unit_mask),
    .block_unit_base(unit_base),
    .block_unit1_in(unit1_in),
    .block_close(block_close),
    .block_frame_start(frame_first),
    .busy(scheduler_busy),
    .seq_head(seq_head),
    .rec_wr_valid(rec_wr_valid),
    .rec_wr_ready(rec_wr_ready),
    .rec_wr_slot(rec_wr_slot),
    .rec_wr_index(rec_wr_index),
    .rec_wr_data(rec_wr_data),
    .pk_unit(pk_unit),
    .pk_index(pk_index),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_unit(part_unit),
    .part_geom(part_geom),
    .part_inter(part_inter),
    .part_close(part_close),
    .part_records(part_records),
    .part_ref_frame(part_ref_frame),
    .part_mv_row(part_mv_row),
    .part_mv_col(part_mv_col),
    .part_frame_x(part_frame_x),
    .part_frame_y(part_frame_y),
    .part_block_w4(part_block_w4),
    .part_block_h4(part_block_h4),
    .part_block_x4(part_block_x4),
    .part_block_y4(part_block_y4)
  );

endmodule
