// Packs items end to end into 32-symbol words, pads frame ends and opens superframes.
module psf_compactor (
  input  logic         host_clk,
  input  logic         host_rst_sync_n,
  input  logic         scan_en,
  input  logic         host_flush_active,

  // ITEMS FROM THE INGRESS
  input  logic         item_valid,
  output logic         item_ready,
  input  logic         item_config,
  input  logic         item_block_start,
  input  logic [12:0]  item_block_length,
  input  logic         item_fill,
  input  logic [239:0] item_symbols,
  input  logic [4:0]   item_count,
  input  logic [6:0]   config_frames,
  input  logic [10:0]  config_period,
  input  logic [14:0]  config_seed,
  input  logic [11:0]  config_pad,
  input  logic [14:0]  config_cycles,

  // WORDS TO THE FRAME BUFFER
  output logic         write_valid,
  input  logic         write_ready,
  output logic [383:0] write_word,
  output logic         write_superframe_start,
  output logic         desc_new_config,
  output logic [6:0]   desc_frames,
  output logic [10:0]  desc_period,
  output logic [14:0]  desc_seed,
  output logic [11:0]  desc_pad,
  output logic [14:0]  desc_cycles
);

  localparam logic [12:0] FRAME_SYMBOLS = 13'd4096;

  // DECLARATIONS
  logic         pending_clock;
  logic         pending_valid_q;
  logic [6:0]   pending_frames_q;
  logic [10:0]  pending_period_q;
  logic [14:0]  pending_seed_q;
  logic [11:0]  pending_pad_q;
  logic [14:0]  pending_cycles_q;

  logic         active_clock;
  logic [6:0]   active_frames_q;
  logic [10:0]  active_period_q;
  logic [14:0]  active_seed_q;
  logic [11:0]  active_pad_q;
  logic [14:0]  active_cycles_q;
  logic         active_new_q;
  logic         restart_q;        // the next superframe is the first after a reset or flush

  logic         open_q;           // a superframe has been opened since the flush
  logic [12:0]  room_q;           // positions left in the current frame
  logic [5:0]   frame_index_q;
  logic [6:0]   frames_q;         // frames of the open superframe
  logic         last_frame_q;

  logic         offset_valid_q;
  logic [239:0] offset_symbols_q;
  logic [4:0]   offset_count_q;
  logic         offset_fill_q;
  logic         offset_opens_q;
  logic [7:0]   offset_pad_words_q;
  logic         pad_pending;      // pad words still to write before the item
  logic [4:0]   offset_q;         // running symbol offset within the word

  logic         rotated_valid_q;
  logic [383:0] rotated_symbols_q;
  logic [31:0]  rotated_current_q;
  logic [31:0]  rotated_next_q;
  logic         rotated_carry_q;
  logic         rotated_pad_q;
  logic         rotated_opens_q;

  logic         accumulator_clock;
  logic [383:0] accumulator_q;
  logic         accumulator_first_q;

  logic         word_clock;
  logic [383:0] word_q;
  logic         word_valid_q;
  logic         word_first_q;
  logic         skid_clock;
  logic [383:0] skid_word_q;
  logic         skid_valid_q;
  logic         skid_first_q;

  // ITEM INTAKE
  // A word that the frame buffer refused sits in the skid register, and everything upstream waits.
  logic hold;
  logic item_accept;
  logic config_accept;
  logic data_accept;
  logic block_accept;

  assign hold          = skid_valid_q;
  assign item_ready    = !hold && (!offset_valid_q || !pad_pending);
  assign item_accept   = item_valid && item_ready;
  assign config_accept = item_accept && item_config;
  assign data_accept   = item_accept && !item_config && !host_flush_active;
  assign block_accept  = data_accept && item_block_start;

  // OFFSET STAGE CONTROL
  logic send_pad;
  logic send_item;
  logic activate;

  assign pad_pending = (offset_pad_words_q != 8'd0);
  assign send_pad    = offset_valid_q && pad_pending && !hold && !host_flush_active;
  assign send_item   = offset_valid_q && !pad_pending && !hold && !host_flush_active;
  assign activate    = send_item && offset_opens_q;

  // PENDING CONFIGURATION
  psf_clock_gate u_pending_gate (
    .clk         (host_clk),
    .enable      (config_accept),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_frames_q <= config_frames;
    pending_period_q <= config_period;
    pending_seed_q   <= config_seed;
    pending_pad_q    <= config_pad;
    pending_cycles_q <= config_cycles;
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      pending_valid_q <= 1'b0;
    end else if (config_accept) begin
      pending_valid_q <= 1'b1;
    end else if (activate) begin
      pending_valid_q <= 1'b0;
    end
  end

  // ACTIVE CONFIGURATION
  // The descriptor is read straight from here, which is safe because the next opening is at least
  // a frame of words behind the first word of the superframe.
  logic active_load;

  assign active_load = (activate && pending_valid_q) || !host_rst_sync_n;

  psf_clock_gate u_active_gate (
    .clk         (host_clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!host_rst_sync_n) begin
      active_frames_q <= 7'd4;
      active_period_q <= 11'd64;
      active_seed_q   <= 15'h7fff;
      active_pad_q    <= 12'h000;
      active_cycles_q <= 15'd1041;
    end else begin
      active_frames_q <= pending_frames_q;
      active_period_q <= pending_period_q;
      active_seed_q   <= pending_seed_q;
      active_pad_q    <= pending_pad_q;
      active_cycles_q <= pending_cycles_q;
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      active_new_q <= 1'b0;
      restart_q    <= 1'b1;
    end else if (host_flush_active) begin
      restart_q <= 1'b1;
    end else if (activate) begin
      active_new_q <= pending_valid_q || restart_q;
      restart_q    <= 1'b0;
    end
  end

  assign desc_new_config = active_new_q;
  assign desc_frames     = active_frames_q;
  assign desc_period     = active_period_q;
  assign desc_seed       = active_seed_q;
  assign desc_pad        = active_pad_q;
  assign desc_cycles     = active_cycles_q;

  // FRAME PLACEMENT
  // Decided for each block as it is taken. The superframe's configuration is applied later, when
  // the block leaves the offset stage, so a pad run still carries the old pad label.
  logic [13:0] room_difference;
  logic        block_fits;
  logic        block_opens;
  logic [7:0]  pad_words;
  logic [6:0]  next_frames;

  assign room_difference = {1'b0, room_q} - {1'b0, item_block_length};
  assign block_fits      = !room_difference[13];
  assign block_opens     = !open_q || (!block_fits && last_frame_q);
  assign pad_words       = room_q[12:5] + {7'd0, (room_q[4:0] != 5'd0)};
  assign next_frames     = pending_valid_q ? pending_frames_q : active_frames_q;

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || host_flush_active) begin
      open_q        <= 1'b0;
      room_q        <= FRAME_SYMBOLS;
      frame_index_q <= 6'd0;
      frames_q      <= 7'd0;
      last_frame_q  <= 1'b0;
    end else if (block_accept) begin
      open_q <= 1'b1;
      if (block_fits) begin
        room_q <= room_difference[12:0];
      end else begin
        room_q <= FRAME_SYMBOLS - item_block_length;
      end
      if (block_opens) begin
        frame_index_q <= 6'd0;
        frames_q      <= next_frames;
        last_frame_q  <= (next_frames == 7'd1);
      end else if (!block_fits) begin
        frame_index_q <= frame_index_q + 6'd1;
        last_frame_q  <= ({1'b0, frame_index_q} + 7'd2 == frames_q);
      end
    end
  end

  // OFFSET STAGE
  always_ff @(posedge host_clk) begin
    if (data_accept) begin
      offset_symbols_q <= item_symbols;
      offset_count_q   <= item_count;
      offset_fill_q    <= item_fill;
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || host_flush_active) begin
      offset_valid_q     <= 1'b0;
      offset_opens_q     <= 1'b0;
      offset_pad_words_q <= 8'd0;
    end else if (data_accept) begin
      offset_valid_q     <= 1'b1;
      offset_opens_q     <= item_block_start && block_opens;
      offset_pad_words_q <= (item_block_start && !block_fits) ? pad_words : 8'd0;
    end else if (send_item) begin
      offset_valid_q <= 1'b0;
    end else if (send_pad) begin
      offset_pad_words_q <= offset_pad_words_q - 8'd1;
    end
  end

  logic [5:0] end_position;

  assign end_position = {1'b0, offset_q} + {1'b0, offset_count_q};

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || host_flush_active) begin
      offset_q <= 5'd0;
    end else if (send_pad) begin
      offset_q <= 5'd0;
    end else if (send_item) begin
      offset_q <= end_position[4:0];
    end
  end

  // ROTATOR
  // Slot j of the item goes to word position (offset + j) mod 32.
  logic [383:0] rotate_input;
  logic [383:0] rotated_by_1;
  logic [383:0] rotated_by_2;
  logic [383:0] rotated_by_4;
  logic [383:0] rotated_by_8;
  logic [383:0] rotated_by_16;

  assign rotate_input  = {144'd0, offset_symbols_q};
  assign rotated_by_1  = offset_q[0] ? {rotate_input[371:0], rotate_input[383:372]} : rotate_input;
  assign rotated_by_2  = offset_q[1] ? {rotated_by_1[359:0], rotated_by_1[383:360]} : rotated_by_1;
  assign rotated_by_4  = offset_q[2] ? {rotated_by_2[335:0], rotated_by_2[383:336]} : rotated_by_2;
  assign rotated_by_8  = offset_q[3] ? {rotated_by_4[287:0], rotated_by_4[383:288]} : rotated_by_4;
  assign rotated_by_16 = offset_q[4] ? {rotated_by_8[191:0], rotated_by_8[383:192]} : rotated_by_8;

  // Positions written in the current word and in the next one
  logic [31:0] current_mask;
  logic [31:0] next_mask;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      current_mask[position] = (6'(position) >= {1'b0, offset_q}) && (pad_pending || (6'(position) < end_position));
      next_mask[position]    = !pad_pending && (6'(position) + 6'd32 < end_position);
    end
  end

  // ROTATED STAGE
  always_ff @(posedge host_clk) begin
    if (!hold) begin
      rotated_symbols_q <= rotated_by_16;
      rotated_current_q <= current_mask;
      rotated_next_q    <= next_mask;
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || host_flush_active) begin
      rotated_valid_q <= 1'b0;
      rotated_carry_q <= 1'b0;
      rotated_pad_q   <= 1'b0;
      rotated_opens_q <= 1'b0;
    end else if (!hold) begin
      rotated_valid_q <= send_pad || send_item;
      rotated_carry_q <= pad_pending || end_position[5];
      rotated_pad_q   <= pad_pending || offset_fill_q;
      rotated_opens_q <= activate;
    end
  end

  // ACCUMULATOR
  // Pad and fill symbols take the active pad label at the merge. A pad run before an opening is
  // merged no later than the cycle in which the opening changes the label.
  logic         merge;
  logic         produce;
  logic         produce_first;
  logic [383:0] merge_symbols;
  logic [383:0] accumulator_next;
  logic [383:0] word_next;

  assign merge         = rotated_valid_q && !hold && !host_flush_active;
  assign produce       = merge && rotated_carry_q;
  assign produce_first = accumulator_first_q || rotated_opens_q;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      merge_symbols[12 * position +: 12] = rotated_pad_q ? active_pad_q : rotated_symbols_q[12 * position +: 12];
      if (rotated_current_q[position] || rotated_next_q[position]) begin
        accumulator_next[12 * position +: 12] = merge_symbols[12 * position +: 12];
      end else begin
        accumulator_next[12 * position +: 12] = accumulator_q[12 * position +: 12];
      end
      if (rotated_current_q[position]) begin
        word_next[12 * position +: 12] = merge_symbols[12 * position +: 12];
      end else begin
        word_next[12 * position +: 12] = accumulator_q[12 * position +: 12];
      end
    end
  end

  psf_clock_gate u_accumulator_gate (
    .clk         (host_clk),
    .enable      (merge),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator_q <= accumulator_next;
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || host_flush_active) begin
      accumulator_first_q <= 1'b0;
    end else if (merge) begin
      accumulator_first_q <= produce_first && !rotated_carry_q;
    end
  end

  // WORD REGISTER
  logic word_from_merge;
  logic word_from_skid;
  logic skid_load;

  assign word_from_merge = produce && (!word_valid_q || write_ready);
  assign word_from_skid  = skid_valid_q && write_ready;
  assign skid_load       = produce && word_valid_q && !write_ready;

  psf_clock_gate u_word_gate (
    .clk         (host_clk),
    .enable      (word_from_merge || word_from_skid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (skid_valid_q) begin
      word_q <= skid_word_q;
    end else begin
      word_q <= word_next;
    end
  end

  psf_clock_gate u_skid_gate (
    .clk         (host_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word_q <= word_next;
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || host_flush_active) begin
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_first_q <= 1'b0;
    end else begin
      word_valid_q <= word_from_merge || word_from_skid || (word_valid_q && !write_ready);
      skid_valid_q <= skid_load || (skid_valid_q && !write_ready);
      if (word_from_skid) begin
        word_first_q <= skid_first_q;
      end else if (word_from_merge) begin
        word_first_q <= produce_first;
      end
      if (skid_load) begin
        skid_first_q <= produce_first;
      end
    end
  end

  assign write_valid            = word_valid_q;
  assign write_word             = word_q;
  assign write_superframe_start = word_first_q;

endmodule
