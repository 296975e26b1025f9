// Egress with tx_sof left out of reset and loaded only with data, a bad input for the four-state check.
module psf_egress (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,

  // FROM GATHER
  input  logic         gather_valid,
  input  logic         gather_sof,
  input  logic [191:0] gather_symbols,

  // EAST PINS
  output logic [191:0] tx_data,
  output logic         tx_valid,
  output logic         tx_sof
);

  logic [191:0] tx_data_q;
  logic         tx_valid_q;
  logic         tx_sof_q;

  always_ff @(posedge core_clk) begin
    if (gather_valid) begin
      tx_sof_q <= gather_sof;
    end
  end

  // Idle cycles carry label 0
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      tx_data_q <= 192'd0;
      tx_valid_q <= 1'b0;
    end else begin
      tx_data_q <= gather_symbols & {192{gather_valid}};
      tx_valid_q <= gather_valid;
    end
  end

  assign tx_data  = tx_data_q;
  assign tx_valid = tx_valid_q;
  assign tx_sof   = tx_sof_q;

endmodule
