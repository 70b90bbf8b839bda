// Record store, one 256x128 macro per unit slot
module record_store
  import sbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic rec_wr_valid,
  output logic rec_wr_ready,
  input  logic rec_wr_slot,
  input  logic [7:0] rec_wr_index,
  input  logic [RECORD_W-1:0] rec_wr_data,

  input  logic rd_valid,
  input  logic rd_slot,
  input  logic [7:0] rd_index,
  output logic [1:0][RECORD_W-1:0] rd_data
);

  logic write;
  logic [RECORD_W-1:0] wdata;

  // The packer has the macro first, and the walker waits
  assign rec_wr_ready = ~(rd_valid & (rd_slot == rec_wr_slot));
  assign write = rec_wr_valid & rec_wr_ready;

  // One write a cycle, so both macros share the data register
  logic wdata_clk;

  clock_gate wdata_gate (
    .clk(clk),
    .enable(write | rst),
    .test_enable(test_enable),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (write) begin
      wdata <= rec_wr_data;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : slot
    logic read_here;
    logic write_here;
    logic ce;
    logic we;
    logic [7:0] addr;

    assign read_here = rd_valid & (rd_slot == 1'(s));
    assign write_here = write & (rec_wr_slot == 1'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= read_here | write_here;
        we <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      addr <= read_here ? rd_index : rec_wr_index;
    end

    sram_256x128 u_sram (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(rd_data[s])
    );
  end

endmodule
