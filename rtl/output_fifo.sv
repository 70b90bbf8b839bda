// Stream FIFO with a registered head, filled against credits
module output_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_ready,
  input  logic test_enable,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Pointers are three bits wide, so DEPTH is at most 8
  localparam logic [2:0] LAST_ENTRY = 3'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] stored;

  logic pop;
  logic head_open;
  logic stored_any;
  logic take_stored;
  logic take_input;
  logic store_input;

  assign pop = out_valid & out_ready;
  assign head_open = ~out_valid | pop;
  assign stored_any = stored != 4'd0;
  assign take_stored = head_open & stored_any;
  assign take_input = head_open & ~stored_any & in_valid;
  assign store_input = in_valid & ~take_input;

  // Head register
  // The valid takes the early reset, so it is already low in the first cycle of rst.
  always_ff @(posedge clk) begin
    if (rst || rst_ready) begin
      out_valid <= 1'b0;
    end else if (head_open) begin
      out_valid <= stored_any | in_valid;
    end
  end

  logic head_load;
  logic head_clk;

  assign head_load = take_stored | take_input;

  clock_gate head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (take_stored) begin
      out_data <= storage[read_pointer];
    end else if (take_input) begin
      out_data <= in_data;
    end
  end

  // Storage behind the head, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic write;
    logic entry_clk;
    logic [WIDTH-1:0] data;

    assign write = store_input & (write_pointer == 3'(i));

    clock_gate gate (
      .clk(clk),
      .enable(write | rst),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write) begin
        data <= in_data;
      end
    end

    assign storage[i] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      stored <= 4'd0;
    end else begin
      if (store_input) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 3'd0 : write_pointer + 3'd1;
      end
      if (take_stored) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 3'd0 : read_pointer + 3'd1;
      end
      if (store_input && !take_stored) begin
        stored <= stored + 4'd1;
      end else if (take_stored && !store_input) begin
        stored <= stored - 4'd1;
      end
    end
  end

endmodule
