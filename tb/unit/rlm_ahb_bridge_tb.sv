// ============================================================================
// rlm_ahb_bridge_tb.sv
// Unit testbench of the AHB-Lite bridge
// ============================================================================

`timescale 1ns / 1ps

module rlm_ahb_bridge_tb;

  localparam int FCLK_TIMEOUT = 400;

  // Transfer kinds seen in the data phase
  localparam int KIND_NONE        = 0;
  localparam int KIND_IDLE        = 1;
  localparam int KIND_UNSUPPORTED = 2;
  localparam int KIND_ACCESS      = 3;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk    = 1'b0;
  logic fclk   = 1'b0;
  logic rst_n  = 1'b1;
  logic frst_n = 1'b1;
  logic core_rst_n;
  real  fclk_half;
  real  core_low_time = 0.0;
  real  core_fall_time = 0.0;

  initial begin
    fclk_half = 10.0 + real'($urandom_range(3000)) / 1000.0;
    #(real'($urandom_range(9999)) / 1000.0);
    forever #5.0 clk = ~clk;
  end

  initial begin
    #(real'($urandom_range(19999)) / 1000.0);
    forever #(fclk_half) fclk = ~fclk;
  end

  rlm_reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // Last time the core was seen in reset, and when that reset began
  always @(posedge clk or posedge fclk or negedge core_rst_n or posedge core_rst_n) begin
    if (!core_rst_n) begin
      core_low_time = $realtime;
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;

  rlm_ahb_bridge u_dut (
    .fclk         (fclk),
    .frst_n       (frst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_mastlock (1'b0),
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
  // Bookkeeping
  // --------------------------------------------------------------------------

  int errors = 0;

  int          executed     [int];
  logic [31:0] result_rdata [int];
  logic        result_error [int];
  logic [11:2] id_addr      [int];
  logic        id_write     [int];
  logic [31:0] id_wdata     [int];
  int          aborted      [$];

  int count_okay_read    = 0;
  int count_okay_write   = 0;
  int count_error_access = 0;
  int count_unsupported  = 0;
  int count_idle         = 0;
  int count_fabric_reset = 0;
  int count_core_reset   = 0;
  int count_reset_error  = 0;
  int count_first_after  = 0;
  int count_late_execute = 0;
  int okay_cycles_min    = 1000;
  int okay_cycles_sum    = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register side model
  // --------------------------------------------------------------------------

  logic [31:0] memory [1024];
  logic        model_busy;
  int          model_wait;
  int          model_id;
  logic [11:2] model_addr;
  logic        model_write;
  logic [31:0] model_wdata;
  int          current_id = -1;
  logic        current_open = 1'b0;

  initial begin
    for (int word = 0; word < 1024; word++) begin
      memory[word] = 32'hA5A5_0000 | word;
    end
  end

  // The upper quarter of the map answers with an error
  function automatic logic error_region(input logic [11:2] addr);
    return addr[11:10] == 2'b11;
  endfunction

  function automatic logic same_words(input int id);
    return id_addr[id] == reg_addr && id_write[id] == reg_write
        && (!reg_write || id_wdata[id] == reg_wdata);
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      model_busy <= 1'b0;
      reg_done   <= 1'b0;
    end else begin
      reg_done <= 1'b0;

      // Held words must stay put for as long as the access is open
      if (model_busy) begin
        if (reg_addr != model_addr || reg_write != model_write
            || (model_write && reg_wdata != model_wdata)) begin
          fail("held word changed during an access");
        end
        if (model_wait == 0) begin
          model_busy <= 1'b0;
          reg_done   <= 1'b1;
          if (error_region(model_addr)) begin
            reg_error <= 1'b1;
            result_error[model_id] = 1'b1;
          end else begin
            reg_error <= 1'b0;
            if (model_write) begin
              memory[model_addr] = model_wdata;
            end
            reg_rdata <= memory[model_addr];
            result_rdata[model_id] = memory[model_addr];
            result_error[model_id] = 1'b0;
          end
          if (executed.exists(model_id)) begin
            fail($sformatf("transfer %0d executed twice", model_id));
          end
          executed[model_id] = 1;
        end else begin
          model_wait <= model_wait - 1;
        end
      end

      if (reg_req) begin
        int match;
        match = -1;
        if (model_busy) begin
          fail("request while an access is open");
        end
        if (current_open && same_words(current_id)) begin
          match = current_id;
          aborted.delete();
        end else begin
          foreach (aborted[index]) begin
            if (same_words(aborted[index])) begin
              match = aborted[index];
              count_late_execute++;
            end
          end
        end
        if (match < 0) begin
          fail($sformatf("access to %h matches no transfer", {reg_addr, 2'b00}));
        end
        model_busy  <= 1'b1;
        model_id    <= match;
        model_addr  <= reg_addr;
        model_write <= reg_write;
        model_wdata <= reg_wdata;
        model_wait  <= ($urandom_range(9) == 0) ? $urandom_range(40) : $urandom_range(3);
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------

  logic        ap_sel;
  logic [1:0]  ap_trans;
  logic [11:0] ap_addr;
  logic        ap_write;
  logic [2:0]  ap_size;
  logic [31:0] ap_wdata;
  int          ap_kind;
  int          ap_id;

  int          dp_kind;
  int          dp_id;
  logic        dp_write;
  logic [31:0] dp_wdata;
  real         dp_time;
  int          dp_cycles;
  logic        dp_first;
  logic        dp_core_down;
  logic        previous_readyout;
  logic        previous_resp;
  logic        traffic_on = 1'b1;
  logic        first_after_reset = 1'b0;
  int          next_id = 0;
  logic [11:2] last_addr = '0;
  event        access_accepted;

  assign ahb_sel   = ap_sel;
  assign ahb_addr  = ap_addr;
  assign ahb_trans = ap_trans;
  assign ahb_write = ap_write;
  assign ahb_size  = ap_size;
  assign ahb_wdata = dp_wdata;
  assign ahb_ready = (dp_kind != KIND_NONE) ? ahb_readyout : 1'b1;

  // Builds the next address phase and drives it at the edge like a register
  task automatic new_address_phase(input logic access_only);
    int          choice;
    int          id;
    logic [11:2] word;
    logic        sel;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          kind;

    choice = access_only ? 99 : $urandom_range(99);
    id     = next_id;
    next_id++;
    write  = 1'($urandom_range(1));
    wdata  = {16'($urandom_range(65535)), 16'(id)};
    sel    = 1'b1;
    size   = 3'd2;
    do begin
      word = ($urandom_range(9) == 0 && !access_only) ? {2'b11, 8'($urandom_range(255))}
                                                      : 10'($urandom_range(767));
    end while (word == last_addr);
    last_addr = word;
    addr      = {word, 2'b00};

    if (!traffic_on) begin
      sel   = 1'b0;
      trans = 2'b00;
      kind  = KIND_NONE;
    end else if (choice < 8) begin
      sel   = 1'b0;
      trans = 2'($urandom_range(3));
      kind  = KIND_NONE;
    end else if (choice < 18) begin
      trans = 2'($urandom_range(1));
      kind  = KIND_IDLE;
    end else if (choice < 28) begin
      trans = 2'b10 | 2'($urandom_range(1));
      kind  = KIND_UNSUPPORTED;
      if ($urandom_range(1) == 0) begin
        size = 3'($urandom_range(1));
      end else if ($urandom_range(1) == 0) begin
        size = 3'(3 + $urandom_range(4));
      end else begin
        addr[1:0] = 2'(1 + $urandom_range(2));
      end
    end else begin
      trans = 2'b10 | 2'($urandom_range(1));
      kind  = KIND_ACCESS;
    end

    id_addr[id]  = addr[11:2];
    id_write[id] = write;
    id_wdata[id] = wdata;

    ap_id    <= id;
    ap_sel   <= sel;
    ap_trans <= trans;
    ap_addr  <= addr;
    ap_write <= write;
    ap_size  <= size;
    ap_wdata <= wdata;
    ap_kind  <= kind;
  endtask

  // Completion checks, on the cycle in which the data phase ends
  task automatic check_completion();
    logic error_allowed;
    error_allowed = (core_low_time + 3.0 * 2.0 * fclk_half >= dp_time) || !core_rst_n;
    case (dp_kind)
      KIND_IDLE: begin
        count_idle++;
        if (ahb_resp || dp_cycles != 1) begin
          fail("IDLE or BUSY transfer not a zero-wait OKAY");
        end
      end

      KIND_UNSUPPORTED: begin
        count_unsupported++;
        if (!ahb_resp) begin
          fail("unsupported size or alignment ended OKAY");
        end
      end

      KIND_ACCESS: begin
        if (dp_core_down && !ahb_resp) begin
          fail($sformatf("transfer %0d accepted while the core was in reset", dp_id));
        end
        if (dp_first && !ahb_resp) begin
          count_first_after++;
        end
        if (ahb_resp) begin
          if (executed.exists(dp_id) && result_error[dp_id]) begin
            count_error_access++;
          end else if (error_allowed) begin
            count_reset_error++;
          end else begin
            fail($sformatf("transfer %0d ended with ERROR", dp_id));
          end
        end else begin
          if (!executed.exists(dp_id)) begin
            fail($sformatf("transfer %0d ended OKAY without being executed", dp_id));
          end else if (result_error[dp_id]) begin
            fail($sformatf("transfer %0d ended OKAY after an error", dp_id));
          end else if (!dp_write && ahb_rdata != result_rdata[dp_id]) begin
            fail($sformatf("transfer %0d read %h, expected %h", dp_id, ahb_rdata, result_rdata[dp_id]));
          end else begin
            okay_cycles_sum += dp_cycles;
            if (dp_cycles < okay_cycles_min) begin
              okay_cycles_min = dp_cycles;
            end
            if (dp_write) begin
              count_okay_write++;
            end else begin
              count_okay_read++;
            end
          end
        end
      end

      default: begin
      end
    endcase

    // ERROR takes two cycles, the first with HREADYOUT low
    if (ahb_resp && (previous_readyout || !previous_resp)) begin
      fail("ERROR response not two cycles long");
    end
  endtask

  always @(posedge fclk or negedge frst_n) begin
    if (!frst_n) begin
      if (dp_kind == KIND_ACCESS) begin
        aborted.push_back(dp_id);
      end
      current_open      <= 1'b0;
      dp_kind           <= KIND_NONE;
      dp_cycles         <= 0;
      previous_readyout <= 1'b1;
      previous_resp     <= 1'b0;
      first_after_reset <= 1'b1;
      // The master presents an access already in the first cycle after release
      new_address_phase(1'b1);
    end else begin
      previous_readyout <= ahb_readyout;
      previous_resp     <= ahb_resp;
      dp_cycles         <= dp_cycles + 1;
      if (dp_kind == KIND_NONE && !ahb_readyout) begin
        fail("HREADYOUT low with no transfer of this slave");
      end
      if (dp_cycles > FCLK_TIMEOUT) begin
        fail($sformatf("transfer %0d never completed", dp_id));
        $fatal(1, "bridge hung");
      end
      if (ahb_ready) begin
        if (dp_kind != KIND_NONE) begin
          check_completion();
        end
        first_after_reset <= 1'b0;
        dp_first  <= first_after_reset;
        dp_core_down <= !core_rst_n && ($realtime - core_fall_time > 6.0 * fclk_half);
        dp_kind   <= ap_kind;
        dp_id     <= ap_id;
        dp_write  <= ap_write;
        dp_wdata  <= ap_write ? ap_wdata : 32'($urandom);
        dp_time   <= $realtime;
        dp_cycles <= 1;
        if (ap_kind == KIND_ACCESS) begin
          current_id   <= ap_id;
          current_open <= 1'b1;
          -> access_accepted;
        end else begin
          current_open <= 1'b0;
        end
        new_address_phase(1'b0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset drivers
  // --------------------------------------------------------------------------

  // The bus reset is released just after a rising fclk edge
  task automatic fabric_reset(input int cycles);
    count_fabric_reset++;
    frst_n = 1'b0;
    repeat (cycles) @(posedge fclk);
    #0.2;
    frst_n = 1'b1;
    #0.2;
    if (!ahb_readyout || ahb_resp) begin
      fail("bridge not idle after a fabric reset");
    end
  endtask

  // At least 60 ns long, so the fabric side always sees it
  task automatic core_reset(input int nanoseconds);
    count_core_reset++;
    rst_n = 1'b0;
    #(real'(nanoseconds));
    rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (60) @(posedge fclk);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  // Both resets fall after time zero so that every register sees the edge
  initial begin
    #0.5;
    rst_n  = 1'b0;
    frst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    repeat (3) @(posedge fclk);
    #0.2;
    frst_n = 1'b1;
    #0.2;
    if (!ahb_readyout) begin
      fail("HREADYOUT low after reset");
    end

    // Free traffic
    repeat (3000) @(posedge fclk);

    // Fabric reset in each cycle of a transfer, read and write
    for (int delay = 0; delay < 24; delay++) begin
      @(access_accepted);
      repeat (delay) @(posedge fclk);
      #(real'($urandom_range(15000)) / 1000.0);
      fabric_reset(2 + $urandom_range(1));
      settle();
    end

    // Core reset in each clk cycle of a transfer
    for (int delay = 0; delay < 48; delay++) begin
      @(access_accepted);
      repeat (delay) @(posedge clk);
      #(real'($urandom_range(9000)) / 1000.0);
      core_reset(60 + $urandom_range(80));
      settle();
    end

    // Both resets, at the same time and overlapping
    for (int delay = 0; delay < 24; delay++) begin
      @(access_accepted);
      repeat (delay) @(posedge clk);
      fork
        core_reset(60 + $urandom_range(60));
        begin
          #(real'($urandom_range(60000)) / 1000.0);
          fabric_reset(2 + $urandom_range(2));
        end
      join
      settle();
    end

    // Random resets in random traffic
    repeat (60) begin
      repeat ($urandom_range(200)) @(posedge fclk);
      #(real'($urandom_range(19000)) / 1000.0);
      case ($urandom_range(2))
        0: fabric_reset(2 + $urandom_range(3));
        1: core_reset(60 + $urandom_range(200));
        default: begin
          fork
            core_reset(60 + $urandom_range(200));
            fabric_reset(2 + $urandom_range(3));
          join
        end
      endcase
    end

    settle();
    traffic_on = 1'b0;
    repeat (FCLK_TIMEOUT / 2) @(posedge fclk);

    $display("fclk period %.3f ns", 2.0 * fclk_half);
    $display("OKAY reads %0d, OKAY writes %0d, ERROR from the register side %0d",
             count_okay_read, count_okay_write, count_error_access);
    $display("OKAY data phase %0d fclk cycles at least, %.1f on average",
             okay_cycles_min, real'(okay_cycles_sum) / real'(count_okay_read + count_okay_write));
    $display("unsupported %0d, IDLE or BUSY %0d", count_unsupported, count_idle);
    $display("fabric resets %0d, core resets %0d, ERROR near a core reset %0d",
             count_fabric_reset, count_core_reset, count_reset_error);
    $display("OKAY accesses in the first cycle after a fabric reset %0d, late executions %0d",
             count_first_after, count_late_execute);
    if (count_okay_read < 100 || count_okay_write < 100 || count_first_after < 30) begin
      fail("too little traffic");
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
