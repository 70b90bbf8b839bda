Revision B1's bench: ID 0x5342_4402, counter writes answer OKAY, and the clear run (+test=clear)
diff -ruN a/tb/sbd_model.sv b/tb/sbd_model.sv
--- a/tb/sbd_model.sv
+++ b/tb/sbd_model.sv
@@ -186,6 +186,34 @@
     return v;
   endfunction
 
+  // Error counters around a clear. On an idle block a bad beat reaches BAD_TAGS at the sixth edge after
+  // its pred handshake, and an invalid code in a frame's first record reaches RECORD_ERRORS at the fourth
+  // edge after its mi handshake. Edges are numbered from the clear's write handshake (edge 0). A read
+  // handshaken at edge r returns the counter as it stands after edge r + 1. The clear empties the
+  // counter at edges 3 and 4, and an increment at either of them is lost.
+  localparam int BAD_BEAT_EDGES = 6;
+  localparam int INVALID_RECORD_EDGES = 4;
+  localparam int CLEAR_FIRST_EDGE = 3;
+  localparam int CLEAR_LAST_EDGE = 4;
+  localparam longint COUNTER_MAX = 64'hFFFF_FFFF;
+
+  function automatic int counter_edge(bit record, int handshake);
+    return handshake + (record ? INVALID_RECORD_EDGES : BAD_BEAT_EDGES);
+  endfunction
+
+  function automatic longint saturate(longint count);
+    return count > COUNTER_MAX ? COUNTER_MAX : count;
+  endfunction
+
+  // A read at edge read_at of a counter that held old before the clear, with one event at event_edge
+  // if has_event. A later read is the same function at a large read_at.
+  function automatic longint read_around_clear(longint old, bit has_event, int event_edge, int read_at);
+    int seen;
+    seen = read_at + 1;
+    if (seen < CLEAR_FIRST_EDGE) return saturate(old + longint'(has_event && event_edge <= seen));
+    return longint'(has_event && event_edge > CLEAR_LAST_EDGE && event_edge <= seen);
+  endfunction
+
   // One 64x64 unit as reconstruction must see it
   class sbd_unit;
     int number;
diff -ruN a/tb/sbd_preload_top.sv b/tb/sbd_preload_top.sv
--- a/tb/sbd_preload_top.sv
+++ b/tb/sbd_preload_top.sv
@@ -0,0 +1,17 @@
+// sbd_tb with both error counters loaded close to saturation when the bench raises preload_request
+module sbd_preload_top;
+
+  sbd_tb tb ();
+
+  // The counters keep the forced value after the release, because their clock
+  // gates stay shut until the next event or clear.
+  initial begin
+    @(posedge tb.preload_request);
+    force tb.dut.u_axi_regs.bad_tags = 32'hFFFF_FFFD;
+    force tb.dut.u_axi_regs.record_errors = 32'hFFFF_FFFD;
+    #0.1;
+    release tb.dut.u_axi_regs.bad_tags;
+    release tb.dut.u_axi_regs.record_errors;
+  end
+
+endmodule
diff -ruN a/tb/sbd_tb.sv b/tb/sbd_tb.sv
--- a/tb/sbd_tb.sv
+++ b/tb/sbd_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h0087_00F0;
   localparam logic [31:0] FRAME_SIZE_MASK = 32'h07FF_07FF;
   localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
-  localparam logic [31:0] ID_VALUE = 32'h5342_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5342_4402;
 
   // Ports
   logic clk = 0;
@@ -245,6 +245,7 @@
   int stale_budget = 0;
   bit stale_ok = 0;
   int burst_left = 0;
+  longint bad_at = -1;
 
   // Reconstruction model
   int rcm_unit = 0;
@@ -470,6 +471,7 @@
     last_progress = cycle;
     if (pred_bad) begin
       bad_sent++;
+      bad_at = cycle;
       return;
     end
     mc_pos++;
@@ -1597,7 +1599,8 @@
   task automatic test_axi();
     logic [31:0] data;
     logic [1:0] resp;
-    logic [11:0] read_only[5];
+    logic [11:0] read_only[3];
+    logic [11:0] counters[2];
     logic [11:0] unmapped[4];
     int wait_cycles;
     int first_units;
@@ -1606,7 +1609,8 @@
     real fall_ns[4];
     string placements[4];
     int taken_before[4];
-    read_only = '{A_STATUS, A_UNITS_OUT, A_BAD_TAGS, A_RECORD_ERRORS, A_ID};
+    read_only = '{A_STATUS, A_UNITS_OUT, A_ID};
+    counters = '{A_BAD_TAGS, A_RECORD_ERRORS};
     unmapped = '{12'h01C, 12'h020, 12'h400, 12'hFFC};
     feeder_on = 0;
 
@@ -1652,6 +1656,10 @@
       read_check(read_only[i], 32'hFFFF_FFFF, old_value, 2'b00);
     end
     foreach (unmapped[i]) write_check(unmapped[i], 32'hFFFF_FFFF, 4'hF, 2'b10);
+    foreach (counters[i]) begin
+      write_check(counters[i], 32'hFFFF_FFFF, 4'hF, 2'b00);
+      read_check(counters[i], 32'hFFFF_FFFF, 32'h0, 2'b00);
+    end
     read_check(A_CTRL, CTRL_MASK, 32'h0, 2'b00);
     read_check(A_FRAME_SIZE, FRAME_SIZE_MASK, 32'h04CC_05AB, 2'b00);
 
@@ -1780,6 +1788,282 @@
     check_config_race();
   endtask
 
+  // Counter clears
+
+  localparam int NO_EVENT = 1 << 20;
+  localparam logic [31:0] CLEAR_FRAME_SIZE = 32'h0008_0008;
+
+  logic [31:0] expect_bad = 0;
+  logic [31:0] expect_record = 0;
+  int clear_trials = 0;
+  bit preload_request = 0;
+
+  // Returns once the edge of cycle target has been sampled, ahead of the drive after it
+  task automatic wait_cycle(longint target);
+    if (cycle >= target) fail($sformatf("clear: cycle %0d is already past %0d", cycle, target));
+    while (cycle < target) begin
+      @(posedge clk);
+      #(0.5 * drive_delay);
+    end
+  endtask
+
+  task automatic check_error_counters();
+    read_check(A_BAD_TAGS, 32'hFFFF_FFFF, expect_bad, 2'b00);
+    read_check(A_RECORD_ERRORS, 32'hFFFF_FFFF, expect_record, 2'b00);
+  endtask
+
+  // A 64x64 frame of four intra 32x32 blocks whose first record has an invalid 64x64 code
+  function automatic void queue_invalid_frame();
+    logic [127:0] recs[$];
+    for (int i = 0; i < 4; i++) begin
+      logic [127:0] rec;
+      rec = {rnd(), rnd(), rnd(), rnd()};
+      rec[23:0] = '0;
+      if (i == 0) rec[7:4] = 4'(rnd_range(10, 15));
+      recs.push_back(rec);
+    end
+    queue_frame(8, 8, 0, recs);
+  endfunction
+
+  task automatic raise_counter(bit record, int events);
+    int sent;
+    if (record) begin
+      repeat (events) queue_invalid_frame();
+      wait_traffic();
+      expect_record = 32'(saturate(longint'(expect_record) + events));
+    end else begin
+      sent = bad_sent;
+      burst_left = events;
+      while (bad_sent < sent + events) @(posedge clk);
+      repeat (20) @(posedge clk);
+      expect_bad = 32'(saturate(longint'(expect_bad) + events));
+    end
+  endtask
+
+  // A clear of one counter taken at AXI edge H, a read of it taken at H + read_offset, and one error
+  // event of the counter's kind handshaken at H + offset (none for NO_EVENT). H is the fourth cycle
+  // after the AXI edge that the offer follows. The read and a later read must match the model, and the
+  // other counter must not change.
+  task automatic clear_trial(bit record, int offset, int read_offset);
+    string name;
+    string counter;
+    string event_text;
+    logic [11:0] addr;
+    longint axi_edge;
+    longint clear_at;
+    longint write_at;
+    longint read_at;
+    longint event_at;
+    int event_record;
+    bit has_event;
+    logic [31:0] old_value;
+    logic [31:0] read_value;
+    logic [31:0] expected_read;
+    logic [31:0] expected_after;
+    logic [1:0] write_resp;
+    logic [1:0] read_resp;
+    bit got_b;
+    bit got_r;
+
+    has_event = offset != NO_EVENT;
+    addr = record ? A_RECORD_ERRORS : A_BAD_TAGS;
+    counter = record ? "RECORD_ERRORS" : "BAD_TAGS";
+    event_text = "no event";
+    if (has_event && record) event_text = $sformatf("an invalid record at %0d", offset);
+    if (has_event && !record) event_text = $sformatf("a bad beat at %0d", offset);
+    name = $sformatf("clear of %s with %s, read at %0d", counter, event_text, read_offset);
+    clear_trials++;
+    wait_traffic();
+    if ((record ? expect_record : expect_bad) == 0) raise_counter(record, 2);
+    old_value = record ? expect_record : expect_bad;
+    event_record = next_record();
+    if (has_event && record) begin
+      pause_at.push_back(event_record);
+      queue_invalid_frame();
+    end
+    bad_at = -1;
+
+    // H lies far enough ahead for the earliest event
+    axi_lock();
+    wait_cycle(cycle + 1);
+    axi_edge = cycle + 12 + (axi_clk ? 0 : 1);
+    clear_at = axi_edge + 4;
+    write_at = -1;
+    read_at = -1;
+    got_b = 0;
+    got_r = 0;
+    fork
+      if (has_event) begin
+        wait_cycle(clear_at + offset - 1);
+        if (record) void'(pause_at.pop_front());
+        else burst_left = 1;
+      end
+      begin
+        wait_cycle(axi_edge);
+        #(0.5 * drive_delay);
+        if (axi_clk !== 1'b1) fail($sformatf("%s: cycle %0d is not an AXI edge", name, axi_edge));
+
+        // Data and strobes vary and are ignored
+        s_axi_awvalid = 1;
+        s_axi_awaddr = addr;
+        s_axi_wvalid = 1;
+        s_axi_wdata = rnd();
+        s_axi_wstrb = 4'(clear_trials);
+        s_axi_bready = 1;
+        if (read_offset == 0) offer(1, addr, 0);
+        for (int edge_index = 1; edge_index < 40 && !(got_b && got_r); edge_index++) begin
+          @(posedge axi_clk);
+          if (s_axi_awvalid && s_axi_awready === 1'b1) begin
+            write_at = axi_edge + 2 * edge_index;
+            if (!(s_axi_wvalid && s_axi_wready === 1'b1)) fail($sformatf("%s: AW taken without W", name));
+          end
+          if (s_axi_arvalid && s_axi_arready === 1'b1) read_at = axi_edge + 2 * edge_index;
+          if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
+            got_b = 1;
+            write_resp = s_axi_bresp;
+          end
+          if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
+            got_r = 1;
+            read_value = s_axi_rdata;
+            read_resp = s_axi_rresp;
+          end
+          #(drive_delay);
+          if (write_at >= 0) begin
+            s_axi_awvalid = 0;
+            s_axi_wvalid = 0;
+          end
+          if (read_at >= 0) s_axi_arvalid = 0;
+          if (got_b) s_axi_bready = 0;
+          if (got_r) s_axi_rready = 0;
+          if (2 * edge_index == read_offset) offer(1, addr, 0);
+        end
+      end
+    join
+    axi_unlock();
+
+    // The case is reached only with every handshake in its planned cycle
+    event_at = -1;
+    if (has_event) event_at = record ? (record_taken_at.exists(event_record) ? record_taken_at[event_record] : -1) : bad_at;
+    if (write_at != clear_at || read_at != clear_at + read_offset || has_event && event_at != clear_at + offset) begin
+      fail($sformatf("%s: clear taken at %0d, read at %0d, event at %0d, against %0d, %0d and %0d, so the case was not reached",
+                     name, write_at, read_at, event_at, clear_at, clear_at + read_offset, clear_at + offset));
+      return;
+    end
+    if (!got_b || write_resp !== 2'b00) fail($sformatf("%s: the clear answered %b", name, write_resp));
+
+    expected_read = 32'(read_around_clear(old_value, has_event, counter_edge(record, offset), read_offset));
+    expected_after = 32'(read_around_clear(old_value, has_event, counter_edge(record, offset), NO_EVENT));
+    if (!got_r || read_resp !== 2'b00 || read_value !== expected_read)
+      fail($sformatf("%s: the read gave %h (%b), expected %h", name, read_value, read_resp, expected_read));
+    if (record) expect_record = expected_after;
+    else expect_bad = expected_after;
+    wait_traffic();
+    check_error_counters();
+    $display("NOTE %s: %0d before, read %0d, %0d after", name, old_value, read_value, expected_after);
+  endtask
+
+  // Saturation takes 2^32 - 1 events, so both counters are loaded near it from outside the bench
+  // (preload_request), which only an RTL run can do, and the run says so with +preloaded_counters.
+  task automatic saturated_clears();
+    if (!$test$plusargs("preloaded_counters")) begin
+      $display("NOTE saturated clears not run: the counters are not preloaded");
+      return;
+    end
+    wait_traffic();
+    preload_request = 1;
+    repeat (4) @(posedge clk);
+    expect_bad = 32'hFFFF_FFFD;
+    expect_record = 32'hFFFF_FFFD;
+    check_error_counters();
+    raise_counter(0, 3);
+    raise_counter(1, 3);
+    check_error_counters();
+    clear_trial(0, -1, 0);
+    clear_trial(1, NO_EVENT, 0);
+    $display("NOTE saturated clears checked on both counters");
+  endtask
+
+  // A clear of BAD_TAGS offered through an AXI reset, placed as in the axi run. Only a clear taken
+  // two edges before the reset edge takes effect. A clear of RECORD_ERRORS is offered in the first
+  // cycle after the reset.
+  task automatic clears_through_reset();
+    real axi_period;
+    real fall_ns[4];
+    string placements[4];
+    int taken_before[4];
+    write_check(A_CTRL, 32'h1, 4'hF, 2'b00);
+    if (write_edges < 2) begin
+      fail($sformatf("a write is taken %0d edges after its offer, too soon to place a reset before it", write_edges));
+      return;
+    end
+    axi_period = 2.0 * period_ns;
+    placements = '{"reset edge at the handshake, reset with the offer", "reset edge at the handshake, reset before the ready",
+                   "handshake one edge before the reset edge", "handshake two edges before the reset edge"};
+    taken_before = '{0, 0, 1, 2};
+    fall_ns = '{(write_edges - 2) * axi_period + drive_delay, (write_edges - 1) * axi_period - drive_delay,
+                (write_edges - 0.5) * axi_period, write_edges * axi_period + drive_delay};
+    foreach (placements[i]) begin
+      wait_traffic();
+      if (expect_bad == 0) raise_counter(0, 2);
+      if (expect_record == 0) raise_counter(1, 1);
+      offer_through_reset({"clear, ", placements[i]}, 0, A_BAD_TAGS, rnd(), fall_ns[i], taken_before[i], A_RECORD_ERRORS,
+                          rnd());
+      if (taken_before[i] == 2) expect_bad = 0;
+      expect_record = 0;
+      check_error_counters();
+      read_check(A_CTRL, CTRL_MASK, 32'h0, 2'b00);
+      write_check(A_FRAME_SIZE, CLEAR_FRAME_SIZE, 4'hF, 2'b00);
+      write_check(A_CTRL, 32'h1, 4'hF, 2'b00);
+    end
+  endtask
+
+  task automatic test_clear();
+    logic [11:0] others[6];
+    int read_late[3];
+    feeder_on = 0;
+    write_check(A_FRAME_SIZE, CLEAR_FRAME_SIZE, 4'hF, 2'b00);
+    write_check(A_CTRL, 32'h1, 4'hF, 2'b00);
+    prog_frame_size = CLEAR_FRAME_SIZE;
+    prog_ctrl = 32'h1;
+    cfg_done = 1 << 20;
+    check_error_counters();
+
+    // Read and clear in one cycle, with an event in each cycle around the clear, and with none
+    for (int offset = -7; offset <= 1; offset++) clear_trial(0, offset, 0);
+    clear_trial(0, NO_EVENT, 0);
+    for (int offset = -5; offset <= 3; offset++) clear_trial(1, offset, 0);
+    clear_trial(1, NO_EVENT, 0);
+
+    // A read taken at the AXI edge after the clear's
+    read_late = '{-4, -3, -1};
+    foreach (read_late[i]) clear_trial(0, read_late[i], 2);
+    clear_trial(0, NO_EVENT, 2);
+    read_late = '{-2, -1, 1};
+    foreach (read_late[i]) clear_trial(1, read_late[i], 2);
+    clear_trial(1, NO_EVENT, 2);
+
+    // Other writes change neither counter, and address bits 1:0 are ignored
+    raise_counter(0, 2);
+    raise_counter(1, 1);
+    others = '{A_STATUS, A_UNITS_OUT, A_ID, 12'h01C, A_UNITS_OUT | 12'h3, A_ID | 12'h1};
+    foreach (others[i]) write_check(others[i], 32'hFFFF_FFFF, 4'hF, 2'b10);
+    check_error_counters();
+    write_check(A_RECORD_ERRORS | 12'h3, 32'h0, 4'h0, 2'b00);
+    expect_record = 0;
+    check_error_counters();
+    write_check(A_BAD_TAGS | 12'h2, 32'hFFFF_FFFF, 4'hF, 2'b00);
+    expect_bad = 0;
+    check_error_counters();
+
+    saturated_clears();
+    clears_through_reset();
+
+    wait_traffic();
+    read_check(A_UNITS_OUT, 32'hFFFF_FFFF, 32'(model.units.size()), 2'b00);
+    read_check(A_STATUS, 32'h3, 32'h0, 2'b00);
+    $display("NOTE %0d clears, %0d units", clear_trials, model.units.size());
+  endtask
+
   // VERT_A at 128 with unit 0 intra and a gap before the second record. The case only tests the park
   // if unit 0 was out before that record, and then unit 1's fragment must still lead unit 2's.
   function automatic void check_vert_a(string name, int first_unit, int first_record);
@@ -2105,6 +2389,7 @@
       "badtags": test_badtags();
       "core_reset": test_core_reset();
       "axi": test_axi();
+      "clear": test_clear();
       "review": test_review();
       "intra": test_intra();
       "counterexamples": test_counterexamples();
