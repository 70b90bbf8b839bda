// Return path from MC fetch into the prediction store. Beats are taken into
// port registers, looked up in the sequencer and walked to their place in the
// unit, and then wait at the head of the return FIFO for the region hand-off.
// Each beat is written as one main word and one whole side word, the side
// word merged in a region buffer, and a write whose bank the drain reads is
// held back in its bank column. The last beat of a fragment retires its
// tracking entry once its writes have reached the banks.
module pred_write
  import sbd_pkg::*;
#(
  parameter int SEQ_ENTRIES = 56
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_ready,
  input  logic              test_enable,

  input  logic              pred_valid,
  output logic              pred_ready,
  input  logic [TAG_W-1:0]  pred_tag,
  input  logic [BEAT_W-1:0] pred_data,

  output logic              lk_valid,
  output logic [TAG_W-1:0]  lk_tag,
  input  logic              lk_hit,
  input  logic [UNIT_W-1:0] lk_unit,
  input  geom_t             lk_geom,

  output logic              ret_valid,
  output logic [TAG_W-1:0]  ret_tag,

  input  logic [UNIT_W-1:0] dr_unit,
  input  logic [4:0]        dr_region,

  input  logic [7:0]        bank_read_next,
  output logic [7:0]        wr_en,
  output logic [7:0][7:0]   wr_addr,
  output logic [7:0][63:0]  wr_data,

  output logic              err_tag
);

  // Seven cycles pass from a beat's handshake to the return of its credit,
  // and one more entry keeps pred_ready high at one beat per cycle.
  localparam int RETURN_DEPTH = 8;

  // Return FIFO entry
  // The control fields sit at the bottom, where the FIFO keeps a registered
  // copy of the head's, so the pop decision and the side word merge start
  // from flops rather than from the FIFO's read mux.
  typedef struct packed {
    logic [UNIT_W-1:0] unit;
    logic [3:0]        region;
    logic              last;
    logic              buffer;
    logic [5:0]        index;
  } control_t;

  typedef struct packed {
    logic [63:0]      main;
    logic [15:0]      side;
    logic [TAG_W-1:0] tag;
    control_t         control;
  } entry_t;

  localparam int CONTROL_W = UNIT_W + 4 + 1 + 1 + 6;
  localparam int ENTRY_W = 64 + 16 + TAG_W + CONTROL_W;

  // Port registers
  logic              accept;
  logic              port_valid;
  logic [TAG_W-1:0]  port_tag;
  logic [BEAT_W-1:0] port_data;

  assign accept = pred_valid && pred_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_tag <= '0;
    end else begin
      port_valid <= accept;
      if (accept) begin
        port_tag <= pred_tag;
      end
    end
  end

  logic port_clk;

  clock_gate port_gate (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (accept) begin
      port_data <= pred_data;
    end
  end

  assign lk_valid = port_valid;
  assign lk_tag = port_tag;

  // Tracking and address walk
  logic              walk_valid;
  logic [UNIT_W-1:0] walk_unit;
  logic [3:0]        walk_region;
  logic [5:0]        walk_index;
  logic              walk_last;
  logic [TAG_W-1:0]  walk_tag;
  logic [BEAT_W-1:0] walk_data;

  beat_walker #(
    .SEQ_ENTRIES(SEQ_ENTRIES)
  ) walker (
    .clk(clk),
    .rst(rst),
    .in_valid(port_valid),
    .in_tag(port_tag),
    .in_data(port_data),
    .lk_hit(lk_hit),
    .lk_unit(lk_unit),
    .lk_geom(lk_geom),
    .clear_valid(ret_valid),
    .clear_tag(ret_tag),
    .out_valid(walk_valid),
    .out_unit(walk_unit),
    .out_region(walk_region),
    .out_index(walk_index),
    .out_last(walk_last),
    .out_tag(walk_tag),
    .out_data(walk_data),
    .err_tag(err_tag)
  );

  // Region buffer choice
  // The buffers are assigned here, in stream order, rather than at the FIFO
  // head, because the choice depends only on the order of the beats.
  logic [1:0]             buffer_used;
  logic [UNIT_W+3:0]      buffer_key [2];
  logic                   victim;
  logic [UNIT_W+3:0]      walk_key;
  logic                   walk_buffer;

  assign walk_key = {walk_unit, walk_region};

  always_comb begin
    if (buffer_used[0] && buffer_key[0] == walk_key) begin
      walk_buffer = 1'b0;
    end else if (buffer_used[1] && buffer_key[1] == walk_key) begin
      walk_buffer = 1'b1;
    end else begin
      walk_buffer = victim;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_used <= '0;
      victim <= 1'b0;
      buffer_key[0] <= '0;
      buffer_key[1] <= '0;
    end else if (walk_valid) begin
      buffer_used[walk_buffer] <= 1'b1;
      buffer_key[walk_buffer] <= walk_key;
      victim <= !walk_buffer;
    end
  end

  // Return FIFO
  entry_t   push_entry;
  // Head control fields are read from the FIFO's registered copy
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t   head;
  /* verilator lint_on UNUSEDSIGNAL */
  control_t control;
  logic     head_valid;
  logic     go;

  logic [63:0] walk_main;
  logic [15:0] walk_side;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      walk_main[8*i +: 8] = walk_data[10*i+2 +: 8];
      walk_side[2*i +: 2] = walk_data[10*i +: 2];
    end
  end

  always_comb begin
    push_entry.main = walk_main;
    push_entry.side = walk_side;
    push_entry.tag = walk_tag;
    push_entry.control.unit = walk_unit;
    push_entry.control.region = walk_region;
    push_entry.control.last = walk_last;
    push_entry.control.buffer = walk_buffer;
    push_entry.control.index = walk_index;
  end

  return_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(RETURN_DEPTH),
    .SHADOW_W(CONTROL_W)
  ) fifo (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push(walk_valid),
    .push_data(push_entry),
    .head_valid(head_valid),
    .head_data(head),
    .head_shadow(control),
    .pop(go)
  );

  // Drain position, registered here
  // A copy that is one cycle old is behind the drain, never ahead of it.
  logic [UNIT_W-1:0] drain_unit;
  logic [4:0]        drain_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_unit <= '0;
      drain_region <= '0;
    end else begin
      drain_unit <= dr_unit;
      drain_region <= dr_region;
    end
  end

  // Head checks
  logic [UNIT_W-1:0] distance;
  logic              handoff_clear;
  logic              writer_ready;

  assign distance = unit_distance(control.unit - UNIT_W'(2), drain_unit);
  assign handoff_clear = distance == UNIT_W'(1) || distance == UNIT_W'(2) ||
                         (distance == '0 && drain_region > {1'b0, control.region});

  assign go = head_valid && handoff_clear && writer_ready;

  // Side word merge
  logic [63:0] merged;

  side_buffer buffers (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .write(go),
    .select(control.buffer),
    .word({control.index[5:4], control.index[1:0]}),
    .lane(control.index[3:2]),
    .lane_data(head.side),
    .merged(merged)
  );

  // Bank writes
  // Main address 12r + k/4, side address 192 + 3r + k/16. The write
  // registers load whenever the head holds a beat, so that go reaches only
  // the strobes and the FIFO.
  logic [7:0] main_address;
  logic [7:0] side_address;
  logic       popped;

  assign main_address = 8'(control.region) * 8'd12 + 8'(control.index[5:2]);
  assign side_address = 8'd192 + 8'(control.region) * 8'd3 + 8'(control.index[5:4]);

  bank_writer writer (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .load(head_valid),
    .push(go),
    .slot(control.unit[0]),
    .column(control.index[1:0]),
    .main_address(main_address),
    .side_address(side_address),
    .main_word(head.main),
    .side_word(merged),
    .last(control.last),
    .tag(head.tag),
    .ready(writer_ready),
    .bank_read_next(bank_read_next),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= go;
    end
  end

  // Credits for pred_ready
  logic [3:0] credits_used;
  logic [3:0] credits_next;

  assign credits_next = credits_used + 4'(accept) - 4'(popped) - 4'(err_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      pred_ready <= 1'b0;
    end else begin
      pred_ready <= credits_next < 4'(RETURN_DEPTH);
    end
  end

endmodule
