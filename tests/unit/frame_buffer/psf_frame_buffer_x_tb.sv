// Four-state check of psf_frame_buffer: known control outputs after reset, and words in order.
`timescale 1ns / 1ps

module psf_frame_buffer_x_tb;

  localparam int WORDS = 600;

  // CLOCKS AND RESETS
  logic host_clk   = 1'b0;
  logic core_clk   = 1'b0;
  logic host_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic host_rst_sync_n;
  logic core_rst_sync_n;

  always begin
    #0.556 host_clk = 1'b1;
    #0.555 host_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #0.5 core_clk = 1'b1;
      #0.5 core_clk = 1'b0;
    end
  end

  psf_reset_sync u_host_reset_sync (
    .clk        (host_clk),
    .rst_n      (host_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (host_rst_sync_n)
  );

  psf_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  // DEVICE UNDER TEST
  logic         write_valid = 1'b0;
  logic         write_ready;
  logic [383:0] write_word = '0;
  logic         write_superframe_start = 1'b0;
  logic         host_flush_active;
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
  logic         core_flush_active;
  logic         reading = 1'b0;

  assign read_issue = reading && read_ready;
  assign desc_take  = next_armed;

  psf_frame_buffer dut (
    .host_clk               (host_clk),
    .host_rst_sync_n        (host_rst_sync_n),
    .write_valid            (write_valid),
    .write_ready            (write_ready),
    .write_word             (write_word),
    .write_superframe_start (write_superframe_start),
    .desc_new_config        (1'b1),
    .desc_frames            (7'd1),
    .desc_period            (11'd64),
    .desc_seed              (15'h7fff),
    .desc_pad               (12'h000),
    .desc_cycles            (15'd1041),
    .host_flush_active      (host_flush_active),
    .core_clk               (core_clk),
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
    .underflow              (1'b0),
    .core_flush_active      (core_flush_active)
  );

  // CHECKS
  int errors = 0;
  int written = 0;
  int read_count = 0;
  bit checking = 1'b0;

  always @(posedge host_clk) begin
    if (checking && (^{write_ready, host_flush_active} === 1'bx)) begin
      errors++;
      $display("ERROR %0.3f ns: unknown host-side control output", $realtime);
    end
  end

  always @(posedge core_clk) begin
    if (checking && (^{read_ready, read_data_valid, next_desc_valid, next_armed, core_flush_active} === 1'bx)) begin
      errors++;
      $display("ERROR %0.3f ns: unknown core-side control output", $realtime);
    end
  end

  // WRITER
  always @(posedge host_clk) begin
    if (write_valid && write_ready) begin
      written = written + 1;
    end
    if (host_flush_active || written >= WORDS) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= 1'b1;
      write_word <= {12{written[31:0]}};
      write_superframe_start <= (written % 128) == 0;
    end
  end

  // READER
  always @(posedge core_clk) begin
    if (read_data_valid) begin
      if (read_data !== {12{read_count[31:0]}}) begin
        errors++;
        $display("ERROR %0.3f ns: word %0d read as %h", $realtime, read_count, read_data[31:0]);
      end
      read_count = read_count + 1;
    end
  end

  initial begin
    #0.01;
    host_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #8.0;
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #4.0;
    checking = 1'b1;
    reading = 1'b1;
    #3000.0;
    if (errors == 0 && read_count == WORDS) begin
      $display("TEST PASS four_state (%0d words)", read_count);
    end else begin
      $display("TEST FAIL four_state (%0d errors, %0d of %0d words read)", errors, read_count, WORDS);
    end
    $finish;
  end

endmodule
