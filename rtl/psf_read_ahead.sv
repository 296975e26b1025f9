// Read-ahead queue of frame buffer words that refills the staging window by half-words.
module psf_read_ahead (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic         core_flush_active,

  // FRAME BUFFER READ PORT
  input  logic         read_ready,
  output logic         read_issue,
  input  logic         read_data_valid,
  input  logic [383:0] read_data,

  // WINDOW REFILL
  output logic         half_valid,
  output logic [191:0] half_symbols,
  input  logic         half_take
);

  localparam int DEPTH = 4;

  // CREDITS AND QUEUE POINTERS
  logic [2:0] reserved_q;      // words queued plus reads in flight
  logic [2:0] occupancy_q;     // words queued
  logic [1:0] write_index_q;
  logic [1:0] read_index_q;
  logic       upper_half_q;    // next half-word is bits [383:192] of the head word

  logic word_arrives;
  logic word_done;

  assign read_issue   = read_ready & ~core_flush_active & (reserved_q != 3'(DEPTH));
  assign word_arrives = read_data_valid & ~core_flush_active;
  assign word_done    = half_take & upper_half_q;
  assign half_valid   = (occupancy_q != 3'd0);

  // Reads still in flight when a flush starts land during it and are dropped,
  // because the flush lasts longer than the read latency.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || core_flush_active) begin
      reserved_q <= 3'd0;
      occupancy_q <= 3'd0;
      write_index_q <= 2'd0;
      read_index_q <= 2'd0;
      upper_half_q <= 1'b0;
    end else begin
      reserved_q <= reserved_q + {2'd0, read_issue} - {2'd0, word_done};
      occupancy_q <= occupancy_q + {2'd0, word_arrives} - {2'd0, word_done};
      if (word_arrives) begin
        write_index_q <= write_index_q + 2'd1;
      end
      if (half_take) begin
        upper_half_q <= ~upper_half_q;
      end
      if (word_done) begin
        read_index_q <= read_index_q + 2'd1;
      end
    end
  end

  // QUEUE ENTRIES
  logic [DEPTH*384-1:0] queue_words;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic         entry_clk;
    logic [383:0] word_q;

    psf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (word_arrives & (write_index_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= read_data;
    end

    assign queue_words[entry*384 +: 384] = word_q;
  end

  // HEAD HALF-WORD
  assign half_symbols = queue_words[{read_index_q, upper_half_q}*192 +: 192];

endmodule
