// ============================================================================
// rlm_ahb_bridge.sv
// AHB-Lite slave and crossing to the core clock
// ============================================================================

module rlm_ahb_bridge (
  input  logic        fclk,
  input  logic        frst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic        ahb_mastlock,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    ERROR
  } bus_state_t;

  bus_state_t  state;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_running;
  logic        address_phase;
  logic        unsupported;
  logic        raise_request;
  logic [11:2] pending_addr;
  logic        pending_write;
  logic [11:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        resp;
  logic [31:0] rdata;
  logic        armed;
  logic        busy;

  // --------------------------------------------------------------------------
  // Crossing synchronizers
  // --------------------------------------------------------------------------

  // Both fabric copies come out of reset as "core running, acknowledge high",
  // so a transfer right after a fabric reset is accepted and then waits for
  // the real acknowledge to be seen low.
  rlm_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_state_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  rlm_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Comes out of reset high so a request left over from before a core reset
  // is not taken until it has been seen low
  rlm_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  assign address_phase = ahb_sel && ahb_ready && ahb_trans[1] && (state == IDLE);
  assign unsupported   = (ahb_size != SIZE_WORD) || (ahb_addr[1:0] != 2'b00);
  assign raise_request = (state == REQUEST) && core_running && !acknowledge_seen;

  always_ff @(posedge fclk or negedge frst_n) begin
    if (!frst_n) begin
      state   <= IDLE;
      request <= 1'b0;
      resp    <= 1'b0;
      rdata   <= '0;
    end else begin
      case (state)
        IDLE: begin
          resp <= 1'b0;
          if (address_phase) begin
            if (unsupported) begin
              state <= ERROR;
              resp  <= 1'b1;
            end else begin
              state <= REQUEST;
            end
          end
        end

        REQUEST: begin
          if (!core_running) begin
            state <= ERROR;
            resp  <= 1'b1;
          end else if (!acknowledge_seen) begin
            state   <= ACKNOWLEDGE;
            request <= 1'b1;
          end
        end

        // An acknowledge seen before the core reset wins
        ACKNOWLEDGE: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            rdata   <= response_rdata;
            if (response_error) begin
              state <= ERROR;
              resp  <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else if (!core_running) begin
            request <= 1'b0;
            state   <= ERROR;
            resp    <= 1'b1;
          end
        end

        // First error cycle, the second is IDLE with resp still high
        ERROR: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ahb_readyout = (state == IDLE);
  assign ahb_resp     = resp;
  assign ahb_rdata    = rdata;

  // Address phase
  always_ff @(posedge fclk) begin
    if (address_phase) begin
      pending_addr  <= ahb_addr[11:2];
      pending_write <= ahb_write;
    end
  end

  // Held words, no reset so that a fabric reset never changes one under the
  // core. They load only while the acknowledge is seen low, which the core
  // keeps high until it has finished any access it took.
  always_ff @(posedge fclk) begin
    if (raise_request) begin
      held_addr  <= pending_addr;
      held_write <= pending_write;
      if (pending_write) begin
        held_wdata <= ahb_wdata;
      end
    end
  end

  assign reg_write = held_write;
  assign reg_addr  = held_addr;
  assign reg_wdata = held_wdata;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  assign reg_req = request_seen && armed && !busy && !acknowledge;

  // A request that falls while the access is still open leaves the
  // acknowledge high until the access ends, so the bridge cannot raise the
  // next request early after a fabric reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      busy        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end else if (reg_req) begin
        armed <= 1'b0;
      end

      if (reg_req) begin
        busy <= 1'b1;
      end else if (reg_done) begin
        busy <= 1'b0;
      end

      if (busy) begin
        if (reg_done || !request_seen) begin
          acknowledge <= 1'b1;
        end
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response words, no reset so that a core reset leaves the data intact
  always_ff @(posedge clk) begin
    if (busy && reg_done) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule
