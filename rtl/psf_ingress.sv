// Takes beats from the matcher, checks block lengths and decodes configuration packets.
module psf_ingress (
  input  logic         host_clk,
  input  logic         host_rst_sync_n,
  // Unused, because the ingress gates no clock. The port keeps the pins of the host units alike.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // WEST PINS
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // FLUSH
  input  logic         host_flush_active,

  // ITEMS TO THE COMPACTOR
  output logic         item_valid,
  input  logic         item_ready,
  output logic         item_config,
  output logic         item_block_start,
  output logic [12:0]  item_block_length,
  output logic         item_fill,
  output logic [239:0] item_symbols,
  output logic [4:0]   item_count,
  output logic [6:0]   config_frames,
  output logic [10:0]  config_period,
  output logic [14:0]  config_seed,
  output logic [11:0]  config_pad,
  output logic [14:0]  config_cycles,

  // STATUS
  output logic [1:0]   stat_host_event
);

  localparam int QUEUE_DEPTH = 3;
  localparam int ENTRY_BITS  = 259;

  localparam logic [1:0] DIVIDE_IDLE   = 2'd0;
  localparam logic [1:0] DIVIDE_RUN    = 2'd1;
  localparam logic [1:0] DIVIDE_FINISH = 2'd2;
  localparam logic [1:0] DIVIDE_DONE   = 2'd3;

  // DECLARATIONS
  logic         tready_q;
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic         beat_last_q;
  logic         beat_user_q;

  logic         in_block_q;
  logic [12:0]  remaining_q;      // symbols the open block still owes

  logic [1:0]   queue_count_q;
  logic [ENTRY_BITS-1:0] entry_data_q [QUEUE_DEPTH];
  logic         entry_config_q [QUEUE_DEPTH];
  logic [11:0]  entry_fill_before_q [QUEUE_DEPTH];
  logic         entry_main_q [QUEUE_DEPTH];
  logic [11:0]  entry_fill_after_q [QUEUE_DEPTH];

  logic [1:0]   divide_state_q;
  logic [3:0]   divide_step_q;
  logic [9:0]   divide_divisor_q;
  logic [9:0]   divide_remainder_q;
  logic [13:0]  divide_quotient_q;  // numerator bits leave at the top as quotient bits enter
  logic [14:0]  cycles_q;

  logic         reject_event_q;
  logic         length_event_q;
  logic         length_backlog_q;

  // PIN REGISTERS
  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= s_axis_tvalid && tready_q;
    end
  end

  always_ff @(posedge host_clk) begin
    beat_data_q <= s_axis_tdata;
    beat_last_q <= s_axis_tlast;
    beat_user_q <= s_axis_tuser;
  end

  // HEADER DECODE
  logic [2:0]  header_type;
  logic [12:0] header_length;
  logic [6:0]  header_frames;
  logic [10:0] header_period;
  logic [14:0] header_seed;
  logic        header_beat;
  logic        block_beat;
  logic        block_header;
  logic        config_header;
  logic        reserved_header;
  logic        length_invalid;
  logic        config_in_range;
  logic        config_accepted;
  logic        config_rejected;

  assign header_type   = beat_data_q[255:253];
  assign header_length = beat_data_q[252:240];
  assign header_frames = beat_data_q[6:0];
  assign header_period = beat_data_q[26:16];
  assign header_seed   = beat_data_q[46:32];

  assign header_beat     = beat_valid_q && beat_user_q;
  assign block_beat      = beat_valid_q && !beat_user_q && in_block_q;
  assign block_header    = header_beat && (header_type == 3'd0);
  assign config_header   = header_beat && (header_type == 3'd1);
  assign reserved_header = header_beat && (header_type[2:1] != 2'd0);

  assign length_invalid = (header_length == 13'd0) || (header_length > 13'd4096);

  assign config_in_range = (header_frames != 7'd0) && (header_frames <= 7'd64)
                        && (header_period >= 11'd8) && (header_period <= 11'd1024)
                        && (header_seed != 15'd0);
  assign config_accepted = config_header && beat_last_q && config_in_range;
  assign config_rejected = (config_header && !(beat_last_q && config_in_range)) || reserved_header;

  // BLOCK LENGTH TRACKING
  logic        carries_data;
  logic [12:0] expected;          // symbols owed, counting this beat
  logic        completes;
  logic [12:0] expected_rest;
  logic        overlong;
  logic        short_block;
  logic        interrupted;

  assign carries_data  = (block_header && !length_invalid) || block_beat;
  assign expected      = header_beat ? header_length : remaining_q;
  assign completes     = (expected <= 13'd20);
  assign expected_rest = expected - 13'd20;
  assign overlong      = carries_data && completes && !beat_last_q;
  assign short_block   = carries_data && !completes && beat_last_q;
  assign interrupted   = header_beat && in_block_q;

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || host_flush_active) begin
      in_block_q <= 1'b0;
    end else if (beat_valid_q) begin
      in_block_q <= carries_data && !completes && !beat_last_q;
    end
  end

  always_ff @(posedge host_clk) begin
    if (beat_valid_q) begin
      remaining_q <= expected_rest;
    end
  end

  // NEW QUEUE ENTRY
  logic                  entry_push;
  logic [ENTRY_BITS-1:0] push_data;
  logic [11:0]           push_fill_before;
  logic                  push_main;
  logic [11:0]           push_fill_after;
  logic [4:0]            push_count;

  assign push_count       = completes ? expected[4:0] : 5'd20;
  assign push_fill_before = interrupted ? remaining_q[11:0] : 12'd0;
  assign push_main        = carries_data || config_accepted;
  assign push_fill_after  = short_block ? expected_rest[11:0] : 12'd0;
  assign push_data        = {header_beat, header_length, push_count, beat_data_q[239:0]};
  assign entry_push       = interrupted || push_main;

  // HEAD OF THE QUEUE
  logic         head_valid;
  logic         head_config;
  logic         head_start;
  logic [12:0]  head_length;
  logic [4:0]   head_count;
  logic [239:0] head_symbols;
  logic         offer_before;
  logic         offer_main;
  logic         offer_after;
  logic         main_ready;
  logic [11:0]  fill_left;
  logic         fill_over;
  logic [4:0]   fill_count;
  logic [11:0]  fill_rest;
  logic         head_left;
  logic         item_accept;
  logic         queue_pop;

  assign head_valid   = (queue_count_q != 2'd0);
  assign head_config  = entry_config_q[0];
  assign head_start   = entry_data_q[0][258];
  assign head_length  = entry_data_q[0][257:245];
  assign head_count   = entry_data_q[0][244:240];
  assign head_symbols = entry_data_q[0][239:0];

  assign offer_before = (entry_fill_before_q[0] != 12'd0);
  assign offer_main   = !offer_before && entry_main_q[0];
  assign offer_after  = !offer_before && !entry_main_q[0] && (entry_fill_after_q[0] != 12'd0);
  assign main_ready   = offer_main && (!head_config || (divide_state_q == DIVIDE_DONE));

  assign fill_left  = offer_before ? entry_fill_before_q[0] : entry_fill_after_q[0];
  assign fill_over  = (fill_left > 12'd20);
  assign fill_count = fill_over ? 5'd20 : fill_left[4:0];
  assign fill_rest  = fill_over ? fill_left - 12'd20 : 12'd0;

  // Only configuration items leave the queue while a flush runs.
  always_comb begin
    if (host_flush_active) begin
      item_valid = head_valid && main_ready && head_config;
    end else begin
      item_valid = head_valid && (offer_before || main_ready || offer_after);
    end
  end

  assign item_config       = offer_main && head_config;
  assign item_block_start  = offer_main && !head_config && head_start;
  assign item_block_length = head_length;
  assign item_fill         = !offer_main;
  assign item_symbols      = head_symbols;
  assign item_count        = offer_main ? head_count : fill_count;
  assign config_frames     = head_symbols[6:0];
  assign config_period     = head_symbols[26:16];
  assign config_seed       = head_symbols[46:32];
  assign config_pad        = head_symbols[59:48];
  assign config_cycles     = cycles_q;

  assign item_accept = item_valid && item_ready;

  always_comb begin
    if (offer_before) begin
      head_left = (fill_rest != 12'd0) || entry_main_q[0] || (entry_fill_after_q[0] != 12'd0);
    end else if (offer_main) begin
      head_left = (entry_fill_after_q[0] != 12'd0);
    end else begin
      head_left = (fill_rest != 12'd0);
    end
  end

  assign queue_pop = head_valid && (!(offer_before || offer_main || offer_after) || (item_accept && !head_left));

  // ITEM QUEUE
  logic [1:0]            push_slot;
  logic [ENTRY_BITS-1:0] entry_data_next [QUEUE_DEPTH];
  logic                  entry_config_next [QUEUE_DEPTH];
  logic [11:0]           entry_fill_before_next [QUEUE_DEPTH];
  logic                  entry_main_next [QUEUE_DEPTH];
  logic [11:0]           entry_fill_after_next [QUEUE_DEPTH];

  assign push_slot = queue_count_q - {1'b0, queue_pop};

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      entry_data_next[slot]        = entry_data_q[slot];
      entry_config_next[slot]      = entry_config_q[slot];
      entry_fill_before_next[slot] = entry_fill_before_q[slot];
      entry_main_next[slot]        = entry_main_q[slot];
      entry_fill_after_next[slot]  = entry_fill_after_q[slot];
    end

    // Head progress
    if (item_accept && offer_before) begin
      entry_fill_before_next[0] = fill_rest;
    end
    if (item_accept && offer_main) begin
      entry_main_next[0] = 1'b0;
    end
    if (item_accept && offer_after) begin
      entry_fill_after_next[0] = fill_rest;
    end

    // Shift on pop
    if (queue_pop) begin
      for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
        entry_data_next[slot]        = entry_data_q[slot + 1];
        entry_config_next[slot]      = entry_config_q[slot + 1];
        entry_fill_before_next[slot] = entry_fill_before_q[slot + 1];
        entry_main_next[slot]        = entry_main_q[slot + 1];
        entry_fill_after_next[slot]  = entry_fill_after_q[slot + 1];
      end
    end

    // Push
    if (entry_push) begin
      entry_data_next[push_slot]        = push_data;
      entry_config_next[push_slot]      = config_header;
      entry_fill_before_next[push_slot] = push_fill_before;
      entry_main_next[push_slot]        = push_main;
      entry_fill_after_next[push_slot]  = push_fill_after;
    end

    // A flush drops the data of every beat already taken, but an accepted configuration is kept.
    if (host_flush_active) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        entry_fill_before_next[slot] = 12'd0;
        entry_main_next[slot]        = entry_main_next[slot] && entry_config_next[slot];
        entry_fill_after_next[slot]  = 12'd0;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      entry_data_q[slot]        <= entry_data_next[slot];
      entry_config_q[slot]      <= entry_config_next[slot];
      entry_fill_before_q[slot] <= entry_fill_before_next[slot];
      entry_main_q[slot]        <= entry_main_next[slot];
      entry_fill_after_q[slot]  <= entry_fill_after_next[slot];
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= push_slot + {1'b0, entry_push};
    end
  end

  // CYCLES PER SUPERFRAME
  // L = 256 N + 1 + floor((256 N - 1) / (P - 1)), by restoring division over 14 numerator bits.
  logic [6:0]  head_frames;
  logic [9:0]  head_period_less;
  // Bit 10 of a successful trial is always zero, because the remainder stays below the divisor.
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] divide_trial;
  // verilator lint_on UNUSEDSIGNAL
  logic        divide_fits;

  assign head_frames      = head_symbols[6:0];
  assign head_period_less = head_symbols[25:16] - 10'd1;
  assign divide_trial     = {1'b0, divide_remainder_q, divide_quotient_q[13]} - {2'b00, divide_divisor_q};
  assign divide_fits      = !divide_trial[11];

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || queue_pop) begin
      divide_state_q <= DIVIDE_IDLE;
    end else begin
      case (divide_state_q)
        DIVIDE_IDLE: begin
          if (head_valid && entry_main_q[0] && head_config) begin
            divide_state_q <= DIVIDE_RUN;
          end
        end
        DIVIDE_RUN: begin
          if (divide_step_q == 4'd13) begin
            divide_state_q <= DIVIDE_FINISH;
          end
        end
        DIVIDE_FINISH: begin
          divide_state_q <= DIVIDE_DONE;
        end
        default: begin
          divide_state_q <= DIVIDE_DONE;
        end
      endcase
    end
  end

  always_ff @(posedge host_clk) begin
    if (divide_state_q == DIVIDE_IDLE) begin
      divide_step_q      <= 4'd0;
      divide_divisor_q   <= head_period_less;
      divide_remainder_q <= 10'd0;
      divide_quotient_q  <= {head_frames[5:0] - 6'd1, 8'hff};
    end else if (divide_state_q == DIVIDE_RUN) begin
      divide_step_q     <= divide_step_q + 4'd1;
      divide_quotient_q <= {divide_quotient_q[12:0], divide_fits};
      if (divide_fits) begin
        divide_remainder_q <= divide_trial[9:0];
      end else begin
        divide_remainder_q <= {divide_remainder_q[8:0], divide_quotient_q[13]};
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (divide_state_q == DIVIDE_FINISH) begin
      cycles_q <= {head_frames, 8'h00} + {1'b0, divide_quotient_q} + 15'd1;
    end
  end

  // READY
  // Room is counted for the beat in the pin register and for one more beat at the next edge.
  logic [2:0] queue_estimate;

  assign queue_estimate = {1'b0, push_slot} + {2'b00, beat_valid_q} + {2'b00, tready_q};

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || host_flush_active) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (queue_estimate <= 3'd2);
    end
  end

  // The reset term drops ready in the cycle the reset asserts, before the register clears, so no beat is taken in reset.
  assign s_axis_tready = tready_q & host_rst_sync_n;

  // EVENTS
  // One beat can decide two length errors, so the second pulse waits a cycle in the backlog.
  logic       length_fault;
  logic [1:0] length_sum;

  assign length_fault = (block_header && length_invalid) || overlong || short_block;
  assign length_sum   = {1'b0, interrupted} + {1'b0, length_fault} + {1'b0, length_backlog_q};

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      reject_event_q   <= 1'b0;
      length_event_q   <= 1'b0;
      length_backlog_q <= 1'b0;
    end else begin
      reject_event_q   <= config_rejected;
      length_event_q   <= (length_sum != 2'd0);
      length_backlog_q <= length_sum[1];
    end
  end

  assign stat_host_event = {length_event_q, reject_event_q};

endmodule
