// ============================================================================
// rlm_top.sv
// Run-length morphology engine, top level
// ============================================================================

module rlm_top
  import rlm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,

  input  logic         rin_valid,
  output logic         rin_ready,
  input  logic [31:0]  rin_data,

  output logic         rout_valid,
  input  logic         rout_ready,
  output logic [63:0]  rout_data,

  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic         ahb_mastlock,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,

  input  logic [159:0] pix_in,
  output logic [159:0] pix_out,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic fabric_clk;

  rlm_reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Fabric registers shift on the test clock in scan mode
  rlm_clock_mux u_fabric_clock_mux (
    .clk0    (fclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (fabric_clk)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Pixel pass-through
  // --------------------------------------------------------------------------

  rlm_pixel_pipe u_pixel_pipe (
    .clk     (clk),
    .pix_in  (pix_in),
    .pix_out (pix_out)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite bridge
  // --------------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;

  rlm_ahb_bridge u_ahb_bridge (
    .fclk         (fabric_clk),
    .frst_n       (frst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_mastlock (ahb_mastlock),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Registers, element loader and row sequencer
  // --------------------------------------------------------------------------

  logic                                 writer_enable;
  logic                                 writer_discard;
  logic                                 writer_discard_done;
  logic [COLUMN_W-1:0]                  cfg_last_column;
  logic                                 frame_start_ok;
  logic                                 frame_start;
  logic                                 bank_free;
  logic [BANK_W-1:0]                    bank_id;
  logic                                 row_written;
  logic [RUN_COUNT_W-1:0]               row_count;
  logic                                 row_dense;
  logic                                 row_frame_end;
  logic                                 err_run;
  logic                                 err_dense;

  logic [LEAVES-1:0]                    load_valid;
  logic                                 load_enable;
  logic [OFFSET_W-1:0]                  load_offset;
  logic [COLUMN_W-1:0]                  load_left;
  logic [COLUMN_W-1:0]                  load_right;
  logic                                 load_erode;
  logic [COLUMN_W-1:0]                  load_last_column;

  logic                                 row_start;
  logic                                 row_new_frame;
  logic [BANK_W-1:0]                    row_base_bank;
  logic [MAX_HEIGHT-1:0]                row_present;
  logic [BANKS-1:0][RUN_COUNT_W-1:0]    bank_count;
  logic [LEAVES-1:0]                    leaf_ready;

  logic                                 desc_push;
  logic                                 desc_erode;
  logic [COLUMN_W-1:0]                  desc_last_column;
  logic                                 desc_frame_end;
  logic                                 desc_dense;
  logic                                 desc_space;
  logic                                 frame_done;

  rlm_control u_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .writer_enable       (writer_enable),
    .writer_discard      (writer_discard),
    .writer_discard_done (writer_discard_done),
    .cfg_last_column     (cfg_last_column),
    .frame_start_ok      (frame_start_ok),
    .frame_start         (frame_start),
    .bank_free           (bank_free),
    .bank_id             (bank_id),
    .row_written         (row_written),
    .row_count           (row_count),
    .row_dense           (row_dense),
    .row_frame_end       (row_frame_end),
    .err_run             (err_run),
    .err_dense           (err_dense),
    .load_valid          (load_valid),
    .load_enable         (load_enable),
    .load_offset         (load_offset),
    .load_left           (load_left),
    .load_right          (load_right),
    .load_erode          (load_erode),
    .load_last_column    (load_last_column),
    .row_start           (row_start),
    .row_new_frame       (row_new_frame),
    .row_base_bank       (row_base_bank),
    .row_present         (row_present),
    .bank_count          (bank_count),
    .leaf_ready          (leaf_ready),
    .desc_push           (desc_push),
    .desc_erode          (desc_erode),
    .desc_last_column    (desc_last_column),
    .desc_frame_end      (desc_frame_end),
    .desc_dense          (desc_dense),
    .desc_space          (desc_space),
    .frame_done          (frame_done)
  );

  // --------------------------------------------------------------------------
  // Row writer and row banks
  // --------------------------------------------------------------------------

  logic                                 wr_en;
  logic [BANK_W-1:0]                    wr_bank;
  logic [RUN_ADDR_W-1:0]                wr_addr;
  logic [31:0]                          wr_data;
  logic [BANKS-1:0]                     bank_rd_en;
  logic [BANKS-1:0][RUN_ADDR_W-1:0]     bank_rd_addr;
  logic [BANKS-1:0][31:0]               bank_rd_data;

  logic writer_ready;

  rlm_row_writer u_row_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rin_valid       (rin_valid),
    .rin_ready       (writer_ready),
    .rin_data        (rin_data),
    .enable          (writer_enable),
    .discard         (writer_discard),
    .discard_done    (writer_discard_done),
    .cfg_last_column (cfg_last_column),
    .frame_start_ok  (frame_start_ok),
    .frame_start     (frame_start),
    .bank_free       (bank_free),
    .bank_id         (bank_id),
    .row_written     (row_written),
    .row_count       (row_count),
    .row_dense       (row_dense),
    .row_frame_end   (row_frame_end),
    .err_run         (err_run),
    .err_dense       (err_dense),
    .wr_en           (wr_en),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data)
  );

  rlm_row_banks u_row_banks (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .wr_en   (wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data)
  );

  // --------------------------------------------------------------------------
  // Read crossbar and leaves
  // --------------------------------------------------------------------------

  logic [LEAVES-1:0]                    leaf_req;
  logic [LEAVES-1:0][BANK_W-1:0]        leaf_bank;
  logic [LEAVES-1:0][RUN_ADDR_W-1:0]    leaf_addr;
  logic [LEAVES-1:0]                    leaf_grant;
  logic [LEAVES-1:0]                    leaf_rd_valid;
  logic [LEAVES-1:0][31:0]              leaf_rd_data;

  logic [LEAVES-1:0][RUN_COUNT_W-1:0]   leaf_weight;
  logic [LEAVES-1:0]                    leaf_out_valid;
  logic [LEAVES-1:0][CAND_W-1:0]        leaf_out_data;
  logic [LEAVES-1:0][FREE_W-1:0]        leaf_out_free;

  rlm_read_crossbar u_read_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .leaf_req      (leaf_req),
    .leaf_bank     (leaf_bank),
    .leaf_addr     (leaf_addr),
    .leaf_grant    (leaf_grant),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .leaf_rd_valid (leaf_rd_valid),
    .leaf_rd_data  (leaf_rd_data)
  );

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    rlm_leaf u_leaf (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .load_valid       (load_valid[leaf]),
      .load_enable      (load_enable),
      .load_offset      (load_offset),
      .load_left        (load_left),
      .load_right       (load_right),
      .load_erode       (load_erode),
      .load_last_column (load_last_column),
      .row_start        (row_start),
      .row_new_frame    (row_new_frame),
      .row_base_bank    (row_base_bank),
      .row_present      (row_present),
      .bank_count       (bank_count),
      .leaf_ready       (leaf_ready[leaf]),
      .rd_req           (leaf_req[leaf]),
      .rd_bank          (leaf_bank[leaf]),
      .rd_addr          (leaf_addr[leaf]),
      .rd_grant         (leaf_grant[leaf]),
      .rd_valid         (leaf_rd_valid[leaf]),
      .rd_data          (leaf_rd_data[leaf]),
      .weight           (leaf_weight[leaf]),
      .out_valid        (leaf_out_valid[leaf]),
      .out_data         (leaf_out_data[leaf]),
      .out_free         (leaf_out_free[leaf])
    );
  end

  // --------------------------------------------------------------------------
  // Merge tree
  // --------------------------------------------------------------------------

  logic [LANE_COUNT_W-1:0]              root_count;
  logic [LANES-1:0][CAND_W-1:0]         root_data;
  logic [FREE_W-1:0]                    root_free;

  rlm_merge_tree u_merge_tree (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .leaf_weight (leaf_weight),
    .leaf_valid (leaf_out_valid),
    .leaf_data  (leaf_out_data),
    .leaf_free  (leaf_out_free),
    .root_count (root_count),
    .root_data  (root_data),
    .root_free  (root_free)
  );

  // --------------------------------------------------------------------------
  // Coalescer and output buffer
  // --------------------------------------------------------------------------

  logic [LANE_COUNT_W-1:0]              out_count;
  logic [LANES-1:0][31:0]               out_word;
  logic                                 out_space;

  rlm_coalescer u_coalescer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_count         (root_count),
    .in_data          (root_data),
    .in_free          (root_free),
    .desc_push        (desc_push),
    .desc_erode       (desc_erode),
    .desc_last_column (desc_last_column),
    .desc_frame_end   (desc_frame_end),
    .desc_dense       (desc_dense),
    .desc_space       (desc_space),
    .out_count        (out_count),
    .out_word         (out_word),
    .out_space        (out_space),
    .frame_done       (frame_done)
  );

  logic buffer_valid;

  rlm_output_buffer u_output_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_count   (out_count),
    .in_word    (out_word),
    .in_space   (out_space),
    .rout_valid (buffer_valid),
    .rout_ready (rout_ready),
    .rout_data  (rout_data)
  );

  // Stream handshakes held low by the core reset itself. A register whose
  // reset is already low when the simulation starts sees no reset edge
  // before the first clock edge, and the port must be low from the start.
  assign rin_ready  = writer_ready && core_rst_n;
  assign rout_valid = buffer_valid && core_rst_n;

endmodule
