// Bank writes of the return path. Each beat arrives as a main and a side write in two neighbouring
// bank columns, and each column has a short queue that holds a write whose bank the drain reads in
// that cycle, so the return stream never waits on a single collision. A column writes its oldest
// queued word first, so writes to one address keep their order. A fragment's retire is held until
// every write queued before its last beat has reached its bank, because the release that follows
// lets the drain read those words.
module bank_writer
  import sbd_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int RETIRE_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              load,
  input  logic              push,
  input  logic              slot,
  input  logic [1:0]        column,
  input  logic [7:0]        main_address,
  input  logic [7:0]        side_address,
  input  logic [63:0]       main_word,
  input  logic [63:0]       side_word,
  input  logic              last,
  input  logic [TAG_W-1:0]  tag,
  output logic              ready,

  input  logic [7:0]        bank_read_next,
  output logic [7:0]        wr_en,
  output logic [7:0][7:0]   wr_addr,
  output logic [7:0][63:0]  wr_data,

  output logic              ret_valid,
  output logic [TAG_W-1:0]  ret_tag
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int RETIRE_POINTER_W = (RETIRE_DEPTH > 1) ? $clog2(RETIRE_DEPTH) : 1;
  localparam int RETIRE_COUNT_W = $clog2(RETIRE_DEPTH + 1);

  // Beat registers
  logic              beat_valid;
  logic              beat_slot;
  logic [1:0]        beat_column;
  logic              beat_last;
  logic [7:0]        beat_main_address;
  logic [7:0]        beat_side_address;
  logic [63:0]       beat_main_word;
  logic [63:0]       beat_side_word;
  logic [TAG_W-1:0]  beat_tag;
  logic              beat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_slot <= 1'b0;
      beat_column <= '0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= push;
      if (load) begin
        beat_slot <= slot;
        beat_column <= column;
        beat_last <= last;
      end
    end
  end

  clock_gate beat_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (load) begin
      beat_main_address <= main_address;
      beat_side_address <= side_address;
      beat_main_word <= main_word;
      beat_side_word <= side_word;
      beat_tag <= tag;
    end
  end

  // Drain reads in this cycle
  logic [7:0] read_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_now <= '0;
    end else begin
      read_now <= bank_read_next;
    end
  end

  // Column queues
  logic [3:0]               column_push;
  logic [3:0]               column_pop;
  logic [3:0]               column_space;
  logic [3:0]               column_clear;
  logic [3:0][COUNT_W-1:0]  queued_next;

  for (genvar c = 0; c < 4; c++) begin : bank_column
    logic                      incoming;
    logic                      incoming_side;
    logic [7:0]                incoming_address;
    logic [63:0]               incoming_word;
    logic [COUNT_W-1:0]        queued;
    logic [POINTER_W-1:0]      read_pointer;
    logic [POINTER_W-1:0]      write_pointer;
    logic [DEPTH-1:0]          entry_slot;
    logic [7:0]                entry_address [DEPTH];
    logic [63:0]               entry_word [DEPTH];
    logic                      waiting;
    logic                      write_slot;
    logic [7:0]                write_address;
    logic [63:0]               write_word;
    logic                      write;

    assign incoming_side = beat_column + 2'd1 == 2'(c);
    assign incoming = beat_valid && (beat_column == 2'(c) || incoming_side);
    assign incoming_address = incoming_side ? beat_side_address : beat_main_address;
    assign incoming_word = incoming_side ? beat_side_word : beat_main_word;

    // Oldest write goes first
    assign waiting = queued != '0;
    assign write_slot = waiting ? entry_slot[read_pointer] : beat_slot;
    assign write_address = waiting ? entry_address[read_pointer] : incoming_address;
    assign write_word = waiting ? entry_word[read_pointer] : incoming_word;
    assign write = (waiting || incoming) && !read_now[{2'(c), write_slot}];

    assign column_pop[c] = write && waiting;
    assign column_push[c] = incoming && (waiting || !write);
    assign queued_next[c] = queued + COUNT_W'(column_push[c]) - COUNT_W'(column_pop[c]);
    assign column_space[c] = queued_next[c] < COUNT_W'(DEPTH);
    assign column_clear[c] = queued_next[c] == '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        queued <= '0;
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        queued <= queued_next[c];
        if (column_pop[c]) begin
          read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + POINTER_W'(1);
        end
        if (column_push[c]) begin
          write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + POINTER_W'(1);
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : entry
      logic        store;
      logic        entry_clk;
      logic        stored_slot;
      logic [7:0]  stored_address;
      logic [63:0] stored_word;

      assign store = column_push[c] && write_pointer == POINTER_W'(e);

      clock_gate gate (
        .clk(clk),
        .enable(store | rst),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (store) begin
          stored_slot <= beat_slot;
          stored_address <= incoming_address;
          stored_word <= incoming_word;
        end
      end

      assign entry_slot[e] = stored_slot;
      assign entry_address[e] = stored_address;
      assign entry_word[e] = stored_word;
    end

    // Both banks of a column take the same address and data
    assign wr_en[2*c] = write && !write_slot;
    assign wr_en[2*c + 1] = write && write_slot;
    assign wr_addr[2*c] = write_address;
    assign wr_addr[2*c + 1] = write_address;
    assign wr_data[2*c] = write_word;
    assign wr_data[2*c + 1] = write_word;
  end

  // Retire queue
  // Each held retire keeps, per column, the number of queued writes that are older than it, and
  // a write leaving a column counts that column down. The retire leaves once all four are zero.
  logic [RETIRE_COUNT_W-1:0]      retires;
  logic [RETIRE_COUNT_W-1:0]      retires_next;
  logic [RETIRE_POINTER_W-1:0]    retire_head;
  logic [RETIRE_POINTER_W-1:0]    retire_tail;
  logic [TAG_W-1:0]               retire_tag [RETIRE_DEPTH];
  logic [3:0][COUNT_W-1:0]        older [RETIRE_DEPTH];
  logic                           beat_retire;
  logic                           retire_direct;
  logic                           retire_hold;
  logic                           retire_leave;

  assign beat_retire = beat_valid && beat_last;
  assign retire_direct = beat_retire && retires == '0 && column_clear == 4'hf;
  assign retire_hold = beat_retire && !retire_direct;
  assign retire_leave = retires != '0 && older[retire_head] == '0;
  assign retires_next = retires + RETIRE_COUNT_W'(retire_hold) - RETIRE_COUNT_W'(retire_leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      retires <= '0;
      retire_head <= '0;
      retire_tail <= '0;
    end else begin
      retires <= retires_next;
      if (retire_leave) begin
        retire_head <= (retire_head == RETIRE_POINTER_W'(RETIRE_DEPTH - 1)) ? '0 :
                       retire_head + RETIRE_POINTER_W'(1);
      end
      if (retire_hold) begin
        retire_tail <= (retire_tail == RETIRE_POINTER_W'(RETIRE_DEPTH - 1)) ? '0 :
                       retire_tail + RETIRE_POINTER_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RETIRE_DEPTH; e++) begin
      if (rst) begin
        older[e] <= '0;
      end else if (retire_hold && retire_tail == RETIRE_POINTER_W'(e)) begin
        older[e] <= queued_next;
      end else begin
        for (int c = 0; c < 4; c++) begin
          if (column_pop[c] && older[e][c] != '0) begin
            older[e][c] <= older[e][c] - COUNT_W'(1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RETIRE_DEPTH; e++) begin
      if (retire_hold && retire_tail == RETIRE_POINTER_W'(e)) begin
        retire_tag[e] <= beat_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      ret_tag <= '0;
    end else begin
      ret_valid <= retire_direct || retire_leave;
      if (retire_direct) begin
        ret_tag <= beat_tag;
      end else if (retire_leave) begin
        ret_tag <= retire_tag[retire_head];
      end
    end
  end

  // A beat offered now reaches the queues next cycle, so room is judged after this cycle's writes
  assign ready = column_space[column] && column_space[column + 2'd1] &&
                 retires_next < RETIRE_COUNT_W'(RETIRE_DEPTH);

endmodule
