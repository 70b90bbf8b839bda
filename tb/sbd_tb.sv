`timescale 1ns/1ps
// Self-checking top-level testbench of sbd_top
module sbd_tb;
  import sbd_model_pkg::*;

  // Tags at and above the default SEQ_ENTRIES are out of range
  localparam int TAG_LIMIT = 56;
  localparam int MC_BOUND = 90;
  localparam longint RECORD_BOUND = 8;
  localparam longint MAX_CYCLES = 300000;
  localparam longint STALL_CYCLES = 20000;
  localparam int UNIT_CYCLES = 768;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_FRAME_SIZE = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_UNITS_OUT = 12'h00C;
  localparam logic [11:0] A_BAD_TAGS = 12'h010;
  localparam logic [11:0] A_RECORD_ERRORS = 12'h014;
  localparam logic [11:0] A_ID = 12'h018;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0087_00F0;
  localparam logic [31:0] FRAME_SIZE_MASK = 32'h07FF_07FF;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
  localparam logic [31:0] ID_VALUE = 32'h5342_4401;

  // Ports
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic scan_en = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic mi_valid = 0;
  logic mi_ready;
  logic [127:0] mi_data = '0;
  logic frag_valid;
  logic frag_ready = 0;
  logic [63:0] frag_data;
  logic pred_valid = 0;
  logic pred_ready;
  logic [6:0] pred_tag = '0;
  logic [79:0] pred_data = '0;
  logic rc_mi_valid;
  logic rc_mi_ready = 0;
  logic [127:0] rc_mi_data;
  logic rc_mi_last;
  logic rc_px_valid;
  logic rc_px_ready = 0;
  logic [79:0] rc_px_data;
  logic rc_px_last;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  sbd_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mi_valid(mi_valid),
    .mi_ready(mi_ready),
    .mi_data(mi_data),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_data(frag_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_tag(pred_tag),
    .pred_data(pred_data),
    .rc_mi_valid(rc_mi_valid),
    .rc_mi_ready(rc_mi_ready),
    .rc_mi_data(rc_mi_data),
    .rc_mi_last(rc_mi_last),
    .rc_px_valid(rc_px_valid),
    .rc_px_ready(rc_px_ready),
    .rc_px_data(rc_px_data),
    .rc_px_last(rc_px_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Clocks: axi_clk rises with every other clk rising edge
  real period_ns = 1.0;
  real drive_delay = 0.2;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    drive_delay = 0.2 * period_ns;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Run state
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  sbd_model model;
  sbd_stim stim;
  int unsigned rng_state = 32'h2545F491;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit rnd_pct(int pct);
    return rnd_range(0, 99) < pct;
  endfunction

  int printed = 0;

  function automatic void fail(string text);
    errors++;
    printed++;
    if (printed <= 200) $display("ERROR cycle %0d: %s", cycle, text);
    if (printed == 200) $display("ERROR further errors are counted but not printed");
  endfunction

  // Where a wrong beat came from: the unit and beat whose expected value it matches
  function automatic string beat_origin(logic [79:0] data, logic [79:0] expected);
    foreach (model.units[u]) begin
      for (int b = 0; b < UNIT_BEATS; b++) begin
        if (model.units[u].known[b] == 8'hFF && model.units[u].beats[b] === data)
          return $sformatf("matches unit %0d beat %0d", u, b);
      end
    end
    foreach (model.descs[d]) begin
      for (int b = 0; b < UNIT_BEATS; b++) begin
        if (beat_covered(model.descs[d], b) && beat_value(model.descs[d], b) === data)
          return $sformatf("matches beat %0d of descriptor %0d (unit %0d), overwritten in the model", b, d,
                           model.desc_unit[d]);
      end
    end
    foreach (model.descs[d]) begin
      for (int b = 0; b < UNIT_BEATS; b++) begin
        if (beat_covered(model.descs[d], b) && upper_bits(beat_value(model.descs[d], b)) === upper_bits(data))
          return $sformatf("upper 8 bits of each sample match beat %0d of descriptor %0d (unit %0d)%s", b, d,
                           model.desc_unit[d], lower_bits(data) === lower_bits(expected) ? ", lower 2 bits as expected" : "");
      end
    end
    if (lower_bits(data) === lower_bits(expected)) return "matches no beat; lower 2 bits of each sample as expected";
    return "matches no beat of any descriptor";
  endfunction

  function automatic logic [63:0] upper_bits(logic [79:0] data);
    for (int i = 0; i < 8; i++) upper_bits[8*i +: 8] = data[10*i + 2 +: 8];
  endfunction

  function automatic logic [15:0] lower_bits(logic [79:0] data);
    for (int i = 0; i < 8; i++) lower_bits[2*i +: 2] = data[10*i +: 2];
  endfunction

  // Knobs
  int frag_ready_pct = 100;
  int rc_mi_ready_pct = 100;
  int rc_px_ready_pct = 100;
  int pred_gap_pct = 0;
  int mi_gap_pct = 0;
  int mc_latency_min = MC_BOUND;
  int mc_latency_max = MC_BOUND;
  int bad_range_pct = 0;

  // Record stream
  logic [127:0] tx_rec[$];
  int tx_gap[$];
  int tx_frame[$];
  int tx_sent = 0;
  int pause_at[$];
  bit mi_fired = 0;
  bit gap_loaded = 0;
  int gap_left = 0;
  longint last_mi_cycle = -100;

  // Frames and their configuration
  int fr_width8[$];
  int fr_height8[$];
  bit fr_sb128[$];
  int fr_first_unit[$];
  int cfg_done = -1;
  bit feeder_on = 1;
  logic [31:0] prog_ctrl = 32'h0;
  logic [31:0] prog_frame_size = FRAME_SIZE_RESET;

  // MC model
  logic [63:0] mc_desc[$];
  longint mc_due[$];
  bit mc_busy = 0;
  logic [63:0] mc_cur;
  longint mc_cur_due;
  int mc_beats[$];
  int mc_pos = 0;
  bit pred_fired = 0;
  bit pred_bad = 0;
  int descs_accepted = 0;
  bit tag_busy[128];
  bit tag_used[128];
  int tag_unit[128];
  int bad_sent = 0;
  int stale_sent = 0;
  int stale_budget = 0;
  bit stale_ok = 0;
  int burst_left = 0;

  // Reconstruction model
  int rcm_unit = 0;
  int rcm_index = 0;
  int rcp_unit = 0;
  int rcp_beat = 0;
  int units_started = 0;
  longint unit_start[$];
  int px_mismatches = 0;
  int px_unit_bad = 0;
  int mi_mismatches = 0;

  // Record-to-request bound
  bit bound_off = 0;
  bit bound_pending = 0;
  bit bound_late = 0;
  int bound_desc = 0;
  int bound_record = 0;
  longint bound_deadline = 0;
  int bound_checked = 0;

  // Port events by descriptor, record and unit, for the ordering checks
  longint desc_seen_at[int];
  longint record_taken_at[int];
  longint unit_shown_at[int];
  longint unit_last_shown_at[int];
  int unit_frags_done[int];
  bit unit_early[int];
  int mc_index[$];
  int mc_cur_index = -1;
  int max_outstanding = 0;
  int hold_watch_unit = -1;

  // Output hold checks
  bit hold_frag = 0;
  logic [63:0] held_frag;
  bit hold_rcm = 0;
  logic [128:0] held_rcm;
  bit hold_rcp = 0;
  logic [80:0] held_rcp;
  int reset_edges = 0;
  int live_edges = 0;
  int reset_idle_from = 3;
  bit reset_pulse = 0;
  longint last_progress = 0;

  // Phase state, cleared by a core reset
  function automatic void clear_phase();
    model = new();
    tx_rec.delete();
    tx_gap.delete();
    tx_frame.delete();
    tx_sent = 0;
    pause_at.delete();
    fr_width8.delete();
    fr_height8.delete();
    fr_sb128.delete();
    fr_first_unit.delete();
    cfg_done = -1;
    mi_fired = 0;
    gap_loaded = 0;
    gap_left = 0;
    mc_desc.delete();
    mc_due.delete();
    mc_index.delete();
    mc_cur_index = -1;
    mc_busy = 0;
    mc_pos = 0;
    pred_fired = 0;
    pred_bad = 0;
    descs_accepted = 0;
    foreach (tag_busy[t]) begin
      tag_busy[t] = 0;
      tag_used[t] = 0;
      tag_unit[t] = 0;
    end
    bad_sent = 0;
    stale_sent = 0;
    stale_budget = 0;
    stale_ok = 0;
    burst_left = 0;
    rcm_unit = 0;
    rcm_index = 0;
    rcp_unit = 0;
    rcp_beat = 0;
    units_started = 0;
    unit_start.delete();
    bound_pending = 0;
    bound_late = 0;
    desc_seen_at.delete();
    record_taken_at.delete();
    unit_shown_at.delete();
    unit_last_shown_at.delete();
    unit_frags_done.delete();
    unit_early.delete();
    max_outstanding = 0;
    hold_frag = 0;
    hold_rcm = 0;
    hold_rcp = 0;
  endfunction

  // Frames into the model and the record stream
  function automatic void queue_frame(int width8, int height8, bit sb128, logic [127:0] recs[$]);
    int frame;
    int first_unit;
    frame = fr_width8.size();
    first_unit = model.units.size();
    model.add_frame(width8, height8, sb128, recs);
    if (model.problem != "") fail({"model: ", model.problem});
    fr_width8.push_back(width8);
    fr_height8.push_back(height8);
    fr_sb128.push_back(sb128);
    fr_first_unit.push_back(first_unit);
    foreach (recs[i]) begin
      tx_rec.push_back(recs[i]);
      tx_gap.push_back(0);
      tx_frame.push_back(i == 0 ? frame : -1);
    end
  endfunction

  function automatic void generate_frame(int width8, int height8, bit sb128);
    logic [127:0] recs[$];
    int walked;
    stim.gen_x.delete();
    stim.gen_y.delete();
    stim.gen_w.delete();
    stim.gen_h.delete();
    stim.frame(width8, height8, sb128, recs);
    walked = model.walked_x.size();
    queue_frame(width8, height8, sb128, recs);
    if (model.walked_x.size() - walked != stim.gen_x.size()) begin
      fail($sformatf("model: generator made %0d blocks, walker found %0d", stim.gen_x.size(),
                     model.walked_x.size() - walked));
    end else begin
      foreach (stim.gen_x[i]) begin
        if (stim.gen_x[i] != model.walked_x[walked + i] || stim.gen_y[i] != model.walked_y[walked + i] ||
            stim.gen_w[i] != model.walked_w[walked + i] || stim.gen_h[i] != model.walked_h[walked + i]) begin
          fail($sformatf("model: block %0d generated at %0d,%0d %0dx%0d, walked at %0d,%0d %0dx%0d", i,
                         stim.gen_x[i], stim.gen_y[i], stim.gen_w[i], stim.gen_h[i], model.walked_x[walked + i],
                         model.walked_y[walked + i], model.walked_w[walked + i], model.walked_h[walked + i]));
          break;
        end
      end
    end
  endfunction

  // Handshake samples at the clock edge
  function automatic void mi_transfer();
    int k;
    int first;
    k = tx_sent;
    tx_sent++;
    mi_fired = 1;
    last_progress = cycle;
    record_taken_at[k] = cycle;
    if (k >= model.rec_first_desc.size()) return;
    first = model.rec_first_desc[k];

    // The bound is checked for a record that comes at least 8 cycles after the one before, when every
    // earlier descriptor has been accepted, frag_ready stays high, at least 8 tags are free as seen here,
    // and its first fragment's unit u is admitted, which is taken as unit u-2 having sent its last record
    // on rc_mi (so its records have left the record store as well).
    if (first >= 0 && descs_accepted == first && cycle - last_mi_cycle >= RECORD_BOUND &&
        frag_ready_pct == 100 && !bound_pending && !bound_off && tags_outstanding() <= TAG_LIMIT - 8) begin
      int unit;
      unit = model.desc_unit[first];
      if (unit < 2 || rcm_unit > unit - 2) begin
        bound_pending = 1;
        bound_late = 0;
        bound_desc = first;
        bound_record = k;
        bound_deadline = cycle + RECORD_BOUND;
        bound_checked++;
      end
    end
    last_mi_cycle = cycle;
  endfunction

  // Model descriptor that an accepted descriptor is, the expected one first
  function automatic int match_desc(logic [63:0] d, int expected);
    if (expected < model.descs.size() && !desc_seen_at.exists(expected) && d[63:7] === model.descs[expected][63:7])
      return expected;
    foreach (model.descs[j])
      if (!desc_seen_at.exists(j) && d[63:7] === model.descs[j][63:7]) return j;
    return -1;
  endfunction

  function automatic void frag_transfer();
    logic [63:0] d;
    int index;
    int tag;
    int match;
    d = frag_data;
    index = descs_accepted;
    tag = int'(d[6:0]);
    last_progress = cycle;
    if (index >= model.descs.size()) begin
      fail($sformatf("descriptor %0d beyond the %0d expected: %s", index, model.descs.size(), desc_text(d)));
    end else if (d[63:7] !== model.descs[index][63:7]) begin
      fail($sformatf("descriptor %0d (unit %0d, record %0d) is %s, expected %s", index, model.desc_unit[index],
                     model.desc_record[index], desc_text(d), desc_text(model.descs[index])));
    end
    if (tag >= TAG_LIMIT) fail($sformatf("descriptor %0d carries tag %0d, out of range", index, tag));
    else if (tag_busy[tag]) fail($sformatf("descriptor %0d reuses tag %0d while it is outstanding", index, tag));
    tag_busy[tag] = 1;
    tag_used[tag] = 1;
    tag_unit[tag] = (index < model.desc_unit.size()) ? model.desc_unit[index] : 1 << 30;
    if (tags_outstanding() > max_outstanding) max_outstanding = tags_outstanding();
    match = match_desc(d, index);
    if (match >= 0) desc_seen_at[match] = cycle;
    if (hold_watch_unit >= 0 && match >= 0 && model.desc_unit[match] == hold_watch_unit + 4 &&
        !unit_last_shown_at.exists(hold_watch_unit))
      fail($sformatf("unit %0d's fragment left before unit %0d's last beat was presented on rc_px", hold_watch_unit + 4,
                     hold_watch_unit));
    mc_index.push_back(match);
    mc_desc.push_back(d);
    mc_due.push_back(cycle + longint'(rnd_range(mc_latency_min, mc_latency_max)));
    descs_accepted++;
  endfunction

  function automatic void pred_transfer();
    pred_fired = 1;
    last_progress = cycle;
    if (pred_bad) begin
      bad_sent++;
      return;
    end
    mc_pos++;
    if (mc_pos >= mc_beats.size()) begin
      tag_busy[mc_cur[6:0]] = 0;
      mc_busy = 0;
      if (mc_cur_index >= 0) begin
        int unit;
        unit = model.desc_unit[mc_cur_index];
        unit_frags_done[unit] = unit_frags_done.exists(unit) ? unit_frags_done[unit] + 1 : 1;
      end
    end
  endfunction

  function automatic int tags_outstanding();
    int count;
    count = 0;
    foreach (tag_busy[t]) count += tag_busy[t];
    return count;
  endfunction

  // A raised valid must be held until its transfer, so a record or beat that is presented has left the
  // block. Every fragment of its unit must by then have had its last beat accepted on pred.
  function automatic void note_shown(int unit, string what);
    int done;
    if (unit >= model.units.size()) return;
    if (!unit_shown_at.exists(unit)) unit_shown_at[unit] = cycle;
    done = unit_frags_done.exists(unit) ? unit_frags_done[unit] : 0;
    if (done < model.units[unit].desc_count && !unit_early.exists(unit)) begin
      unit_early[unit] = 1;
      fail($sformatf("unit %0d: a %s is presented with %0d of its %0d fragments returned", unit, what, done,
                     model.units[unit].desc_count));
    end
  endfunction

  function automatic void note_unit_start(int unit);
    if (unit + 1 > units_started) units_started = unit + 1;
  endfunction

  function automatic void rc_mi_transfer();
    sbd_unit unit;
    bit last;
    last_progress = cycle;
    if (rcm_unit >= model.units.size()) begin
      fail($sformatf("rc_mi record after the last expected unit: %h", rc_mi_data));
      return;
    end
    unit = model.units[rcm_unit];
    last = (rcm_index == unit.records.size() - 1);
    if (rc_mi_data !== unit.records[rcm_index] || rc_mi_last !== last) begin
      mi_mismatches++;
      if (mi_mismatches > 12) errors++;
      else fail($sformatf("rc_mi unit %0d record %0d (input record %0d): got %h last %b, expected %h last %b",
                     rcm_unit, rcm_index, unit.record_source[rcm_index], rc_mi_data, rc_mi_last,
                     unit.records[rcm_index], last));
    end
    if (rcm_index == 0) note_unit_start(rcm_unit);
    rcm_index++;
    if (last) begin
      rcm_unit++;
      rcm_index = 0;
    end
  endfunction

  function automatic void rc_px_transfer();
    sbd_unit unit;
    bit last;
    logic [79:0] expected;
    logic [7:0] known;
    bit bad;
    last_progress = cycle;
    if (rcp_unit >= model.units.size()) begin
      fail($sformatf("rc_px beat after the last expected unit: %h", rc_px_data));
      return;
    end
    unit = model.units[rcp_unit];
    expected = unit.beats[rcp_beat];
    known = unit.known[rcp_beat];
    last = (rcp_beat == UNIT_BEATS - 1);
    bad = (rc_px_last !== last);
    for (int i = 0; i < 8; i++)
      if (known[i] && rc_px_data[10*i +: 10] !== expected[10*i +: 10]) bad = 1;
    if (bad) begin
      px_mismatches++;
      px_unit_bad++;
      if (px_mismatches <= 12)
        fail($sformatf("rc_px unit %0d beat %0d (region %0d, k %0d): got %h last %b, expected %h known %b last %b, %s",
                       rcp_unit, rcp_beat, rcp_beat / REGION_BEATS, rcp_beat % REGION_BEATS, rc_px_data, rc_px_last,
                       expected, known, last, beat_origin(rc_px_data, expected)));
      else
        errors++;
    end
    if (rcp_beat == 0) begin
      unit_start.push_back(cycle);
      note_unit_start(rcp_unit);
    end
    rcp_beat++;
    if (last) begin
      if (px_unit_bad > 0) $display("NOTE rc_px unit %0d: %0d of %0d beats wrong", rcp_unit, px_unit_bad, UNIT_BEATS);
      px_unit_bad = 0;
      rcp_unit++;
      rcp_beat = 0;
    end
  endfunction

  function automatic void sample_core();
    // A reset pulse between two edges is seen by the block at the next edge, so that edge is
    // handled as a reset edge here.
    if (!rst_n || reset_pulse) begin
      reset_pulse = 0;
      reset_edges++;
      if (reset_edges >= reset_idle_from &&
          (mi_ready !== 1'b0 || pred_ready !== 1'b0 || frag_valid !== 1'b0 || rc_mi_valid !== 1'b0 ||
           rc_px_valid !== 1'b0))
        fail($sformatf("core reset: mi_ready %b pred_ready %b frag_valid %b rc_mi_valid %b rc_px_valid %b",
                       mi_ready, pred_ready, frag_valid, rc_mi_valid, rc_px_valid));
      hold_frag = 0;
      hold_rcm = 0;
      hold_rcp = 0;
      live_edges = 0;
      last_progress = cycle;
      return;
    end
    reset_edges = 0;
    live_edges++;

    // Handshake signals are never unknown once reset has acted
    if (live_edges > 3 && $isunknown({mi_ready, frag_valid, pred_ready, rc_mi_valid, rc_px_valid}))
      fail($sformatf("unknown handshake output: mi_ready %b frag_valid %b pred_ready %b rc_mi_valid %b rc_px_valid %b",
                     mi_ready, frag_valid, pred_ready, rc_mi_valid, rc_px_valid));

    // Outputs hold while valid waits for ready
    if (hold_frag && (frag_valid !== 1'b1 || frag_data !== held_frag))
      fail($sformatf("frag_valid/frag_data changed while frag_ready was low: %b %h, held %h", frag_valid, frag_data,
                     held_frag));
    if (hold_rcm && (rc_mi_valid !== 1'b1 || {rc_mi_last, rc_mi_data} !== held_rcm))
      fail("rc_mi_valid/rc_mi_data/rc_mi_last changed while rc_mi_ready was low");
    if (hold_rcp && (rc_px_valid !== 1'b1 || {rc_px_last, rc_px_data} !== held_rcp))
      fail("rc_px_valid/rc_px_data/rc_px_last changed while rc_px_ready was low");

    if (bound_pending) begin
      if (frag_valid === 1'b1 && descs_accepted == bound_desc) begin
        bound_pending = 0;
        if (bound_late) begin
          $display("NOTE descriptor %0d of record %0d reached frag_valid %0d cycles after the record",
                   bound_desc, bound_record, cycle - bound_deadline + RECORD_BOUND);
          $error("record-to-request bound of %0d cycles missed for record %0d", RECORD_BOUND, bound_record);
        end
      end else if (cycle >= bound_deadline && !bound_late) begin
        bound_late = 1;
        fail($sformatf("record %0d (unit %0d, descriptor %0d) not on frag_valid %0d cycles after its mi handshake; rc_mi is on unit %0d, rc_px on unit %0d, %0d descriptors accepted, %0d tags outstanding",
                       bound_record, model.desc_unit[bound_desc], bound_desc, RECORD_BOUND, rcm_unit, rcp_unit,
                       descs_accepted, tags_outstanding()));
      end else if (cycle >= bound_deadline + 2000) begin
        bound_pending = 0;
        $error("record-to-request bound of %0d cycles missed for record %0d", RECORD_BOUND, bound_record);
      end
    end

    // Presentation is checked ahead of this edge's pred transfer
    if (rc_mi_valid === 1'b1) note_shown(rcm_unit, "record");
    if (rc_px_valid === 1'b1) begin
      note_shown(rcp_unit, "beat");
      if (rcp_beat == UNIT_BEATS - 1 && !unit_last_shown_at.exists(rcp_unit)) unit_last_shown_at[rcp_unit] = cycle;
    end

    if (mi_valid && mi_ready === 1'b1) mi_transfer();
    if (frag_valid === 1'b1 && frag_ready) frag_transfer();
    if (pred_valid && pred_ready === 1'b1) pred_transfer();
    if (rc_mi_valid === 1'b1 && rc_mi_ready) rc_mi_transfer();
    if (rc_px_valid === 1'b1 && rc_px_ready) rc_px_transfer();

    hold_frag = (frag_valid === 1'b1) && !frag_ready;
    held_frag = frag_data;
    hold_rcm = (rc_mi_valid === 1'b1) && !rc_mi_ready;
    held_rcm = {rc_mi_last, rc_mi_data};
    hold_rcp = (rc_px_valid === 1'b1) && !rc_px_ready;
    held_rcp = {rc_px_last, rc_px_data};
  endfunction

  // Inputs driven away from the clock edge
  function automatic bit mi_may_send();
    if (tx_sent >= tx_rec.size()) return 0;
    if (tx_frame[tx_sent] >= 0 && cfg_done < tx_frame[tx_sent]) return 0;
    if (pause_at.size() > 0 && pause_at[0] == tx_sent) return 0;
    return 1;
  endfunction

  function automatic int stale_tag();
    int start;
    start = rnd_range(0, TAG_LIMIT - 1);
    for (int i = 0; i < TAG_LIMIT; i++) begin
      int t;
      t = (start + i) % TAG_LIMIT;
      if (!tag_busy[t] && (!tag_used[t] || tag_unit[t] < units_started)) return t;
    end
    return -1;
  endfunction

  function automatic void drive_core();
    if (!rst_n) return;

    // Mode info
    if (!mi_valid || mi_fired) begin
      mi_valid = 0;
      if (mi_may_send()) begin
        if (!gap_loaded) begin
          gap_left = tx_gap[tx_sent] + (rnd_pct(mi_gap_pct) ? rnd_range(1, 12) : 0);
          gap_loaded = 1;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          mi_valid = 1;
          mi_data = tx_rec[tx_sent];
          gap_loaded = 0;
        end
      end
    end
    mi_fired = 0;

    frag_ready = rnd_pct(frag_ready_pct);
    rc_mi_ready = rnd_pct(rc_mi_ready_pct);
    rc_px_ready = rnd_pct(rc_px_ready_pct);

    // Sample return
    if (!pred_valid || pred_fired) begin
      pred_valid = 0;
      pred_bad = 0;
      if (!mc_busy && mc_desc.size() > 0) begin
        mc_cur = mc_desc.pop_front();
        mc_cur_due = mc_due.pop_front();
        mc_cur_index = mc_index.pop_front();
        fragment_beats(mc_cur, mc_beats);
        mc_pos = 0;
        mc_busy = 1;
      end
      if (burst_left > 0 || (mc_busy && rnd_pct(bad_range_pct))) begin
        if (burst_left > 0) burst_left--;
        pred_valid = 1;
        pred_bad = 1;
        pred_tag = 7'(rnd_range(TAG_LIMIT, 127));
        pred_data = 80'({rnd(), rnd(), rnd()});
      end else if (stale_ok && stale_budget > 0 && rnd_pct(30) && stale_tag() >= 0) begin
        stale_budget--;
        stale_sent++;
        pred_valid = 1;
        pred_bad = 1;
        pred_tag = 7'(stale_tag());
        pred_data = 80'({rnd(), rnd(), rnd()});
      end else if (mc_busy && (mc_pos > 0 || cycle + 1 >= mc_cur_due) && !rnd_pct(pred_gap_pct)) begin
        pred_valid = 1;
        pred_tag = mc_cur[6:0];
        pred_data = beat_value(mc_cur, mc_beats[mc_pos]);
      end
    end
    pred_fired = 0;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      sample_core();
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles (records %0d/%0d, descriptors %0d/%0d, rc_mi unit %0d, rc_px unit %0d beat %0d of %0d units)",
                       STALL_CYCLES, tx_sent, tx_rec.size(), descs_accepted, model.descs.size(), rcm_unit, rcp_unit,
                       rcp_beat, model.units.size()));
        finish_run();
      end
      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: run exceeds %0d cycles", MAX_CYCLES));
        finish_run();
      end
      #(drive_delay);
      drive_core();
    end
  end

  // AXI4-Lite master
  bit axi_busy = 0;
  bit hold_b = 0;
  bit hold_r = 0;
  logic [1:0] held_b;
  logic [33:0] held_r;
  int axi_reset_edges = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_reset_edges++;
      // Ready registers take the reset one stage ahead of the logic behind them, so the response
      // valids are checked from one edge later than the readies.
      if (axi_reset_edges >= 2 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        fail($sformatf("AXI reset: awready %b wready %b arready %b", s_axi_awready, s_axi_wready, s_axi_arready));
      if (axi_reset_edges >= 3 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail($sformatf("AXI reset: bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
      hold_b = 0;
      hold_r = 0;
    end else begin
      axi_reset_edges = 0;
      if (live_edges > 3 && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("unknown AXI handshake output");
      if (hold_b && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_b))
        fail("s_axi_bvalid/s_axi_bresp changed while s_axi_bready was low");
      if (hold_r && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held_r))
        fail("s_axi_rvalid/s_axi_rdata changed while s_axi_rready was low");
      hold_b = (s_axi_bvalid === 1'b1) && !s_axi_bready;
      held_b = s_axi_bresp;
      hold_r = (s_axi_rvalid === 1'b1) && !s_axi_rready;
      held_r = {s_axi_rresp, s_axi_rdata};
    end
  end

  task automatic axi_lock();
    while (axi_busy) @(posedge axi_clk);
    axi_busy = 1;
  endtask

  function automatic void axi_unlock();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    axi_busy = 0;
  endfunction

  // AXI edges from the last offer to its transfer, for a write (AW and W) and a read
  int write_edges = 0;
  int read_edges = 0;

  // Full-strobe write or read, with the response ready already high
  function automatic void offer(bit read, logic [11:0] addr, logic [31:0] data);
    if (read) begin
      s_axi_arvalid = 1;
      s_axi_araddr = addr;
      s_axi_rready = 1;
    end else begin
      s_axi_awvalid = 1;
      s_axi_awaddr = addr;
      s_axi_wvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1;
    end
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int wait_cycles;
    axi_lock();
    @(posedge axi_clk);
    #(drive_delay);
    s_axi_awvalid = 1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = 0;
    aw_done = 0;
    w_done = 0;
    wait_cycles = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1;
      #(drive_delay);
      if (aw_done) s_axi_awvalid = 0;
      if (w_done) s_axi_wvalid = 0;
      if (++wait_cycles > 200) begin
        fail($sformatf("AXI write to %h not accepted", addr));
        break;
      end
    end
    write_edges = wait_cycles;

    // Response held for a cycle before bready rises
    s_axi_bready = 0;
    resp = 2'bxx;
    wait_cycles = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
      #(drive_delay);
      if (s_axi_bvalid === 1'b1) s_axi_bready = 1;
      if (++wait_cycles > 200) begin
        fail($sformatf("AXI write to %h has no response", addr));
        break;
      end
    end
    #(drive_delay);
    s_axi_bready = 0;
    axi_busy = 0;
  endtask

  int axi_r_delay = 0;

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int wait_cycles;
    int delay_left;
    bit ar_done;
    axi_lock();
    @(posedge axi_clk);
    #(drive_delay);
    s_axi_arvalid = 1;
    s_axi_araddr = addr;
    s_axi_rready = 0;
    ar_done = 0;
    delay_left = axi_r_delay;
    wait_cycles = 0;
    data = 'x;
    resp = 2'bxx;
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1;
        read_edges = wait_cycles + 1;
      end
      #(drive_delay);
      if (ar_done) s_axi_arvalid = 0;
      if (s_axi_rvalid === 1'b1) begin
        if (delay_left > 0) delay_left--;
        else s_axi_rready = 1;
      end
      if (++wait_cycles > 200) begin
        fail($sformatf("AXI read of %h has no response", addr));
        break;
      end
    end
    #(drive_delay);
    s_axi_rready = 0;
    s_axi_arvalid = 0;
    axi_busy = 0;
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input logic [1:0] expected_resp);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expected_resp)
      fail($sformatf("AXI write to %h answered %b, expected %b", addr, resp, expected_resp));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("AXI read of %h answered %b, expected %b", addr, resp, expected_resp));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("AXI read of %h gave %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  // Configuration of each frame, written once the previous frame's first unit is out
  function automatic logic [31:0] frame_ctrl(int frame);
    return {30'b0, fr_sb128[frame], 1'b1};
  endfunction

  function automatic logic [31:0] frame_size_value(int frame);
    return {5'b0, 11'(fr_height8[frame]), 5'b0, 11'(fr_width8[frame])};
  endfunction

  initial begin
    logic [1:0] resp;
    forever begin
      int next;
      @(posedge clk);
      next = cfg_done + 1;
      if (!feeder_on || next >= fr_width8.size() || !axi_rst_n || !rst_n) continue;
      if (frame_size_value(next) === prog_frame_size && frame_ctrl(next) === prog_ctrl) begin
        cfg_done = next;
        continue;
      end
      if (next > 0 && rcm_unit <= fr_first_unit[next - 1] && !(rcm_unit == fr_first_unit[next - 1] && rcm_index > 0))
        continue;
      if (frame_size_value(next) !== prog_frame_size) begin
        axi_write(A_FRAME_SIZE, frame_size_value(next), 4'hF, resp);
        if (resp !== 2'b00) fail($sformatf("FRAME_SIZE write answered %b", resp));
        prog_frame_size = frame_size_value(next);
      end
      if (frame_ctrl(next) !== prog_ctrl) begin
        axi_write(A_CTRL, frame_ctrl(next), 4'hF, resp);
        if (resp !== 2'b00) fail($sformatf("CTRL write answered %b", resp));
        prog_ctrl = frame_ctrl(next);
      end

      // The core reloads its configuration registers every cycle
      repeat (8) @(posedge clk);
      cfg_done = next;
    end
  end

  // Run control
  function automatic bit traffic_done();
    return tx_sent >= tx_rec.size() && rcm_unit >= model.units.size() && rcp_unit >= model.units.size() &&
           descs_accepted >= model.descs.size() && !mc_busy && mc_desc.size() == 0;
  endfunction

  task automatic wait_traffic();
    while (!traffic_done()) @(posedge clk);
    repeat (40) @(posedge clk);
  endtask

  task automatic check_counters(int bad_expected);
    read_check(A_UNITS_OUT, 32'hFFFF_FFFF, 32'(model.units.size()), 2'b00);
    read_check(A_BAD_TAGS, 32'hFFFF_FFFF, 32'(bad_expected), 2'b00);
    read_check(A_RECORD_ERRORS, 32'hFFFF_FFFF, 32'(model.record_errors), 2'b00);
    read_check(A_STATUS, 32'h3, 32'h0, 2'b00);
  endtask

  // Mean cycles per unit between rc_px unit starts over units first..last
  function automatic real unit_rate(int first, int last);
    if (last >= unit_start.size() || last <= first) return -1.0;
    return real'(unit_start[last] - unit_start[first]) / real'(last - first);
  endfunction

  function automatic void check_rate(string name, int first, int last);
    real rate;
    rate = unit_rate(first, last);
    $display("RATE %s units %0d..%0d: %0.1f cycles a unit", name, first, last, rate);
    if (rate < 0.0) fail($sformatf("rate %s: units %0d..%0d not all started", name, first, last));
    else if (rate > real'(UNIT_CYCLES)) fail($sformatf("rate %s: %0.1f cycles a unit, over %0d", name, rate, UNIT_CYCLES));
  endfunction

  function automatic void summary();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d units, %0d records, %0d descriptors, %0d bad beats, %0d record errors, %0d bound checks, %0d errors",
             test_name, seed, cycle, rcp_unit, tx_sent, descs_accepted, bad_sent, model.record_errors,
             bound_checked, errors);
  endfunction

  function automatic void finish_run();
    summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // Runs

  // Mixed partitions of every size, sub-8x8 groups included
  function automatic void mixed_weights();
    stim.set_weights(0, 2, 2, 2, 4, 1, 0);
    stim.set_weights(1, 1, 1, 1, 4, 1, 1);
    stim.set_weights(2, 1, 1, 1, 3, 1, 1);
    stim.set_weights(3, 1, 1, 1, 3, 1, 2);
    stim.set_weights(4, 2, 2, 2, 2, 0, 0);
  endfunction

  function automatic void subgroup_weights();
    stim.set_weights(0, 0, 0, 0, 1, 0, 0);
    stim.set_weights(1, 0, 0, 0, 1, 0, 0);
    stim.set_weights(2, 1, 0, 0, 6, 0, 0);
    stim.set_weights(3, 1, 0, 0, 3, 0, 3);
    stim.set_weights(4, 1, 2, 2, 3, 0, 0);
  endfunction

  // A frame's first record sits at this stream index
  function automatic int next_record();
    return tx_rec.size();
  endfunction

  task automatic wait_units(int units);
    while (rcp_unit < units || rcm_unit < units) @(posedge clk);
  endtask

  task automatic check_coverage(bit sb128);
    for (int level = sb128 ? 0 : 1; level < 5; level++) begin
      for (int code = 0; code < 10; code++) begin
        if (!code_legal(code, 128 >> level)) continue;
        if (model.coverage[sb128][level][code] == 0)
          fail($sformatf("coverage: %s at %0dx%0d in %0d superblocks never coded", code_name(code), 128 >> level,
                         128 >> level, sb128 ? 128 : 64));
      end
    end
  endtask

  task automatic test_workload();
    stim.inter_pct = 100;
    mixed_weights();
    generate_frame(32, 24, 1);
    generate_frame(32, 24, 0);
    wait_traffic();
    check_counters(0);
    $display("FIGURE unit_cycles %0.1f", unit_rate(4, unit_start.size() - 1));
  endtask

  task automatic test_partitions();
    stim.inter_pct = 70;
    for (int level = 0; level < 5; level++) stim.use_cycle[level] = 1;
    stim.cycle_codes[0] = '{NONE, SPLIT, HORZ, VERT, SPLIT, HORZ_A, HORZ_B, SPLIT, VERT_A, VERT_B, SPLIT, NONE};
    for (int level = 1; level < 4; level++)
      stim.cycle_codes[level] = '{SPLIT, NONE, HORZ, VERT, SPLIT, HORZ_A, HORZ_B, VERT_A, VERT_B, SPLIT, HORZ_4, VERT_4};
    stim.cycle_codes[4] = '{NONE, HORZ, VERT, SPLIT};
    mc_latency_min = 10;
    mi_gap_pct = 5;
    generate_frame(64, 48, 1);
    generate_frame(32, 24, 0);

    // One unit column 8,320 samples tall, all inter: reference origins at y = 8192 and beyond are exact
    stim.inter_pct = 100;
    generate_frame(1, 1040, 1);
    wait_traffic();
    check_counters(0);
    check_coverage(1);
    check_coverage(0);
  endtask

  task automatic test_edges();
    stim.inter_pct = 70;
    stim.invalid_pct = 15;
    stim.four_at_edge = 1;
    mixed_weights();
    stim.set_weights(1, 1, 1, 1, 4, 1, 3);
    stim.set_weights(2, 1, 1, 1, 3, 1, 3);
    mc_latency_min = 5;
    rc_px_ready_pct = 80;
    rc_mi_ready_pct = 80;
    mi_gap_pct = 10;
    generate_frame(25, 17, 1);
    generate_frame(9, 1, 0);
    generate_frame(9, 1, 1);
    generate_frame(25, 17, 0);
    generate_frame(0, 1, 1);
    generate_frame(17, 9, 1);
    generate_frame(1, 0, 0);
    generate_frame(23, 15, 1);

    // 96 samples left in the last superblock column and row, with the second unit of each in the frame
    generate_frame(12, 28, 1);

    // 4:1 splits at the right and bottom edges, at 64 in both superblock sizes
    stim.root_codes = '{HORZ_4, VERT_4, HORZ_4, VERT_4};
    generate_frame(13, 13, 0);
    stim.root_codes = '{SPLIT};
    stim.use_cycle[1] = 1;
    stim.cycle_codes[1] = '{HORZ_4, VERT_4};
    generate_frame(13, 13, 1);
    stim.root_codes.delete();
    stim.use_cycle[1] = 0;
    generate_frame(5, 6, 0);

    // One unit row 8,320 samples wide, all inter: reference origins at x = 8192 and beyond are exact
    stim.inter_pct = 100;
    generate_frame(1040, 1, 0);
    wait_traffic();
    check_counters(0);
    if (model.record_errors == 0) fail("coverage: no invalid partition code in the edge frames");
    $display("NOTE %0d HORZ_4 or VERT_4 nodes lose their fourth block to the frame edge", model.four_way_short);
    if (model.four_way_short == 0) fail("coverage: no HORZ_4 or VERT_4 node lost its fourth block to the frame edge");
  endtask

  task automatic test_subgroups();
    subgroup_weights();
    mc_latency_min = 30;
    mi_gap_pct = 3;
    stim.inter_pct = 100;
    generate_frame(16, 16, 0);
    stim.inter_pct = 60;
    generate_frame(16, 16, 0);
    stim.inter_pct = 50;
    generate_frame(16, 8, 1);
    wait_traffic();
    check_counters(0);
    for (int shape = 0; shape < 5; shape++) begin
      if (model.group_all_inter[shape] == 0 || model.group_chroma_group[shape] == 0 ||
          model.group_chroma_intra[shape] == 0)
        fail($sformatf("coverage: sub-8x8 group shape %0d seen all inter %0d, inter after intra %0d, intra chroma %0d",
                       shape, model.group_all_inter[shape], model.group_chroma_group[shape],
                       model.group_chroma_intra[shape]));
    end
  endtask

  task automatic test_backpressure();
    stim.inter_pct = 80;
    mixed_weights();
    frag_ready_pct = 40;
    rc_mi_ready_pct = 50;
    rc_px_ready_pct = 60;
    pred_gap_pct = 30;
    mi_gap_pct = 20;
    mc_latency_min = 1;
    axi_r_delay = 2;
    generate_frame(24, 16, 1);
    generate_frame(16, 16, 0);
    generate_frame(16, 16, 1);
    wait_traffic();
    check_counters(0);
  endtask

  // Stale tags go in while no record is in the block, and each pause lasts until BAD_TAGS has counted them
  task automatic test_badtags();
    logic [31:0] count;
    logic [1:0] resp;
    int settled;
    stim.inter_pct = 85;
    mixed_weights();
    mc_latency_min = 5;
    mi_gap_pct = 10;
    bad_range_pct = 3;
    generate_frame(32, 16, 0);
    generate_frame(16, 8, 0);
    for (int k = 6; k < tx_rec.size(); k += 10) pause_at.push_back(k);
    while (pause_at.size() > 0) begin
      int wait_cycles;
      wait_cycles = 0;
      while (!(tx_sent == pause_at[0] && descs_accepted == model.descs_before(tx_sent))) begin
        @(posedge clk);
        if (++wait_cycles > 50000) begin
          fail($sformatf("badtags: stream never settled at record %0d", pause_at[0]));
          return;
        end
      end
      repeat (4) @(posedge clk);
      stale_budget = 3;
      stale_ok = 1;
      while (stale_budget > 0 || (pred_valid && pred_bad)) @(posedge clk);
      stale_ok = 0;
      settled = bad_sent;
      count = 0;
      for (int poll = 0; poll < 200 && count < 32'(settled); poll++) begin
        axi_read(A_BAD_TAGS, count, resp);
      end
      if (count < 32'(settled)) fail($sformatf("badtags: BAD_TAGS stays at %0d after %0d bad beats", count, settled));
      void'(pause_at.pop_front());
    end
    wait_traffic();
    check_counters(bad_sent);
    $display("NOTE %0d bad beats, %0d of them stale", bad_sent, stale_sent);
    if (stale_sent == 0) fail("badtags: no stale tag was sent");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int wait_cycles;
    stim.inter_pct = 80;
    mixed_weights();
    mc_latency_min = 20;
    rc_px_ready_pct = 90;
    mi_gap_pct = 10;
    generate_frame(16, 16, 1);
    generate_frame(16, 16, 1);
    generate_frame(16, 16, 1);
    generate_frame(16, 16, 1);

    // Reset with a record and a beat both offered
    wait_units(2);
    wait_cycles = 0;
    forever begin
      @(posedge clk);
      #(1.5 * drive_delay);
      if (mi_valid && !mi_fired && pred_valid && !pred_fired && tx_sent < tx_rec.size() && tx_frame[tx_sent] < 0) break;
      if (++wait_cycles > 20000) begin
        fail($sformatf("core_reset: no cycle inside a frame with a record and a beat both offered (%0d of %0d records sent)",
                       tx_sent, tx_rec.size()));
        break;
      end
    end
    $display("NOTE core reset asserted at cycle %0d after %0d units, record %0d offered", cycle, rcp_unit, tx_sent);
    if (tx_sent >= tx_rec.size() || tx_frame[tx_sent] >= 0)
      fail($sformatf("core_reset: the reset did not fall inside a frame (record %0d)", tx_sent));
    rst_n = 0;
    clear_phase();
    generate_frame(16, 16, 1);
    generate_frame(24, 8, 0);
    repeat (12) @(posedge axi_clk);

    // Traffic and an AXI read both start in the first cycle after the reset
    axi_lock();
    #(1.5 * drive_delay);
    rst_n = 1;
    cfg_done = 0;
    mi_valid = 1;
    mi_data = tx_rec[0];
    mi_fired = 0;
    gap_loaded = 0;
    pred_valid = 0;
    s_axi_arvalid = 1;
    s_axi_araddr = A_UNITS_OUT;
    s_axi_rready = 1;
    wait_cycles = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1 && !s_axi_arvalid) begin
        if (s_axi_rdata !== 32'h0 || s_axi_rresp !== 2'b00)
          fail($sformatf("UNITS_OUT read after core reset gave %h resp %b", s_axi_rdata, s_axi_rresp));
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        #(drive_delay);
        s_axi_arvalid = 0;
      end
      if (++wait_cycles > 100) begin
        fail("UNITS_OUT read after core reset has no response");
        break;
      end
    end
    #(drive_delay);
    s_axi_rready = 0;
    s_axi_arvalid = 0;
    axi_busy = 0;

    // Reset pulse shorter than a clock period while a unit's records stream out
    wait_cycles = 0;
    forever begin
      @(posedge clk);
      #(1.5 * drive_delay);
      if (cfg_done == fr_width8.size() - 1 && !axi_busy && rc_mi_valid === 1'b1 && rc_mi_ready &&
          rcm_unit < model.units.size() && model.units[rcm_unit].records.size() - rcm_index >= 8) break;
      if (++wait_cycles > 20000) begin
        fail("core_reset: no unit with 8 records still to send for the short reset pulse");
        break;
      end
    end
    $display("NOTE short core reset pulse at cycle %0d, rc_mi at unit %0d record %0d", cycle, rcm_unit, rcm_index);
    rst_n = 0;
    reset_pulse = 1;
    mi_valid = 0;
    pred_valid = 0;
    frag_ready = 0;
    rc_mi_ready = 0;
    rc_px_ready = 0;
    clear_phase();
    generate_frame(16, 16, 0);
    #(0.5 * period_ns);
    rst_n = 1;
    read_check(A_UNITS_OUT, 32'hFFFF_FFFF, 32'h0, 2'b00);

    wait_traffic();
    check_counters(0);
  endtask

  // Write, read and compare the read with the value before or after the write
  task automatic rw_same_cycle(logic [11:0] addr, logic [31:0] value, logic [31:0] mask);
    logic [31:0] old_value;
    logic [1:0] resp;
    longint axi_cycle;
    longint aw_edge;
    longint w_edge;
    longint ar_edge;
    bit got_b;
    bit got_r;
    logic [31:0] rdata;
    axi_read(addr, old_value, resp);
    axi_lock();
    @(posedge axi_clk);
    #(drive_delay);
    offer(0, addr, value);
    offer(1, addr, value);
    axi_cycle = 0;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    got_b = 0;
    got_r = 0;
    while (!(got_b && got_r) && axi_cycle < 200) begin
      @(posedge axi_clk);
      axi_cycle++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_edge = axi_cycle;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_edge = axi_cycle;
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_edge = axi_cycle;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        got_b = 1;
        if (s_axi_bresp !== 2'b00) fail($sformatf("write of %h answered %b", addr, s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        got_r = 1;
        rdata = s_axi_rdata;
      end
      #(drive_delay);
      if (aw_edge >= 0) s_axi_awvalid = 0;
      if (w_edge >= 0) s_axi_wvalid = 0;
      if (ar_edge >= 0) s_axi_arvalid = 0;
      if (got_b) s_axi_bready = 0;
      if (got_r) s_axi_rready = 0;
    end
    axi_unlock();
    if (!(got_b && got_r)) begin
      fail("read and write together: no response");
      return;
    end
    $display("NOTE read and write together: write taken at AXI edge %0d, read at %0d", aw_edge, ar_edge);
    if (aw_edge != w_edge) fail($sformatf("AW taken at edge %0d and W at %0d", aw_edge, w_edge));
    if (ar_edge <= aw_edge && (rdata & mask) !== (old_value & mask))
      fail($sformatf("read with the write: got %h, expected the old value %h", rdata, old_value));
    if (ar_edge > aw_edge && (rdata & mask) !== (value & mask))
      fail($sformatf("read after the write: got %h, expected the new value %h", rdata, value));
    read_check(addr, mask, value, 2'b00);
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    case (addr)
      A_CTRL: return CTRL_MASK;
      A_FRAME_SIZE: return FRAME_SIZE_MASK;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // A write or a read offered through an AXI reset. axi_rst_n falls fall_ns after the edge before
  // the offer, and the reset edge is the second AXI edge that samples it low. An offer that is not
  // taken stays up through the reset, so the readies are seen low while the valids are high. A read
  // answered by the reset edge must give value. The same kind of transfer to next_addr is offered in
  // the first cycle after the reset, and a read of it must give next_value.
  localparam int AXI_RESET_EDGES = 6;

  task automatic offer_through_reset(input string name, input bit read, input logic [11:0] addr,
                                     input logic [31:0] value, input real fall_ns, input int taken_before,
                                     input logic [11:0] next_addr, input logic [31:0] next_value);
    string kind;
    string prefix;
    string readies;
    string answer;
    int edge_index;
    int low_edges;
    int reset_edge;
    int taken_edge;
    int response_edge;
    int release_edge;
    int next_edge;
    bit answered;
    bit taken;
    bit readies_low;
    bit response;
    bit response_good;
    kind = read ? "read" : "write";
    prefix = $sformatf("reset in %s, %s", kind, name);
    axi_lock();
    @(posedge axi_clk);
    #(drive_delay);
    offer(read, addr, value);
    fork
      #(fall_ns - drive_delay) axi_rst_n = 0;
    join_none
    edge_index = 0;
    low_edges = 0;
    reset_edge = -1;
    taken_edge = -1;
    response_edge = -1;
    release_edge = -1;
    next_edge = -1;
    answered = 0;

    while (!answered && edge_index < 100) begin
      @(posedge axi_clk);
      edge_index++;
      if (read) begin
        taken = s_axi_arvalid && s_axi_arready === 1'b1;
        readies_low = s_axi_arready === 1'b0;
        readies = $sformatf("arready %b", s_axi_arready);
        response = s_axi_rvalid === 1'b1;
        answer = $sformatf("%b with %h", s_axi_rresp, s_axi_rdata);
        response_good = s_axi_rresp === 2'b00;
      end else begin
        taken = s_axi_awvalid && s_axi_awready === 1'b1;
        if (taken != (s_axi_wvalid && s_axi_wready === 1'b1))
          fail($sformatf("%s: AW and W taken apart at edge %0d", prefix, edge_index));
        readies_low = s_axi_awready === 1'b0 && s_axi_wready === 1'b0;
        readies = $sformatf("awready %b wready %b", s_axi_awready, s_axi_wready);
        response = s_axi_bvalid === 1'b1;
        answer = $sformatf("%b", s_axi_bresp);
        response_good = s_axi_bresp === 2'b00;
      end

      // Readies from the reset edge until the reset ends
      if (!axi_rst_n) begin
        low_edges++;
        if (low_edges == 2) reset_edge = edge_index;
        if (reset_edge >= 0 && !readies_low)
          fail($sformatf("%s: %s at reset edge +%0d", prefix, readies, edge_index - reset_edge));
      end

      // Offered transfer, and the one after the reset
      if (release_edge < 0 && taken) begin
        if (reset_edge >= 0)
          fail($sformatf("%s: %s taken at reset edge +%0d, inside the reset", prefix, kind, edge_index - reset_edge));
        else
          taken_edge = edge_index;
      end
      if (release_edge >= 0 && taken && next_edge < 0) next_edge = edge_index;

      // Responses. One presented before the reset edge may still be taken at it.
      if (response) begin
        if (next_edge >= 0 && edge_index > next_edge) begin
          answered = 1;
          if (!response_good || read && (s_axi_rdata & register_mask(next_addr)) !== (next_value & register_mask(next_addr)))
            fail($sformatf("%s: %s after the reset answered %s, expected 00%s", prefix, kind, answer,
                           read ? $sformatf(" with %h", next_value) : ""));
        end else if (taken_edge < 0) begin
          fail($sformatf("%s: response at edge %0d with no %s taken", prefix, edge_index, kind));
        end else if (reset_edge >= 0 && edge_index > reset_edge) begin
          fail($sformatf("%s: response for the dropped %s at reset edge +%0d", prefix, kind, edge_index - reset_edge));
        end else if (response_edge < 0) begin
          response_edge = edge_index;
          if (!response_good || read && (s_axi_rdata & register_mask(addr)) !== (value & register_mask(addr)))
            fail($sformatf("%s: %s answered %s at edge %0d, expected 00%s", prefix, kind, answer, edge_index,
                           read ? $sformatf(" with %h", value) : ""));
        end
      end

      #(drive_delay);
      if (taken) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
      end
      if (low_edges == AXI_RESET_EDGES && release_edge < 0) begin
        axi_rst_n = 1;
        release_edge = edge_index;
        offer(read, next_addr, next_value);
      end
    end
    axi_rst_n = 1;
    axi_unlock();

    if (next_edge < 0)
      fail($sformatf("%s: %s offered in the first cycle after the reset not accepted", prefix, kind));
    else if (!answered)
      fail($sformatf("%s: %s after the reset has no response", prefix, kind));
    if (taken_before > 0 && (taken_edge < 0 || reset_edge - taken_edge != taken_before))
      fail($sformatf("%s: %s taken at edge %0d, not %0d before the reset edge at %0d, so the case was not reached",
                     prefix, kind, taken_edge, taken_before, reset_edge));
    $display("NOTE %s: axi_rst_n low %0.1f ns after the offer edge, reset edge %0d, %s taken at %s, %s at %s, next %s taken %0d edges after the reset",
             prefix, fall_ns, reset_edge, kind, taken_edge < 0 ? "none" : $sformatf("%0d", taken_edge),
             read ? "R" : "B", response_edge < 0 ? "none" : $sformatf("%0d", response_edge), kind,
             next_edge - release_edge);
  endtask

  // CTRL written, or the AXI reset raised, around a frame's first record, swept cycle by cycle. The
  // frame is 128x128 samples of four 64x64 inter blocks whose first record also carries
  // part128 = SPLIT, so it walks to the same blocks, units and output records with 64x64 and with
  // 128x128 superblocks, and after an AXI reset the test writes its configuration back. Whichever
  // configuration the frame opens on, and whether or not it waits for enable, it must come out
  // whole and leave the block idle.
  realtime race_aw_at = 0;
  realtime race_mi_at = 0;
  bit race_watch = 0;

  always @(posedge axi_clk)
    if (race_watch && s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_awaddr == A_CTRL) race_aw_at = $realtime;

  always @(posedge clk)
    if (race_watch && mi_valid && mi_ready === 1'b1 && race_mi_at == 0) race_mi_at = $realtime;

  task automatic check_config_race();
    logic [127:0] recs[$];
    logic [1:0] resp;
    bit seen[int];
    int first_record;
    int offset;
    feeder_on = 0;
    mi_gap_pct = 0;
    frag_ready_pct = 100;
    rc_mi_ready_pct = 100;
    rc_px_ready_pct = 100;
    wait_traffic();
    for (int reset = 0; reset < 2; reset++) begin
      for (int delay = 0; delay < 16; delay++) begin
        write_check(A_FRAME_SIZE, 32'h0010_0010, 4'hF, 2'b00);
        write_check(A_CTRL, 32'h0000_0001, 4'hF, 2'b00);
        prog_frame_size = 32'h0010_0010;
        prog_ctrl = 32'h0000_0001;
        repeat (20) @(posedge clk);
        recs.delete();
        for (int i = 0; i < 4; i++)
          recs.push_back({72'({rnd(), rnd(), rnd()}), 16'(rnd_range(-64, 64)), 16'(rnd_range(-64, 64)), 3'd1, 1'b1,
                          12'h000, 4'h0, (i == 0) ? 4'h3 : 4'h0});
        first_record = tx_rec.size();
        pause_at.push_back(first_record);
        queue_frame(16, 16, 0, recs);
        cfg_done = fr_width8.size() - 1;
        race_aw_at = 0;
        race_mi_at = 0;
        race_watch = 1;
        @(posedge clk);
        fork
          begin
            if (reset) begin
              // A record taken as the reset clears enable may wait for enable, so it is outside the bound
              bound_off = 1;
              repeat (4) @(posedge clk);
              #(drive_delay);
              axi_rst_n = 0;
              repeat (4) @(posedge axi_clk);
              #(drive_delay);
              axi_rst_n = 1;
              repeat (4) @(posedge axi_clk);
              write_check(A_FRAME_SIZE, 32'h0010_0010, 4'hF, 2'b00);
              write_check(A_CTRL, 32'h0000_0001, 4'hF, 2'b00);
            end else begin
              axi_write(A_CTRL, 32'h0000_0003, 4'hF, resp);
              if (resp !== 2'b00) fail($sformatf("CTRL write answered %b", resp));
              prog_ctrl = 32'h0000_0003;
            end
          end
          begin
            repeat (delay) @(posedge clk);
            pause_at.delete(0);
          end
        join
        wait_traffic();
        race_watch = 0;
        bound_off = 0;
        if (!reset) begin
          offset = int'((race_aw_at - race_mi_at) / period_ns);
          seen[offset] = 1;
          $display("NOTE CTRL write handshaken %0d cycles from a frame's first record", offset);
        end
        check_counters(bad_sent);
      end
    end
    if (!seen.exists(-3)) fail("coverage: no CTRL write handshaken 3 cycles before a frame's first record");
    feeder_on = 1;
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] read_only[5];
    logic [11:0] unmapped[4];
    int wait_cycles;
    int first_units;
    int accept_edges[2];
    real axi_period;
    real fall_ns[4];
    string placements[4];
    int taken_before[4];
    read_only = '{A_STATUS, A_UNITS_OUT, A_BAD_TAGS, A_RECORD_ERRORS, A_ID};
    unmapped = '{12'h01C, 12'h020, 12'h400, 12'hFFC};
    feeder_on = 0;

    // Reset values
    read_check(A_CTRL, CTRL_MASK, 32'h0, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, FRAME_SIZE_RESET, 2'b00);
    read_check(A_STATUS, 32'h3, 32'h0, 2'b00);
    read_check(A_UNITS_OUT, 32'hFFFF_FFFF, 32'h0, 2'b00);
    read_check(A_BAD_TAGS, 32'hFFFF_FFFF, 32'h0, 2'b00);
    read_check(A_RECORD_ERRORS, 32'hFFFF_FFFF, 32'h0, 2'b00);
    read_check(A_ID, 32'hFFFF_FFFF, ID_VALUE, 2'b00);
    foreach (unmapped[i]) read_check(unmapped[i], 32'hFFFF_FFFF, 32'h0, 2'b10);

    // Read back, strobes
    write_check(A_FRAME_SIZE, 32'h0123_0456, 4'hF, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h0123_0456, 2'b00);
    write_check(A_CTRL, 32'h0000_0002, 4'hF, 2'b00);
    read_check(A_CTRL, CTRL_MASK, 32'h0000_0002, 2'b00);
    write_check(A_CTRL, 32'hFFFF_FFFC, 4'hF, 2'b00);
    read_check(A_CTRL, CTRL_MASK, 32'h0, 2'b00);
    write_check(A_FRAME_SIZE, 32'h0765_0321, 4'hF, 2'b00);
    write_check(A_FRAME_SIZE, 32'hFFFF_FFAB, 4'b0001, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h0765_03AB, 2'b00);
    write_check(A_FRAME_SIZE, 32'h04FF_FFFF, 4'b1000, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h0465_03AB, 2'b00);
    write_check(A_FRAME_SIZE, 32'hFFCC_FFFF, 4'b0100, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h04CC_03AB, 2'b00);
    write_check(A_FRAME_SIZE, 32'hFFFF_F5FF, 4'b0010, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h04CC_05AB, 2'b00);
    write_check(A_FRAME_SIZE, 32'h0000_0000, 4'b0000, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h04CC_05AB, 2'b00);
    write_check(A_CTRL, 32'hFFFF_FFFF, 4'b1110, 2'b00);
    read_check(A_CTRL, CTRL_MASK, 32'h0, 2'b00);
    write_check(A_CTRL, 32'h0000_0002, 4'b0001, 2'b00);
    read_check(A_CTRL, CTRL_MASK, 32'h2, 2'b00);
    write_check(A_CTRL, 32'h0000_0000, 4'hF, 2'b00);

    // Read-only and unmapped writes change nothing
    foreach (read_only[i]) begin
      logic [31:0] old_value;
      axi_read(read_only[i], old_value, resp);
      write_check(read_only[i], 32'hFFFF_FFFF, 4'hF, 2'b10);
      read_check(read_only[i], 32'hFFFF_FFFF, old_value, 2'b00);
    end
    foreach (unmapped[i]) write_check(unmapped[i], 32'hFFFF_FFFF, 4'hF, 2'b10);
    read_check(A_CTRL, CTRL_MASK, 32'h0, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h04CC_05AB, 2'b00);

    // Read and write in the same cycle, response held before bready
    rw_same_cycle(A_FRAME_SIZE, 32'h0010_0020, FRAME_SIZE_MASK);
    rw_same_cycle(A_CTRL, 32'h0000_0002, CTRL_MASK);
    rw_same_cycle(A_CTRL, 32'h0000_0000, CTRL_MASK);
    axi_r_delay = 3;
    read_check(A_ID, 32'hFFFF_FFFF, ID_VALUE, 2'b00);
    axi_r_delay = 0;

    // AXI reset on an offered write, then on an offered read
    // Each reset is placed from the edges that the same kind of transfer takes without a reset, and
    // FRAME_SIZE holds another value than its default before each one.
    write_check(A_FRAME_SIZE, 32'h0010_0020, 4'hF, 2'b00);
    read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h0010_0020, 2'b00);
    accept_edges = '{write_edges, read_edges};
    axi_period = 2.0 * period_ns;
    placements = '{"reset edge at the handshake, reset with the offer", "reset edge at the handshake, reset before the ready",
                   "handshake one edge before the reset edge", "handshake two edges before the reset edge"};
    taken_before = '{0, 0, 1, 2};
    for (int read = 0; read < 2; read++) begin
      if (accept_edges[read] < 2) begin
        fail($sformatf("a %s is taken %0d edges after its offer, too soon to place a reset before it",
                       read ? "read" : "write", accept_edges[read]));
        continue;
      end
      fall_ns = '{(accept_edges[read] - 2) * axi_period + drive_delay, (accept_edges[read] - 1) * axi_period - drive_delay,
                  (accept_edges[read] - 0.5) * axi_period, accept_edges[read] * axi_period + drive_delay};
      foreach (placements[i]) begin
        if (read) begin
          offer_through_reset(placements[i], 1, A_FRAME_SIZE, 32'h0010_0020, fall_ns[i], taken_before[i], A_FRAME_SIZE,
                              FRAME_SIZE_RESET);
        end else begin
          offer_through_reset(placements[i], 0, A_FRAME_SIZE, 32'h0321_0123, fall_ns[i], taken_before[i], A_CTRL, 32'h2);
          read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, FRAME_SIZE_RESET, 2'b00);
          read_check(A_CTRL, CTRL_MASK, 32'h2, 2'b00);
        end
        write_check(A_FRAME_SIZE, 32'h0010_0020, 4'hF, 2'b00);
      end
    end
    prog_ctrl = 32'h0;
    prog_frame_size = 32'h0010_0020;

    // Traffic, and an AXI reset in mid-frame with a read outstanding
    stim.inter_pct = 80;
    stim.invalid_pct = 20;
    mixed_weights();
    mc_latency_min = 10;
    generate_frame(24, 16, 0);
    first_units = model.units.size();
    feeder_on = 1;
    while (tx_sent < tx_rec.size() / 2) @(posedge clk);
    feeder_on = 0;
    read_check(A_STATUS, 32'h3, 32'h3, 2'b00);

    axi_lock();
    @(posedge axi_clk);
    #(drive_delay);
    s_axi_arvalid = 1;
    s_axi_araddr = A_ID;
    s_axi_rready = 0;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (!(s_axi_arready === 1'b1) && wait_cycles < 50);
    #(drive_delay);
    axi_rst_n = 0;
    s_axi_arvalid = 0;
    repeat (6) @(posedge axi_clk);
    #(drive_delay);
    axi_rst_n = 1;
    prog_ctrl = 32'h0;
    prog_frame_size = FRAME_SIZE_RESET;
    s_axi_arvalid = 1;
    s_axi_araddr = A_FRAME_SIZE;
    s_axi_rready = 1;
    wait_cycles = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1 && !s_axi_arvalid) begin
        if ((s_axi_rdata & FRAME_SIZE_MASK) !== FRAME_SIZE_RESET || s_axi_rresp !== 2'b00)
          fail($sformatf("FRAME_SIZE after AXI reset reads %h resp %b", s_axi_rdata, s_axi_rresp));
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        #(drive_delay);
        s_axi_arvalid = 0;
      end
      if (++wait_cycles > 100) begin
        fail("FRAME_SIZE read after AXI reset has no response");
        break;
      end
    end
    #(drive_delay);
    s_axi_rready = 0;
    s_axi_arvalid = 0;
    axi_busy = 0;
    read_check(A_CTRL, CTRL_MASK, 32'h0, 2'b00);

    // The frame ends on its copies; the next one waits for enable
    wait_units(first_units);
    stim.invalid_pct = 100;
    stim.inter_pct = 90;
    generate_frame(16, 16, 1);
    repeat (30) @(posedge clk);
    cfg_done = 1;
    begin
      int sent;
      sent = tx_sent;
      repeat (300) @(posedge clk);
      if (tx_sent != sent) fail("a record was taken while the enable copy was 0");
    end
    write_check(A_FRAME_SIZE, frame_size_value(1), 4'hF, 2'b00);
    write_check(A_CTRL, frame_ctrl(1), 4'hF, 2'b00);
    prog_frame_size = frame_size_value(1);
    prog_ctrl = frame_ctrl(1);

    // Bad tags on consecutive cycles
    while (descs_accepted < 2) @(posedge clk);
    burst_left = 6;
    wait_traffic();
    check_counters(bad_sent);
    if (bad_sent < 6) fail("axi: the bad-tag burst was not sent");
    check_config_race();
  endtask

  // VERT_A at 128 with unit 0 intra and a gap before the second record. The case only tests the park
  // if unit 0 was out before that record, and then unit 1's fragment must still lead unit 2's.
  function automatic void check_vert_a(string name, int first_unit, int first_record);
    int unit1_desc;
    int unit2_desc;
    unit1_desc = model.units[first_unit + 1].first_desc;
    unit2_desc = model.units[first_unit + 2].first_desc;
    if (!unit_shown_at.exists(first_unit) || !record_taken_at.exists(first_record + 1) ||
        unit_shown_at[first_unit] >= record_taken_at[first_record + 1])
      fail($sformatf("%s: unit %0d was not out before the second record, so the case was not reached", name,
                     first_unit));
    else if (!desc_seen_at.exists(unit1_desc) || !desc_seen_at.exists(unit2_desc))
      fail($sformatf("%s: the fragments of units %0d and %0d were not both seen", name, first_unit + 1,
                     first_unit + 2));
    else if (desc_seen_at[unit2_desc] <= desc_seen_at[unit1_desc])
      fail($sformatf("%s: unit %0d's fragment left at cycle %0d, before unit %0d's at cycle %0d", name,
                     first_unit + 2, desc_seen_at[unit2_desc], first_unit + 1, desc_seen_at[unit1_desc]));
    else
      $display("NOTE %s: unit %0d out at cycle %0d, second record at %0d, fragments of units %0d and %0d at %0d and %0d",
               name, first_unit, unit_shown_at[first_unit], record_taken_at[first_record + 1], first_unit + 1,
               first_unit + 2, desc_seen_at[unit1_desc], desc_seen_at[unit2_desc]);
  endfunction

  task automatic test_review();
    int frame_first[$];
    int start;
    int vert_a_unit;
    int vert_a_record;

    // F1: unit 0 intra in a VERT_A superblock, 20 cycles before the second record, from an idle block
    stim.root_codes = '{VERT_A};
    stim.inter_force = '{0, 1, 1};
    vert_a_unit = model.units.size();
    vert_a_record = next_record();
    generate_frame(16, 16, 1);
    tx_gap[vert_a_record + 1] = 20;

    // R1: 64x64 superblocks as one inter block each
    stim.inter_pct = 100;
    stim.root_codes = '{NONE};
    frame_first.push_back(model.units.size());
    generate_frame(32, 8, 0);

    // R1: earlier fragments all back before the unit's last record, last block intra and then inter
    stim.root_codes = '{VERT_A};
    stim.inter_force = '{1, 1, 0};
    start = next_record();
    generate_frame(8, 8, 0);
    tx_gap[start + 2] = 400;
    stim.inter_force = '{1, 1, 1};
    start = next_record();
    generate_frame(8, 8, 0);
    tx_gap[start + 2] = 400;

    // R2: vertical 128x128 splits and NONE, sustained
    stim.root_codes = '{VERT, VERT_A, VERT_B, NONE};
    stim.root_index = 0;
    frame_first.push_back(model.units.size());
    generate_frame(64, 32, 1);

    // R3: 64x64 units of mixed intra and inter content
    stim.root_codes.delete();
    stim.inter_pct = 50;
    mixed_weights();
    frame_first.push_back(model.units.size());
    generate_frame(48, 16, 0);

    // R4: a short sub-8x8 case
    subgroup_weights();
    stim.inter_pct = 60;
    generate_frame(8, 8, 0);

    // All-4x4 inter units
    stim.root_codes.delete();
    stim.inter_pct = 100;
    for (int level = 0; level < 5; level++) stim.set_weights(level, 0, 0, 0, 1, 0, 0);
    frame_first.push_back(model.units.size());
    generate_frame(96, 8, 0);

    wait_traffic();
    check_counters(0);
    check_vert_a("F1 VERT_A after a gap", vert_a_unit, vert_a_record);
    check_rate("R2 vertical 128", frame_first[1] + 4, frame_first[1] + 31);
    check_rate("R3 mixed 64", frame_first[2] + 4, frame_first[2] + 11);
    check_rate("all 4x4", frame_first[3] + 4, frame_first[3] + 11);
  endtask

  // Each case starts on an idle block with the generator's directed knobs cleared
  task automatic case_start(string name, output int first_unit, output int first_record);
    wait_traffic();
    $display("NOTE case %s from cycle %0d", name, cycle);
    stim.root_codes.delete();
    stim.root_index = 0;
    stim.inter_force.delete();
    stim.unit_modes.delete();
    foreach (stim.use_cycle[level]) begin
      stim.use_cycle[level] = 0;
      stim.cycle_index[level] = 0;
    end
    max_outstanding = 0;
    first_unit = model.units.size();
    first_record = next_record();
  endtask

  string only_case = "";

  function automatic bit case_on(string name);
    return only_case == "" || only_case == name;
  endfunction

  task automatic wait_records(string name, int count, int limit);
    int wait_cycles;
    wait_cycles = 0;
    while (tx_sent < count && wait_cycles < limit) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (tx_sent < count) fail($sformatf("%s: only %0d of %0d records taken in %0d cycles", name, tx_sent, count, limit));
  endtask

  function automatic void check_units(string name, int first_unit, int count);
    if (model.units.size() - first_unit != count)
      fail($sformatf("%s: the model has %0d units, the case needs %0d", name, model.units.size() - first_unit, count));
    if (rcp_unit < model.units.size() || rcm_unit < model.units.size())
      fail($sformatf("%s: units out on rc_px %0d and rc_mi %0d of %0d", name, rcp_unit, rcm_unit, model.units.size()));
  endfunction

  // The Murphi models' counterexamples at the ports, all with 128x128 superblocks. Besides the checks
  // named in each case, every record and beat is compared with the model, the watchdog catches a
  // deadlock, a tag is never reissued while outstanding, and no record or beat of a unit is presented
  // before the last beat of every fragment of that unit has been accepted.
  task automatic test_counterexamples();
    int first_unit;
    int first_record;
    string name;
    mc_latency_min = MC_BOUND;

    // PARK_FIFO: unit 5's part parked behind unit 6's must still leave first
    name = "PARK_FIFO";
    if (case_on(name)) begin
      case_start(name, first_unit, first_record);
      stim.root_codes = '{NONE, VERT};
      stim.inter_force = '{0, 0, 0};
      rc_px_ready_pct = 0;
      generate_frame(32, 16, 1);
      wait_records(name, first_record + 3, 4000);
      rc_px_ready_pct = 100;
      wait_traffic();
      check_units(name, first_unit, 8);
    end

    // PARK_BY_ADMISSION_ONLY: unit 2 is admitted during the gap but must wait for unit 1
    name = "PARK_BY_ADMISSION_ONLY";
    if (case_on(name)) begin
      case_start(name, first_unit, first_record);
      stim.root_codes = '{VERT_A};
      stim.inter_force = '{0, 1, 1};
      generate_frame(16, 16, 1);
      tx_gap[first_record + 1] = 50;
      wait_traffic();
      check_units(name, first_unit, 4);
      check_vert_a(name, first_unit, first_record);
    end

    // CLOSE_AT_WALKER: the close must not overtake fragments held back by frag_ready
    name = "CLOSE_AT_WALKER";
    if (case_on(name)) begin
      case_start(name, first_unit, first_record);
      stim.root_codes = '{NONE};
      stim.inter_force = '{1};
      frag_ready_pct = 0;
      generate_frame(16, 16, 1);
      wait_records(name, first_record + 1, 2000);
      repeat (100) @(posedge clk);
      frag_ready_pct = 100;
      wait_traffic();
      check_units(name, first_unit, 4);
    end

    // COPIES_BEFORE_CUTTER: unit 2's record copy must not block unit 0's close. The deadlock stops every
    // channel, so the watchdog ends the run and the units never come out.
    name = "COPIES_BEFORE_CUTTER";
    if (case_on(name)) begin
      case_start(name, first_unit, first_record);
      stim.root_codes = '{VERT};
      stim.inter_force = '{0, 0};
      generate_frame(16, 16, 1);
      wait_traffic();
      check_units(name, first_unit, 4);
    end

    // RELEASE_HOLD: intra units 1 to 3 must not let unit 4 into unit 0's slot while unit 0 waits on rc_px
    name = "RELEASE_HOLD";
    if (case_on(name)) begin
      case_start(name, first_unit, first_record);
      stim.root_codes = '{SPLIT};
      stim.use_cycle[1] = 1;
      stim.cycle_codes[1] = '{NONE};
      stim.inter_force = '{1, 0, 0, 0, 1, 0, 0, 0};
      hold_watch_unit = first_unit;
      rc_px_ready_pct = 0;
      generate_frame(32, 16, 1);
      repeat (3000) @(posedge clk);
      rc_px_ready_pct = 100;
      wait_traffic();
      check_units(name, first_unit, 8);
      hold_watch_unit = -1;
      if (!desc_seen_at.exists(model.units[first_unit + 4].first_desc) || !unit_last_shown_at.exists(first_unit))
        fail($sformatf("%s: unit %0d's fragment or unit %0d's last beat was not seen", name, first_unit + 4,
                       first_unit));
      else
        $display("NOTE %s: unit %0d's last beat presented at cycle %0d, unit %0d's fragment left at %0d", name,
                 first_unit, unit_last_shown_at[first_unit], first_unit + 4,
                 desc_seen_at[model.units[first_unit + 4].first_desc]);
    end

    // FREE_TAG_FROM_REGISTERS: two fragments of one block allocated back to back need two tags
    name = "FREE_TAG_FROM_REGISTERS";
    if (case_on(name)) begin
      case_start(name, first_unit, first_record);
      stim.root_codes = '{HORZ};
      stim.inter_force = '{1, 1};
      generate_frame(16, 16, 1);
      wait_traffic();
      check_units(name, first_unit, 4);
      if (max_outstanding < 2) fail($sformatf("%s: at most %0d fragment outstanding, so no tag could be shared", name,
                                              max_outstanding));
    end

    // RELEASE_ON_NEW_CLOSE: a lone inter unit whose fragment and close come in one update
    name = "RELEASE_ON_NEW_CLOSE";
    if (case_on(name)) begin
      case_start(name, first_unit, first_record);
      stim.use_cycle[1] = 1;
      stim.cycle_codes[1] = '{NONE};
      stim.inter_force = '{1};
      generate_frame(8, 8, 1);
      wait_traffic();
      check_units(name, first_unit, 1);
    end

    check_counters(0);
  endtask

  // STATUS.busy through the life of one unit of four intra 32x32 blocks: while it fills with the
  // walker idle between records, once released with both output channels held, and while only its
  // records are left
  task automatic check_status_busy();
    int first_unit;
    int first_record;
    first_unit = model.units.size();
    first_record = next_record();
    stim.root_codes = '{SPLIT};
    stim.use_cycle[2] = 1;
    stim.cycle_codes[2] = '{NONE};
    stim.inter_force = '{0, 0, 0, 0};
    mi_gap_pct = 0;
    rc_px_ready_pct = 0;
    rc_mi_ready_pct = 0;
    generate_frame(8, 8, 0);
    for (int i = 1; i < 4; i++) tx_gap[first_record + i] = 400;
    wait_records("STATUS filling", first_record + 1, 4000);
    repeat (100) @(posedge clk);
    read_check(A_STATUS, 32'h1, 32'h1, 2'b00);
    wait_records("STATUS filling", first_record + 4, 4000);
    while (rc_px_valid !== 1'b1 || rc_mi_valid !== 1'b1) @(posedge clk);
    repeat (20) @(posedge clk);
    read_check(A_STATUS, 32'h1, 32'h1, 2'b00);
    rc_px_ready_pct = 100;
    while (rcp_unit <= first_unit) @(posedge clk);
    repeat (20) @(posedge clk);
    read_check(A_STATUS, 32'h1, 32'h1, 2'b00);
    rc_mi_ready_pct = 100;
    wait_traffic();
    check_counters(0);
    stim.root_codes.delete();
    stim.use_cycle[2] = 0;
    stim.inter_force.delete();
  endtask

  task automatic test_intra();
    mixed_weights();
    mi_gap_pct = 10;
    stim.intra_unit_pct = 100;
    generate_frame(16, 16, 1);
    stim.intra_unit_pct = 0;
    stim.inter_pct = 70;
    stim.unit_modes = '{2, 1, 1, 2, 1, 2, 2, 1, 1, 1, 2, 0};
    generate_frame(48, 16, 0);
    stim.unit_modes = '{1, 2, 1, 1};
    generate_frame(16, 16, 1);
    wait_traffic();
    check_counters(0);
    stim.unit_modes.delete();
    check_status_busy();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", only_case));
    rng_state = 32'(seed) * 32'h2545F491 + 32'h9E3779B9;
    if (rng_state == 0) rng_state = 1;
    stim = new(32'(seed));
    clear_phase();

    // Power-up reset of both domains
    rst_n = 0;
    axi_rst_n = 0;
    repeat (8) @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    axi_rst_n = 1;
    reset_idle_from = 2;
    repeat (6) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "partitions": test_partitions();
      "edges": test_edges();
      "subgroups": test_subgroups();
      "backpressure": test_backpressure();
      "badtags": test_badtags();
      "core_reset": test_core_reset();
      "axi": test_axi();
      "review": test_review();
      "intra": test_intra();
      "counterexamples": test_counterexamples();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
