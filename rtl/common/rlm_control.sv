// ============================================================================
// rlm_control.sv
// Register file, element loader and row sequencer
// ============================================================================

module rlm_control
  import rlm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [11:2]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_done,
  output logic                              reg_error,
  output logic [31:0]                       reg_rdata,

  output logic                              writer_enable,
  output logic                              writer_discard,
  input  logic                              writer_discard_done,
  output logic [COLUMN_W-1:0]               cfg_last_column,
  output logic                              frame_start_ok,
  input  logic                              frame_start,
  output logic                              bank_free,
  output logic [BANK_W-1:0]                 bank_id,
  input  logic                              row_written,
  input  logic [RUN_COUNT_W-1:0]            row_count,
  input  logic                              row_dense,
  input  logic                              row_frame_end,
  input  logic                              err_run,
  input  logic                              err_dense,

  output logic [LEAVES-1:0]                 load_valid,
  output logic                              load_enable,
  output logic [OFFSET_W-1:0]               load_offset,
  output logic [COLUMN_W-1:0]               load_left,
  output logic [COLUMN_W-1:0]               load_right,
  output logic                              load_erode,
  output logic [COLUMN_W-1:0]               load_last_column,

  output logic                              row_start,
  output logic                              row_new_frame,
  output logic [BANK_W-1:0]                 row_base_bank,
  output logic [MAX_HEIGHT-1:0]             row_present,
  output logic [BANKS-1:0][RUN_COUNT_W-1:0] bank_count,
  input  logic [LEAVES-1:0]                 leaf_ready,

  output logic                              desc_push,
  output logic                              desc_erode,
  output logic [COLUMN_W-1:0]               desc_last_column,
  output logic                              desc_frame_end,
  output logic                              desc_dense,
  input  logic                              desc_space,
  input  logic                              frame_done
);

  logic                  cfg_erode;
  logic [4:0]            cfg_segments;
  logic [OFFSET_W-1:0]   cfg_height_m1;
  logic [OFFSET_W-1:0]   cfg_origin;
  logic [3:0]            cfg_slot;
  logic                  loading;
  logic                  load_active;
  logic                  err_element;
  logic                  frame_retire;

  logic                  loader_read;
  logic [7:0]            loader_addr;
  logic                  segment_enable;
  logic                  segment_write;
  logic [7:0]            segment_addr;
  logic                  store_enable;
  logic                  store_write;
  logic [7:0]            store_addr;
  logic [31:0]           store_rdata;
  logic                  store_read_sent;
  logic                  store_data_clk;
  logic [31:0]           store_data;

  logic                  frame_erode;
  logic [COLUMN_W-1:0]   frame_last_column;
  logic [OFFSET_W-1:0]   frame_height_m1;
  logic [OFFSET_W-1:0]   frame_origin;
  logic [MAX_HEIGHT-1:0] frame_used;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  rlm_register_file u_register_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .store_busy        (loader_read),
    .store_enable      (segment_enable),
    .store_write       (segment_write),
    .store_addr        (segment_addr),
    .store_data        (store_data),
    .ctrl_enable       (writer_enable),
    .ctrl_resync       (writer_discard),
    .resync_done       (writer_discard_done),
    .mode_erode        (cfg_erode),
    .last_column       (cfg_last_column),
    .element_segments  (cfg_segments),
    .element_height_m1 (cfg_height_m1),
    .element_origin    (cfg_origin),
    .element_slot      (cfg_slot),
    .loading           (loading),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .frame_retire      (frame_retire),
    .err_run           (err_run),
    .err_dense         (err_dense),
    .err_element       (err_element)
  );

  // --------------------------------------------------------------------------
  // Element store
  // --------------------------------------------------------------------------

  // Loader and register file never issue in the same cycle
  assign store_enable = loader_read || segment_enable;
  assign store_write  = segment_enable && segment_write;
  assign store_addr   = loader_read ? loader_addr : segment_addr;

  rlm_sram_256x32_1p u_element_store (
    .clk    (clk),
    .enable (store_enable),
    .write  (store_write),
    .addr   (store_addr),
    .wdata  (reg_wdata),
    .rdata  (store_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read_sent <= 1'b0;
    end else begin
      store_read_sent <= store_enable && !store_write;
    end
  end

  rlm_clock_gate u_store_data_gate (
    .clk         (clk),
    .enable      (store_read_sent || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_data_clk)
  );

  // Read register: the sky130 macro drives data after the falling edge
  always_ff @(posedge store_data_clk) begin
    store_data <= store_rdata;
  end

  // --------------------------------------------------------------------------
  // Element loader
  // --------------------------------------------------------------------------

  rlm_element_loader u_element_loader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_erode         (cfg_erode),
    .cfg_last_column   (cfg_last_column),
    .cfg_segments      (cfg_segments),
    .cfg_height_m1     (cfg_height_m1),
    .cfg_origin        (cfg_origin),
    .cfg_slot          (cfg_slot),
    .store_read        (loader_read),
    .store_addr        (loader_addr),
    .store_data        (store_data),
    .loading           (loading),
    .load_active       (load_active),
    .err_element       (err_element),
    .load_valid        (load_valid),
    .load_enable       (load_enable),
    .load_offset       (load_offset),
    .load_left         (load_left),
    .load_right        (load_right),
    .load_erode        (load_erode),
    .load_last_column  (load_last_column),
    .frame_erode       (frame_erode),
    .frame_last_column (frame_last_column),
    .frame_height_m1   (frame_height_m1),
    .frame_origin      (frame_origin),
    .frame_used        (frame_used)
  );

  // --------------------------------------------------------------------------
  // Bank table and row sequencer
  // --------------------------------------------------------------------------

  rlm_row_sequencer u_row_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_start_ok    (frame_start_ok),
    .frame_retire      (frame_retire),
    .loading           (loading),
    .load_active       (load_active),
    .frame_erode       (frame_erode),
    .frame_last_column (frame_last_column),
    .frame_height_m1   (frame_height_m1),
    .frame_origin      (frame_origin),
    .frame_used        (frame_used),
    .bank_free         (bank_free),
    .bank_id           (bank_id),
    .row_written       (row_written),
    .row_count         (row_count),
    .row_dense         (row_dense),
    .row_frame_end     (row_frame_end),
    .discard_done      (writer_discard_done),
    .row_start         (row_start),
    .row_new_frame     (row_new_frame),
    .row_base_bank     (row_base_bank),
    .row_present       (row_present),
    .bank_count        (bank_count),
    .leaf_ready        (leaf_ready),
    .desc_push         (desc_push),
    .desc_erode        (desc_erode),
    .desc_last_column  (desc_last_column),
    .desc_frame_end    (desc_frame_end),
    .desc_dense        (desc_dense),
    .desc_space        (desc_space)
  );

endmodule
