// Host side of the flush handshake between the two clock domains.
module psf_flush_host (
  input  logic host_clk,
  input  logic host_rst_sync_n,
  input  logic flush_command,      // core_clk level
  input  logic read_pointer_zero,  // synchronized read pointer is 0
  output logic host_request,
  output logic host_acknowledge,
  output logic host_clear,
  output logic host_flush_active
);

  typedef enum logic [2:0] {
    REQUEST,
    HALT,
    HALT2,
    ACK,
    RUN
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   command_sync;
  logic   request_q;
  logic   acknowledge_q;
  logic   flush_active_q;

  psf_sync_bit u_command_sync (
    .clk      (host_clk),
    .async_in (flush_command),
    .sync_out (command_sync)
  );

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      REQUEST: begin
        if (command_sync) begin
          state_next = HALT;
        end
      end
      HALT: begin
        state_next = HALT2;
      end
      HALT2: begin
        state_next = ACK;
      end
      ACK: begin
        if (!command_sync && read_pointer_zero) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (command_sync) begin
          state_next = HALT;
        end
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  // STATE AND CROSSING LEVELS
  // The request and acknowledge levels leave this domain, so they come
  // straight from flip-flops and never from a decode of the state.
  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      state_q        <= REQUEST;
      request_q      <= 1'b1;
      acknowledge_q  <= 1'b0;
      flush_active_q <= 1'b1;
    end else begin
      state_q        <= state_next;
      request_q      <= (state_next == REQUEST);
      acknowledge_q  <= (state_next == ACK);
      flush_active_q <= (state_next != RUN);
    end
  end

  assign host_request      = request_q;
  assign host_acknowledge  = acknowledge_q;
  assign host_flush_active = flush_active_q;
  assign host_clear        = (state_q == HALT) || (state_q == HALT2);

endmodule
