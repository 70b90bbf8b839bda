// Reads each released unit's records from its record macro and sends them on rc_mi.
// Reads are planned against credits for the output FIFO, so the read pipeline never stalls and
// one record a cycle is sustained. The position given to the walker moves only once a read has
// been loaded into the macro input registers.
module packer
  import sbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_ready,
  input  logic test_enable,

  input  logic rel_valid,
  input  logic [UNIT_W-1:0] rel_unit,
  // Bit 8 only marks a count of 256, which wraps to last index 255 anyway
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0] rel_records,
  // verilator lint_on UNUSEDSIGNAL

  output logic rd_valid,
  output logic rd_slot,
  output logic [7:0] rd_index,
  input  logic [1:0][RECORD_W-1:0] rd_data,

  output logic [UNIT_W-1:0] pk_unit,
  output logic [8:0] pk_index,
  output logic pk_done,
  output logic unit_sent,

  output logic rc_mi_valid,
  input  logic rc_mi_ready,
  output logic [RECORD_W-1:0] rc_mi_data,
  output logic rc_mi_last
);

  // Six credits cover the loop from the read request through the FIFO head and back.
  localparam logic [2:0] CREDITS = 3'd6;

  // Released units and the index of their last record
  logic [3:0][UNIT_W-1:0] queue_unit;
  logic [3:0][7:0] queue_last;
  logic [7:0] rel_last;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;

  logic unit_end;

  // A count of 256 wraps to last index 255
  assign rel_last = rel_records[7:0] - 8'd1;

  always_ff @(posedge clk) begin
    if (rel_valid) begin
      queue_unit[queue_tail] <= rel_unit;
      queue_last[queue_tail] <= rel_last;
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

  // Read issue
  logic [7:0] next_index;
  logic [2:0] credit_count;
  logic pop_delayed;
  logic unit_pending;
  logic credit_ready;
  logic read_fire;
  logic last_record;
  logic [UNIT_W-1:0] head_unit;

  assign head_unit = queue_unit[queue_head];
  assign unit_pending = queue_count != 3'd0;
  assign credit_ready = (credit_count != CREDITS) | pop_delayed;
  assign read_fire = unit_pending & credit_ready;
  assign last_record = next_index == queue_last[queue_head];
  assign unit_end = read_fire & last_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= 8'd0;
    end else if (unit_end) begin
      next_index <= 8'd0;
    end else if (read_fire) begin
      next_index <= next_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 3'd0;
      pop_delayed <= 1'b0;
    end else begin
      pop_delayed <= rc_mi_valid & rc_mi_ready;
      if (read_fire && !pop_delayed) begin
        credit_count <= credit_count + 3'd1;
      end else if (pop_delayed && !read_fire) begin
        credit_count <= credit_count - 3'd1;
      end
    end
  end

  // Request stage, at the record store inputs
  logic request_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= head_unit[0];
    rd_index <= next_index;
    request_last <= last_record;
  end

  // Access and data stages
  logic access_valid;
  logic access_slot;
  logic access_last;
  logic data_valid;
  logic data_slot;
  logic data_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= rd_valid;
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_slot <= rd_slot;
    access_last <= request_last;
    data_slot <= access_slot;
    data_last <= access_last;
  end

  logic capture_valid;
  logic [RECORD_W-1:0] capture_data;
  logic capture_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= data_valid;
    end
  end

  logic capture_clk;

  clock_gate capture_gate (
    .clk(clk),
    .enable(data_valid | rst),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (data_valid) begin
      capture_data <= data_slot ? rd_data[1] : rd_data[0];
      capture_last <= data_last;
    end
  end

  // Output FIFO
  output_fifo #(
    .WIDTH(RECORD_W + 1),
    .DEPTH(int'(CREDITS) - 1)
  ) u_output_fifo (
    .clk(clk),
    .rst(rst),
    .rst_ready(rst_ready),
    .test_enable(test_enable),
    .in_valid(capture_valid),
    .in_data({capture_last, capture_data}),
    .out_valid(rc_mi_valid),
    .out_ready(rc_mi_ready),
    .out_data({rc_mi_last, rc_mi_data})
  );

  // Record hand-off
  // A finished unit shows index 256, which is past every record, until the next unit starts.
  logic [UNIT_W-1:0] finished_unit;
  logic unit_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_done <= 1'b0;
    end else begin
      pk_done <= unit_end;
    end
  end

  // A unit's records are sent at the handshake of its last one
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_sent <= 1'b0;
    end else begin
      unit_sent <= rc_mi_valid & rc_mi_ready & rc_mi_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_unit <= '0;
      unit_finished <= 1'b0;
    end else if (unit_end) begin
      finished_unit <= head_unit;
      unit_finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_unit <= '0;
      pk_index <= 9'd0;
    end else if (unit_pending) begin
      pk_unit <= head_unit;
      pk_index <= {1'b0, next_index};
    end else begin
      pk_unit <= finished_unit;
      pk_index <= unit_finished ? 9'd256 : 9'd0;
    end
  end

endmodule
