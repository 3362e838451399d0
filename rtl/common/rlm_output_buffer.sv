// ============================================================================
// rlm_output_buffer.sv
// Output FIFO in four memory banks, two runs per beat
// ============================================================================

module rlm_output_buffer
  import rlm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANE_COUNT_W-1:0] in_count,
  input  logic [LANES-1:0][31:0]  in_word,
  output logic                    in_space,

  output logic                    rout_valid,
  input  logic                    rout_ready,
  output logic [63:0]             rout_data
);

  localparam int FIFO_BANKS   = 4;
  localparam int BANK_SEL_W   = 2;
  localparam int BANK_ADDR_W  = 9;
  localparam int FIFO_WORDS   = FIFO_BANKS << BANK_ADDR_W;
  localparam int FILL_W       = 12;
  localparam int SPACE_MARGIN = 8;
  localparam int BEAT_PLACES  = 4;
  localparam int PLACE_W      = 3;
  localparam int SKID_DEPTH   = BEAT_PLACES - 1;
  localparam int SKID_W       = 2;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Lane i goes to bank (write_bank + i) mod 4. Bank addresses are registers,
  // so only the data and the enables pass logic on their way to the macros.
  logic [BANK_SEL_W-1:0]                  write_bank;
  logic [FIFO_BANKS-1:0][BANK_ADDR_W-1:0] write_addr;
  logic [FIFO_BANKS-1:0]                  write_enable;
  logic [FIFO_BANKS-1:0][31:0]            write_data;

  for (genvar bank = 0; bank < FIFO_BANKS; bank++) begin : g_write
    logic [BANK_SEL_W-1:0] lane;

    assign lane               = BANK_SEL_W'(bank) - write_bank;
    assign write_enable[bank] = {1'b0, lane} < in_count;
    assign write_data[bank]   = in_word[lane];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_addr <= '0;
    end else begin
      write_bank <= write_bank + BANK_SEL_W'(in_count);
      for (int bank = 0; bank < FIFO_BANKS; bank++) begin
        if (write_enable[bank]) begin
          write_addr[bank] <= write_addr[bank] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Fill level
  // ==========================================================================

  // Words written and not yet read out of the macros
  logic [FILL_W-1:0] fill;
  logic [FILL_W-1:0] fill_next;
  logic              read_issue;
  logic              read_two;

  assign fill_next = fill + FILL_W'(in_count) - FILL_W'(read_issue) - FILL_W'(read_issue && read_two);

  // The coalescer loads its output register in a cycle with space, and the
  // macros take those words one cycle later, so the margin covers two loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill     <= '0;
      in_space <= 1'b0;
    end else begin
      fill     <= fill_next;
      in_space <= fill_next <= FILL_W'(FIFO_WORDS - SPACE_MARGIN);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [BANK_SEL_W-1:0]                  read_bank;
  logic [FIFO_BANKS-1:0][BANK_ADDR_W-1:0] read_addr;
  logic [FIFO_BANKS-1:0]                  read_enable;
  logic [FIFO_BANKS-1:0][31:0]            macro_rdata;
  logic [PLACE_W-1:0]                     places_taken;
  logic                                   read_credit;

  // Beats held or on their way must leave a place for this one
  assign read_credit = places_taken < PLACE_W'(BEAT_PLACES);
  assign read_issue  = fill != '0 && read_credit;
  assign read_two    = fill > FILL_W'(1);

  for (genvar bank = 0; bank < FIFO_BANKS; bank++) begin : g_read
    logic [BANK_SEL_W-1:0] offset;

    assign offset            = BANK_SEL_W'(bank) - read_bank;
    assign read_enable[bank] = read_issue && (offset == '0 || (offset == BANK_SEL_W'(1) && read_two));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= '0;
      read_addr <= '0;
    end else begin
      read_bank <= read_bank + BANK_SEL_W'(read_enable[0]) + BANK_SEL_W'(read_enable[1])
                             + BANK_SEL_W'(read_enable[2]) + BANK_SEL_W'(read_enable[3]);
      for (int bank = 0; bank < FIFO_BANKS; bank++) begin
        if (read_enable[bank]) begin
          read_addr[bank] <= read_addr[bank] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Memory banks
  // ==========================================================================

  for (genvar bank = 0; bank < FIFO_BANKS; bank++) begin : g_bank
    rlm_sram_512x32_2p u_sram (
      .clk          (clk),
      .write_enable (write_enable[bank]),
      .write_addr   (write_addr[bank]),
      .wdata        (write_data[bank]),
      .read_enable  (read_enable[bank]),
      .read_addr    (read_addr[bank]),
      .rdata        (macro_rdata[bank])
    );
  end

  // ==========================================================================
  // Read registers
  // ==========================================================================

  logic [FIFO_BANKS-1:0]       read_pending;
  logic [FIFO_BANKS-1:0][31:0] read_register;
  logic                        issued_valid;
  logic [BANK_SEL_W-1:0]       issued_bank;
  logic                        issued_pad;
  logic                        returned_valid;
  logic [BANK_SEL_W-1:0]       returned_bank;
  logic                        returned_pad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= '0;
      issued_valid   <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      read_pending   <= read_enable;
      issued_valid   <= read_issue;
      returned_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank   <= read_bank;
    issued_pad    <= !read_two;
    returned_bank <= issued_bank;
    returned_pad  <= issued_pad;
  end

  // The macro drives read data after the falling edge, so each read register
  // has half a period and sits beside its macro
  for (genvar bank = 0; bank < FIFO_BANKS; bank++) begin : g_read_register
    always_ff @(posedge clk) begin
      if (read_pending[bank]) begin
        read_register[bank] <= macro_rdata[bank];
      end
    end
  end

  // ==========================================================================
  // Output register and skid buffer
  // ==========================================================================

  // A read is issued only while the output register, the skid buffer and the
  // reads in flight leave a place free, so a returned beat always has room.
  // rout_ready only enables the output register and moves the pointers.
  logic [63:0]                 beat;
  logic                        head_load;
  logic [SKID_DEPTH-1:0][63:0] skid_data;
  logic [SKID_W-1:0]           skid_count;
  logic [SKID_W-1:0]           skid_read;
  logic [SKID_W-1:0]           skid_write;
  logic                        skid_push;
  logic                        skid_pop;

  assign beat[31:0]  = read_register[returned_bank];
  assign beat[63:32] = returned_pad ? 32'd0 : read_register[returned_bank + 1'b1];

  assign head_load = !rout_valid || rout_ready;
  assign skid_pop  = head_load && skid_count != '0;
  assign skid_push = returned_valid && !(head_load && skid_count == '0);

  assign places_taken = PLACE_W'(issued_valid) + PLACE_W'(returned_valid) + PLACE_W'(rout_valid) + PLACE_W'(skid_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rout_valid <= 1'b0;
      skid_count <= '0;
      skid_read  <= '0;
      skid_write <= '0;
    end else begin
      if (head_load) begin
        rout_valid <= skid_count != '0 || returned_valid;
      end
      skid_count <= skid_count + SKID_W'(skid_push) - SKID_W'(skid_pop);
      if (skid_pop) begin
        skid_read <= (skid_read == SKID_W'(SKID_DEPTH - 1)) ? '0 : skid_read + 1'b1;
      end
      if (skid_push) begin
        skid_write <= (skid_write == SKID_W'(SKID_DEPTH - 1)) ? '0 : skid_write + 1'b1;
      end
    end
  end

  // A returned beat is written at the skid write place even when it goes
  // straight to the output register, where it is then left unused
  always_ff @(posedge clk) begin
    if (head_load) begin
      rout_data <= (skid_count != '0) ? skid_data[skid_read] : beat;
    end
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (returned_valid && skid_write == SKID_W'(i)) begin
        skid_data[i] <= beat;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    fill <= FILL_W'(FIFO_WORDS));

  a_writes_fit_lanes: assert property (@(posedge clk) disable iff (!rst_n)
    in_count <= LANE_COUNT_W'(LANES));

  a_beat_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !returned_valid || head_load || skid_count != SKID_W'(SKID_DEPTH));

  a_rout_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rout_valid && !rout_ready) || (rout_valid && rout_data == $past(rout_data)));

endmodule
