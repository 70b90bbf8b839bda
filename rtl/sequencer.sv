// Unit sequencer. We keep one tracking entry per outstanding fragment and,
// for each of the four live unit ids, a count of its outstanding fragments,
// its closed flag and its record count. The cutter allocates entries through
// the update port and pred_write frees them through the retire port, and the
// head unit is released in Z order once it is closed and its count is zero.
module sequencer
  import sbd_pkg::*;
#(
  parameter int SEQ_ENTRIES = 56
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              upd_valid,
  output logic              upd_ready,
  input  logic              upd_frag,
  input  logic              upd_close,
  input  logic [UNIT_W-1:0] upd_unit,
  input  geom_t             upd_geom,
  input  logic [8:0]        upd_records,
  output logic [TAG_W-1:0]  free_tag,
  output logic              free_valid,

  input  logic              ret_valid,
  input  logic [TAG_W-1:0]  ret_tag,

  input  logic              lk_valid,
  input  logic [TAG_W-1:0]  lk_tag,
  output logic              lk_hit,
  output logic [UNIT_W-1:0] lk_unit,
  output geom_t             lk_geom,

  input  logic              unit_open,
  input  logic              drain_done,
  input  logic              pack_done,
  input  logic              unit_sent,

  output logic              rel_valid,
  output logic [UNIT_W-1:0] rel_unit,
  output logic [8:0]        rel_records,
  output logic [UNIT_W-1:0] seq_head,
  output logic              seq_busy
);

  localparam int UNITS = 4;
  localparam int TAG_SPACE = 1 << TAG_W;

  logic [SEQ_ENTRIES-1:0] entry_valid;
  logic [UNIT_W-1:0]      entry_unit [SEQ_ENTRIES];
  geom_t                  entry_geom [SEQ_ENTRIES];

  logic [SEQ_ENTRIES-1:0] offer;
  logic                   allocate;
  logic                   update_fire;

  // Update port
  assign upd_ready = !upd_frag || free_valid;
  assign update_fire = upd_valid && upd_ready;
  assign allocate = update_fire && upd_frag;

  // Retire, first cycle: read the entry's unit
  logic              retire_found;
  logic [UNIT_W-1:0] retire_unit;
  logic              decrement;
  logic [UNIT_W-1:0] decrement_unit;

  logic [SEQ_ENTRIES-1:0] retire_select;
  logic [SEQ_ENTRIES-1:0] retire_unit_bits [UNIT_W];

  always_comb begin
    for (int i = 0; i < SEQ_ENTRIES; i++) begin
      retire_select[i] = ret_tag == TAG_W'(i);
      for (int bit_index = 0; bit_index < UNIT_W; bit_index++) begin
        retire_unit_bits[bit_index][i] = retire_select[i] && entry_unit[i][bit_index];
      end
    end
    retire_found = |(retire_select & entry_valid);
    for (int bit_index = 0; bit_index < UNIT_W; bit_index++) begin
      retire_unit[bit_index] = |retire_unit_bits[bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decrement <= 1'b0;
      decrement_unit <= '0;
    end else begin
      decrement <= ret_valid && retire_found;
      decrement_unit <= retire_unit;
    end
  end

  // Entry table
  always_ff @(posedge clk) begin
    for (int i = 0; i < SEQ_ENTRIES; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate && offer[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (ret_valid && retire_select[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < SEQ_ENTRIES; i++) begin : entry
    logic              write;
    logic              entry_clk;
    logic [UNIT_W-1:0] unit;
    geom_t             geom;

    assign write = allocate && offer[i];

    clock_gate gate (
      .clk(clk),
      .enable(write | rst),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write) begin
        unit <= upd_unit;
        geom <= upd_geom;
      end
    end

    assign entry_unit[i] = unit;
    assign entry_geom[i] = geom;
  end

  // Free list
  // The offered entry is kept out of the search, so an allocation always
  // moves the offer to a different entry. An entry cleared by a retire joins
  // the search one cycle later, because the search reads the registered
  // valid bits, so a retire and an allocation never meet on one entry.
  logic [TAG_SPACE-1:0] available;
  logic [TAG_SPACE-1:0] covered;
  logic [TAG_SPACE-1:0] lowest;
  logic [TAG_W-1:0]     lowest_tag;

  // Tags whose binary code has the given bit set
  function automatic logic [TAG_SPACE-1:0] tag_bit_mask(input int bit_index);
    for (int i = 0; i < TAG_SPACE; i++) begin
      tag_bit_mask[i] = ((i >> bit_index) & 1) == 1;
    end
  endfunction

  always_comb begin
    available = '0;
    available[SEQ_ENTRIES-1:0] = ~entry_valid & ~offer;
  end

  always_comb begin
    covered = available;
    for (int shift = 1; shift < TAG_SPACE; shift = shift * 2) begin
      covered = covered | (covered << shift);
    end
    lowest = available & ~(covered << 1);
  end

  always_comb begin
    for (int bit_index = 0; bit_index < TAG_W; bit_index++) begin
      lowest_tag[bit_index] = |(lowest & tag_bit_mask(bit_index));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_tag <= '0;
      offer <= '0;
    end else if (allocate || !free_valid) begin
      free_valid <= covered[TAG_SPACE-1];
      free_tag <= lowest_tag;
      offer <= lowest[SEQ_ENTRIES-1:0];
    end
  end

  // Per-unit state
  logic [8:0]       count [UNITS];
  logic [UNITS-1:0] closed;
  logic [8:0]       records [UNITS];
  logic             release_head;

  // Release hold
  // Unit numbers are two bits wide, so the store hand-off tests can only
  // tell units apart while the drain and the packer are at most one unit
  // behind the release. We release unit n only once both have finished
  // unit n-2, which costs nothing in steady state.
  logic [1:0] drain_pending;
  logic [1:0] pack_pending;
  logic       release_allowed;

  assign release_allowed = drain_pending <= 2'd1 && pack_pending <= 2'd1;
  assign release_head = closed[seq_head] && count[seq_head] == 9'd0 && release_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pending <= '0;
    end else if (release_head && !drain_done) begin
      drain_pending <= drain_pending + 2'd1;
    end else if (!release_head && drain_done) begin
      drain_pending <= drain_pending - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_pending <= '0;
    end else if (release_head && !pack_done) begin
      pack_pending <= pack_pending + 2'd1;
    end else if (!release_head && pack_done) begin
      pack_pending <= pack_pending - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (rst) begin
        count[u] <= '0;
      end else if (allocate && upd_unit == UNIT_W'(u)) begin
        if (!(decrement && decrement_unit == UNIT_W'(u))) begin
          count[u] <= count[u] + 9'd1;
        end
      end else if (decrement && decrement_unit == UNIT_W'(u)) begin
        count[u] <= count[u] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (rst) begin
        closed[u] <= 1'b0;
      end else if (update_fire && upd_close && upd_unit == UNIT_W'(u)) begin
        closed[u] <= 1'b1;
      end else if (release_head && seq_head == UNIT_W'(u)) begin
        closed[u] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (rst) begin
        records[u] <= '0;
      end else if (update_fire && upd_close && upd_unit == UNIT_W'(u)) begin
        records[u] <= upd_records;
      end
    end
  end

  // Release
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_head <= '0;
      rel_valid <= 1'b0;
      rel_unit <= '0;
      rel_records <= '0;
    end else begin
      rel_valid <= release_head;
      if (release_head) begin
        seq_head <= seq_head + UNIT_W'(1);
        rel_unit <= seq_head;
        rel_records <= records[seq_head];
      end
    end
  end

  // Busy
  // A unit is live from its first record copy until its last beat and its
  // last record have both been sent. The channels finish units in order
  // but can be several units apart while records are read ahead, so each
  // has its own count.
  logic [3:0] px_live;
  logic [3:0] mi_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      px_live <= '0;
      mi_live <= '0;
    end else begin
      px_live <= px_live + 4'(unit_open) - 4'(drain_done);
      mi_live <= mi_live + 4'(unit_open) - 4'(unit_sent);
    end
  end

  assign seq_busy = px_live != 4'd0 || mi_live != 4'd0;

  // Tag lookup
  logic              lookup_found;
  logic [UNIT_W-1:0] lookup_unit;
  geom_t             lookup_geom;

  logic [SEQ_ENTRIES-1:0] lookup_select;
  logic [SEQ_ENTRIES-1:0] lookup_unit_bits [UNIT_W];
  logic [SEQ_ENTRIES-1:0] lookup_geom_bits [GEOM_W];

  always_comb begin
    for (int i = 0; i < SEQ_ENTRIES; i++) begin
      lookup_select[i] = lk_tag == TAG_W'(i);
      for (int bit_index = 0; bit_index < UNIT_W; bit_index++) begin
        lookup_unit_bits[bit_index][i] = lookup_select[i] && entry_unit[i][bit_index];
      end
      for (int bit_index = 0; bit_index < GEOM_W; bit_index++) begin
        lookup_geom_bits[bit_index][i] = lookup_select[i] && entry_geom[i][bit_index];
      end
    end
    lookup_found = |(lookup_select & entry_valid);
    for (int bit_index = 0; bit_index < UNIT_W; bit_index++) begin
      lookup_unit[bit_index] = |lookup_unit_bits[bit_index];
    end
    for (int bit_index = 0; bit_index < GEOM_W; bit_index++) begin
      lookup_geom[bit_index] = |lookup_geom_bits[bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_hit <= 1'b0;
      lk_unit <= '0;
      lk_geom <= '0;
    end else begin
      lk_hit <= lk_valid && lookup_found;
      lk_unit <= lookup_found ? lookup_unit : '0;
      lk_geom <= lookup_found ? lookup_geom : '0;
    end
  end

endmodule
