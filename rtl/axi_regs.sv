// AXI4-Lite register block on axi_clk, with the status, counters and configuration copies
// that live on clk beside it. A write takes AW and W together, registers them, and updates
// the register and the response one cycle later. A read registers its address and loads
// rdata one cycle later straight from both domains, which is a timed synchronous path
// because axi_clk is clk divided by two with aligned edges.
module axi_regs
  import sbd_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_rst_ready,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // Address bits 1:0 and the reserved data bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core events and status
  input  logic        unit_done,
  input  logic        err_tag,
  input  logic        err_record,
  input  logic        busy,
  input  logic        frame_open,

  // Configuration copies
  output logic        cfg_enable,
  output logic        cfg_sb128,
  output logic [10:0] cfg_width8,
  output logic [10:0] cfg_height8
);

  localparam logic [9:0] WORD_CTRL = REG_CTRL[11:2];
  localparam logic [9:0] WORD_FRAME_SIZE = REG_FRAME_SIZE[11:2];
  localparam logic [9:0] WORD_STATUS = REG_STATUS[11:2];
  localparam logic [9:0] WORD_UNITS_OUT = REG_UNITS_OUT[11:2];
  localparam logic [9:0] WORD_BAD_TAGS = REG_BAD_TAGS[11:2];
  localparam logic [9:0] WORD_RECORD_ERRORS = REG_RECORD_ERRORS[11:2];
  localparam logic [9:0] WORD_ID = REG_ID[11:2];

  // AXI registers
  logic        ctrl_enable;
  logic        ctrl_sb128;
  logic [10:0] frame_width8;
  logic [10:0] frame_height8;

  // Core registers
  logic        unit_done_q;
  logic        err_tag_q;
  logic        err_record_q;
  logic        status_busy;
  logic        status_frame_open;
  logic [31:0] units_out;
  logic [31:0] bad_tags;
  logic [31:0] record_errors;

  // Write handshake
  logic        write_ready;
  logic        write_accept;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [1:0]  write_ctrl;
  logic [10:0] write_width8;
  logic [10:0] write_height8;
  logic [3:0]  write_strb;
  logic        write_bvalid;
  logic [1:0]  write_bresp;

  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst_ready) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_pending & ~write_bvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_accept;
    end
  end

  logic write_clk;

  clock_gate write_gate (
    .clk(axi_clk),
    .enable(write_accept | axi_rst),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (axi_rst) begin
      write_word <= '0;
      write_ctrl <= '0;
      write_width8 <= '0;
      write_height8 <= '0;
      write_strb <= '0;
    end else if (write_accept) begin
      write_word <= s_axi_awaddr[11:2];
      write_ctrl <= s_axi_wdata[1:0];
      write_width8 <= s_axi_wdata[10:0];
      write_height8 <= s_axi_wdata[26:16];
      write_strb <= s_axi_wstrb;
    end
  end

  // Register update
  logic write_ctrl_hit;
  logic write_frame_hit;

  assign write_ctrl_hit = write_pending & (write_word == WORD_CTRL);
  assign write_frame_hit = write_pending & (write_word == WORD_FRAME_SIZE);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_enable <= 1'b0;
      ctrl_sb128 <= 1'b0;
      frame_width8 <= WIDTH8_RESET;
      frame_height8 <= HEIGHT8_RESET;
    end else begin
      if (write_ctrl_hit && write_strb[0]) begin
        ctrl_enable <= write_ctrl[0];
        ctrl_sb128 <= write_ctrl[1];
      end
      if (write_frame_hit && write_strb[0]) begin
        frame_width8[7:0] <= write_width8[7:0];
      end
      if (write_frame_hit && write_strb[1]) begin
        frame_width8[10:8] <= write_width8[10:8];
      end
      if (write_frame_hit && write_strb[2]) begin
        frame_height8[7:0] <= write_height8[7:0];
      end
      if (write_frame_hit && write_strb[3]) begin
        frame_height8[10:8] <= write_height8[10:8];
      end
    end
  end

  // Write response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_bvalid <= 1'b0;
      write_bresp <= RESP_OKAY;
    end else if (write_pending) begin
      write_bvalid <= 1'b1;
      write_bresp <= (write_ctrl_hit | write_frame_hit) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      write_bvalid <= 1'b0;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bvalid = write_bvalid;
  assign s_axi_bresp = write_bresp;

  // Read handshake
  logic        read_ready;
  logic        read_accept;
  logic        read_pending;
  logic [9:0]  read_word;
  logic        read_rvalid;
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  assign read_accept = read_ready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst_ready) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid & ~read_ready & ~read_pending & ~read_rvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_pending <= 1'b0;
      read_word <= '0;
    end else begin
      read_pending <= read_accept;
      if (read_accept) begin
        read_word <= s_axi_araddr[11:2];
      end
    end
  end

  // Revision byte of ID
  // Each bit comes from its own tie cell, with a tie cell of the other value
  // placed beside it, so that a metal-only revision can set its own ID.
  logic [7:0] revision_high;
  logic [7:0] revision_low;
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : revision_tie
    tie_high u_high (
      .high(revision_high[bit_index])
    );

    tie_low u_low (
      .low(revision_low[bit_index])
    );

    assign revision[bit_index] = BLOCK_ID[bit_index] ? revision_high[bit_index] : revision_low[bit_index];
  end

  // Read mux over both domains
  logic [31:0] read_mux;
  logic        read_hit;

  always_comb begin
    read_mux = '0;
    read_hit = 1'b1;
    case (read_word)
      WORD_CTRL: read_mux = {30'd0, ctrl_sb128, ctrl_enable};
      WORD_FRAME_SIZE: read_mux = {5'd0, frame_height8, 5'd0, frame_width8};
      WORD_STATUS: read_mux = {30'd0, status_frame_open, status_busy};
      WORD_UNITS_OUT: read_mux = units_out;
      WORD_BAD_TAGS: read_mux = bad_tags;
      WORD_RECORD_ERRORS: read_mux = record_errors;
      WORD_ID: read_mux = {BLOCK_ID[31:8], revision};
      default: read_hit = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_rvalid <= 1'b0;
    end else if (read_pending) begin
      read_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      read_rvalid <= 1'b0;
    end
  end

  logic read_clk;

  clock_gate read_gate (
    .clk(axi_clk),
    .enable(read_pending | axi_rst),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axi_rst) begin
      read_data <= '0;
      read_resp <= RESP_OKAY;
    end else if (read_pending) begin
      read_data <= read_mux;
      read_resp <= read_hit ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = read_rvalid;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = read_resp;

  // Event and status inputs, registered here because they come from across the strip
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_done_q <= 1'b0;
      err_tag_q <= 1'b0;
      err_record_q <= 1'b0;
      status_busy <= 1'b0;
      status_frame_open <= 1'b0;
    end else begin
      unit_done_q <= unit_done;
      err_tag_q <= err_tag;
      err_record_q <= err_record;
      status_busy <= busy;
      status_frame_open <= frame_open;
    end
  end

  // Event counters
  logic units_out_clk;
  logic bad_tags_clk;
  logic record_errors_clk;

  clock_gate units_out_gate (
    .clk(clk),
    .enable(unit_done_q | rst),
    .test_enable(test_enable),
    .gated_clk(units_out_clk)
  );

  clock_gate bad_tags_gate (
    .clk(clk),
    .enable(err_tag_q | rst),
    .test_enable(test_enable),
    .gated_clk(bad_tags_clk)
  );

  clock_gate record_errors_gate (
    .clk(clk),
    .enable(err_record_q | rst),
    .test_enable(test_enable),
    .gated_clk(record_errors_clk)
  );

  always_ff @(posedge units_out_clk) begin
    if (rst) begin
      units_out <= '0;
    end else if (unit_done_q) begin
      units_out <= units_out + 32'd1;
    end
  end

  always_ff @(posedge bad_tags_clk) begin
    if (rst) begin
      bad_tags <= '0;
    end else if (err_tag_q && bad_tags != '1) begin
      bad_tags <= bad_tags + 32'd1;
    end
  end

  always_ff @(posedge record_errors_clk) begin
    if (rst) begin
      record_errors <= '0;
    end else if (err_record_q && record_errors != '1) begin
      record_errors <= record_errors + 32'd1;
    end
  end

  // Configuration copies, reloaded every cycle. A frame size of 0 is taken as 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_sb128 <= 1'b0;
      cfg_width8 <= 11'd1;
      cfg_height8 <= 11'd1;
    end else begin
      cfg_enable <= ctrl_enable;
      cfg_sb128 <= ctrl_sb128;
      cfg_width8 <= (frame_width8 == '0) ? 11'd1 : frame_width8;
      cfg_height8 <= (frame_height8 == '0) ? 11'd1 : frame_height8;
    end
  end

endmodule
