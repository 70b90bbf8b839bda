// Two-entry skid buffer with a registered ready
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_ready,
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

  assign in_fire = in_valid & in_ready;
  assign main_load = !out_valid | out_ready;
  assign skid_valid_next = !main_load & (skid_valid | in_fire);

  // Data
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!main_load && in_fire) begin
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
