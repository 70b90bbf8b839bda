// Two-entry skid buffer with a registered ready
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_ready,
  input  logic test_enable,
  input  logic accept,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic in_fire;
  logic main_load;
  logic skid_valid_next;
  logic out_data_load;
  logic skid_data_load;

  assign in_fire = in_valid & in_ready;
  assign main_load = !out_valid | out_ready;
  assign skid_valid_next = !main_load & (skid_valid | in_fire);
  assign out_data_load = main_load & (skid_valid | in_fire);
  assign skid_data_load = !main_load & in_fire;

  // Data
  logic out_data_clk;
  logic skid_data_clk;

  clock_gate out_data_gate (
    .clk(clk),
    .enable(out_data_load | rst),
    .test_enable(test_enable),
    .gated_clk(out_data_clk)
  );

  clock_gate skid_data_gate (
    .clk(clk),
    .enable(skid_data_load | rst),
    .test_enable(test_enable),
    .gated_clk(skid_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (out_data_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_data_clk) begin
    if (skid_data_load) begin
      skid_data <= in_data;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // The ready register has its own, earlier reset, so that no transfer is
  // taken on the edge at which the buffer is cleared.
  always_ff @(posedge clk) begin
    if (rst_ready) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept & !skid_valid_next;
    end
  end

endmodule
