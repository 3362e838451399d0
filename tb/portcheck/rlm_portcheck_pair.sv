// ============================================================================
// rlm_portcheck_pair.sv
// Both netlists side by side, compared each core cycle
// ============================================================================

`timescale 1ns / 1ps

// This module takes the name rlm_top, so the top-level testbench drives it
// unchanged. The sky130 netlist answers the testbench, and the IHP netlist
// gets the same inputs with its outputs compared against it.
module rlm_top (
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

  // ==========================================================================
  // Netlists
  // ==========================================================================

  logic         ihp_rin_ready;
  logic         ihp_rout_valid;
  logic [63:0]  ihp_rout_data;
  logic         ihp_ahb_readyout;
  logic [31:0]  ihp_ahb_rdata;
  logic         ihp_ahb_resp;
  logic [159:0] ihp_pix_out;
  logic [15:0]  ihp_scan_out;

  rlm_top_sky130 u_sky130 (
    .clk          (clk),
    .rst_n        (rst_n),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .rin_valid    (rin_valid),
    .rin_ready    (rin_ready),
    .rin_data     (rin_data),
    .rout_valid   (rout_valid),
    .rout_ready   (rout_ready),
    .rout_data    (rout_data),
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
    .pix_in       (pix_in),
    .pix_out      (pix_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  rlm_top_ihp u_ihp (
    .clk          (clk),
    .rst_n        (rst_n),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .rin_valid    (rin_valid),
    .rin_ready    (ihp_rin_ready),
    .rin_data     (rin_data),
    .rout_valid   (ihp_rout_valid),
    .rout_ready   (rout_ready),
    .rout_data    (ihp_rout_data),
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
    .ahb_readyout (ihp_ahb_readyout),
    .ahb_rdata    (ihp_ahb_rdata),
    .ahb_resp     (ihp_ahb_resp),
    .pix_in       (pix_in),
    .pix_out      (ihp_pix_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (ihp_scan_out)
  );

  // ==========================================================================
  // Output samples
  // ==========================================================================

  localparam int SAMPLE_W = 276;

  logic [SAMPLE_W-1:0] sky130_sample;
  logic [SAMPLE_W-1:0] ihp_sample;

  assign sky130_sample = {rin_ready, rout_valid, rout_data, ahb_readyout,
                          ahb_rdata, ahb_resp, pix_out, scan_out};
  assign ihp_sample    = {ihp_rin_ready, ihp_rout_valid, ihp_rout_data, ihp_ahb_readyout,
                          ihp_ahb_rdata, ihp_ahb_resp, ihp_pix_out, ihp_scan_out};

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint    cycles         = 0;
  longint    unknown_cycles = 0;
  longint    rin_beats      = 0;
  longint    rout_beats     = 0;
  longint    ahb_waits      = 0;
  bit [63:0] sky130_digest  = 64'hCBF2_9CE4_8422_2325;
  bit [63:0] ihp_digest     = 64'hCBF2_9CE4_8422_2325;
  bit        differed       = 1'b0;

  // FNV-1a hash of every sample, 32 bits at a time, unknown bits read as 0
  function automatic bit [63:0] fold(bit [63:0] digest, logic [SAMPLE_W-1:0] sample);
    bit [287:0] known = 288'(sample);
    for (int part = 0; part < 288; part += 32) begin
      digest ^= 64'(known[part +: 32]);
      digest *= 64'h0000_0100_0000_01B3;
    end
    return digest;
  endfunction

  function automatic void show_port(string name, logic [159:0] sky130_value, logic [159:0] ihp_value);
    if (sky130_value !== ihp_value) begin
      $display("  %s: sky130 0x%0h, ihp 0x%0h", name, sky130_value, ihp_value);
    end
  endfunction

  // Ports are sampled mid-cycle, when every output has settled after the
  // rising edge. The testbench places no fabric clock edge there.
  always @(negedge clk) begin
    if (!differed) begin
      cycles++;
      sky130_digest = fold(sky130_digest, sky130_sample);
      ihp_digest    = fold(ihp_digest, ihp_sample);
      if ($isunknown(sky130_sample)) begin
        unknown_cycles++;
      end
      if (rin_valid && rin_ready) begin
        rin_beats++;
      end
      if (rout_valid && rout_ready) begin
        rout_beats++;
      end
      if (ahb_readyout === 1'b0) begin
        ahb_waits++;
      end

      if (sky130_sample !== ihp_sample) begin
        differed = 1'b1;
        $display("PORTCHECK first difference in core cycle %0d at %0.1f ns", cycles, $realtime);
        show_port("rin_ready",    rin_ready,    ihp_rin_ready);
        show_port("rout_valid",   rout_valid,   ihp_rout_valid);
        show_port("rout_data",    rout_data,    ihp_rout_data);
        show_port("ahb_readyout", ahb_readyout, ihp_ahb_readyout);
        show_port("ahb_rdata",    ahb_rdata,    ihp_ahb_rdata);
        show_port("ahb_resp",     ahb_resp,     ihp_ahb_resp);
        show_port("pix_out",      pix_out,      ihp_pix_out);
        show_port("scan_out",     scan_out,     ihp_scan_out);
        $error("PORTCHECK FAIL: the netlists differ in core cycle %0d", cycles);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    $display("PORTCHECK cycles %0d, rin beats %0d, rout beats %0d, AHB wait cycles %0d, cycles with unknown bits %0d",
             cycles, rin_beats, rout_beats, ahb_waits, unknown_cycles);
    $display("PORTCHECK digest sky130 %016h, ihp %016h", sky130_digest, ihp_digest);
    if (!differed && cycles > 0 && sky130_digest == ihp_digest) begin
      $display("PORTCHECK PASS");
    end else if (!differed) begin
      $display("PORTCHECK FAIL: no cycle compared or the digests differ");
    end
  end

endmodule
