// Reference model of the superblock decomposer at its ports, and the record generator
`timescale 1ns/1ps
package sbd_model_pkg;

  localparam int NONE = 0;
  localparam int HORZ = 1;
  localparam int VERT = 2;
  localparam int SPLIT = 3;
  localparam int HORZ_A = 4;
  localparam int HORZ_B = 5;
  localparam int VERT_A = 6;
  localparam int VERT_B = 7;
  localparam int HORZ_4 = 8;
  localparam int VERT_4 = 9;

  localparam int UNIT_BEATS = 768;
  localparam int REGION_BEATS = 48;

  // Levels are numbered by node size: 0 is 128, 1 is 64, 2 is 32, 3 is 16, 4 is 8.
  function automatic int level_of(int size);
    case (size)
      128: return 0;
      64: return 1;
      32: return 2;
      16: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic bit code_legal(int code, int size);
    if (code > VERT_4) return 0;
    if (size == 128) return code < HORZ_4;
    if (size == 8) return code <= SPLIT;
    return 1;
  endfunction

  function automatic string code_name(int code);
    case (code)
      NONE: return "NONE";
      HORZ: return "HORZ";
      VERT: return "VERT";
      SPLIT: return "SPLIT";
      HORZ_A: return "HORZ_A";
      HORZ_B: return "HORZ_B";
      VERT_A: return "VERT_A";
      VERT_B: return "VERT_B";
      HORZ_4: return "HORZ_4";
      VERT_4: return "VERT_4";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  // Descriptor fields
  function automatic logic [63:0] make_desc(int tag, int ref_frame, logic [17:0] ref_x, logic [17:0] ref_y,
                                            int x0, int y0, int w, int h, bit chroma_group);
    logic [63:0] d;
    d = '0;
    d[6:0] = 7'(tag);
    d[9:7] = 3'(ref_frame);
    d[27:10] = ref_x;
    d[45:28] = ref_y;
    d[49:46] = 4'(x0);
    d[53:50] = 4'(y0);
    d[57:54] = 4'(w - 1);
    d[61:58] = 4'(h - 1);
    d[62] = chroma_group;
    return d;
  endfunction

  function automatic string desc_text(logic [63:0] d);
    return $sformatf("tag %0d ref %0d ref_x %0d ref_y %0d x0 %0d y0 %0d w %0d h %0d cg %0d rsv %0d",
                     d[6:0], d[9:7], $signed(d[27:10]), $signed(d[45:28]), d[49:46], d[53:50],
                     d[57:54] + 1, d[61:58] + 1, d[62], d[63]);
  endfunction

  // Luma and chroma areas of a fragment, in 4-sample units inside the unit
  function automatic void desc_areas(logic [63:0] d, output int lx0, output int ly0, output int lw, output int lh,
                                     output int cx0, output int cy0, output int cw, output int ch);
    lx0 = int'(d[49:46]);
    ly0 = int'(d[53:50]);
    lw = int'(d[57:54]) + 1;
    lh = int'(d[61:58]) + 1;
    if (d[62]) begin
      cx0 = lx0 & ~1;
      cy0 = ly0 & ~1;
      cw = (lw > 2) ? lw : 2;
      ch = (lh > 2) ? lh : 2;
    end else begin
      cx0 = lx0;
      cy0 = ly0;
      cw = lw;
      ch = lh;
    end
  endfunction

  // Region r is morton(rx, ry)
  function automatic int region_x(int r);
    return (r & 1) | ((r >> 1) & 2);
  endfunction

  function automatic int region_y(int r);
    return ((r >> 1) & 1) | ((r >> 2) & 2);
  endfunction

  // Position of beat b: luma granule or chroma quad, in 4-sample units inside the unit
  function automatic void beat_place(int b, output bit chroma, output int col4, output int row4,
                                     output int sx, output int sy);
    int r;
    int k;
    r = b / REGION_BEATS;
    k = b % REGION_BEATS;
    if (k < 32) begin
      chroma = 0;
      sx = 16 * region_x(r) + 4 * (k % 4);
      sy = 16 * region_y(r) + 2 * (k / 4);
      col4 = sx / 4;
      row4 = sy / 4;
    end else begin
      chroma = 1;
      col4 = 4 * region_x(r) + (k - 32) % 4;
      row4 = 4 * region_y(r) + (k - 32) / 4;
      sx = 2 * col4;
      sy = 2 * row4;
    end
  endfunction

  function automatic int unsigned mix32(int unsigned h);
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // MC sample value from reference, fragment origin, plane and offset inside the fragment
  function automatic logic [9:0] sample_hash(int ref_frame, logic [17:0] ref_x, logic [17:0] ref_y,
                                             int plane, int dx, int dy);
    int unsigned h;
    h = mix32(32'(ref_frame) * 32'h9E3779B1 + 32'(plane) * 32'h632BE5AB);
    h = mix32(h ^ 32'(ref_x));
    h = mix32(h ^ (32'(ref_y) << 3));
    h = mix32(h ^ (32'(dx) << 12) ^ 32'(dy));
    return h[21:12];
  endfunction

  function automatic bit beat_covered(logic [63:0] d, int b);
    int lx0, ly0, lw, lh, cx0, cy0, cw, ch;
    bit chroma;
    int col4, row4, sx, sy;
    desc_areas(d, lx0, ly0, lw, lh, cx0, cy0, cw, ch);
    beat_place(b, chroma, col4, row4, sx, sy);
    if (chroma)
      return col4 >= cx0 && col4 < cx0 + cw && row4 >= cy0 && row4 < cy0 + ch;
    return col4 >= lx0 && col4 < lx0 + lw && row4 >= ly0 && row4 < ly0 + lh;
  endfunction

  // Beats of a fragment in return order, which is output order restricted to the fragment
  function automatic void fragment_beats(logic [63:0] d, ref int beats[$]);
    beats.delete();
    for (int b = 0; b < UNIT_BEATS; b++)
      if (beat_covered(d, b)) beats.push_back(b);
  endfunction

  function automatic int fragment_beat_count(logic [63:0] d);
    int lx0, ly0, lw, lh, cx0, cy0, cw, ch;
    desc_areas(d, lx0, ly0, lw, lh, cx0, cy0, cw, ch);
    return 2 * lw * lh + cw * ch;
  endfunction

  function automatic logic [79:0] beat_value(logic [63:0] d, int b);
    int lx0, ly0, lw, lh, cx0, cy0, cw, ch;
    bit chroma;
    int col4, row4, sx, sy;
    logic [79:0] v;
    desc_areas(d, lx0, ly0, lw, lh, cx0, cy0, cw, ch);
    beat_place(b, chroma, col4, row4, sx, sy);
    for (int i = 0; i < 8; i++) begin
      if (!chroma)
        v[10*i +: 10] = sample_hash(int'(d[9:7]), d[27:10], d[45:28], 0,
                                    sx + i % 4 - 4 * lx0, sy + i / 4 - 4 * ly0);
      else
        v[10*i +: 10] = sample_hash(int'(d[9:7]), d[27:10], d[45:28], 1 + i / 4,
                                    sx + (i & 1) - 2 * cx0, sy + ((i >> 1) & 1) - 2 * cy0);
    end
    return v;
  endfunction

  // One 64x64 unit as reconstruction must see it
  class sbd_unit;
    int number;
    int frame;
    int ux;
    int uy;
    logic [127:0] records[$];
    int record_source[$];
    logic [79:0] beats[UNIT_BEATS];
    logic [7:0] known[UNIT_BEATS];
    int first_desc;
    int desc_count;
  endclass

  class sbd_model;
    sbd_unit units[$];
    logic [63:0] descs[$];
    int desc_unit[$];
    int desc_record[$];
    int rec_first_desc[$];
    int record_errors;
    int frames;
    string problem;

    // Coverage: [superblock 128][level][code], groups by shape and kind
    int coverage[2][5][10];
    int group_all_inter[5];
    int group_chroma_group[5];
    int group_chroma_intra[5];
    int four_way_short;

    // Walker state for one frame
    local int frame_w;
    local int frame_h;
    local bit frame_sb128;
    local logic [127:0] frame_recs[$];
    local int rec_ptr;
    local int rec_base;
    local int blk_x[$];
    local int blk_y[$];
    local int blk_w[$];
    local int blk_h[$];
    local int blk_rec[$];
    int walked_x[$];
    int walked_y[$];
    int walked_w[$];
    int walked_h[$];

    function new();
      problem = "";
      record_errors = 0;
      frames = 0;
      four_way_short = 0;
      foreach (coverage[i, j, k]) coverage[i][j][k] = 0;
      foreach (group_all_inter[i]) begin
        group_all_inter[i] = 0;
        group_chroma_group[i] = 0;
        group_chroma_intra[i] = 0;
      end
    endfunction

    local function void block(int x, int y, int w, int h);
      if (rec_ptr >= frame_recs.size()) begin
        if (problem == "") problem = $sformatf("frame %0d: records end inside the frame", frames);
        return;
      end
      blk_x.push_back(x);
      blk_y.push_back(y);
      blk_w.push_back(w);
      blk_h.push_back(h);
      blk_rec.push_back(rec_ptr);
      walked_x.push_back(x);
      walked_y.push_back(y);
      walked_w.push_back(w);
      walked_h.push_back(h);
      rec_ptr++;
    endfunction

    local function void walk_node(int x, int y, int s);
      int level;
      int code;
      int part;
      bit rows;
      bit cols;
      int half;
      int quarter;
      if (rec_ptr >= frame_recs.size()) begin
        if (problem == "") problem = $sformatf("frame %0d: records end inside the frame", frames);
        return;
      end
      level = level_of(s);
      code = int'(frame_recs[rec_ptr][4*level +: 4]);
      half = s / 2;
      quarter = s / 4;
      rows = (y + half) < frame_h;
      cols = (x + half) < frame_w;

      // Edge rules
      if (rows && cols)
        part = code_legal(code, s) ? code : -1;
      else if (cols)
        part = (code == HORZ || code == SPLIT) ? code : -1;
      else if (rows)
        part = (code == VERT || code == SPLIT) ? code : -1;
      else
        part = SPLIT;
      if (part < 0) begin
        record_errors++;
        part = SPLIT;
      end else if (rows || cols) begin
        coverage[frame_sb128][level][part]++;
      end

      case (part)
        NONE: block(x, y, s, s);
        HORZ: begin
          block(x, y, s, half);
          if (rows) block(x, y + half, s, half);
        end
        VERT: begin
          block(x, y, half, s);
          if (cols) block(x + half, y, half, s);
        end
        SPLIT: begin
          if (s == 8) begin
            block(x, y, 4, 4);
            block(x + 4, y, 4, 4);
            block(x, y + 4, 4, 4);
            block(x + 4, y + 4, 4, 4);
          end else begin
            for (int i = 0; i < 4; i++) begin
              int cx;
              int cy;
              cx = x + (i % 2) * half;
              cy = y + (i / 2) * half;
              if (cx < frame_w && cy < frame_h) walk_node(cx, cy, half);
            end
          end
        end
        HORZ_A: begin
          block(x, y, half, half);
          block(x + half, y, half, half);
          block(x, y + half, s, half);
        end
        HORZ_B: begin
          block(x, y, s, half);
          block(x, y + half, half, half);
          block(x + half, y + half, half, half);
        end
        VERT_A: begin
          block(x, y, half, half);
          block(x, y + half, half, half);
          block(x + half, y, half, s);
        end
        VERT_B: begin
          block(x, y, half, s);
          block(x + half, y, half, half);
          block(x + half, y + half, half, half);
        end
        // AV1 codes no fourth block that starts outside the frame
        HORZ_4: begin
          for (int i = 0; i < 4; i++)
            if (y + i * quarter < frame_h) block(x, y + i * quarter, s, quarter);
          if (y + 3 * quarter >= frame_h) four_way_short++;
        end
        VERT_4: begin
          for (int i = 0; i < 4; i++)
            if (x + i * quarter < frame_w) block(x + i * quarter, y, quarter, s);
          if (x + 3 * quarter >= frame_w) four_way_short++;
        end
        default: ;
      endcase
    endfunction

    // Shape index of a sub-8x8 group: 0 4x4, 1 4x8, 2 8x4, 3 4x16, 4 16x4
    local function int group_shape(int w, int h);
      if (w == 4 && h == 4) return 0;
      if (w == 4 && h == 8) return 1;
      if (w == 8 && h == 4) return 2;
      if (w == 4) return 3;
      return 4;
    endfunction

    // Superblock at (sx, sy): units in Z order, parts, fragments and samples
    local function void finish_superblock(int sx, int sy, int size);
      int count;
      bit chroma_group[$];
      bit chroma_intra[$];
      bit group_intra;
      bit first_unit_of_frame;
      count = blk_x.size();

      // Chroma group rule, in bitstream order
      group_intra = 0;
      for (int i = 0; i < count; i++) begin
        int w;
        int h;
        bit inter;
        w = blk_w[i];
        h = blk_h[i];
        inter = frame_recs[blk_rec[i]][20];
        chroma_group.push_back(0);
        chroma_intra.push_back(0);
        if (w == 4 || h == 4) begin
          int group_w;
          int group_h;
          bit chroma_block;
          group_w = (w == 4) ? 8 : w;
          group_h = (h == 4) ? 8 : h;
          if (blk_x[i] % group_w == 0 && blk_y[i] % group_h == 0) group_intra = 0;
          chroma_block = (w != 4 || (blk_x[i] / 4) % 2 == 1) && (h != 4 || (blk_y[i] / 4) % 2 == 1);
          if (chroma_block) begin
            chroma_group[i] = inter && group_intra;
            chroma_intra[i] = !inter;
            if (inter && !group_intra) group_all_inter[group_shape(w, h)]++;
            if (inter && group_intra) group_chroma_group[group_shape(w, h)]++;
            if (!inter) group_chroma_intra[group_shape(w, h)]++;
          end else if (!inter) begin
            group_intra = 1;
          end
        end
      end

      for (int u = 0; u < ((size == 128) ? 4 : 1); u++) begin
        int ux;
        int uy;
        sbd_unit unit;
        ux = sx + 64 * (u % 2);
        uy = sy + 64 * (u / 2);
        if (ux >= frame_w || uy >= frame_h) continue;
        unit = new();
        unit.number = units.size();
        unit.frame = frames;
        unit.ux = ux;
        unit.uy = uy;
        unit.first_desc = descs.size();
        unit.desc_count = 0;
        foreach (unit.known[b]) unit.known[b] = '0;
        foreach (unit.beats[b]) unit.beats[b] = '0;
        first_unit_of_frame = (sx == 0 && sy == 0 && u == 0);

        for (int i = 0; i < count; i++) begin
          int x0;
          int x1;
          int y0;
          int y1;
          logic [127:0] rec;
          logic [127:0] out;
          int global_rec;
          x0 = (blk_x[i] > ux) ? blk_x[i] : ux;
          x1 = (blk_x[i] + blk_w[i] < ux + 64) ? blk_x[i] + blk_w[i] : ux + 64;
          y0 = (blk_y[i] > uy) ? blk_y[i] : uy;
          y1 = (blk_y[i] + blk_h[i] < uy + 64) ? blk_y[i] + blk_h[i] : uy + 64;
          if (x0 >= x1 || y0 >= y1) continue;
          rec = frame_recs[blk_rec[i]];
          global_rec = rec_base + blk_rec[i];

          // Output record
          out = rec;
          out[3:0] = 4'((x0 - ux) / 4);
          out[7:4] = 4'((y0 - uy) / 4);
          out[11:8] = 4'((x1 - x0) / 4 - 1);
          out[15:12] = 4'((y1 - y0) / 4 - 1);
          out[16] = (blk_x[i] == x0 && blk_y[i] == y0);
          out[17] = first_unit_of_frame && unit.records.size() == 0;
          out[19:18] = 2'b00;
          unit.records.push_back(out);
          unit.record_source.push_back(global_rec);

          // Fragment
          if (rec[20]) begin
            logic [63:0] d;
            logic [17:0] ref_x;
            logic [17:0] ref_y;
            ref_x = 18'(8 * x0) + 18'($signed(rec[55:40]));
            ref_y = 18'(8 * y0) + 18'($signed(rec[39:24]));
            d = make_desc(0, int'(rec[23:21]), ref_x, ref_y, (x0 - ux) / 4, (y0 - uy) / 4,
                          (x1 - x0) / 4, (y1 - y0) / 4, chroma_group[i]);
            if (rec_first_desc[global_rec] < 0) rec_first_desc[global_rec] = descs.size();
            descs.push_back(d);
            desc_unit.push_back(unit.number);
            desc_record.push_back(global_rec);
            unit.desc_count++;
            for (int b = 0; b < UNIT_BEATS; b++) begin
              if (beat_covered(d, b)) begin
                unit.beats[b] = beat_value(d, b);
                unit.known[b] = 8'hFF;
              end
            end
          end

          // An intra chroma block leaves its group's chroma unspecified
          if (chroma_intra[i]) begin
            logic [63:0] area;
            area = make_desc(0, 0, 0, 0, (x0 - ux) / 4, (y0 - uy) / 4, (x1 - x0) / 4, (y1 - y0) / 4, 1);
            for (int b = 0; b < UNIT_BEATS; b++)
              if (b % REGION_BEATS >= 32 && beat_covered(area, b)) unit.known[b] = '0;
          end
        end

        // Samples outside the frame are unspecified
        for (int b = 0; b < UNIT_BEATS; b++) begin
          bit chroma;
          int col4;
          int row4;
          int px;
          int py;
          beat_place(b, chroma, col4, row4, px, py);
          for (int i = 0; i < 8; i++) begin
            if (!chroma) begin
              if (ux + px + i % 4 >= frame_w || uy + py + i / 4 >= frame_h) unit.known[b][i] = 0;
            end else begin
              if (ux / 2 + px + (i & 1) >= frame_w / 2 || uy / 2 + py + ((i >> 1) & 1) >= frame_h / 2)
                unit.known[b][i] = 0;
            end
          end
        end

        if (unit.records.size() == 0 && problem == "")
          problem = $sformatf("unit %0d has no parts", unit.number);
        units.push_back(unit);
      end

      blk_x.delete();
      blk_y.delete();
      blk_w.delete();
      blk_h.delete();
      blk_rec.delete();
    endfunction

    // The record pointer is reset and read only through these two functions. Assigned and read in
    // add_frame itself, it was held in a register across the recursive walk by the simulator.
    local function void restart_walk();
      rec_ptr = 0;
    endfunction

    local function int records_walked();
      return rec_ptr;
    endfunction

    // Walk one frame of records; width and height in 8-sample units as written to FRAME_SIZE
    function void add_frame(int width8, int height8, bit sb128, logic [127:0] recs[$]);
      int size;
      frame_w = 8 * ((width8 == 0) ? 1 : width8);
      frame_h = 8 * ((height8 == 0) ? 1 : height8);
      frame_sb128 = sb128;
      frame_recs = recs;
      restart_walk();
      rec_base = rec_first_desc.size();
      foreach (recs[i]) rec_first_desc.push_back(-1);
      size = sb128 ? 128 : 64;
      for (int sy = 0; sy < frame_h; sy += size) begin
        for (int sx = 0; sx < frame_w; sx += size) begin
          walk_node(sx, sy, size);
          finish_superblock(sx, sy, size);
        end
      end
      if (records_walked() != recs.size() && problem == "")
        problem = $sformatf("frame %0d: %0d records left after the last superblock", frames,
                            recs.size() - records_walked());
      frames++;
    endfunction

    // Descriptors of the records before record k, for streams in which parts follow bitstream order
    function int descs_before(int k);
      int n;
      n = 0;
      foreach (desc_record[i]) if (desc_record[i] < k) n++;
      return n;
    endfunction
  endclass

  // Record generator: random partition trees under knobs, one record per coded block
  class sbd_stim;
    int unsigned state;
    int weight[5][10];
    int inter_pct;
    int invalid_pct;
    int intra_unit_pct;
    int inter_unit_pct;
    int big_mv_pct;
    int root_codes[$];
    int root_index;
    int cycle_codes[5][$];
    int cycle_index[5];
    bit use_cycle[5];
    int inter_force[$];
    int unit_modes[$];
    bit four_at_edge;
    int errors;
    logic [127:0] recs[$];
    int gen_x[$];
    int gen_y[$];
    int gen_w[$];
    int gen_h[$];

    local logic [3:0] pending[5];
    local bit pending_set[5];
    local int node_mode;
    local int frame_w;
    local int frame_h;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h1234567;
      if (state == 0) state = 1;
      inter_pct = 70;
      invalid_pct = 0;
      intra_unit_pct = 0;
      inter_unit_pct = 0;
      big_mv_pct = 5;
      root_index = 0;
      four_at_edge = 0;
      errors = 0;
      foreach (weight[l, c]) weight[l][c] = 1;
      foreach (use_cycle[l]) begin
        use_cycle[l] = 0;
        cycle_index[l] = 0;
        pending_set[l] = 0;
      end
      node_mode = 0;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int pct);
      return range(0, 99) < pct;
    endfunction

    function void set_weights(int level, int w_none, int w_horz, int w_vert, int w_split, int w_ab, int w_4);
      weight[level][NONE] = w_none;
      weight[level][HORZ] = w_horz;
      weight[level][VERT] = w_vert;
      weight[level][SPLIT] = w_split;
      weight[level][HORZ_A] = w_ab;
      weight[level][HORZ_B] = w_ab;
      weight[level][VERT_A] = w_ab;
      weight[level][VERT_B] = w_ab;
      weight[level][HORZ_4] = w_4;
      weight[level][VERT_4] = w_4;
    endfunction

    local function int weighted(int level, int size, int x, int y);
      int total;
      int pick;
      int w[10];
      total = 0;
      for (int c = 0; c < 10; c++) begin
        w[c] = code_legal(c, size) ? weight[level][c] : 0;
        // Unless asked for, the 4:1 split is kept away from nodes whose last block starts outside the frame
        if (!four_at_edge && c == HORZ_4 && y + 3 * size / 4 >= frame_h) w[c] = 0;
        if (!four_at_edge && c == VERT_4 && x + 3 * size / 4 >= frame_w) w[c] = 0;
        total += w[c];
      end
      if (total == 0) return SPLIT;
      pick = range(0, total - 1);
      for (int c = 0; c < 10; c++) begin
        if (pick < w[c]) return c;
        pick -= w[c];
      end
      return SPLIT;
    endfunction

    local function logic [3:0] invalid_code(int size);
      int pick;
      pick = range(0, 2);
      if (size == 128 && pick == 0) return 4'(range(HORZ_4, VERT_4));
      if (size == 8 && pick == 0) return 4'(range(HORZ_A, VERT_4));
      return 4'(range(10, 15));
    endfunction

    local function void emit(int x, int y, int w, int h);
      logic [127:0] rec;
      bit inter;
      for (int i = 0; i < 4; i++) rec[32*i +: 32] = next();
      for (int l = 0; l < 5; l++) begin
        if (pending_set[l]) rec[4*l +: 4] = pending[l];
        pending_set[l] = 0;
      end
      if (inter_force.size() > 0) inter = inter_force.pop_front() != 0;
      else if (node_mode == 1) inter = 0;
      else if (node_mode == 2) inter = 1;
      else inter = chance(inter_pct);
      rec[20] = inter;
      if (inter) rec[23:21] = 3'(range(1, 7));
      if (chance(big_mv_pct)) begin
        rec[39:24] = chance(50) ? 16'h8000 : 16'h7FFF;
        rec[55:40] = 16'(range(-32768, 32767));
      end else begin
        rec[39:24] = 16'(range(-1024, 1023));
        rec[55:40] = 16'(range(-1024, 1023));
      end
      recs.push_back(rec);
      gen_x.push_back(x);
      gen_y.push_back(y);
      gen_w.push_back(w);
      gen_h.push_back(h);
    endfunction

    local function void node(int x, int y, int s, bit root);
      int level;
      int code;
      logic [3:0] written;
      bit rows;
      bit cols;
      int half;
      int quarter;
      level = level_of(s);
      half = s / 2;
      quarter = s / 4;
      rows = (y + half) < frame_h;
      cols = (x + half) < frame_w;

      // Whole units of one kind: 1 intra, 2 inter, 0 mixed
      if (s == 64 || root) begin
        if (unit_modes.size() > 0) node_mode = unit_modes.pop_front();
        else if (chance(intra_unit_pct)) node_mode = 1;
        else if (chance(inter_unit_pct)) node_mode = 2;
        else node_mode = 0;
      end

      if (rows && cols) begin
        if (root && root_codes.size() > 0) begin
          code = root_codes[root_index % root_codes.size()];
          root_index++;
        end else if (use_cycle[level] && cycle_codes[level].size() > 0) begin
          code = cycle_codes[level][cycle_index[level] % cycle_codes[level].size()];
          cycle_index[level]++;
          if (!four_at_edge && code == HORZ_4 && y + 3 * quarter >= frame_h) code = SPLIT;
          if (!four_at_edge && code == VERT_4 && x + 3 * quarter >= frame_w) code = SPLIT;
        end else begin
          code = weighted(level, s, x, y);
        end
        written = 4'(code);
        if (code == SPLIT && chance(invalid_pct)) begin
          written = invalid_code(s);
          errors++;
        end
      end else if (rows || cols) begin
        code = chance(50) ? SPLIT : (rows ? VERT : HORZ);
        written = 4'(code);
        if (code == SPLIT && chance(invalid_pct)) begin
          written = rows ? 4'(HORZ) : 4'(VERT);
          if (chance(50)) written = 4'(range(10, 15));
          errors++;
        end
      end else begin
        code = SPLIT;
        written = 4'(range(0, 15));
      end
      pending[level] = written;
      pending_set[level] = 1;

      case (code)
        NONE: emit(x, y, s, s);
        HORZ: begin
          emit(x, y, s, half);
          if (rows) emit(x, y + half, s, half);
        end
        VERT: begin
          emit(x, y, half, s);
          if (cols) emit(x + half, y, half, s);
        end
        SPLIT: begin
          if (s == 8) begin
            emit(x, y, 4, 4);
            emit(x + 4, y, 4, 4);
            emit(x, y + 4, 4, 4);
            emit(x + 4, y + 4, 4, 4);
          end else begin
            for (int i = 0; i < 4; i++) begin
              int cx;
              int cy;
              cx = x + (i % 2) * half;
              cy = y + (i / 2) * half;
              if (cx < frame_w && cy < frame_h) node(cx, cy, half, 0);
            end
          end
        end
        HORZ_A: begin
          emit(x, y, half, half);
          emit(x + half, y, half, half);
          emit(x, y + half, s, half);
        end
        HORZ_B: begin
          emit(x, y, s, half);
          emit(x, y + half, half, half);
          emit(x + half, y + half, half, half);
        end
        VERT_A: begin
          emit(x, y, half, half);
          emit(x, y + half, half, half);
          emit(x + half, y, half, s);
        end
        VERT_B: begin
          emit(x, y, half, s);
          emit(x + half, y, half, half);
          emit(x + half, y + half, half, half);
        end
        HORZ_4: for (int i = 0; i < 4; i++) if (y + i * quarter < frame_h) emit(x, y + i * quarter, s, quarter);
        VERT_4: for (int i = 0; i < 4; i++) if (x + i * quarter < frame_w) emit(x + i * quarter, y, quarter, s);
        default: ;
      endcase
    endfunction

    // Records of one frame; width and height in 8-sample units
    function void frame(int width8, int height8, bit sb128, ref logic [127:0] out[$]);
      int size;
      recs.delete();
      frame_w = 8 * ((width8 == 0) ? 1 : width8);
      frame_h = 8 * ((height8 == 0) ? 1 : height8);
      size = sb128 ? 128 : 64;
      node_mode = 0;
      for (int sy = 0; sy < frame_h; sy += size)
        for (int sx = 0; sx < frame_w; sx += size)
          node(sx, sy, size, 1);
      out = recs;
    endfunction
  endclass

endpackage
