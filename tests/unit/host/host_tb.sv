// Unit testbench of psf_ingress and psf_compactor with a stand-in for the frame buffer write port.
`timescale 1ns / 1ps

module host_tb;

  import psf_model_pkg::*;

  localparam real HOST_PERIOD  = 1.111;
  localparam int  EVENT_LATEST = 4;        // cycles from the deciding edge to the pulse
  localparam int  CONFIG_COST  = 24;       // host cycles allowed for a configuration packet

  // CLOCK AND CONTROL
  logic host_clk          = 1'b0;
  logic host_rst_sync_n   = 1'b0;
  logic host_flush_active = 1'b0;

  always #(HOST_PERIOD / 2.0) host_clk = !host_clk;

  // DEVICE UNDER TEST
  logic [255:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  logic         s_axis_tready;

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
  logic [1:0]   stat_host_event;

  logic         write_valid;
  logic         write_ready;
  logic         write_space = 1'b0;
  logic [383:0] write_word;
  logic         write_superframe_start;
  logic         desc_new_config;
  logic [6:0]   desc_frames;
  logic [10:0]  desc_period;
  logic [14:0]  desc_seed;
  logic [11:0]  desc_pad;
  logic [14:0]  desc_cycles;

  psf_ingress u_ingress (
    .host_clk          (host_clk),
    .host_rst_sync_n   (host_rst_sync_n),
    .scan_en           (1'b0),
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
    .host_clk               (host_clk),
    .host_rst_sync_n        (host_rst_sync_n),
    .scan_en                (1'b0),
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

  // ERRORS
  int errors = 0;
  int cycle  = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR t=%0t cycle=%0d %s", $realtime, cycle, text);
    end
  endfunction

  // REFERENCE MODEL
  psf_model model = new(1);

  typedef struct {
    int            symbol_index;
    frame_config_t settings;
    bit            new_config;
  } start_t;

  label_t expected_symbols[$];   // every symbol the model has packed since the flush
  start_t expected_starts[$];    // superframe openings not yet seen at the write port
  int     copied_superframe;     // model superframe being copied
  int     copied_position;
  bit     copied_opening;
  int     words_written;         // words accepted since the flush
  int     descriptors_seen;
  int     superframes_opened;

  function automatic void clear_expectation();
    expected_symbols.delete();
    expected_starts.delete();
    copied_superframe = 0;
    copied_position = 0;
    copied_opening = 0;
    words_written = 0;
  endfunction

  // New symbols and openings of the model
  function automatic void copy_model();
    psf_superframe superframe;
    start_t start;
    while (copied_superframe < model.superframes.size()) begin
      superframe = model.superframes[copied_superframe];
      if (!copied_opening) begin
        start.symbol_index = expected_symbols.size();
        start.settings = superframe.settings;
        start.new_config = superframe.new_config;
        expected_starts.push_back(start);
        copied_opening = 1;
        superframes_opened++;
      end
      while (copied_position < superframe.data.size()) begin
        expected_symbols.push_back(superframe.data[copied_position]);
        copied_position++;
      end
      if (!superframe.complete) begin
        break;
      end
      copied_superframe++;
      copied_position = 0;
      copied_opening = 0;
    end
  endfunction

  // SOURCE
  typedef struct {
    logic [255:0] data;
    bit           last;
    bit           user;
  } beat_t;

  beat_t beats[$];
  int    valid_percent = 100;
  int    ready_percent = 100;
  int    stall_permille = 0;    // chance a cycle starts a long write stall
  int    stall_left     = 0;
  bit    beat_taken    = 0;
  int    beats_sent    = 0;
  int    first_transfer = -1;
  int    last_transfer  = -1;

  // A beat stays offered until it is taken.
  always @(negedge host_clk) begin
    bit taken;
    taken = beat_taken;
    beat_taken = 0;
    if (taken && beats.size() > 0) begin
      void'(beats.pop_front());
    end
    if (beats.size() == 0) begin
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid || taken) begin
      s_axis_tvalid = ($urandom_range(99) < valid_percent);
    end
    if (s_axis_tvalid) begin
      s_axis_tdata = beats[0].data;
      s_axis_tlast = beats[0].last;
      s_axis_tuser = beats[0].user;
    end
    if (stall_left > 0) begin
      stall_left--;
    end else if ($urandom_range(999) < stall_permille) begin
      stall_left = $urandom_range(20, 400);
    end
    write_space = (stall_left == 0) && ($urandom_range(99) < ready_percent);
  end

  assign write_ready = write_space && !host_flush_active;

  // MONITOR
  int reset_edges = 0;
  int flush_edges = 0;
  int reject_expected[$];        // deciding edges of expected pulses
  int length_expected[$];

  always @(posedge host_clk) begin
    int rejects;
    int length_faults;
    int index;
    logic [11:0] symbol;
    cycle++;

    // The reset is synchronous, so s_axis_tready falls at the first edge.
    if (!host_rst_sync_n) begin
      if (reset_edges > 0 && s_axis_tready) fail("s_axis_tready high in reset");
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // The parser is cleared at the first edge of a flush, and beats taken during it lose their data.
    if (host_flush_active) begin
      model.flush();
      clear_expectation();
      flush_edges++;
      if (flush_edges > 1 && write_valid) fail("write_valid high in a flush");
    end else begin
      flush_edges = 0;
    end

    if (s_axis_tvalid && s_axis_tready && !host_rst_sync_n) begin
      beat_taken = 1;
    end else if (s_axis_tvalid && s_axis_tready) begin
      model.accept_beat(s_axis_tdata, s_axis_tlast, s_axis_tuser, $realtime, rejects, length_faults);
      repeat (rejects) reject_expected.push_back(cycle);
      repeat (length_faults) length_expected.push_back(cycle);
      if (host_flush_active) begin
        model.flush();
        clear_expectation();
      end
      if (first_transfer < 0) first_transfer = cycle;
      last_transfer = cycle;
      beats_sent++;
      beat_taken = 1;
    end
    copy_model();

    // Frame buffer write port. A word taken at the first edge of a reset is lost with the flush.
    if (!host_rst_sync_n) begin
      if (reset_edges > 1 && write_valid) fail("write_valid high in reset");
    end else if (write_valid && write_ready) begin
      for (int position = 0; position < 32; position++) begin
        index = 32 * words_written + position;
        symbol = write_word[12 * position +: 12];
        if (index >= expected_symbols.size()) begin
          fail($sformatf("word %0d symbol %0d written before the model packed it", words_written, position));
          break;
        end else if (symbol !== expected_symbols[index]) begin
          fail($sformatf("word %0d symbol %0d is %03h, expected %03h", words_written, position, symbol,
                         expected_symbols[index]));
          break;
        end
      end
      if (expected_starts.size() > 0 && expected_starts[0].symbol_index == 32 * words_written) begin
        if (!write_superframe_start) begin
          fail($sformatf("word %0d opens a superframe but has no start flag", words_written));
        end
        check_descriptor(expected_starts.pop_front());
      end else if (write_superframe_start) begin
        fail($sformatf("word %0d has a start flag but opens no superframe", words_written));
      end
      words_written++;
    end
  end

  function automatic void check_descriptor(start_t start);
    int cycles;
    cycles = superframe_cycles(int'(start.settings.frames), int'(start.settings.period));
    descriptors_seen++;
    if (desc_frames !== start.settings.frames || desc_period !== start.settings.period
        || desc_seed !== start.settings.seed || desc_pad !== start.settings.pad
        || desc_new_config !== start.new_config || int'(desc_cycles) != cycles) begin
      fail($sformatf("descriptor N=%0d P=%0d seed=%04h pad=%03h new=%0d L=%0d, expected %s new=%0d L=%0d",
                     desc_frames, desc_period, desc_seed, desc_pad, desc_new_config, desc_cycles,
                     config_text(start.settings), start.new_config, cycles));
    end
  endfunction

  // Events are sampled after the edge that registers them.
  always @(negedge host_clk) begin
    if (!host_rst_sync_n) begin
      if (reset_edges > 0 && stat_host_event != 2'b00) fail("event pulse during reset");
    end else begin
      check_pulse(stat_host_event[0], reject_expected, "reject");
      check_pulse(stat_host_event[1], length_expected, "length");
    end
  end

  function automatic void check_pulse(logic pulse, ref int expected[$], input string name);
    int delay;
    if (pulse !== 1'b1) begin
      if (pulse !== 1'b0) fail($sformatf("%s event is unknown", name));
      if (expected.size() > 0 && cycle - expected[0] > EVENT_LATEST) begin
        fail($sformatf("%s event of edge %0d missing", name, expected[0]));
        void'(expected.pop_front());
      end
    end else if (expected.size() == 0) begin
      fail($sformatf("%s event with no cause", name));
    end else begin
      delay = cycle - expected.pop_front();
      if (delay < 1 || delay > EVENT_LATEST) begin
        fail($sformatf("%s event %0d cycles after its beat", name, delay));
      end
    end
  endfunction

  // BEATS
  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int part = 0; part < 8; part++) begin
      bits[32 * part +: 32] = $urandom;
    end
    return bits;
  endfunction

  // A block of the given header length in beat_count beats, tlast on beat last_beat (-1 for none).
  function automatic void add_block(int length, int beat_count, int last_beat);
    beat_t beat;
    for (int index = 0; index < beat_count; index++) begin
      beat.data = random_bits();
      beat.user = (index == 0);
      beat.last = (index == last_beat);
      if (index == 0) begin
        beat.data[255:240] = packet_header(TYPE_BLOCK, length);
      end
      beats.push_back(beat);
    end
  endfunction

  function automatic void add_good_block(int length);
    int beat_count;
    beat_count = (length + BEAT_SLOTS - 1) / BEAT_SLOTS;
    add_block(length, beat_count, beat_count - 1);
  endfunction

  function automatic void add_config(frame_config_t settings, bit last = 1);
    beat_t beat;
    beat.data = config_beat(settings, random_bits());
    beat.user = 1;
    beat.last = last;
    beats.push_back(beat);
  endfunction

  function automatic void add_raw(logic [2:0] kind, int length, bit user, bit last);
    beat_t beat;
    beat.data = random_bits();
    beat.data[255:240] = packet_header(kind, length);
    beat.user = user;
    beat.last = last;
    beats.push_back(beat);
  endfunction

  function automatic frame_config_t make_config(int frames, int period, int seed, int pad);
    frame_config_t settings;
    settings.frames = 7'(frames);
    settings.period = 11'(period);
    settings.seed   = 15'(seed);
    settings.pad    = 12'(pad);
    return settings;
  endfunction

  function automatic frame_config_t random_config();
    return make_config($urandom_range(1, 3), $urandom_range(8, 1024), $urandom_range(1, 32767),
                       $urandom_range(4095));
  endfunction

  // SEQUENCING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge host_clk);
  endtask

  task automatic wait_sent();
    while (beats.size() > 0) @(negedge host_clk);
  endtask

  // Pipelines empty and every whole word written
  task automatic drain();
    int quiet;
    wait_sent();
    quiet = 0;
    while (quiet < 400) begin
      @(negedge host_clk);
      if (words_written < expected_symbols.size() / 32) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (words_written != expected_symbols.size() / 32) begin
      fail($sformatf("%0d words written, %0d expected", words_written, expected_symbols.size() / 32));
    end
    if (expected_starts.size() > 0 && expected_starts[0].symbol_index + 32 <= expected_symbols.size()) begin
      fail("a superframe opening was not written");
    end
    if (reject_expected.size() > 0 || length_expected.size() > 0) begin
      fail("event pulses missing");
    end
  endtask

  task automatic flush(int length);
    host_flush_active = 1'b1;
    wait_cycles(length);
    host_flush_active = 1'b0;
  endtask

  // Reset followed by the flush that the frame buffer starts after it
  task automatic host_reset(int length);
    host_rst_sync_n = 1'b0;
    model.host_reset();
    clear_expectation();
    reject_expected.delete();
    length_expected.delete();
    wait_cycles(length);
    host_rst_sync_n = 1'b1;
    flush(8);
  endtask

  // TESTS
  task automatic test_packing();
    int lengths[] = '{1, 7, 19, 20, 21, 32, 40, 41, 64, 100, 141, 333, 1000, 2047, 3000, 4000, 4095, 4096};
    valid_percent = 80;
    ready_percent = 85;
    stall_permille = 3;
    add_config(make_config(1, 64, 16'h1234, 12'h5a5));
    foreach (lengths[index]) add_good_block(lengths[index]);
    add_config(make_config(2, 17, 16'h0bad, 12'h0c3));
    for (int block = 0; block < 60; block++) add_good_block($urandom_range(1, 4096));
    add_config(make_config(1, 8, 16'h0001, 12'hfff));
    for (int block = 0; block < 300; block++) add_good_block($urandom_range(1, 60));
    drain();
    if (superframes_opened < 5) fail($sformatf("only %0d superframes opened", superframes_opened));
  endtask

  task automatic test_length_errors();
    valid_percent = 90;
    ready_percent = 80;
    add_config(make_config(1, 1024, 16'h2222, 12'habc));
    add_good_block(150);
    // Length 0 and above 4096, discarded up to tlast
    add_block(0, 1, 0);
    add_block(0, 3, 2);
    add_block(4097, 2, 1);
    add_block(8191, 1, 0);
    add_good_block(45);
    // Overlong: the completing beat has tlast low
    add_block(30, 4, 3);
    add_block(20, 1, -1);
    add_raw(TYPE_CONFIG, 0, 0, 1);
    add_good_block(61);
    // Short: tlast before n symbols, completed with the pad label
    add_block(100, 2, 1);
    add_block(4096, 1, 0);
    add_block(41, 2, 1);
    // A new packet before the block is complete
    add_block(300, 3, -1);
    add_good_block(60);
    add_block(500, 1, -1);
    add_block(0, 1, 0);
    add_block(77, 2, -1);
    add_block(200, 1, 0);
    add_block(90, 2, -1);
    add_block(15, 1, -1);
    add_raw(TYPE_BLOCK, 0, 0, 1);
    add_block(90, 2, -1);
    add_config(make_config(1, 64, 16'h3333, 12'h123));
    add_good_block(4000);
    add_block(3000, 10, -1);
    add_block(3000, 5, 4);
    // Beats outside a packet
    add_raw(TYPE_BLOCK, 40, 0, 0);
    add_raw(TYPE_CONFIG, 40, 0, 1);
    add_good_block(33);
    // Length error cases back to back at full rate
    for (int round = 0; round < 40; round++) begin
      case ($urandom_range(4))
        0: add_block($urandom_range(1) ? 0 : $urandom_range(4097, 8191), $urandom_range(1, 3), 0);
        1: add_block($urandom_range(1, 20), 1 + $urandom_range(2), -1);
        2: add_block($urandom_range(21, 4096), 1, 0);
        3: add_block($urandom_range(21, 400), 1, -1);
        default: add_good_block($urandom_range(1, 90));
      endcase
    end
    add_good_block(20);
    drain();
  endtask

  task automatic test_config();
    valid_percent = 90;
    ready_percent = 90;
    // Range ends, accepted and rejected
    add_config(make_config(0, 64, 1, 0));
    add_config(make_config(65, 64, 1, 0));
    add_config(make_config(127, 64, 1, 0));
    add_config(make_config(1, 7, 1, 0));
    add_config(make_config(1, 1025, 1, 0));
    add_config(make_config(1, 2047, 1, 0));
    add_config(make_config(1, 64, 0, 0));
    add_config(make_config(1, 8, 1, 12'h001));
    add_good_block(64);
    add_config(make_config(64, 1024, 15'h7fff, 12'h002));
    add_good_block(4096);
    add_config(make_config(1, 64, 5, 12'h003));
    add_config(make_config(1, 1023, 5, 12'h004));
    // Reserved types and a configuration of two beats, each discarded up to tlast
    for (int kind = 2; kind < 8; kind++) begin
      add_raw(3'(kind), $urandom_range(8191), 1, kind[0]);
      if (!kind[0]) add_raw(TYPE_BLOCK, 5, 0, 1);
    end
    add_config(make_config(2, 200, 6, 12'h005), 0);
    add_raw(TYPE_BLOCK, 5, 0, 0);
    add_raw(TYPE_BLOCK, 5, 0, 1);
    add_config(make_config(3, 300, 7, 12'h006), 0);
    add_raw(TYPE_CONFIG, 0, 0, 1);
    // The frame of N = 64 stays open, so the last accepted configuration waits for a flush.
    add_good_block(30);
    drain();
    flush(6);
    add_good_block(40);
    drain();

    // A configuration right after a single-beat block that opens a superframe
    add_config(make_config(1, 16, 9, 12'h0a1));
    flush(5);
    add_good_block(12);
    add_config(make_config(1, 32, 10, 12'h0a2));
    add_good_block(4084);
    add_good_block(20);
    add_config(make_config(1, 48, 11, 12'h0a3));
    add_good_block(3000);
    add_good_block(1096);
    // A single-beat block that does not fit, pads the frame and opens the next superframe
    add_good_block(4090);
    add_good_block(7);
    add_config(make_config(2, 100, 12, 12'h0a4));
    add_good_block(4000);
    add_good_block(200);
    add_good_block(4000);
    add_good_block(100);
    add_config(make_config(1, 8, 13, 12'h0a5));
    add_config(make_config(1, 9, 14, 12'h0a6));
    add_good_block(10);
    add_good_block(4090);
    add_good_block(40);
    drain();

    // Random configurations between random blocks
    for (int round = 0; round < 30; round++) begin
      if ($urandom_range(2) == 0) add_config(random_config());
      add_good_block($urandom_range(1, 4096));
      if ($urandom_range(3) == 0) add_config(make_config(1, $urandom_range(7, 9), 0, 0));
    end
    drain();
  endtask

  task automatic test_flush();
    frame_config_t kept;
    int left;
    valid_percent = 95;
    ready_percent = 90;
    for (int round = 0; round < 12; round++) begin
      // The second configuration is still pending when the flush comes.
      flush(4);
      add_config(make_config(3, $urandom_range(8, 1024), $urandom_range(1, 32767), $urandom_range(4095)));
      add_good_block($urandom_range(100, 4096));
      kept = random_config();
      add_config(kept);
      add_block(4096, 205, 204);
      left = $urandom_range(5, 150);
      while (beats.size() > left) @(negedge host_clk);
      flush($urandom_range(3, 20));
      // Continuation beats are discarded up to the next tuser
      add_good_block($urandom_range(33, 600));
      drain();
      if (desc_frames !== kept.frames || desc_period !== kept.period || desc_seed !== kept.seed
          || desc_pad !== kept.pad || !desc_new_config) begin
        fail("the pending configuration was not applied after the flush");
      end
    end
    // Flush with the configuration still on its way through the ingress
    for (int round = 0; round < 20; round++) begin
      add_good_block($urandom_range(1, 60));
      add_config(random_config());
      wait_cycles($urandom_range(0, 12));
      flush($urandom_range(3, 12));
      wait_sent();
      add_good_block($urandom_range(33, 200));
      drain();
    end
  endtask

  task automatic test_reset();
    int left;
    valid_percent = 95;
    ready_percent = 90;
    for (int round = 0; round < 6; round++) begin
      add_config(make_config(1, 256, 77, 12'h9ab));
      add_good_block(4000);
      add_good_block(300);
      add_config(make_config(2, 512, 78, 12'h9ac));
      add_block(2000, 100, 99);
      left = $urandom_range(10, 90);
      while (beats.size() > left) @(negedge host_clk);
      beats.delete();
      host_reset($urandom_range(4, 9));
      // Defaults after the reset, and the pending configuration is gone
      add_good_block(50);
      drain();
      if (desc_frames != 7'd4 || desc_period != 11'd64 || desc_seed != 15'h7fff || desc_pad != 12'h000
          || desc_cycles != 15'd1041 || !desc_new_config) begin
        fail("configuration after a reset is not the default");
      end
    end
  endtask

  task automatic test_cycles();
    int frames_list[] = '{1, 4, 64};
    int period_list[] = '{8, 16, 17, 1023, 1024};
    int table_frames[] = '{1, 1, 1, 64, 64};
    int table_period[] = '{8, 16, 1024, 8, 1024};
    int table_cycles[] = '{293, 274, 257, 18725, 16401};
    valid_percent = 100;
    ready_percent = 100;
    foreach (table_cycles[index]) begin
      if (superframe_cycles(table_frames[index], table_period[index]) != table_cycles[index]) begin
        fail($sformatf("formula gives L=%0d for N=%0d P=%0d, the table %0d",
                       superframe_cycles(table_frames[index], table_period[index]), table_frames[index],
                       table_period[index], table_cycles[index]));
      end
    end
    foreach (frames_list[frames_index]) begin
      foreach (period_list[period_index]) begin
        descriptors_seen = 0;
        add_config(make_config(frames_list[frames_index], period_list[period_index],
                               $urandom_range(1, 32767), $urandom_range(4095)));
        wait_sent();
        wait_cycles(30);
        flush(4);
        add_good_block(40);
        drain();
        if (descriptors_seen != 1) fail("no descriptor for the L check");
      end
    end
  endtask

  // Cost of a stream against the supply condition: one cycle a beat, ceil(p/32)+1 a pad run,
  // and CONFIG_COST a configuration.
  task automatic stream_cost(int length, int blocks, int configs, bit exact);
    int position;
    int budget;
    int used;
    int beat_count;
    valid_percent = 100;
    ready_percent = 100;
    flush(4);
    beat_count = (length + BEAT_SLOTS - 1) / BEAT_SLOTS;
    position = 0;
    budget = 0;
    first_transfer = -1;
    for (int block = 0; block < blocks; block++) begin
      if (position != 0 && position + length > FRAME_SYMBOLS) begin
        budget += (FRAME_SYMBOLS - position + 31) / 32 + 1;
        position = 0;
      end
      position += length;
      if (position == FRAME_SYMBOLS) position = 0;
      if (configs > 0 && block % (blocks / configs) == 1) begin
        add_config(make_config(64, 1024, 15'h7fff, 12'h0f0));
        budget += CONFIG_COST;
      end
      add_good_block(length);
      budget += beat_count;
    end
    drain();
    used = last_transfer - first_transfer + 1;
    $display("stream of %0d-symbol blocks: %0d cycles, budget %0d", length, used, budget);
    if (used > budget || (exact && used != budget)) begin
      fail($sformatf("stream of %0d-symbol blocks took %0d cycles, budget %0d", length, used, budget));
    end
  endtask

  task automatic test_throughput();
    stream_cost(4096, 6, 0, 1);
    stream_cost(2048, 12, 0, 1);
    stream_cost(141, 120, 0, 0);
    stream_cost(20, 700, 0, 0);
    stream_cost(1, 300, 0, 0);
    stream_cost(1000, 30, 5, 0);
    stream_cost(21, 500, 0, 0);
  endtask

  function automatic int random_length();
    case ($urandom_range(9))
      0, 1, 2, 3: return $urandom_range(1, 60);
      4, 5, 6:    return $urandom_range(61, 1000);
      default:    return $urandom_range(1001, 4096);
    endcase
  endfunction

  // Every kind of packet, with flushes, resets and write stalls at random times
  task automatic test_random();
    int length;
    valid_percent = 85;
    ready_percent = 85;
    stall_permille = 2;
    for (int round = 0; round < 300; round++) begin
      length = random_length();
      case ($urandom_range(99))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9: add_config(random_config());
        10, 11, 12:  add_config(make_config($urandom_range(65, 127), 64, 1, 0));
        13, 14:      add_config(make_config(2, $urandom_range(1025, 2047), 1, 0));
        15, 16:      add_config(random_config(), 0);
        17, 18, 19:  add_raw(3'($urandom_range(2, 7)), length, 1, $urandom_range(1));
        20, 21, 22:  add_block($urandom_range(1) ? 0 : $urandom_range(4097, 8191), $urandom_range(1, 4), $urandom_range(3));
        23, 24, 25:  add_block(length, (length + 19) / 20 + $urandom_range(1, 3), (length + 19) / 20 + 2);
        26, 27, 28:  add_block(length, $urandom_range(1, (length + 19) / 20), $urandom_range(1) ? -1 : 0);
        29, 30, 31:  add_raw(3'($urandom_range(7)), length, 0, $urandom_range(1));
        32, 33, 34:  add_block(length, (length + 19) / 20, -1);
        default:     add_good_block(length);
      endcase
      if ($urandom_range(59) == 0) begin
        wait_cycles($urandom_range(200));
        flush($urandom_range(3, 20));
      end
      if ($urandom_range(149) == 0) begin
        wait_cycles($urandom_range(200));
        host_reset($urandom_range(4, 8));
      end
      if (beats.size() > 600) wait_sent();
    end
    add_good_block(100);
    drain();
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "packing";
    wait_cycles(2);
    host_reset(5);
    case (test)
      "packing":       test_packing();
      "length_errors": test_length_errors();
      "config":        test_config();
      "flush":         test_flush();
      "reset":         test_reset();
      "cycles":        test_cycles();
      "throughput":    test_throughput();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d beats, %0d superframes opened, %0d descriptors checked", beats_sent, superframes_opened,
             descriptors_seen);
    if (errors == 0) begin
      $display("TEST PASS %s", test);
    end else begin
      $display("TEST FAIL %s (%0d errors)", test, errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
