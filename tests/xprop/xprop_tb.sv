`timescale 1ns/1ps
// Four-state check that no control output is unknown once both resets have acted.
module xprop_tb;

  logic         host_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tready;
  logic [191:0] tx_data;
  logic         tx_valid;
  logic         tx_sof;
  logic         sf_sync = 1'b0;
  logic         sf_config_start;
  logic [7:0]   scan_out;
  logic [1:0]   stat_host_event;
  logic [1:0]   stat_core_event;
  int           unknown_count = 0;
  int           checked_cycles = 0;

  ps_framer dut (
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_sof          (tx_sof),
    .sf_sync         (sf_sync),
    .sf_config_start (sf_config_start),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .stat_host_event (stat_host_event),
    .stat_core_event (stat_core_event)
  );

  always #0.5555 host_clk = ~host_clk;
  always #0.5 core_clk = ~core_clk;

  // CONTROL OUTPUTS
  always @(negedge core_clk) begin
    if (core_rst_n && host_rst_n && checked_cycles >= 0) begin
      checked_cycles = checked_cycles + 1;
      if ((^{s_axis_tready, tx_valid, tx_sof, sf_config_start, stat_host_event, stat_core_event, tx_data}) === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 5) begin
          $display("unknown output at %0t: tready=%b tx_valid=%b tx_sof=%b sf_config_start=%b stat_host=%b stat_core=%b tx_data=%h",
                   $realtime, s_axis_tready, tx_valid, tx_sof, sf_config_start, stat_host_event, stat_core_event, tx_data);
        end
      end
    end
  end

  initial begin
    repeat (8) @(posedge host_clk);
    host_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    if (checked_cycles < 300) begin
      $display("XPROP FAIL: only %0d cycles checked", checked_cycles);
    end else if (unknown_count != 0) begin
      $display("XPROP FAIL: %0d cycles with an unknown control output", unknown_count);
    end else begin
      $display("XPROP PASS: %0d cycles, no unknown control output", checked_cycles);
    end
    $finish;
  end

endmodule
