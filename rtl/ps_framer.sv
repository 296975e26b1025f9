// Probabilistic-shaping superframe framer for one digital subcarrier.
module ps_framer #(
  parameter int GATHER_WINDOW = 48
) (
  // WEST: ingress from the FEC encoder
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // EAST: egress to the transmit filter
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [191:0] tx_data,
  output logic         tx_valid,
  output logic         tx_sof,

  // NORTH: DSP timing block
  input  logic         sf_sync,
  output logic         sf_config_start,

  // SOUTH: test and status
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic [1:0]   stat_host_event,
  output logic [1:0]   stat_core_event
);

endmodule
