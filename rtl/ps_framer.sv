// Probabilistic-shaping superframe framer for one digital subcarrier.
module ps_framer #(
  parameter int GATHER_WINDOW = 40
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

  // CLOCKS AND RESETS
  logic host_domain_clk;
  logic core_domain_clk;
  logic host_rst_sync_n;
  logic core_rst_sync_n;

  psf_clock_mux u_host_clock_mux (
    .func_clk  (host_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (host_domain_clk)
  );

  psf_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_domain_clk)
  );

  psf_reset_sync u_host_reset_sync (
    .clk        (host_domain_clk),
    .rst_n      (host_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_rst_sync_n)
  );

  psf_reset_sync u_core_reset_sync (
    .clk        (core_domain_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // The chains are stitched after placement and drive these ports then.
  assign scan_out = '0;

  // HOST SIDE
  logic         host_flush_active;
  logic         item_valid;
  logic         item_ready;
  logic         item_config;
  logic         item_block_start;
  logic [12:0]  item_block_length;
  logic         item_fill;
  logic [239:0] item_symbols;
  logic [4:0]   item_count;
  logic [6:0]   config_frames;
  logic [10:0]  config_period;
  logic [14:0]  config_seed;
  logic [11:0]  config_pad;
  logic [14:0]  config_cycles;
  logic         write_valid;
  logic         write_ready;
  logic [383:0] write_word;
  logic         write_superframe_start;
  logic         desc_new_config;
  logic [6:0]   desc_frames;
  logic [10:0]  desc_period;
  logic [14:0]  desc_seed;
  logic [11:0]  desc_pad;
  logic [14:0]  desc_cycles;

  psf_ingress u_ingress (
    .host_clk          (host_domain_clk),
    .host_rst_sync_n   (host_rst_sync_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .host_flush_active (host_flush_active),
    .item_valid        (item_valid),
    .item_ready        (item_ready),
    .item_config       (item_config),
    .item_block_start  (item_block_start),
    .item_block_length (item_block_length),
    .item_fill         (item_fill),
    .item_symbols      (item_symbols),
    .item_count        (item_count),
    .config_frames     (config_frames),
    .config_period     (config_period),
    .config_seed       (config_seed),
    .config_pad        (config_pad),
    .config_cycles     (config_cycles),
    .stat_host_event   (stat_host_event)
  );

  psf_compactor u_compactor (
    .host_clk               (host_domain_clk),
    .host_rst_sync_n        (host_rst_sync_n),
    .scan_en                (scan_en),
    .host_flush_active      (host_flush_active),
    .item_valid             (item_valid),
    .item_ready             (item_ready),
    .item_config            (item_config),
    .item_block_start       (item_block_start),
    .item_block_length      (item_block_length),
    .item_fill              (item_fill),
    .item_symbols           (item_symbols),
    .item_count             (item_count),
    .config_frames          (config_frames),
    .config_period          (config_period),
    .config_seed            (config_seed),
    .config_pad             (config_pad),
    .config_cycles          (config_cycles),
    .write_valid            (write_valid),
    .write_ready            (write_ready),
    .write_word             (write_word),
    .write_superframe_start (write_superframe_start),
    .desc_new_config        (desc_new_config),
    .desc_frames            (desc_frames),
    .desc_period            (desc_period),
    .desc_seed              (desc_seed),
    .desc_pad               (desc_pad),
    .desc_cycles            (desc_cycles)
  );

  // FRAME BUFFER
  logic         read_ready;
  logic         read_issue;
  logic         read_data_valid;
  logic [383:0] read_data;
  logic         next_desc_valid;
  logic         next_desc_new_config;
  logic [6:0]   next_desc_frames;
  logic [10:0]  next_desc_period;
  logic [14:0]  next_desc_seed;
  logic [11:0]  next_desc_pad;
  logic [14:0]  next_desc_cycles;
  logic         next_armed;
  logic         desc_take;
  logic         underflow;
  logic         core_flush_active;

  psf_frame_buffer u_frame_buffer (
    .host_clk               (host_domain_clk),
    .host_rst_sync_n        (host_rst_sync_n),
    .write_valid            (write_valid),
    .write_ready            (write_ready),
    .write_word             (write_word),
    .write_superframe_start (write_superframe_start),
    .desc_new_config        (desc_new_config),
    .desc_frames            (desc_frames),
    .desc_period            (desc_period),
    .desc_seed              (desc_seed),
    .desc_pad               (desc_pad),
    .desc_cycles            (desc_cycles),
    .host_flush_active      (host_flush_active),
    .core_clk               (core_domain_clk),
    .core_rst_sync_n        (core_rst_sync_n),
    .read_ready             (read_ready),
    .read_issue             (read_issue),
    .read_data_valid        (read_data_valid),
    .read_data              (read_data),
    .next_desc_valid        (next_desc_valid),
    .next_desc_new_config   (next_desc_new_config),
    .next_desc_frames       (next_desc_frames),
    .next_desc_period       (next_desc_period),
    .next_desc_seed         (next_desc_seed),
    .next_desc_pad          (next_desc_pad),
    .next_desc_cycles       (next_desc_cycles),
    .next_armed             (next_armed),
    .desc_take              (desc_take),
    .underflow              (underflow),
    .core_flush_active      (core_flush_active)
  );

  // CORE SIDE
  logic         half_valid;
  logic [191:0] half_symbols;
  logic         half_take;
  logic         prbs_load;
  logic [14:0]  prbs_seed;
  logic [1:0]   prbs_advance;
  logic [7:0]   pilot_signs;
  logic         pattern_valid;
  logic         pattern_sof;
  logic [31:0]  pattern_kind;
  logic [95:0]  pattern_index;
  logic [11:0]  superframe_pad;
  logic         gather_valid;
  logic         gather_sof;
  logic [191:0] gather_symbols;

  psf_read_ahead u_read_ahead (
    .core_clk          (core_domain_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .scan_en           (scan_en),
    .core_flush_active (core_flush_active),
    .read_ready        (read_ready),
    .read_issue        (read_issue),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .half_valid        (half_valid),
    .half_symbols      (half_symbols),
    .half_take         (half_take)
  );

  psf_align #(
    .GATHER_WINDOW (GATHER_WINDOW)
  ) u_align (
    .core_clk             (core_domain_clk),
    .core_rst_sync_n      (core_rst_sync_n),
    .core_flush_active    (core_flush_active),
    .sf_sync              (sf_sync),
    .sf_config_start      (sf_config_start),
    .stat_core_event      (stat_core_event),
    .next_desc_valid      (next_desc_valid),
    .next_desc_new_config (next_desc_new_config),
    .next_desc_frames     (next_desc_frames),
    .next_desc_period     (next_desc_period),
    .next_desc_seed       (next_desc_seed),
    .next_desc_pad        (next_desc_pad),
    .next_desc_cycles     (next_desc_cycles),
    .next_armed           (next_armed),
    .desc_take            (desc_take),
    .underflow            (underflow),
    .half_valid           (half_valid),
    .half_take            (half_take),
    .prbs_load            (prbs_load),
    .prbs_seed            (prbs_seed),
    .prbs_advance         (prbs_advance),
    .pattern_valid        (pattern_valid),
    .pattern_sof          (pattern_sof),
    .pattern_kind         (pattern_kind),
    .pattern_index        (pattern_index),
    .superframe_pad       (superframe_pad)
  );

  psf_pilot_prbs u_pilot_prbs (
    .core_clk    (core_domain_clk),
    .load        (prbs_load),
    .seed        (prbs_seed),
    .advance     (prbs_advance),
    .pilot_signs (pilot_signs)
  );

  psf_gather #(
    .GATHER_WINDOW (GATHER_WINDOW)
  ) u_gather (
    .core_clk          (core_domain_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .scan_en           (scan_en),
    .core_flush_active (core_flush_active),
    .half_take         (half_take),
    .half_symbols      (half_symbols),
    .pattern_valid     (pattern_valid),
    .pattern_sof       (pattern_sof),
    .pattern_kind      (pattern_kind),
    .pattern_index     (pattern_index),
    .pilot_signs       (pilot_signs),
    .superframe_pad    (superframe_pad),
    .gather_valid      (gather_valid),
    .gather_sof        (gather_sof),
    .gather_symbols    (gather_symbols)
  );

  psf_egress u_egress (
    .core_clk        (core_domain_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .gather_valid    (gather_valid),
    .gather_sof      (gather_sof),
    .gather_symbols  (gather_symbols),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_sof          (tx_sof)
  );

endmodule
