// ============================================================================
// rlm_register_file.sv
// Software registers and element store access
// ============================================================================

module rlm_register_file
  import rlm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [11:2]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_done,
  output logic                reg_error,
  output logic [31:0]         reg_rdata,

  input  logic                store_busy,
  output logic                store_enable,
  output logic                store_write,
  output logic [7:0]          store_addr,
  input  logic [31:0]         store_data,

  output logic                ctrl_enable,
  output logic                ctrl_resync,
  input  logic                resync_done,
  output logic                mode_erode,
  output logic [COLUMN_W-1:0] last_column,
  output logic [4:0]          element_segments,
  output logic [2:0]          element_height_m1,
  output logic [2:0]          element_origin,
  output logic [3:0]          element_slot,

  input  logic                loading,
  input  logic                frame_start,
  input  logic                frame_done,
  input  logic                frame_retire,
  input  logic                err_run,
  input  logic                err_dense,
  input  logic                err_element
);

  localparam logic [31:0] ID_VALUE = 32'h524C_4D10;

  localparam logic [2:0] INDEX_ID          = 3'd0;
  localparam logic [2:0] INDEX_CTRL        = 3'd1;
  localparam logic [2:0] INDEX_STATUS      = 3'd2;
  localparam logic [2:0] INDEX_ERROR       = 3'd3;
  localparam logic [2:0] INDEX_MODE        = 3'd4;
  localparam logic [2:0] INDEX_LAST_COLUMN = 3'd5;
  localparam logic [2:0] INDEX_ELEMENT     = 3'd6;
  localparam logic [2:0] INDEX_FRAMES      = 3'd7;

  logic        in_registers;
  logic        in_segments;
  logic [2:0]  index;
  logic        register_write;
  logic        register_reply;
  logic        segment_pending;
  logic        segment_issue;
  logic        segment_read_sent;
  logic        segment_read_back;
  logic        error_run;
  logic        error_dense;
  logic        error_element;
  logic [15:0] frames_in;
  logic [15:0] frames_out;
  logic        busy;
  logic [31:0] read_value;
  logic        rdata_load;
  logic        rdata_clk;
  logic        frames_in_clk;
  logic        frames_out_clk;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign in_registers   = (reg_addr[11:5] == '0);
  assign in_segments    = (reg_addr[11:10] == 2'b01);
  assign index          = reg_addr[4:2];
  assign register_write = reg_req && reg_write && in_registers;
  assign register_reply = reg_req && !in_segments;

  // --------------------------------------------------------------------------
  // Control and settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable       <= 1'b0;
      ctrl_resync       <= 1'b0;
      mode_erode        <= 1'b0;
      last_column       <= '1;
      element_segments  <= '0;
      element_height_m1 <= '0;
      element_origin    <= '0;
      element_slot      <= '0;
    end else begin
      if (register_write && index == INDEX_CTRL) begin
        ctrl_enable <= reg_wdata[0];
      end

      if (register_write && index == INDEX_CTRL && reg_wdata[0] && reg_wdata[1]) begin
        ctrl_resync <= 1'b1;
      end else if (resync_done) begin
        ctrl_resync <= 1'b0;
      end

      if (register_write && index == INDEX_MODE) begin
        mode_erode <= reg_wdata[0];
      end

      if (register_write && index == INDEX_LAST_COLUMN) begin
        last_column <= reg_wdata[COLUMN_W-1:0];
      end

      if (register_write && index == INDEX_ELEMENT) begin
        element_segments  <= reg_wdata[4:0];
        element_height_m1 <= reg_wdata[10:8];
        element_origin    <= reg_wdata[14:12];
        element_slot      <= reg_wdata[19:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sticky errors
  // --------------------------------------------------------------------------

  // A new error in the cycle of a clearing write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_run     <= 1'b0;
      error_dense   <= 1'b0;
      error_element <= 1'b0;
    end else begin
      if (err_run) begin
        error_run <= 1'b1;
      end else if (register_write && index == INDEX_ERROR && reg_wdata[0]) begin
        error_run <= 1'b0;
      end

      if (err_dense) begin
        error_dense <= 1'b1;
      end else if (register_write && index == INDEX_ERROR && reg_wdata[1]) begin
        error_dense <= 1'b0;
      end

      if (err_element) begin
        error_element <= 1'b1;
      end else if (register_write && index == INDEX_ERROR && reg_wdata[2]) begin
        error_element <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame counters
  // --------------------------------------------------------------------------

  // Every gate opens during a core reset, so a gated register takes its reset
  // value even when the reset is already low at power-up and sees no edge
  rlm_clock_gate u_frames_in_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frames_in_clk)
  );

  always_ff @(posedge frames_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in <= '0;
    end else begin
      frames_in <= frames_in + 16'd1;
    end
  end

  rlm_clock_gate u_frames_out_gate (
    .clk         (clk),
    .enable      (frame_done || frame_retire || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frames_out_clk)
  );

  // A frame cut to no rows by a resync is retired without output
  always_ff @(posedge frames_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_out <= '0;
    end else begin
      frames_out <= frames_out + 16'(frame_done) + 16'(frame_retire);
    end
  end

  assign busy = (frames_in != frames_out);

  // --------------------------------------------------------------------------
  // Element store access
  // --------------------------------------------------------------------------

  // The loader owns the store while it reads. An access that arrives in the
  // cycle of a first beat therefore lands after that frame's element load.
  assign segment_issue = segment_pending && !store_busy;
  assign store_enable  = segment_issue;
  assign store_write   = reg_write;
  assign store_addr    = reg_addr[9:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_pending   <= 1'b0;
      segment_read_sent <= 1'b0;
      segment_read_back <= 1'b0;
    end else begin
      if (reg_req && in_segments) begin
        segment_pending <= 1'b1;
      end else if (segment_issue) begin
        segment_pending <= 1'b0;
      end
      segment_read_sent <= segment_issue && !reg_write;
      segment_read_back <= segment_read_sent;
    end
  end

  // --------------------------------------------------------------------------
  // Reply
  // --------------------------------------------------------------------------

  always_comb begin
    case (index)
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_CTRL:        read_value = {30'd0, ctrl_resync, ctrl_enable};
      INDEX_STATUS:      read_value = {28'd0, loading, busy, ctrl_resync, ctrl_enable};
      INDEX_ERROR:       read_value = {29'd0, error_element, error_dense, error_run};
      INDEX_MODE:        read_value = {31'd0, mode_erode};
      INDEX_LAST_COLUMN: read_value = {{(32 - COLUMN_W){1'b0}}, last_column};
      INDEX_ELEMENT:     read_value = {12'd0, element_slot, 1'b0, element_origin, 1'b0,
                                       element_height_m1, 3'd0, element_segments};
      INDEX_FRAMES:      read_value = {frames_out, frames_in};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_done  <= register_reply || (segment_issue && reg_write) || segment_read_back;
      reg_error <= register_reply && !in_registers;
    end
  end

  assign rdata_load = (register_reply && !reg_write) || segment_read_back;

  rlm_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (segment_read_back) begin
      reg_rdata <= store_data;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
