// Reset synchronizer with asynchronous assertion and synchronous release.
module psf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // The tester drives the reset pin directly while scan_mode is high.
  assign rst_sync_n = scan_mode ? rst_n : sync_n;

endmodule
