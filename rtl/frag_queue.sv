// Fragment queue. The output register and one head register hold the oldest
// descriptors, and the single-port macro holds the rest. A push goes straight
// to the registers while the macro is empty; otherwise the macro takes writes
// and reads in alternate cycles, and a read is issued only when its data will
// find a free register.
module frag_queue
  import sbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_ready,
  input  logic test_enable,

  input  logic fq_push_valid,
  output logic fq_push_ready,
  input  logic [DESC_W-1:0] fq_push_data,

  output logic frag_valid,
  input  logic frag_ready,
  output logic [DESC_W-1:0] frag_data
);

  localparam int DEPTH = 128;

  // Registers ahead of the macro
  logic head_valid;
  logic [DESC_W-1:0] head_data;
  logic [1:0] held;

  // Macro state
  logic write_phase;
  logic read_pending;
  logic [7:0] mem_count;
  logic [6:0] write_addr;
  logic [6:0] read_addr;
  logic [DESC_W-1:0] mem_rdata;

  assign held = 2'(frag_valid) + 2'(head_valid);

  // Moves in this cycle
  logic pop;
  logic out_free;
  logic push;
  logic push_bypass;
  logic push_mem;
  logic read_issue;
  logic arrive;
  logic [DESC_W-1:0] arrive_data;

  assign pop = frag_valid && frag_ready;
  assign out_free = !frag_valid || pop;
  assign push = fq_push_valid && fq_push_ready;
  assign push_bypass = push && (mem_count == 8'd0) && !read_pending && (held != 2'd2);
  assign push_mem = push && !push_bypass;
  assign read_issue = !write_phase && (mem_count != 8'd0) && (held != 2'd2);
  assign arrive = read_pending || push_bypass;
  assign arrive_data = read_pending ? mem_rdata : fq_push_data;

  // Output and head registers
  logic out_load;
  logic head_load;
  logic out_valid_next;
  logic head_valid_next;

  assign out_load = out_free && (head_valid || arrive);
  assign head_load = arrive && (head_valid ? out_free : !out_free);
  assign out_valid_next = out_free ? (head_valid || arrive) : 1'b1;
  assign head_valid_next = out_free ? (head_valid && arrive) : (head_valid || arrive);

  logic out_clk;
  logic head_clk;

  clock_gate out_gate (
    .clk(clk),
    .enable(out_load | rst),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  clock_gate head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      frag_data <= head_valid ? head_data : arrive_data;
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_data <= arrive_data;
    end
  end

  // The output valid takes the early reset, so that the port is idle from
  // the first cycle of a core reset.
  always_ff @(posedge clk) begin
    if (rst_ready) begin
      frag_valid <= 1'b0;
    end else begin
      frag_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  // Macro pointers
  logic [7:0] mem_count_next;
  logic [1:0] held_next;

  assign mem_count_next = mem_count + 8'(push_mem) - 8'(read_issue);
  assign held_next = 2'(out_valid_next) + 2'(head_valid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b1;
      read_pending <= 1'b0;
      mem_count <= 8'd0;
      write_addr <= 7'd0;
      read_addr <= 7'd0;
    end else begin
      write_phase <= !write_phase;
      read_pending <= read_issue;
      mem_count <= mem_count_next;
      if (push_mem) begin
        write_addr <= write_addr + 7'd1;
      end
      if (read_issue) begin
        read_addr <= read_addr + 7'd1;
      end
    end
  end

  // Push ready for the next cycle. In a read cycle a push is taken only when
  // it can bypass the macro.
  logic ready_next;

  assign ready_next = write_phase ? ((mem_count_next == 8'd0) && !read_issue && (held_next != 2'd2))
                                  : (mem_count_next != 8'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      fq_push_ready <= 1'b0;
    end else begin
      fq_push_ready <= ready_next;
    end
  end

  sram_128x64 queue_ram (
    .clk(clk),
    .ce(push_mem || read_issue),
    .we(push_mem),
    .addr(push_mem ? write_addr : read_addr),
    .wdata(fq_push_data),
    .rdata(mem_rdata)
  );

endmodule
