// Mode-info input port
module mi_in
  import sbd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_ready,
  input  logic test_enable,

  input  logic cfg_enable,
  input  logic frame_open,

  input  logic mi_valid,
  output logic mi_ready,
  input  logic [RECORD_W-1:0] mi_data,

  output logic rec_valid,
  input  logic rec_ready,
  output logic [RECORD_W-1:0] rec_data
);

  // Records wait at the port while the enable copy is off, except inside a
  // frame that has already started.
  logic accept;

  assign accept = cfg_enable | frame_open;

  skid_buffer #(
    .WIDTH(RECORD_W)
  ) port_buffer (
    .clk(clk),
    .rst(rst),
    .rst_ready(rst_ready),
    .test_enable(test_enable),
    .accept(accept),
    .in_valid(mi_valid),
    .in_ready(mi_ready),
    .in_data(mi_data),
    .out_valid(rec_valid),
    .out_ready(rec_ready),
    .out_data(rec_data)
  );

endmodule
