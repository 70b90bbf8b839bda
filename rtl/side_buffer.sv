// Two region buffers of side words, merged one lane at a time
module side_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        write,
  input  logic        select,
  input  logic [3:0]  word,
  input  logic [1:0]  lane,
  input  logic [15:0] lane_data,

  output logic [63:0] merged
);

  localparam int WORDS = 12;

  logic [63:0] buffer [2][WORDS];

  // Pending lane write
  // A lane is stored one cycle after its beat, so the write strobe from the
  // FIFO head drives one register instead of every buffer flop. The next
  // beat reads through the pending lane.
  logic        pending;
  logic        pending_select;
  logic [3:0]  pending_word;
  logic [1:0]  pending_lane;
  logic [15:0] pending_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= write;
    end
  end

  always_ff @(posedge clk) begin
    pending_select <= select;
    pending_word <= word;
    pending_lane <= lane;
    pending_data <= lane_data;
  end

  // Buffer write
  logic [2*WORDS-1:0] pending_target;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        pending_target[b*WORDS + w] = pending_select == 1'(b) && pending_word == 4'(w);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : region
    for (genvar w = 0; w < WORDS; w++) begin : side_word
      logic        store;
      logic        word_clk;
      logic [63:0] lanes;

      assign store = pending && pending_target[b*WORDS + w];

      clock_gate gate (
        .clk(clk),
        .enable(store | rst),
        .test_enable(test_enable),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        for (int lane_index = 0; lane_index < 4; lane_index++) begin
          if (store && pending_lane == 2'(lane_index)) begin
            lanes[16*lane_index +: 16] <= pending_data;
          end
        end
      end

      assign buffer[b][w] = lanes;
    end
  end

  // Read
  logic [2*WORDS-1:0] word_select;
  logic [63:0]        stored;

  always_comb begin
    stored = '0;
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        word_select[b*WORDS + w] = select == 1'(b) && word == 4'(w);
        stored = stored | ({64{word_select[b*WORDS + w]}} & buffer[b][w]);
      end
    end
  end

  // Merge, pending lane first and this beat's lane on top
  always_comb begin
    merged = stored;
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      if (pending && pending_select == select && pending_word == word && pending_lane == 2'(lane_index)) begin
        merged[16*lane_index +: 16] = pending_data;
      end
    end
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      if (lane == 2'(lane_index)) begin
        merged[16*lane_index +: 16] = lane_data;
      end
    end
  end

endmodule
