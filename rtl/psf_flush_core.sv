// Core side of the flush handshake between the two clock domains.
module psf_flush_core (
  input  logic core_clk,
  input  logic core_rst_sync_n,
  input  logic host_request,        // host_clk level
  input  logic host_acknowledge,    // host_clk level
  input  logic underflow,
  input  logic write_pointer_zero,  // synchronized write pointer is 0
  output logic flush_command,
  output logic core_clear,
  output logic core_flush_active
);

  typedef enum logic [1:0] {
    RUN,
    HALT,
    DRAIN
  } state_t;

  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  state_t     state_q;
  state_t     state_next;
  logic       request_sync;
  logic       acknowledge_sync;
  logic [3:0] hold_count_q;
  logic       hold_done;
  logic       command_q;
  logic       flush_active_q;

  psf_sync_bit u_request_sync (
    .clk      (core_clk),
    .async_in (host_request),
    .sync_out (request_sync)
  );

  psf_sync_bit u_acknowledge_sync (
    .clk      (core_clk),
    .async_in (host_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // HOLD COUNTER
  // The command stays high for at least HOLD_CYCLES + 1 cycles, so the host
  // always sees it, and an acknowledge left high by an earlier flush has
  // cleared the synchronizer before it is trusted.
  assign hold_done = (hold_count_q == HOLD_CYCLES);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || (state_q != HALT)) begin
      hold_count_q <= 4'd0;
    end else if (!hold_done) begin
      hold_count_q <= hold_count_q + 4'd1;
    end
  end

  // NEXT STATE
  assign core_clear = (state_q == HALT) && hold_done && acknowledge_sync && write_pointer_zero;

  always_comb begin
    state_next = state_q;
    case (state_q)
      RUN: begin
        if (underflow || request_sync) begin
          state_next = HALT;
        end
      end
      HALT: begin
        if (core_clear) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!acknowledge_sync) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = HALT;
      end
    endcase
  end

  // STATE AND CROSSING LEVEL
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      state_q        <= HALT;
      command_q      <= 1'b1;
      flush_active_q <= 1'b1;
    end else begin
      state_q        <= state_next;
      command_q      <= (state_next == HALT);
      flush_active_q <= (state_next != RUN);
    end
  end

  assign flush_command     = command_q;
  assign core_flush_active = flush_active_q;

endmodule
