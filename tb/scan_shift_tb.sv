// Scan shift of the sbd_top netlist, logging every chain's input and output
`timescale 1ns / 1ps
module scan_shift_tb;

  logic        clk;
  logic        axi_clk;
  logic [11:0] scan_in = 'x;
  logic [11:0] scan_out;
  logic [11:0] observed;
  logic [63:0] stream = 64'h9E37_79B9_7F4A_7C15;
  int          cycles;
  string       capture;
  int          file;

  // Shift mode runs both clocks at 100 MHz with aligned rising edges
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  // Functional outputs are not observed in shift
  /* verilator lint_off PINCONNECTEMPTY */
  sbd_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mi_valid      (1'b0),
    .mi_ready      (),
    .mi_data       ('0),
    .frag_valid    (),
    .frag_ready    (1'b0),
    .frag_data     (),
    .pred_valid    (1'b0),
    .pred_ready    (),
    .pred_tag      ('0),
    .pred_data     ('0),
    .rc_mi_valid   (),
    .rc_mi_ready   (1'b0),
    .rc_mi_data    (),
    .rc_mi_last    (),
    .rc_px_valid   (),
    .rc_px_ready   (1'b0),
    .rc_px_data    (),
    .rc_px_last    (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Shift and log
  // Each line holds the scan_in bits driven in one cycle and the scan_out bits
  // seen in that cycle. Both are handled a quarter period after the rising
  // edge, so no clock edge or lockup latch races them. scan_in starts unknown,
  // so a four-state simulator shows X at each output until the pattern's first
  // bit arrives.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    end
    if (!$value$plusargs("capture=%s", capture)) begin
      $fatal(1, "scan_shift_tb: +capture=FILE is required");
    end
    file = $fopen(capture, "w");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", capture);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2.5;
      observed = scan_out;
      stream = stream ^ (stream << 13);
      stream = stream ^ (stream >> 7);
      stream = stream ^ (stream << 17);
      scan_in = stream[11:0];
      $fdisplay(file, "%b %b", scan_in, observed);
    end

    $fclose(file);
    $display("scan_shift_tb: %0d shift cycles logged", cycles);
    $finish;
  end

endmodule
