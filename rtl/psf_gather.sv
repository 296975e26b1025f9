// Staging window of data symbols and the two-stage gather network that fills the 16 output slots.
module psf_gather #(
  parameter int GATHER_WINDOW = 40
) (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic         core_flush_active,

  // WINDOW REFILL
  input  logic         half_take,
  input  logic [191:0] half_symbols,

  // PATTERN
  input  logic         pattern_valid,
  input  logic         pattern_sof,
  input  logic [31:0]  pattern_kind,
  input  logic [95:0]  pattern_index,
  input  logic [7:0]   pilot_signs,
  input  logic [11:0]  superframe_pad,

  // TO EGRESS
  output logic         gather_valid,
  output logic         gather_sof,
  output logic [191:0] gather_symbols
);

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  // Window entries are written in groups that a half-word always covers whole,
  // so that each group has one clock gate and few data sources.
  localparam int GROUP_SIZE      = (GATHER_WINDOW % 16 == 0) ? 16 :
                                   (GATHER_WINDOW % 8 == 0)  ? 8  :
                                   (GATHER_WINDOW % 4 == 0)  ? 4  :
                                   (GATHER_WINDOW % 2 == 0)  ? 2  : 1;
  localparam int GROUPS          = GATHER_WINDOW / GROUP_SIZE;
  localparam int GROUPS_PER_HALF = 16 / GROUP_SIZE;
  localparam int PART_BITS       = (GROUPS_PER_HALF == 2) ? 1 :
                                   (GROUPS_PER_HALF == 4) ? 2 :
                                   (GROUPS_PER_HALF == 8) ? 3 : 4;
  localparam int BANKS           = (GATHER_WINDOW + 15) / 16;

  // REFILL STAGING
  logic         staging_clk;
  logic [191:0] staged_symbols_q;
  logic         staged_valid_q;
  logic [5:0]   write_group_q;      // first window group of the staged half-word
  logic [6:0]   write_group_sum;
  logic [5:0]   next_write_group;

  psf_clock_gate u_staging_gate (
    .clk         (core_clk),
    .enable      (half_take),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_symbols_q <= half_symbols;
  end

  assign write_group_sum  = {1'b0, write_group_q} + 7'(GROUPS_PER_HALF);
  assign next_write_group = (write_group_sum >= 7'(GROUPS)) ? 6'(write_group_sum - 7'(GROUPS)) : write_group_sum[5:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || core_flush_active) begin
      staged_valid_q <= 1'b0;
      write_group_q <= 6'd0;
    end else begin
      staged_valid_q <= half_take;
      if (staged_valid_q) begin
        write_group_q <= next_write_group;
      end
    end
  end

  // WINDOW
  logic [GATHER_WINDOW*12-1:0] window_symbols;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [6:0]               distance;    // groups past the write position
    logic                     write_enable;
    logic                     group_clk;
    logic [GROUP_SIZE*12-1:0] entries_next;
    logic [GROUP_SIZE*12-1:0] entries_q;

    assign distance = (7'(group) >= {1'b0, write_group_q}) ? 7'(group) - {1'b0, write_group_q}
                                                           : 7'(group + GROUPS) - {1'b0, write_group_q};
    assign write_enable = staged_valid_q & (distance < 7'(GROUPS_PER_HALF));

    if (GROUPS_PER_HALF == 1) begin : gen_direct
      assign entries_next = staged_symbols_q;
    end else begin : gen_select
      assign entries_next = staged_symbols_q[distance[PART_BITS-1:0]*(GROUP_SIZE*12) +: GROUP_SIZE*12];
    end

    psf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      entries_q <= entries_next;
    end

    assign window_symbols[group*GROUP_SIZE*12 +: GROUP_SIZE*12] = entries_q;
  end

  // BANKS OF 16 ENTRIES
  logic [BANKS*192-1:0] bank_symbols;

  assign bank_symbols[GATHER_WINDOW*12-1:0] = window_symbols;

  if (BANKS*16 > GATHER_WINDOW) begin : gen_bank_fill
    assign bank_symbols[BANKS*192-1:GATHER_WINDOW*12] = '0;
  end

  // PILOT LABELS: AMPLITUDE 3, SIGNS FROM THE PRBS
  logic [7:0]  stage_signs_q;
  logic [11:0] first_pilot_label;
  logic [11:0] second_pilot_label;

  assign first_pilot_label  = {stage_signs_q[3], 2'b11, stage_signs_q[2], 2'b11, stage_signs_q[1], 2'b11, stage_signs_q[0], 2'b11};
  assign second_pilot_label = {stage_signs_q[7], 2'b11, stage_signs_q[6], 2'b11, stage_signs_q[5], 2'b11, stage_signs_q[4], 2'b11};

  // STAGE CONTROL
  logic        stage_valid_q;
  logic        stage_sof_q;
  logic [11:0] pad_q;
  logic        gather_valid_q;
  logic        gather_sof_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      stage_valid_q <= 1'b0;
      stage_sof_q <= 1'b0;
      gather_valid_q <= 1'b0;
      gather_sof_q <= 1'b0;
    end else begin
      stage_valid_q <= pattern_valid;
      stage_sof_q <= pattern_sof;
      gather_valid_q <= stage_valid_q;
      gather_sof_q <= stage_sof_q;
    end
  end

  // The pad label is taken as the superframe's first cycle enters stage one, so
  // the tail of the superframe before it, one stage further on, keeps its own.
  always_ff @(posedge core_clk) begin
    stage_signs_q <= pilot_signs;
    if (pattern_valid && pattern_sof) begin
      pad_q <= superframe_pad;
    end
  end

  assign gather_valid = gather_valid_q;
  assign gather_sof   = gather_sof_q;

  // GATHER NETWORK
  for (genvar slot = 0; slot < 16; slot++) begin : gen_slot
    logic [5:0]  index;
    logic [1:0]  kind_q;
    logic [1:0]  bank_q;
    logic [47:0] candidates;         // stage one result of each bank
    logic [11:0] data_symbol;
    logic [11:0] label;
    logic [11:0] symbol_q;

    assign index = pattern_index[6*slot +: 6];

    // Stage one: entry within each bank of 16
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      if (bank < BANKS) begin : gen_select
        logic [11:0] candidate_q;

        always_ff @(posedge core_clk) begin
          candidate_q <= bank_symbols[bank*192 + index[3:0]*12 +: 12];
        end

        assign candidates[12*bank +: 12] = candidate_q;
      end else begin : gen_absent
        assign candidates[12*bank +: 12] = 12'h000;
      end
    end

    always_ff @(posedge core_clk) begin
      kind_q <= pattern_kind[2*slot +: 2];
      bank_q <= index[5:4];
    end

    // Stage two: bank, then data, pilot or pad
    assign data_symbol = candidates[12*bank_q +: 12];

    always_comb begin
      case (kind_q)
        KIND_DATA:   label = data_symbol;
        KIND_FIRST:  label = first_pilot_label;
        KIND_SECOND: label = second_pilot_label;
        default:     label = pad_q;
      endcase
    end

    always_ff @(posedge core_clk) begin
      symbol_q <= label;
    end

    assign gather_symbols[12*slot +: 12] = symbol_q;
  end

endmodule
