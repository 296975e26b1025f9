// Superframe alignment loop: sync decision, pilot and tail schedule, window offset and gather pattern.
module psf_align #(
  parameter int GATHER_WINDOW = 40
) (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         core_flush_active,

  // NORTH PINS AND STATUS
  input  logic         sf_sync,
  output logic         sf_config_start,
  output logic [1:0]   stat_core_event,

  // FRAME BUFFER DESCRIPTOR
  input  logic         next_desc_valid,
  input  logic         next_desc_new_config,
  /* verilator lint_off UNUSEDSIGNAL */
  // The data count follows from L and the words themselves, so N is not needed here.
  input  logic [6:0]   next_desc_frames,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]  next_desc_period,
  input  logic [14:0]  next_desc_seed,
  input  logic [11:0]  next_desc_pad,
  input  logic [14:0]  next_desc_cycles,
  input  logic         next_armed,
  output logic         desc_take,
  output logic         underflow,

  // WINDOW REFILL
  input  logic         half_valid,
  output logic         half_take,

  // PILOT PRBS
  output logic         prbs_load,
  output logic [14:0]  prbs_seed,
  output logic [1:0]   prbs_advance,

  // GATHER PATTERN
  output logic         pattern_valid,
  output logic         pattern_sof,
  output logic [31:0]  pattern_kind,       // 2 bits per slot
  output logic [95:0]  pattern_index,      // 6 bits per slot, window entry of a data slot
  output logic [11:0]  superframe_pad
);

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_FIRST  = 2'd1;  // first pilot of the cycle
  localparam logic [1:0] KIND_SECOND = 2'd2;  // second pilot of the cycle
  localparam logic [1:0] KIND_PAD    = 2'd3;  // superframe tail

  localparam logic [6:0] WINDOW_SIZE  = 7'(GATHER_WINDOW);
  localparam logic [6:0] REFILL_LIMIT = 7'(GATHER_WINDOW - 16);

  logic underflow_found;

  // SYNC DECISION
  logic        sync_q;              // north pin register
  logic        start_q;
  logic        sync_event_q;
  logic        busy_q;              // running superframe's sync was less than L edges ago
  logic [14:0] busy_count_q;
  logic        cut_pending_q;       // underflow seen, flush not yet running
  logic        honour;

  assign honour = sync_q & next_armed & next_desc_valid & ~busy_q & ~cut_pending_q & ~underflow_found & ~core_flush_active;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= honour;
    end
  end

  // The pin register and the ignore decision have no reset. The synchronized
  // reset is released two edges after the pin, and a sync sampled at the first
  // edge after the pin release must still reach the event register, which is
  // out of reset from then on. Nothing is honoured while the frame buffer's
  // core side is still in reset, because core_flush_active is high.
  always_ff @(posedge core_clk) begin
    sync_q <= sf_sync;
    sync_event_q <= sync_q & ~honour;
  end

  // A sync exactly L edges after the honoured one finds the count at 1 and is on time.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || core_flush_active || underflow_found) begin
      busy_q <= 1'b0;
    end else if (honour) begin
      busy_q <= 1'b1;
    end else if (busy_count_q == 15'd2) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (honour) begin
      busy_count_q <= next_desc_cycles;
    end else if (busy_q) begin
      busy_count_q <= busy_count_q - 15'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || core_flush_active) begin
      cut_pending_q <= 1'b0;
    end else if (underflow_found) begin
      cut_pending_q <= 1'b1;
    end
  end

  assign desc_take = start_q;

  // EVENTS AND CONFIGURATION START
  logic       config_start_q;
  logic [1:0] event_q;
  logic       underflow_q;
  logic [1:0] underflow_delay_q;    // aligns the event with the cut cycle at the egress

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      config_start_q <= 1'b0;
      event_q <= 2'd0;
      underflow_q <= 1'b0;
      underflow_delay_q <= 2'd0;
    end else begin
      config_start_q <= start_q & next_desc_new_config;
      underflow_q <= underflow_found;
      underflow_delay_q <= {underflow_delay_q[0], underflow_q};
      event_q <= {underflow_delay_q[1], sync_event_q};
    end
  end

  assign sf_config_start = config_start_q;
  assign stat_core_event = event_q;
  assign underflow       = underflow_q;

  // SUPERFRAME CONFIGURATION
  logic [14:0] seed_q;
  logic [11:0] pad_q;
  logic [9:0]  period_step_q;       // P - 16, modulo 1024
  logic [3:0]  double_step_q;       // 2P - 16, modulo 16, used only when P < 16
  logic [3:0]  period_low_q;
  logic [3:0]  second_limit_q;      // 16 - P when P < 16, else 0

  always_ff @(posedge core_clk) begin
    if (start_q) begin
      seed_q <= next_desc_seed;
      pad_q <= next_desc_pad;
      period_step_q <= next_desc_period[9:0] - 10'd16;
      double_step_q <= {next_desc_period[2:0], 1'b0};
      period_low_q <= next_desc_period[3:0];
      if (next_desc_period[10:4] == 7'd0) begin
        second_limit_q <= 4'd0 - next_desc_period[3:0];
      end else begin
        second_limit_q <= 4'd0;
      end
    end
  end

  assign prbs_seed      = seed_q;
  assign superframe_pad = pad_q;

  // PILOT SCHEDULE, TWO CYCLES AHEAD OF THE LOOP
  logic        schedule_active_q;
  logic        schedule_first_q;
  logic [9:0]  distance_q;          // slot 0 of this cycle to the next pilot
  logic [14:0] cycles_left_q;
  logic [4:0]  remainder_q;         // data symbols still to send, modulo 32
  logic        first_pilot;
  logic        second_pilot;
  logic [1:0]  pilot_count;
  logic        last_cycle;
  logic [4:0]  consumed;
  logic [9:0]  next_distance;
  logic        schedule_stop;

  assign schedule_stop = core_flush_active | underflow_found;
  assign first_pilot   = (distance_q[9:4] == 6'd0);
  assign second_pilot  = first_pilot & (distance_q[3:0] < second_limit_q);
  assign pilot_count   = {1'b0, first_pilot} + {1'b0, second_pilot};
  assign last_cycle    = (cycles_left_q == 15'd1);

  // The data count of a superframe is a multiple of 32, so in its last cycle the
  // count modulo 32 equals the data still to send (1 to 16).
  assign consumed = last_cycle ? remainder_q : 5'd16 - {3'd0, pilot_count};

  logic [3:0] double_distance;

  assign double_distance = distance_q[3:0] + double_step_q;
  assign next_distance   = !first_pilot  ? distance_q - 10'd16 :
                           second_pilot  ? {6'd0, double_distance} :
                                           distance_q + period_step_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || schedule_stop) begin
      schedule_active_q <= 1'b0;
    end else if (start_q) begin
      schedule_active_q <= 1'b1;
    end else if (last_cycle) begin
      schedule_active_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_q) begin
      schedule_first_q <= 1'b1;
      distance_q <= 10'd0;
      cycles_left_q <= next_desc_cycles;
      remainder_q <= 5'd0;
    end else if (schedule_active_q) begin
      schedule_first_q <= 1'b0;
      distance_q <= next_distance;
      cycles_left_q <= cycles_left_q - 15'd1;
      remainder_q <= remainder_q + {3'd0, pilot_count} + 5'd16;
    end
  end

  // CYCLE LOOKAHEAD
  logic       lookahead_active_q;
  logic       lookahead_first_q;
  logic       lookahead_last_q;
  logic [4:0] lookahead_remainder_q;
  logic [4:0] lookahead_consumed_q;
  logic       lookahead_first_pilot_q;
  logic       lookahead_second_pilot_q;
  logic [3:0] lookahead_first_slot_q;
  logic [3:0] lookahead_second_slot_q;
  logic [1:0] lookahead_pilot_count_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || schedule_stop) begin
      lookahead_active_q <= 1'b0;
    end else begin
      lookahead_active_q <= schedule_active_q;
    end
  end

  always_ff @(posedge core_clk) begin
    lookahead_first_q <= schedule_first_q;
    lookahead_last_q <= last_cycle;
    lookahead_remainder_q <= remainder_q;
    lookahead_consumed_q <= consumed;
    lookahead_first_pilot_q <= first_pilot;
    lookahead_second_pilot_q <= second_pilot;
    lookahead_first_slot_q <= distance_q[3:0];
    lookahead_second_slot_q <= distance_q[3:0] + period_low_q;
    lookahead_pilot_count_q <= pilot_count;
  end

  // OFFSET LOOP
  logic       loop_active_q;
  logic       loop_first_q;
  logic [4:0] loop_consumed_q;
  logic [1:0] loop_pilot_count_q;
  logic [5:0] offset_q;             // window entry of the cycle's first data symbol
  logic [7:0] spare_q;              // window symbols left after this cycle, two's complement
  logic       cycle_good;
  logic       room;
  logic [4:0] upcoming;
  logic [7:0] spare_drained;
  logic [7:0] spare_next;
  logic [6:0] offset_sum;
  logic [5:0] offset_next;

  assign underflow_found = loop_active_q & spare_q[7] & ~core_flush_active;
  assign cycle_good      = loop_active_q & ~spare_q[7] & ~core_flush_active;

  // A half-word taken now lands in the window two edges later, after the
  // gather has read the entries that this cycle consumes.
  assign room      = spare_q[7] | (spare_q[6:0] <= REFILL_LIMIT);
  assign half_take = half_valid & room & ~core_flush_active;

  assign upcoming      = lookahead_active_q ? lookahead_consumed_q : 5'd0;
  assign spare_drained = spare_q - {3'd0, upcoming};
  assign spare_next    = half_take ? spare_drained + 8'd16 : spare_drained;

  assign offset_sum  = {1'b0, offset_q} + {2'd0, loop_consumed_q};
  assign offset_next = (offset_sum >= WINDOW_SIZE) ? 6'(offset_sum - WINDOW_SIZE) : offset_sum[5:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || schedule_stop) begin
      loop_active_q <= 1'b0;
      loop_consumed_q <= 5'd0;
    end else begin
      loop_active_q <= lookahead_active_q;
      loop_consumed_q <= upcoming;
    end
  end

  always_ff @(posedge core_clk) begin
    loop_first_q <= lookahead_first_q;
    loop_pilot_count_q <= lookahead_pilot_count_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || core_flush_active) begin
      offset_q <= 6'd0;
      spare_q <= 8'd0;
    end else begin
      offset_q <= offset_next;
      spare_q <= spare_next;
    end
  end

  assign prbs_load    = lookahead_active_q & lookahead_first_q;
  assign prbs_advance = loop_active_q ? loop_pilot_count_q : 2'd0;

  // PATTERN
  logic pattern_valid_q;
  logic pattern_sof_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      pattern_valid_q <= 1'b0;
      pattern_sof_q <= 1'b0;
    end else begin
      pattern_valid_q <= cycle_good;
      pattern_sof_q <= cycle_good & loop_first_q;
    end
  end

  assign pattern_valid = pattern_valid_q;
  assign pattern_sof   = pattern_sof_q;

  for (genvar slot = 0; slot < 16; slot++) begin : gen_slot
    logic       first_before;
    logic       second_before;
    logic [3:0] data_index;
    logic       tail;
    logic [1:0] kind;
    logic [1:0] kind_q;
    logic [3:0] data_index_q;
    logic [6:0] index_sum;
    logic [1:0] pattern_kind_q;
    logic [5:0] pattern_index_q;

    // Slot kind and data index within the cycle, from the lookahead
    if (slot == 0) begin : gen_leading
      assign first_before  = 1'b0;
      assign second_before = 1'b0;
    end else begin : gen_following
      assign first_before  = lookahead_first_pilot_q & (lookahead_first_slot_q <= 4'(slot - 1));
      assign second_before = lookahead_second_pilot_q & (lookahead_second_slot_q <= 4'(slot - 1));
    end
    assign data_index    = 4'(slot) - {3'd0, first_before} - {3'd0, second_before};
    assign tail          = lookahead_last_q & ({1'b0, data_index} >= lookahead_remainder_q);

    always_comb begin
      if (tail) begin
        kind = KIND_PAD;
      end else if (lookahead_first_pilot_q && lookahead_first_slot_q == 4'(slot)) begin
        kind = KIND_FIRST;
      end else if (lookahead_second_pilot_q && lookahead_second_slot_q == 4'(slot)) begin
        kind = KIND_SECOND;
      end else begin
        kind = KIND_DATA;
      end
    end

    always_ff @(posedge core_clk) begin
      kind_q <= kind;
      data_index_q <= data_index;
    end

    // Window entry, modulo the window size
    assign index_sum = {1'b0, offset_q} + {3'd0, data_index_q};

    always_ff @(posedge core_clk) begin
      pattern_kind_q <= kind_q;
      if (index_sum >= WINDOW_SIZE) begin
        pattern_index_q <= 6'(index_sum - WINDOW_SIZE);
      end else begin
        pattern_index_q <= index_sum[5:0];
      end
    end

    assign pattern_kind[2*slot +: 2]  = pattern_kind_q;
    assign pattern_index[6*slot +: 6] = pattern_index_q;
  end

endmodule
