// Synchronizer model whose first stage may catch a recent input change a cycle late.
`timescale 1ns / 1ps

module psf_sync_bit (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic    meta_q;
  logic    sync_q;
  logic    previous_in = 1'b0;
  logic    current_in = 1'b0;
  realtime change_time = -10.0;

  always @(async_in) begin
    previous_in = current_in;
    current_in = async_in;
    change_time = $realtime;
  end

  // A change less than a core period old resolves either way, so the bits of
  // one bus and the levels of one handshake arrive up to a cycle apart.
  always @(posedge clk) begin
    if ($realtime - change_time < 1.0 && ($urandom % 2) == 1) begin
      meta_q <= previous_in;
    end else begin
      meta_q <= async_in;
    end
    sync_q <= meta_q;
  end

  assign sync_out = sync_q;

endmodule
