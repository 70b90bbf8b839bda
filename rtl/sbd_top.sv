// Superblock decomposer top level
module sbd_top
  import sbd_pkg::*;
#(
  parameter int SEQ_ENTRIES = 56
) (
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,

  // Scan chains are stitched after placement, so scan_in drives no RTL logic
  // and scan_en reaches only the clock gates' test enables
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]         scan_out,

  // Mode info in
  input  logic                mi_valid,
  output logic                mi_ready,
  input  logic [RECORD_W-1:0] mi_data,

  // Fragment requests out
  output logic                frag_valid,
  input  logic                frag_ready,
  output logic [DESC_W-1:0]   frag_data,

  // Sample return in
  input  logic                pred_valid,
  output logic                pred_ready,
  input  logic [TAG_W-1:0]    pred_tag,
  input  logic [BEAT_W-1:0]   pred_data,

  // Reconstruction out
  output logic                rc_mi_valid,
  input  logic                rc_mi_ready,
  output logic [RECORD_W-1:0] rc_mi_data,
  output logic                rc_mi_last,
  output logic                rc_px_valid,
  input  logic                rc_px_ready,
  output logic [BEAT_W-1:0]   rc_px_data,
  output logic                rc_px_last,

  // AXI4-Lite slave
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp
);

  // Resets
  logic rst;
  logic rst_ready;
  logic axi_rst;
  logic axi_rst_ready;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst       (rst),
    .rst_ready (rst_ready)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst       (axi_rst),
    .rst_ready (axi_rst_ready)
  );

  assign scan_out = '0;

  // Configuration and status
  logic        cfg_enable;
  logic        cfg_sb128;
  logic [10:0] cfg_width8;
  logic [10:0] cfg_height8;
  logic        frame_open;
  logic        walker_busy;
  logic        seq_busy;
  logic        err_record;
  logic        err_tag;
  logic        unit_done;
  logic        pk_done;
  logic        unit_sent;

  // Mode info to walker
  logic                rec_valid;
  logic                rec_ready;
  logic [RECORD_W-1:0] rec_data;

  // Record store ports
  logic                          rec_wr_valid;
  logic                          rec_wr_ready;
  logic                          rec_wr_slot;
  logic [7:0]                    rec_wr_index;
  logic [RECORD_W-1:0]           rec_wr_data;
  logic                          rec_rd_valid;
  logic                          rec_rd_slot;
  logic [7:0]                    rec_rd_index;
  logic [1:0][RECORD_W-1:0]      rec_rd_data;
  logic [UNIT_W-1:0]             pk_unit;
  logic [8:0]                    pk_index;

  // Walker to cutter
  logic              part_valid;
  logic              part_ready;
  logic [UNIT_W-1:0] part_unit;
  logic [GEOM_W-1:0] part_geom;
  logic              part_inter;
  logic              part_close;
  logic [8:0]        part_records;
  logic [2:0]        part_ref_frame;
  logic [15:0]       part_mv_row;
  logic [15:0]       part_mv_col;
  logic [11:0]       part_frame_x;
  logic [11:0]       part_frame_y;
  logic [5:0]        part_block_w4;
  logic [5:0]        part_block_h4;
  logic [11:0]       part_block_x4;
  logic [11:0]       part_block_y4;

  // Cutter to sequencer and fragment queue
  logic              upd_valid;
  logic              upd_ready;
  logic              upd_frag;
  logic              upd_close;
  logic [UNIT_W-1:0] upd_unit;
  logic [GEOM_W-1:0] upd_geom;
  logic [8:0]        upd_records;
  logic [TAG_W-1:0]  free_tag;
  logic              fq_push_valid;
  logic              fq_push_ready;
  logic [DESC_W-1:0] fq_push_data;

  // Sequencer
  logic              rel_valid;
  logic [UNIT_W-1:0] rel_unit;
  logic [8:0]        rel_records;
  logic [UNIT_W-1:0] seq_head;
  logic              lk_valid;
  logic [TAG_W-1:0]  lk_tag;
  logic              lk_hit;
  logic [UNIT_W-1:0] lk_unit;
  geom_t             lk_geom;
  logic              ret_valid;
  logic [TAG_W-1:0]  ret_tag;

  // Prediction store ports
  logic [7:0]        bank_read_next;
  logic [7:0]        bank_wr_en;
  logic [7:0][7:0]   bank_wr_addr;
  logic [7:0][63:0]  bank_wr_data;
  logic [7:0]        bank_rd_en;
  logic [7:0][7:0]   bank_rd_addr;
  logic [7:0][63:0]  bank_rd_data;
  logic [UNIT_W-1:0] dr_unit;
  logic [4:0]        dr_region;

  // Mode info path
  mi_in u_mi_in (
    .clk         (clk),
    .rst         (rst),
    .rst_ready   (rst_ready),
    .test_enable (scan_en),
    .cfg_enable  (cfg_enable),
    .frame_open  (frame_open),
    .mi_valid    (mi_valid),
    .mi_ready    (mi_ready),
    .mi_data     (mi_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data)
  );

  walker u_walker (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_sb128      (cfg_sb128),
    .cfg_width8     (cfg_width8),
    .cfg_height8    (cfg_height8),
    .frame_open     (frame_open),
    .busy           (walker_busy),
    .err_record     (err_record),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .seq_head       (seq_head),
    .rec_wr_valid   (rec_wr_valid),
    .rec_wr_ready   (rec_wr_ready),
    .rec_wr_slot    (rec_wr_slot),
    .rec_wr_index   (rec_wr_index),
    .rec_wr_data    (rec_wr_data),
    .pk_unit        (pk_unit),
    .pk_index       (pk_index),
    .part_valid     (part_valid),
    .part_ready     (part_ready),
    .part_unit      (part_unit),
    .part_geom      (part_geom),
    .part_inter     (part_inter),
    .part_close     (part_close),
    .part_records   (part_records),
    .part_ref_frame (part_ref_frame),
    .part_mv_row    (part_mv_row),
    .part_mv_col    (part_mv_col),
    .part_frame_x   (part_frame_x),
    .part_frame_y   (part_frame_y),
    .part_block_w4  (part_block_w4),
    .part_block_h4  (part_block_h4),
    .part_block_x4  (part_block_x4),
    .part_block_y4  (part_block_y4)
  );

  cutter u_cutter (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .part_valid     (part_valid),
    .part_ready     (part_ready),
    .part_unit      (part_unit),
    .part_geom      (part_geom),
    .part_inter     (part_inter),
    .part_close     (part_close),
    .part_records   (part_records),
    .part_ref_frame (part_ref_frame),
    .part_mv_row    (part_mv_row),
    .part_mv_col    (part_mv_col),
    .part_frame_x   (part_frame_x),
    .part_frame_y   (part_frame_y),
    .part_block_w4  (part_block_w4),
    .part_block_h4  (part_block_h4),
    .part_block_x4  (part_block_x4),
    .part_block_y4  (part_block_y4),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_frag       (upd_frag),
    .upd_close      (upd_close),
    .upd_unit       (upd_unit),
    .upd_geom       (upd_geom),
    .upd_records    (upd_records),
    .free_tag       (free_tag),
    .fq_push_valid  (fq_push_valid),
    .fq_push_ready  (fq_push_ready),
    .fq_push_data   (fq_push_data)
  );

  frag_queue u_frag_queue (
    .clk           (clk),
    .rst           (rst),
    .rst_ready     (rst_ready),
    .test_enable   (scan_en),
    .fq_push_valid (fq_push_valid),
    .fq_push_ready (fq_push_ready),
    .fq_push_data  (fq_push_data),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data)
  );

  // Tracking and release
  sequencer #(
    .SEQ_ENTRIES (SEQ_ENTRIES)
  ) u_sequencer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_frag    (upd_frag),
    .upd_close   (upd_close),
    .upd_unit    (upd_unit),
    .upd_geom    (upd_geom),
    .upd_records (upd_records),
    .free_tag    (free_tag),
    // upd_ready already folds in free_valid, so the cutter does not need it
    /* verilator lint_off PINCONNECTEMPTY */
    .free_valid  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .lk_valid    (lk_valid),
    .lk_tag      (lk_tag),
    .lk_hit      (lk_hit),
    .lk_unit     (lk_unit),
    .lk_geom     (lk_geom),
    .unit_open   (rec_wr_valid & rec_wr_ready & (rec_wr_index == 8'd0)),
    .drain_done  (unit_done),
    .pack_done   (pk_done),
    .unit_sent   (unit_sent),
    .rel_valid   (rel_valid),
    .rel_unit    (rel_unit),
    .rel_records (rel_records),
    .seq_head    (seq_head),
    .seq_busy    (seq_busy)
  );

  // Sample return and store
  pred_write #(
    .SEQ_ENTRIES (SEQ_ENTRIES)
  ) u_pred_write (
    .clk            (clk),
    .rst            (rst),
    .rst_ready      (rst_ready),
    .test_enable    (scan_en),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_tag       (pred_tag),
    .pred_data      (pred_data),
    .lk_valid       (lk_valid),
    .lk_tag         (lk_tag),
    .lk_hit         (lk_hit),
    .lk_unit        (lk_unit),
    .lk_geom        (lk_geom),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .dr_unit        (dr_unit),
    .dr_region      (dr_region),
    .bank_read_next (bank_read_next),
    .wr_en          (bank_wr_en),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data),
    .err_tag        (err_tag)
  );

  pred_store u_pred_store (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .rd_en       (bank_rd_en),
    .rd_addr     (bank_rd_addr),
    .rd_data     (bank_rd_data),
    .wr_en       (bank_wr_en),
    .wr_addr     (bank_wr_addr),
    .wr_data     (bank_wr_data)
  );

  // Output
  drain u_drain (
    .clk            (clk),
    .rst            (rst),
    .rst_ready      (rst_ready),
    .test_enable    (scan_en),
    .rel_valid      (rel_valid),
    .rel_unit       (rel_unit),
    .bank_read_next (bank_read_next),
    .rd_en          (bank_rd_en),
    .rd_addr        (bank_rd_addr),
    .rd_data        (bank_rd_data),
    .dr_unit        (dr_unit),
    .dr_region      (dr_region),
    .unit_done      (unit_done),
    .rc_px_valid    (rc_px_valid),
    .rc_px_ready    (rc_px_ready),
    .rc_px_data     (rc_px_data),
    .rc_px_last     (rc_px_last)
  );

  record_store u_record_store (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .rec_wr_valid (rec_wr_valid),
    .rec_wr_ready (rec_wr_ready),
    .rec_wr_slot  (rec_wr_slot),
    .rec_wr_index (rec_wr_index),
    .rec_wr_data  (rec_wr_data),
    .rd_valid     (rec_rd_valid),
    .rd_slot      (rec_rd_slot),
    .rd_index     (rec_rd_index),
    .rd_data      (rec_rd_data)
  );

  packer u_packer (
    .clk         (clk),
    .rst         (rst),
    .rst_ready   (rst_ready),
    .test_enable (scan_en),
    .rel_valid   (rel_valid),
    .rel_unit    (rel_unit),
    .rel_records (rel_records),
    .rd_valid    (rec_rd_valid),
    .rd_slot     (rec_rd_slot),
    .rd_index    (rec_rd_index),
    .rd_data     (rec_rd_data),
    .pk_unit     (pk_unit),
    .pk_index    (pk_index),
    .pk_done     (pk_done),
    .unit_sent   (unit_sent),
    .rc_mi_valid (rc_mi_valid),
    .rc_mi_ready (rc_mi_ready),
    .rc_mi_data  (rc_mi_data),
    .rc_mi_last  (rc_mi_last)
  );

  // Registers
  axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .axi_rst_ready (axi_rst_ready),
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .unit_done     (unit_done),
    .err_tag       (err_tag),
    .err_record    (err_record),
    .busy          (walker_busy | seq_busy),
    .frame_open    (frame_open),
    .cfg_enable    (cfg_enable),
    .cfg_sb128     (cfg_sb128),
    .cfg_width8    (cfg_width8),
    .cfg_height8   (cfg_height8)
  );

endmodule
