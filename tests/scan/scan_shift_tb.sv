// Shifts a random pattern through all eight scan chains of the netlist and checks each scan output.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_CYCLES = 8192;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         s_axis_tready;
  logic [191:0] tx_data;
  logic         tx_valid;
  logic         tx_sof;
  logic         sf_config_start;
  logic [1:0]   stat_host_event;
  logic [1:0]   stat_core_event;

  int           chain_length [CHAINS];
  int           checked [CHAINS];
  int           mismatches [CHAINS];
  bit           pattern [CHAINS][MAX_CYCLES];
  int           cycles;
  int           seed = 1;
  int           longest = 0;
  int           failed_chains = 0;
  logic         expected;
  int           length;

  // The functional clocks stay low and both resets released, so only scan_clk moves a flop.
  ps_framer dut (
    .host_clk        (1'b0),
    .host_rst_n      (1'b1),
    .s_axis_tdata    (256'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tlast    (1'b0),
    .s_axis_tuser    (1'b0),
    .s_axis_tready   (s_axis_tready),
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_sof          (tx_sof),
    .sf_sync         (1'b0),
    .sf_config_start (sf_config_start),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .stat_host_event (stat_host_event),
    .stat_core_event (stat_core_event)
  );

  // CHAIN LENGTHS
  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length));
      chain_length[chain] = length;
      if (length < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
    void'($urandom(seed));
  end

  // SHIFT
  // A bit applied before rising edge n leaves a chain of L flops at edge n + L - 1, inverted
  // once per flop, since every stage passes QN to the next SI.
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = $urandom % 2;
        scan_in[chain] = pattern[chain][cycle];
      end
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= chain_length[chain]) begin
          checked[chain]++;
          expected = pattern[chain][cycle + 1 - chain_length[chain]] ^ (chain_length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, chain_length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift their length", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: all %0d chains shift %0d bits at their length", CHAINS, PATTERN_BITS);
    end
    $finish;
  end

endmodule
