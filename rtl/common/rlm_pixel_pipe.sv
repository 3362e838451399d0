// ============================================================================
// rlm_pixel_pipe.sv
// Two-stage pixel bus pass-through
// ============================================================================

module rlm_pixel_pipe (
  input  logic         clk,
  input  logic [159:0] pix_in,
  output logic [159:0] pix_out
);

  // No reset, so sensor words keep flowing through a core reset
  logic [159:0] stage1;
  logic [159:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= pix_in;
    stage2 <= stage1;
  end

  assign pix_out = stage2;

endmodule
