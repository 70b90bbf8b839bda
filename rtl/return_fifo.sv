// Return FIFO, read through a pointer so that a pop drives only the pointers
module return_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int SHADOW_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [SHADOW_W-1:0] head_shadow,
  input  logic             pop
);

  function automatic int bits_for(input int values);
    int bits;
    bits = 1;
    while ((1 << bits) < values) begin
      bits++;
    end
    return bits;
  endfunction

  // The writer holds a credit for every entry, so a push never finds the
  // FIFO full.
  localparam int POINTER_W = bits_for(DEPTH);
  localparam int COUNT_W = bits_for(DEPTH + 1);

  logic [WIDTH-1:0]     store [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored;
  logic                 take;

  assign take = pop && head_valid;

  // Storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign write = push && write_pointer == POINTER_W'(e);

    clock_gate gate (
      .clk(clk),
      .enable(write | rst),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write) begin
        data <= push_data;
      end
    end

    assign store[e] = data;
  end

  always_comb begin
    head_data = store[read_pointer];
  end

  // Registered copy of the low head bits
  // These feed logic that is too deep to follow the pointer mux, so the next
  // head is chosen a cycle early from the entry behind the head or the push.
  logic [POINTER_W-1:0] read_following;
  logic [SHADOW_W-1:0]  following_shadow;
  logic [SHADOW_W-1:0]  current_shadow;

  assign read_following = (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + POINTER_W'(1);

  always_comb begin
    following_shadow = store[read_following][SHADOW_W-1:0];
    current_shadow = store[read_pointer][SHADOW_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (stored == COUNT_W'(1)) begin
        head_shadow <= push_data[SHADOW_W-1:0];
      end else begin
        head_shadow <= following_shadow;
      end
    end else if (stored == '0) begin
      head_shadow <= push_data[SHADOW_W-1:0];
    end else begin
      head_shadow <= current_shadow;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        if (write_pointer == POINTER_W'(DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + POINTER_W'(1);
        end
      end
      if (take) begin
        read_pointer <= read_following;
      end
      if (push && !take) begin
        stored <= stored + COUNT_W'(1);
        head_valid <= 1'b1;
      end else if (take && !push) begin
        stored <= stored - COUNT_W'(1);
        head_valid <= stored != COUNT_W'(1);
      end
    end
  end

endmodule
