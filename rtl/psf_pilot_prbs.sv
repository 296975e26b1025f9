// Pilot sign generator on the PRBS-15 x^15 + x^14 + 1, four bits per pilot.
module psf_pilot_prbs (
  input  logic        core_clk,
  input  logic        load,           // superframe start, state takes the seed
  input  logic [14:0] seed,
  input  logic [1:0]  advance,        // pilots in the cycle, 0 to 2
  output logic [7:0]  pilot_signs     // [3:0] first pilot, [7:4] second pilot
);

  logic [14:0] state_q;
  logic [7:0]  signs_q;
  logic [7:0]  emitted;

  // NEXT EIGHT OUTPUT BITS
  for (genvar step = 0; step < 8; step++) begin : gen_emitted
    assign emitted[step] = state_q[14 - step] ^ state_q[13 - step];
  end

  // STATE AND SIGN REGISTERS
  always_ff @(posedge core_clk) begin
    signs_q <= emitted;
    if (load) begin
      state_q <= seed;
    end else if (advance == 2'd1) begin
      state_q <= {state_q[10:0], emitted[0], emitted[1], emitted[2], emitted[3]};
    end else if (advance == 2'd2) begin
      state_q <= {state_q[6:0], emitted[0], emitted[1], emitted[2], emitted[3], emitted[4], emitted[5], emitted[6], emitted[7]};
    end
  end

  assign pilot_signs = signs_q;

endmodule
