// Four-state check: no control output of sbd_top is unknown once reset has acted
`timescale 1ns/1ps
module sbd_fourstate_tb;

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  integer errors = 0;
  integer cycle = 0;

  // Clocks, axi_clk rising with every other clk edge
  always #0.5 clk = ~clk;
  always #1.0 axi_clk = ~axi_clk;

  wire        mi_ready;
  wire        frag_valid;
  wire [63:0] frag_data;
  wire        pred_ready;
  wire        rc_mi_valid;
  wire [127:0] rc_mi_data;
  wire        rc_mi_last;
  wire        rc_px_valid;
  wire [79:0] rc_px_data;
  wire        rc_px_last;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [11:0] scan_out;

  // Inputs idle and known; data inputs stay unknown, as a neighbour may leave them
  sbd_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .scan_in(12'b0),
    .scan_out(scan_out),
    .mi_valid(1'b0),
    .mi_ready(mi_ready),
    .mi_data(128'bx),
    .frag_valid(frag_valid),
    .frag_ready(1'b1),
    .frag_data(frag_data),
    .pred_valid(1'b0),
    .pred_ready(pred_ready),
    .pred_tag(7'bx),
    .pred_data(80'bx),
    .rc_mi_valid(rc_mi_valid),
    .rc_mi_ready(1'b1),
    .rc_mi_data(rc_mi_data),
    .rc_mi_last(rc_mi_last),
    .rc_px_valid(rc_px_valid),
    .rc_px_ready(1'b1),
    .rc_px_data(rc_px_data),
    .rc_px_last(rc_px_last),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'bx),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'bx),
    .s_axi_wstrb(4'bx),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'bx),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  wire [10:0] control = {mi_ready, frag_valid, pred_ready, rc_mi_valid, rc_px_valid,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                         rc_mi_valid & rc_mi_last | rc_px_valid & rc_px_last};

  // Control outputs known from the fourth core edge of reset on
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= 4 && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FOURSTATE FAIL cycle %0d: control outputs %b", cycle, control);
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (200) @(posedge clk);
    if (errors == 0)
      $display("FOURSTATE PASS: every control output known after reset for %0d cycles", cycle - 4);
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
