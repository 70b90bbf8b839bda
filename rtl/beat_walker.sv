// Fragment tracking and beat address walk on the return stream. Every beat
// carries its lookup result and the walk set-up of its fragment through two
// stages, and the third stage decides whether the beat opens a fragment,
// continues the open one or is dropped. An open fragment walks the regions it
// touches in Z order, its luma granules and then its chroma quads inside each,
// and every beat it takes leaves with its unit, region and index in the region.
module beat_walker
  import sbd_pkg::*;
#(
  parameter int SEQ_ENTRIES = 56
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic [TAG_W-1:0]  in_tag,
  input  logic [BEAT_W-1:0] in_data,

  input  logic              lk_hit,
  input  logic [UNIT_W-1:0] lk_unit,
  input  geom_t             lk_geom,

  input  logic              clear_valid,
  input  logic [TAG_W-1:0]  clear_tag,

  output logic              out_valid,
  output logic [UNIT_W-1:0] out_unit,
  output logic [3:0]        out_region,
  output logic [5:0]        out_index,
  output logic              out_last,
  output logic [TAG_W-1:0]  out_tag,
  output logic [BEAT_W-1:0] out_data,
  output logic              err_tag
);

  // Luma and chroma extent of a fragment, in 4-sample units and quads
  typedef struct packed {
    logic [3:0] x0;
    logic [3:0] x1;
    logic [3:0] y0;
    logic [3:0] y1;
    logic [3:0] cx0;
    logic [3:0] cx1;
    logic [3:0] cy0;
    logic [3:0] cy1;
  } extent_t;

  // Granule and quad ranges of a fragment inside one region
  typedef struct packed {
    logic [1:0] luma_col_lo;
    logic [1:0] luma_col_hi;
    logic [2:0] luma_row_lo;
    logic [2:0] luma_row_hi;
    logic [1:0] chroma_col_lo;
    logic [1:0] chroma_col_hi;
    logic [2:0] chroma_row_lo;
    logic [2:0] chroma_row_hi;
  } bounds_t;

  function automatic bounds_t region_bounds(input logic [1:0] rx, input logic [1:0] ry,
                                            input extent_t extent);
    bounds_t bounds;
    bounds.luma_col_lo = (rx == extent.x0[3:2]) ? extent.x0[1:0] : 2'd0;
    bounds.luma_col_hi = (rx == extent.x1[3:2]) ? extent.x1[1:0] : 2'd3;
    bounds.luma_row_lo = (ry == extent.y0[3:2]) ? {extent.y0[1:0], 1'b0} : 3'd0;
    bounds.luma_row_hi = (ry == extent.y1[3:2]) ? {extent.y1[1:0], 1'b1} : 3'd7;
    bounds.chroma_col_lo = (rx == extent.cx0[3:2]) ? extent.cx0[1:0] : 2'd0;
    bounds.chroma_col_hi = (rx == extent.cx1[3:2]) ? extent.cx1[1:0] : 2'd3;
    bounds.chroma_row_lo = (ry == extent.cy0[3:2]) ? {1'b0, extent.cy0[1:0]} : 3'd0;
    bounds.chroma_row_hi = (ry == extent.cy1[3:2]) ? {1'b0, extent.cy1[1:0]} : 3'd3;
    return bounds;
  endfunction

  // Walk state, declared ahead of the set-up stages that watch its starts
  logic              walk_start;
  logic              walk_continue;
  logic              w_valid;
  logic [TAG_W-1:0]  w_tag;

  // Started flags
  // A tag is marked when its fragment opens and cleared with its retire, so
  // a stray beat that follows a finished fragment before the retire is
  // dropped instead of opening the fragment again. The three beats ahead of
  // a flag read can still open the same tag, so each stage compares against
  // the opening beat.
  logic [SEQ_ENTRIES-1:0] started;
  logic [SEQ_ENTRIES-1:0] started_select;
  logic                   started_read;

  always_comb begin
    for (int i = 0; i < SEQ_ENTRIES; i++) begin
      started_select[i] = in_tag == TAG_W'(i);
    end
    started_read = |(started_select & started);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SEQ_ENTRIES; i++) begin
      if (rst) begin
        started[i] <= 1'b0;
      end else if (walk_start && w_tag == TAG_W'(i)) begin
        started[i] <= 1'b1;
      end else if (clear_valid && clear_tag == TAG_W'(i)) begin
        started[i] <= 1'b0;
      end
    end
  end

  // Stage 1: lookup result arrives
  logic              p1_valid;
  logic [TAG_W-1:0]  p1_tag;
  logic [BEAT_W-1:0] p1_data;
  logic              p1_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_tag <= '0;
      p1_started <= 1'b0;
    end else begin
      p1_valid <= in_valid;
      p1_tag <= in_tag;
      p1_started <= started_read || (walk_start && w_tag == in_tag);
    end
  end

  always_ff @(posedge clk) begin
    p1_data <= in_data;
  end

  // Fragment extent
  extent_t    p1_extent;
  logic [3:0] chroma_w_m1;
  logic [3:0] chroma_h_m1;
  logic [3:0] group_x0;
  logic [3:0] group_y0;

  always_comb begin
    chroma_w_m1 = (lk_geom.w_m1 == 4'd0) ? 4'd1 : lk_geom.w_m1;
    chroma_h_m1 = (lk_geom.h_m1 == 4'd0) ? 4'd1 : lk_geom.h_m1;
    group_x0 = {lk_geom.x0[3:1], 1'b0};
    group_y0 = {lk_geom.y0[3:1], 1'b0};

    p1_extent.x0 = lk_geom.x0;
    p1_extent.x1 = lk_geom.x0 + lk_geom.w_m1;
    p1_extent.y0 = lk_geom.y0;
    p1_extent.y1 = lk_geom.y0 + lk_geom.h_m1;
    if (lk_geom.chroma_group) begin
      p1_extent.cx0 = group_x0;
      p1_extent.cx1 = group_x0 + chroma_w_m1;
      p1_extent.cy0 = group_y0;
      p1_extent.cy1 = group_y0 + chroma_h_m1;
    end else begin
      p1_extent.cx0 = p1_extent.x0;
      p1_extent.cx1 = p1_extent.x1;
      p1_extent.cy0 = p1_extent.y0;
      p1_extent.cy1 = p1_extent.y1;
    end
  end

  // Stage 2: extent registered
  logic              p2_valid;
  logic [TAG_W-1:0]  p2_tag;
  logic [BEAT_W-1:0] p2_data;
  logic              p2_started;
  logic              p2_hit;
  logic [UNIT_W-1:0] p2_unit;
  extent_t           p2_extent;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_tag <= '0;
      p2_started <= 1'b0;
      p2_hit <= 1'b0;
      p2_unit <= '0;
    end else begin
      p2_valid <= p1_valid;
      p2_tag <= p1_tag;
      p2_started <= p1_started || (walk_start && w_tag == p1_tag);
      p2_hit <= lk_hit;
      p2_unit <= lk_unit;
    end
  end

  always_ff @(posedge clk) begin
    p2_data <= p1_data;
    p2_extent <= p1_extent;
  end

  // Regions touched, first region and first two positions
  logic [3:0]  column_cover;
  logic [3:0]  row_cover;
  logic [15:0] p2_mask;
  bounds_t     p2_first;
  logic [1:0]  p2_second_col;
  logic [2:0]  p2_second_row;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_cover[i] = 2'(i) >= p2_extent.x0[3:2] && 2'(i) <= p2_extent.x1[3:2];
      row_cover[i] = 2'(i) >= p2_extent.y0[3:2] && 2'(i) <= p2_extent.y1[3:2];
    end
    for (int r = 0; r < 16; r++) begin
      p2_mask[r] = column_cover[{r[2], r[0]}] && row_cover[{r[3], r[1]}];
    end
  end

  // Every region holds at least two luma rows, so the second beat is luma
  always_comb begin
    p2_first = region_bounds(p2_extent.x0[3:2], p2_extent.y0[3:2], p2_extent);
    if (p2_first.luma_col_lo == p2_first.luma_col_hi) begin
      p2_second_col = p2_first.luma_col_lo;
      p2_second_row = p2_first.luma_row_lo + 3'd1;
    end else begin
      p2_second_col = p2_first.luma_col_lo + 2'd1;
      p2_second_row = p2_first.luma_row_lo;
    end
  end

  // Stage 3: walk
  logic [BEAT_W-1:0] w_data;
  logic              w_started;
  logic              w_hit;
  logic [UNIT_W-1:0] w_unit;
  extent_t           w_extent;
  logic [15:0]       w_mask;
  bounds_t           w_first;
  logic [1:0]        w_second_col;
  logic [2:0]        w_second_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_tag <= '0;
      w_started <= 1'b0;
      w_hit <= 1'b0;
      w_unit <= '0;
    end else begin
      w_valid <= p2_valid;
      w_tag <= p2_tag;
      w_started <= p2_started || (walk_start && w_tag == p2_tag);
      w_hit <= p2_hit;
      w_unit <= p2_unit;
    end
  end

  always_ff @(posedge clk) begin
    w_data <= p2_data;
    w_extent <= p2_extent;
    w_mask <= p2_mask;
    w_first <= p2_first;
    w_second_col <= p2_second_col;
    w_second_row <= p2_second_row;
  end

  // Open fragment
  logic              active;
  logic [TAG_W-1:0]  frag_tag;
  logic [UNIT_W-1:0] frag_unit;
  extent_t           frag_extent;
  logic [15:0]       frag_mask;
  logic [1:0]        region_x;
  logic [1:0]        region_y;
  logic              chroma;
  logic [1:0]        column;
  logic [2:0]        row;
  logic [1:0]        column_lo;
  logic [1:0]        column_hi;
  logic [2:0]        row_hi;
  logic [1:0]        chroma_col_lo;
  logic [1:0]        chroma_col_hi;
  logic [2:0]        chroma_row_lo;
  logic [2:0]        chroma_row_hi;

  // Next region touched after the current one
  logic              next_found;
  logic [1:0]        next_x;
  logic [1:0]        next_y;
  bounds_t           next_bounds;

  logic              column_end;
  logic              row_end;
  logic              last_beat;

  assign walk_continue = w_valid && active && w_tag == frag_tag;
  assign walk_start = w_valid && !active && w_hit && !w_started;

  assign column_end = column == column_hi;
  assign row_end = row == row_hi;
  assign last_beat = column_end && row_end && chroma && !next_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      frag_tag <= '0;
      frag_unit <= '0;
    end else if (walk_start) begin
      active <= 1'b1;
      frag_tag <= w_tag;
      frag_unit <= w_unit;
    end else if (walk_continue && last_beat) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      frag_extent <= w_extent;
      frag_mask <= w_mask;
      region_x <= w_extent.x0[3:2];
      region_y <= w_extent.y0[3:2];
      chroma <= 1'b0;
      column <= w_second_col;
      row <= w_second_row;
      column_lo <= w_first.luma_col_lo;
      column_hi <= w_first.luma_col_hi;
      row_hi <= w_first.luma_row_hi;
      chroma_col_lo <= w_first.chroma_col_lo;
      chroma_col_hi <= w_first.chroma_col_hi;
      chroma_row_lo <= w_first.chroma_row_lo;
      chroma_row_hi <= w_first.chroma_row_hi;
    end else if (walk_continue) begin
      if (!column_end) begin
        column <= column + 2'd1;
      end else if (!row_end) begin
        column <= column_lo;
        row <= row + 3'd1;
      end else if (!chroma) begin
        chroma <= 1'b1;
        column <= chroma_col_lo;
        row <= chroma_row_lo;
        column_lo <= chroma_col_lo;
        column_hi <= chroma_col_hi;
        row_hi <= chroma_row_hi;
      end else if (next_found) begin
        region_x <= next_x;
        region_y <= next_y;
        chroma <= 1'b0;
        column <= next_bounds.luma_col_lo;
        row <= next_bounds.luma_row_lo;
        column_lo <= next_bounds.luma_col_lo;
        column_hi <= next_bounds.luma_col_hi;
        row_hi <= next_bounds.luma_row_hi;
        chroma_col_lo <= next_bounds.chroma_col_lo;
        chroma_col_hi <= next_bounds.chroma_col_hi;
        chroma_row_lo <= next_bounds.chroma_row_lo;
        chroma_row_hi <= next_bounds.chroma_row_hi;
      end
    end
  end

  // Next region search
  // This runs every cycle from the registered region, so after a start or
  // a region change the result is one cycle behind. It is first needed on
  // the third beat in a region, because a region holds at least two luma
  // beats and one chroma beat.
  logic [3:0]  current_region;
  logic [15:0] beyond;
  logic [15:0] beyond_lower;
  logic [15:0] beyond_lowest;
  logic [3:0]  beyond_first;

  assign current_region = morton(region_x, region_y);

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      beyond[r] = frag_mask[r] && 4'(r) > current_region;
    end
    beyond_lower = beyond;
    for (int shift = 1; shift < 16; shift = shift * 2) begin
      beyond_lower = beyond_lower | (beyond_lower << shift);
    end
    beyond_lowest = beyond & ~(beyond_lower << 1);
    beyond_first[0] = |(beyond_lowest & 16'haaaa);
    beyond_first[1] = |(beyond_lowest & 16'hcccc);
    beyond_first[2] = |(beyond_lowest & 16'hf0f0);
    beyond_first[3] = |(beyond_lowest & 16'hff00);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_found <= 1'b0;
    end else begin
      next_found <= beyond != '0;
    end
  end

  always_ff @(posedge clk) begin
    next_x <= {beyond_first[2], beyond_first[0]};
    next_y <= {beyond_first[3], beyond_first[1]};
    next_bounds <= region_bounds({beyond_first[2], beyond_first[0]},
                                 {beyond_first[3], beyond_first[1]}, frag_extent);
  end

  // Walked beat out
  logic [3:0] emit_region;
  logic       emit_chroma;
  logic [1:0] emit_column;
  logic [2:0] emit_row;

  always_comb begin
    if (walk_start) begin
      emit_region = morton(w_extent.x0[3:2], w_extent.y0[3:2]);
      emit_chroma = 1'b0;
      emit_column = w_first.luma_col_lo;
      emit_row = w_first.luma_row_lo;
    end else begin
      emit_region = current_region;
      emit_chroma = chroma;
      emit_column = column;
      emit_row = row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      err_tag <= 1'b0;
      out_unit <= '0;
      out_region <= '0;
      out_index <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= walk_start || walk_continue;
      out_last <= walk_continue && last_beat;
      err_tag <= w_valid && !walk_start && !walk_continue;
      out_unit <= walk_start ? w_unit : frag_unit;
      out_region <= emit_region;
      out_tag <= w_tag;
      if (emit_chroma) begin
        out_index <= {2'b10, emit_row[1:0], emit_column};
      end else begin
        out_index <= {1'b0, emit_row, emit_column};
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= w_data;
  end

endmodule
