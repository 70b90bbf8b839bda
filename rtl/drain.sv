// Reads each released unit's 768 beats from its slot in output order and sends them on rc_px.
// A beat is one main word, and the four side words of each 16-beat block are fetched while the
// previous block is read, each just after the last beat that needs the word it replaces. Reads are
// planned against credits for the output FIFO, so nothing after the plan stage ever stalls. The
// bank read, the bank mux and the capture register make one cycle, so the bank select and the side
// bits come from registers.
module drain
  import sbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_ready,
  input  logic test_enable,

  input  logic rel_valid,
  input  logic [UNIT_W-1:0] rel_unit,

  output logic [7:0] bank_read_next,
  output logic [7:0] rd_en,
  output logic [7:0][7:0] rd_addr,
  input  logic [7:0][63:0] rd_data,

  output logic [UNIT_W-1:0] dr_unit,
  output logic [4:0] dr_region,
  output logic unit_done,

  output logic rc_px_valid,
  input  logic rc_px_ready,
  output logic [BEAT_W-1:0] rc_px_data,
  output logic rc_px_last
);

  // Seven credits cover the loop from the plan stage through the FIFO head and back.
  localparam logic [2:0] CREDITS = 3'd7;
  localparam logic [9:0] LAST_BEAT = 10'd767;
  localparam logic [5:0] LAST_BLOCK = 6'd47;
  localparam logic [5:0] LAST_REGION_BEAT = 6'd47;
  localparam logic [7:0] SIDE_BASE = 8'd192;

  // Released units
  logic [3:0][UNIT_W-1:0] queue_unit;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;

  logic unit_end;

  always_ff @(posedge clk) begin
    if (rel_valid) begin
      queue_unit[queue_tail] <= rel_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (rel_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (unit_end) begin
        queue_head <= queue_head + 2'd1;
      end
      if (rel_valid && !unit_end) begin
        queue_count <= queue_count + 3'd1;
      end else if (unit_end && !rel_valid) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Main read of the next beat
  logic [9:0] next_beat;
  logic [5:0] region_beat;
  logic [3:0] region;
  logic [2:0] credit_count;
  logic pop_delayed;

  logic [3:0] side_fetched;
  logic [5:0] side_block;
  logic side_ahead;

  logic [UNIT_W-1:0] main_unit;
  logic main_slot;
  logic [1:0] main_column;
  logic [3:0] block_beat;
  logic main_pending;
  logic main_ready;
  logic side_behind;
  logic side_ready;
  logic credit_ready;
  logic main_fire;
  logic last_beat;

  assign main_unit = queue_unit[queue_head];
  assign main_slot = main_unit[0];
  assign main_column = next_beat[1:0];
  assign block_beat = next_beat[3:0];
  assign last_beat = next_beat == LAST_BEAT;
  assign main_pending = queue_count != 3'd0;
  assign side_ready = ~side_behind | side_fetched[main_column];
  assign credit_ready = (credit_count != CREDITS) | pop_delayed;
  assign main_ready = main_pending & credit_ready;
  assign main_fire = main_ready & side_ready;
  assign unit_end = main_fire & last_beat;

  // Side words of the next block
  // Word j of the next block overwrites word j of the current one, so it is fetched no earlier
  // than the beat that reads lane 3 of that word (block beat 12 + j). Both then reach the data
  // stage in the same cycle, and that beat still sees the old word. Word j sits one bank column
  // after the main read of that beat, and the next unit is always in the other slot, so a side
  // read never meets the main read in a bank. Unless the side pointer is on the main block, the
  // main read has its side word, so main_ready stands in for main_fire here.
  logic [3:0] queue_slot;
  logic [1:0] side_entry;
  logic side_slot;
  logic side_valid;
  logic [3:0] side_fire;
  logic [3:0] side_fetched_next;
  logic side_block_done;
  logic [7:0] side_mask;
  logic [7:0] main_mask;

  assign side_entry = queue_head + {1'b0, side_ahead};
  for (genvar e = 0; e < 4; e++) begin : entry_slot
    assign queue_slot[e] = queue_unit[e][0];
  end

  assign side_slot = queue_slot[side_entry];
  assign side_valid = side_ahead ? (queue_count >= 3'd2) : main_pending;
  assign side_behind = ~side_ahead & (side_block == next_beat[9:4]);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic permit;
      permit = side_behind | (block_beat > 4'(12 + j)) | ((block_beat == 4'(12 + j)) & main_ready);
      side_fire[j] = side_valid & ~side_fetched[j] & permit;
    end
  end

  assign side_fetched_next = side_fetched | side_fire;
  assign side_block_done = &side_fetched_next;

  // Bank masks, bank index = 2 * column + slot
  always_comb begin
    main_mask = 8'd0;
    side_mask = 8'd0;
    main_mask[{main_column, main_slot}] = main_fire;
    for (int j = 0; j < 4; j++) begin
      side_mask[{2'(j + 1), side_slot}] = side_fire[j];
    end
  end

  // Read position
  always_ff @(posedge clk) begin
    if (rst) begin
      next_beat <= 10'd0;
      region_beat <= 6'd0;
      region <= 4'd0;
    end else if (unit_end) begin
      next_beat <= 10'd0;
      region_beat <= 6'd0;
      region <= 4'd0;
    end else if (main_fire) begin
      next_beat <= next_beat + 10'd1;
      if (region_beat == LAST_REGION_BEAT) begin
        region_beat <= 6'd0;
        region <= region + 4'd1;
      end else begin
        region_beat <= region_beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_fetched <= 4'd0;
      side_block <= 6'd0;
      side_ahead <= 1'b0;
    end else begin
      if (side_block_done) begin
        side_fetched <= 4'd0;
        if (side_block == LAST_BLOCK) begin
          side_block <= 6'd0;
          side_ahead <= 1'b1;
        end else begin
          side_block <= side_block + 6'd1;
        end
      end else begin
        side_fetched <= side_fetched_next;
      end
      if (unit_end) begin
        side_ahead <= 1'b0;
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 3'd0;
      pop_delayed <= 1'b0;
    end else begin
      pop_delayed <= rc_px_valid & rc_px_ready;
      if (main_fire && !pop_delayed) begin
        credit_count <= credit_count + 3'd1;
      end else if (pop_delayed && !main_fire) begin
        credit_count <= credit_count - 3'd1;
      end
    end
  end

  // Plan stage, one cycle ahead of the request
  logic [7:0] plan_read;
  logic [7:0] plan_main_select;
  logic [7:0] plan_main_addr;
  logic [7:0] plan_side_addr;
  logic [3:0] plan_side_fetch;
  logic plan_side_slot;
  logic plan_main_valid;
  logic [3:0] plan_lane;
  logic plan_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_read <= 8'd0;
      plan_main_select <= 8'd0;
      plan_side_fetch <= 4'd0;
      plan_main_valid <= 1'b0;
    end else begin
      plan_read <= main_mask | side_mask;
      plan_main_select <= main_mask;
      plan_side_fetch <= side_fire;
      plan_main_valid <= main_fire;
    end
  end

  always_ff @(posedge clk) begin
    plan_main_addr <= next_beat[9:2];
    plan_side_addr <= SIDE_BASE + {2'd0, side_block};
    plan_side_slot <= side_slot;
    plan_lane <= block_beat;
    plan_last <= last_beat;
  end

  assign bank_read_next = plan_read;

  // Request stage, at the store inputs
  logic [7:0] request_main_select;
  logic [7:0] request_main_addr;
  logic [7:0] request_side_addr;
  logic [3:0] request_side_fetch;
  logic request_side_slot;
  logic request_main_valid;
  logic [3:0] request_lane;
  logic request_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 8'd0;
      request_main_select <= 8'd0;
      request_side_fetch <= 4'd0;
      request_main_valid <= 1'b0;
    end else begin
      rd_en <= plan_read;
      request_main_select <= plan_main_select;
      request_side_fetch <= plan_side_fetch;
      request_main_valid <= plan_main_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_main_addr <= plan_main_addr;
    request_side_addr <= plan_side_addr;
    request_side_slot <= plan_side_slot;
    request_lane <= plan_lane;
    request_last <= plan_last;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rd_addr[k] = request_main_select[k] ? request_main_addr : request_side_addr;
    end
  end

  // Access stage, while the macros read
  logic [7:0] access_main_select;
  logic [3:0] access_side_fetch;
  logic access_side_slot;
  logic access_main_valid;
  logic [3:0] access_lane;
  logic access_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_main_select <= 8'd0;
      access_side_fetch <= 4'd0;
      access_main_valid <= 1'b0;
    end else begin
      access_main_select <= request_main_select;
      access_side_fetch <= request_side_fetch;
      access_main_valid <= request_main_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_side_slot <= request_side_slot;
    access_lane <= request_lane;
    access_last <= request_last;
  end

  // Data stage, with the macro outputs valid
  logic [7:0] data_main_select;
  logic [3:0] data_side_fetch;
  logic data_side_slot;
  logic data_main_valid;
  logic [3:0] data_lane;
  logic data_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_main_select <= 8'd0;
      data_side_fetch <= 4'd0;
      data_main_valid <= 1'b0;
    end else begin
      data_main_select <= access_main_select;
      data_side_fetch <= access_side_fetch;
      data_main_valid <= access_main_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_side_slot <= access_side_slot;
    data_lane <= access_lane;
    data_last <= access_last;
  end

  // Bank mux, AND-OR on a one-hot select
  logic [63:0] main_word;

  always_comb begin
    main_word = 64'd0;
    for (int k = 0; k < 8; k++) begin
      main_word = main_word | (rd_data[k] & {64{data_main_select[k]}});
    end
  end

  // Side buffer
  logic [3:0][63:0] side_buffer;

  for (genvar j = 0; j < 4; j++) begin : side_word
    logic word_clk;
    logic [63:0] word;

    clock_gate gate (
      .clk(clk),
      .enable(data_side_fetch[j] | rst),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (data_side_fetch[j]) begin
        word <= rd_data[{2'(j + 1), data_side_slot}];
      end
    end

    assign side_buffer[j] = word;
  end

  // Beat assembly
  logic [63:0] side_word_read;
  logic [15:0] side_lane;
  logic [BEAT_W-1:0] beat;

  assign side_word_read = side_buffer[data_lane[1:0]];
  always_comb begin
    side_lane = side_word_read[15:0];
    for (int lane_index = 1; lane_index < 4; lane_index++) begin
      if (data_lane[3:2] == 2'(lane_index)) begin
        side_lane = side_word_read[16 * lane_index +: 16];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat[10 * i +: 10] = {main_word[8 * i +: 8], side_lane[2 * i +: 2]};
    end
  end

  logic capture_valid;
  logic [BEAT_W-1:0] capture_data;
  logic capture_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= data_main_valid;
    end
  end

  logic capture_clk;

  clock_gate capture_gate (
    .clk(clk),
    .enable(data_main_valid | rst),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (data_main_valid) begin
      capture_data <= beat;
      capture_last <= data_last;
    end
  end

  // Output FIFO
  output_fifo #(
    .WIDTH(BEAT_W + 1),
    .DEPTH(int'(CREDITS) - 1)
  ) u_output_fifo (
    .clk(clk),
    .rst(rst),
    .rst_ready(rst_ready),
    .test_enable(test_enable),
    .in_valid(capture_valid),
    .in_data({capture_last, capture_data}),
    .out_valid(rc_px_valid),
    .out_ready(rc_px_ready),
    .out_data({rc_px_last, rc_px_data})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_done <= 1'b0;
    end else begin
      unit_done <= rc_px_valid & rc_px_ready & rc_px_last;
    end
  end

  // Region hand-off
  // The position is delayed two cycles, so a region is given up only after its last read has
  // been loaded into the macro input registers.
  logic [UNIT_W-1:0] finished_unit;
  logic unit_finished;
  logic [UNIT_W-1:0] handoff_unit;
  logic [4:0] handoff_region;
  logic [UNIT_W-1:0] handoff_unit_delayed;
  logic [4:0] handoff_region_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_unit <= '0;
      unit_finished <= 1'b0;
    end else if (unit_end) begin
      finished_unit <= main_unit;
      unit_finished <= 1'b1;
    end
  end

  always_comb begin
    if (main_pending) begin
      handoff_unit = main_unit;
      handoff_region = {1'b0, region};
    end else begin
      handoff_unit = finished_unit;
      handoff_region = unit_finished ? 5'd16 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      handoff_unit_delayed <= '0;
      handoff_region_delayed <= 5'd0;
      dr_unit <= '0;
      dr_region <= 5'd0;
    end else begin
      handoff_unit_delayed <= handoff_unit;
      handoff_region_delayed <= handoff_region;
      dr_unit <= handoff_unit_delayed;
      dr_region <= handoff_region_delayed;
    end
  end

endmodule
