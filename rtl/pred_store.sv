// Prediction store, eight 256x64 banks with registered macro inputs
module pred_store (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic [7:0] rd_en,
  input  logic [7:0][7:0] rd_addr,
  output logic [7:0][63:0] rd_data,

  input  logic [7:0] wr_en,
  input  logic [7:0][7:0] wr_addr,
  input  logic [7:0][63:0] wr_data
);

  for (genvar k = 0; k < 8; k++) begin : bank
    logic ce;
    logic we;
    logic [7:0] addr;
    logic [63:0] wdata;
    logic write;
    logic wdata_clk;

    assign write = wr_en[k] & ~rd_en[k];

    // The drain wins a bank. A write that meets a read is dropped, which the writer avoids by
    // checking bank_read_next a cycle ahead.
    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= rd_en[k] | wr_en[k];
        we <= write;
      end
    end

    always_ff @(posedge clk) begin
      addr <= rd_en[k] ? rd_addr[k] : wr_addr[k];
    end

    // Write data
    clock_gate wdata_gate (
      .clk(clk),
      .enable(write | rst),
      .test_enable(test_enable),
      .gated_clk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      if (write) begin
        wdata <= wr_data[k];
      end
    end

    sram_256x64 u_sram (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(rd_data[k])
    );
  end

endmodule
