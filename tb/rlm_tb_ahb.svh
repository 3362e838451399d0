// ============================================================================
// rlm_tb_ahb.svh
// AHB-Lite master, bus and register access
// ============================================================================

  localparam bit [1:0] TRANS_IDLE   = 2'b00;
  localparam bit [1:0] TRANS_BUSY   = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;
  localparam bit [1:0] TRANS_SEQ    = 2'b11;

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_ERROR       = 12'h00C;
  localparam bit [11:0] REG_MODE        = 12'h010;
  localparam bit [11:0] REG_LAST_COLUMN = 12'h014;
  localparam bit [11:0] REG_ELEMENT     = 12'h018;
  localparam bit [11:0] REG_FRAMES      = 12'h01C;
  localparam bit [11:0] REG_SEGMENT     = 12'h400;

  localparam bit [31:0] ID_VALUE     = 32'h524C_4D10;
  localparam bit [31:0] ELEMENT_MASK = 32'h000F_771F;

  localparam int AHB_WAIT_LIMIT = 400;

  // Function calls in the arguments of new() are passed as 0 by the
  // simulator, so callers set such fields after construction
  class ahb_op;
    bit        sel   = 1'b1;
    bit [1:0]  trans = TRANS_NONSEQ;
    bit        write = 1'b0;
    bit [2:0]  size  = 3'd2;
    bit [11:0] addr  = '0;
    bit [31:0] wdata = '0;

    bit        done    = 1'b0;
    bit        error   = 1'b0;
    bit        aborted = 1'b0;
    bit [31:0] rdata   = '0;
    int        waits   = 0;
    realtime   address_time = 0.0;
    realtime   end_time     = 0.0;

    function new(bit write_in, bit [11:0] addr_in, bit [31:0] wdata_in);
      write = write_in;
      addr  = addr_in;
      wdata = wdata_in;
    endfunction
  endclass

  // ==========================================================================
  // Master and bus
  // ==========================================================================

  ahb_op  ahb_pending[$];
  ahb_op  ahb_address_op   = null;
  ahb_op  ahb_data_op      = null;
  bit     ahb_data_at_dut  = 1'b0;
  bit     ahb_data_idle    = 1'b0;
  bit     ahb_error_first  = 1'b0;
  bit     other_ready      = 1'b1;
  int     other_waits      = 0;

  int     ahb_idle_percent   = 10;
  int     ahb_other_percent  = 5;
  int     ahb_cancel_percent = 50;
  longint ahb_transfers      = 0;

  // HREADY of the bus comes from the slave that owns the data phase
  assign ahb_ready = ahb_data_at_dut ? ahb_readyout : other_ready;

  task automatic drive_address(ahb_op op);
    if (op == null) begin
      ahb_sel      = chance(50);
      ahb_trans    = TRANS_IDLE;
      ahb_addr     = 12'(random32());
      ahb_write    = random32() % 2;
      ahb_size     = 3'(random32());
    end else begin
      ahb_sel      = op.sel;
      ahb_trans    = op.trans;
      ahb_addr     = op.addr;
      ahb_write    = op.write;
      ahb_size     = op.size;
    end
    ahb_burst    = 3'(random32());
    ahb_prot     = 4'(random32());
    ahb_mastlock = random32() % 2;
  endtask

  function automatic void abort_transfers();
    if (ahb_address_op != null) begin
      ahb_address_op.aborted = 1'b1;
      ahb_address_op.done    = 1'b1;
    end
    if (ahb_data_op != null) begin
      ahb_data_op.aborted = 1'b1;
      ahb_data_op.done    = 1'b1;
    end
    ahb_address_op  = null;
    ahb_data_op     = null;
    ahb_data_at_dut = 1'b0;
    ahb_data_idle   = 1'b0;
    ahb_error_first = 1'b0;
    other_ready     = 1'b1;
    other_waits     = 0;
  endfunction

  // The bus reset also resets this master, which drops its transfers at once
  always @(negedge frst_n) begin
    abort_transfers();
    ahb_sel   = 1'b0;
    ahb_trans = TRANS_IDLE;
  end

  task automatic ahb_step();
    bit        sampled_reset = !frst_n;
    bit        ready         = ahb_ready;
    bit        resp          = ahb_resp;
    bit [31:0] rdata         = ahb_rdata;
    bit        next_at_dut   = 1'b0;
    bit        next_idle     = 1'b0;
    bit        cancel        = 1'b0;
    ahb_op     next_op       = null;

    if (sampled_reset) begin
      ready = 1'b1;
    end else begin

      // Response rules of this slave
      if (ahb_data_at_dut) begin
        if (ahb_error_first && !(ready && resp)) begin
          fail("ERROR response without its second cycle");
        end
        if (!ahb_error_first && ready && resp) begin
          fail("ERROR response without its first cycle");
        end
        if (ahb_data_idle && !(ready && !resp)) begin
          fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
        end
        ahb_error_first = !ready && resp;
      end else begin
        ahb_error_first = 1'b0;
      end

      if (ready) begin
        if (ahb_data_op != null) begin
          ahb_data_op.error    = ahb_data_at_dut ? resp : 1'b0;
          ahb_data_op.rdata    = rdata;
          ahb_data_op.end_time = $realtime;
          ahb_data_op.done     = 1'b1;
          ahb_transfers++;
        end
        next_at_dut = ahb_sel;
        next_idle   = ahb_sel && !ahb_trans[1];
        other_waits = (!ahb_sel && ahb_trans[1]) ? random_range(0, 3) : 0;
      end else begin
        if (ahb_data_op != null) begin
          ahb_data_op.waits++;
          if (ahb_data_op.waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB transfer to 0x%03x still waiting after %0d cycles", ahb_data_op.addr, AHB_WAIT_LIMIT));
            finish_run();
          end
        end
        if (!ahb_data_at_dut && other_waits > 0) begin
          other_waits--;
        end
        cancel = ahb_error_first && ahb_address_op != null && ahb_address_op.sel && chance(ahb_cancel_percent);
      end
    end

    #(DRIVE_DELAY_NS);

    if (!frst_n) begin
      return;
    end

    if (ready) begin
      ahb_data_op     = ahb_address_op;
      ahb_data_at_dut = next_at_dut;
      ahb_data_idle   = next_idle;
      other_ready     = (other_waits == 0);
      if (ahb_data_op != null) begin
        ahb_data_op.address_time = $realtime - DRIVE_DELAY_NS;
        ahb_wdata = ahb_data_op.write ? ahb_data_op.wdata : random32();
      end else begin
        ahb_wdata = random32();
      end

      // Next address phase: a queued transfer, another slave's, or idle
      if (ahb_pending.size() > 0 && !chance(ahb_idle_percent)) begin
        next_op = ahb_pending.pop_front();
      end else if (chance(ahb_other_percent)) begin
        next_op       = new(1'b0, 12'h0, 32'h0);
        next_op.sel   = 1'b0;
        next_op.write = random32() % 2;
        next_op.addr  = 12'(random32());
        next_op.wdata = random32();
      end
      ahb_address_op = next_op;
      drive_address(next_op);
    end else begin
      if (!ahb_data_at_dut) begin
        other_ready = (other_waits == 0);
      end

      // The master may cancel the next transfer in the first ERROR cycle
      if (cancel) begin
        ahb_pending.push_front(ahb_address_op);
        ahb_address_op = null;
        ahb_trans      = TRANS_IDLE;
      end
    end
  endtask

  initial begin : ahb_master
    forever begin
      @(posedge fclk);
      ahb_step();
    end
  end

  // ==========================================================================
  // Access tasks
  // ==========================================================================

  task automatic ahb_run(ahb_op op);
    ahb_pending.push_back(op);
    while (!op.done) begin
      @(posedge fclk);
    end
  endtask

  task automatic ahb_run_all(ahb_op ops[$]);
    foreach (ops[k]) begin
      ahb_pending.push_back(ops[k]);
    end
    foreach (ops[k]) begin
      while (!ops[k].done) begin
        @(posedge fclk);
      end
    end
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    ahb_op op = new(1'b1, addr, data);
    if (addr == REG_CTRL && data[0]) begin
      input_enabled = 1'b1;
    end
    ahb_run(op);
    if (op.error || op.aborted) begin
      fail($sformatf("write of 0x%08x to 0x%03x did not end with OKAY", data, addr));
    end else begin
      shadow_write(addr, data);
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    ahb_op op = new(1'b0, addr, '0);
    ahb_run(op);
    if (op.error || op.aborted) begin
      fail($sformatf("read of 0x%03x did not end with OKAY", addr));
    end
    data = op.rdata;
  endtask

  task automatic reg_check(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, addr, data, expected));
    end
  endtask

  // Closing the input takes effect once the write has landed
  task automatic disable_input();
    reg_write(REG_CTRL, 32'h0);
    repeat (2) @(posedge clk);
    input_enabled = 1'b0;
  endtask
