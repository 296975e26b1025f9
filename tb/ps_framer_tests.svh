// SHARED STEPS

// Starts a superframe whose second frame stops short, and waits for its underflow cut.
// The delivered data are whole words, so the cut cycle is known, and a sync can be placed on it.
task automatic underflow_by_stopping(frame_config_t settings, int extra_symbols, frame_config_t follower,
                                     bit send_follower, bit sync_on_cut);
  int count;
  int delivered;
  int cut_cycle;
  bit sync_before;
  psf_superframe head;
  count = underflows;
  sync_before = auto_sync;
  push_config(settings);
  stream_symbols(FRAME_SYMBOLS + extra_symbols, 4096);
  if (send_follower) push_config(follower);
  stop_stream();
  host_cycles(420);
  underflow_allowed = 1;
  auto_open = 1;
  auto_sync = 1;
  head = model.head();
  if (verbose) note($sformatf("stopped stream: %0d opened, %0d waiting, %0d pushed, %0d transferred", model.opened,
                              model.superframes.size(), beats_pushed, beats_transferred));
  if (head == null) fail("bench: no stopped superframe at the head");
  else if (head.settings != settings) fail("bench: the stopped superframe is not at the head");
  wait_started(superframes_started + 1, 2000.0);
  if (sync_on_cut && head != null) begin
    delivered = head.data.size();
    cut_cycle = 0;
    while (head.last_data_needed(cut_cycle) < delivered) cut_cycle++;
    auto_sync = 0;
    sync_at(run_start_edge + cut_cycle, IGNORE);
  end
  while (underflows == count) begin
    @(posedge core_clk);
    if (!run_active && underflows == count) begin
      fail("no underflow for a superframe whose data stopped");
      break;
    end
  end
  if (sync_on_cut && last_underflow_edge != run_start_edge + cut_cycle)
    fail($sformatf("bench: underflow at core edge %0d, the sync was on %0d", last_underflow_edge, run_start_edge + cut_cycle));
  auto_open = 0;
  auto_sync = sync_before;
  stream_stopped = 0;
endtask

// Syncs just after a flush: with the buffer empty none may start a superframe.
task automatic probe_after_flush();
  int first;
  int second;
  int third;
  first = plan_sync(core_edge + 2);
  second = plan_sync(first + 3);
  third = plan_sync(second + 7);
  check_sync(first, IGNORE);
  check_sync(second, IGNORE);
  check_sync(third, IGNORE);
endtask

// Beats with tuser low after a flush, some with valid-looking headers; all are discarded.
task automatic continuation_beats(int count);
  logic [255:0] data;
  for (int beat = 0; beat < count; beat++) begin
    data = random_bits();
    if (beat % 2 == 0) data = config_beat(random_config(1, 8), data);
    else data[255:240] = packet_header(TYPE_BLOCK, 40);
    push_beat(data, beat == count - 1, 0);
  end
endtask

// Streams in the background until a flush or until count superframes are pushed.
task automatic background_stream(int count, int shortest, int longest);
  fork
    stream_superframes(count, shortest, longest);
  join_none
  #(SETTLE);
endtask

task automatic expect_started_with(frame_config_t settings, bit new_config);
  if (run_superframe == null) fail("bench: no superframe started");
  else if (run_superframe.settings != settings || run_superframe.new_config != new_config)
    fail($sformatf("bench: expected a superframe with %s and new configuration %0b, got %s",
                   config_text(settings), new_config, run_superframe.describe()));
endtask

// WORKLOAD
// Long blocks of random length, syncs exactly L apart, and one configuration change on the way.
task automatic test_workload();
  frame_config_t first;
  frame_config_t second;
  watchdog_ns = 40000.0;
  startup();
  first = random_config(2, 64);
  second = random_config(3, 20);
  push_config(first);
  auto_sync = 1;
  auto_lead = 2;
  measure_first = 2;
  measure_last = 12;
  stream_superframes(6, 1000, 4096);
  push_config(second);
  stream_superframes(6, 1000, 4096);
  wait_finished(12, 20000.0);
  wait_sent(4000.0);
  if (measure_cycles == 0) fail("no throughput window");
  else $display("FIGURE tx_symbols_per_cycle %0.4f", 16.0 * measure_valid / measure_cycles);
  note($sformatf("throughput window: %0d cycles, %0d with tx_valid", measure_cycles, measure_valid));
endtask

// CONFIGURATION
task automatic test_config();
  frame_config_t settings;
  frame_config_t replaced;
  frame_config_t bad;
  logic [255:0] data;
  int rejected;
  watchdog_ns = 30000.0;
  gap_chance = 10;
  startup();
  auto_sync = 1;

  // Range ends of the period, seeds and pad labels, one superframe each
  settings = random_config(1, 8);
  settings.seed = 15'h0001;
  settings.pad = 12'hfff;
  push_config(settings);
  stream_superframes(1, 200, 4096);
  stream_superframes(1, 200, 4096);

  // Rejected packets change nothing. They come in bursts of up to three, since a longer burst of
  // one-beat packets cannot keep every pulse within four cycles and a low cycle apart.
  rejected = model.packets_rejected;
  bad = settings;
  bad.frames = 7'd0;
  push_config(bad);
  bad.frames = 7'd65;
  push_config(bad);
  bad.frames = 7'd127;
  push_config(bad);
  next_gap = 8;
  bad = settings;
  bad.period = 11'd7;
  push_config(bad);
  bad.period = 11'd0;
  push_config(bad);
  bad.period = 11'd1025;
  push_config(bad);
  next_gap = 8;
  bad.period = 11'd2047;
  push_config(bad);
  bad = settings;
  bad.seed = 15'h0000;
  push_config(bad);
  data = config_beat(random_config(2, 32), random_bits());
  push_config_beat(data, 0);
  push_beat(random_bits(), 0, 0);
  push_beat(random_bits(), 1, 0);
  for (int kind = 2; kind < 8; kind++) begin
    if (kind % 3 == 2) next_gap = 8;
    push_packet(packet_header(3'(kind), random_range(1, 4096)), 1 + kind % 2, 1);
  end
  stream_superframes(1, 200, 4096);
  wait_host_drained();
  if (model.packets_rejected - rejected != 15) fail("bench: rejected packets not seen by the model");

  // A later pending configuration replaces an earlier one
  replaced = random_config(1, 16);
  settings = random_config(1, 17);
  settings.seed = 15'h4000;
  push_config(replaced);
  push_config(settings);
  stream_superframes(1, 200, 4096);

  // Period range ends
  settings = random_config(1, 1023);
  settings.seed = 15'h7fff;
  push_config(settings);
  stream_superframes(1, 200, 4096);
  settings = random_config(1, 1024);
  settings.pad = 12'h000;
  push_config(settings);
  stream_superframes(1, 200, 4096);

  // A configuration that arrives mid-superframe waits for the next one
  settings = random_config(2, 9);
  push_config(settings);
  push_block(3000);
  replaced = random_config(1, 8);
  push_config(replaced);
  stream_superframes(2, 200, 4096);

  // The same configuration again still counts as new
  push_config(replaced);
  stream_superframes(1, 200, 4096);

  // Frame-end padding with the pad label of each side of a boundary
  settings = random_config(1, 16);
  push_config(settings);
  push_block(4000);
  replaced = random_config(1, 16);
  push_config(replaced);
  push_block(200);
  push_block(4000);
  push_block(300);
  stream_superframes(1, 3000, 4096);
  wait_sent(8000.0);
endtask

// SUPERFRAME EDGES
// N = 64 and 1 at P = 8, 16, 1023 and 1024, back to back. The N = 64, P = 1024 superframe runs on
// 142-symbol blocks, at the limit of the supply condition, with no underflow allowed.
task automatic test_edges();
  frame_config_t settings;
  int frames[9] = '{64, 64, 64, 64, 1, 1, 1, 1, 2};
  int periods[9] = '{8, 16, 1023, 1024, 8, 16, 1023, 1024, 100};
  watchdog_ns = 120000.0;
  startup();
  auto_sync = 1;
  auto_lead = 2;
  for (int step = 0; step < 9; step++) begin
    settings = random_config(frames[step], periods[step]);
    push_config(settings);
    if (frames[step] == 64 && periods[step] == 1024) stream_superframes(1, 142, 142);
    else stream_superframes(1, 4096, 4096);
  end
  wait_sent(30000.0);
  if (chain_gaps > 0) note($sformatf("%0d superframes started after a gap", chain_gaps));
endtask

// SYNC PLACEMENT
task automatic test_sync();
  frame_config_t settings;
  int start;
  int early;
  int cycles;
  watchdog_ns = 20000.0;
  startup();
  auto_sync = 0;
  settings = random_config(1, 16);
  cycles = superframe_cycles(1, 16);

  // Not armed: nothing, then a part of the first frame
  sync_after(3, IGNORE);
  sync_after(1, IGNORE);
  push_config(settings);
  push_block(2000);
  wait_host_drained();
  host_cycles(250);
  sync_after(2, IGNORE);

  // Armed, with four superframes on the way; an early sync in the next cycle
  push_block(2096);
  background_stream(3, 3000, 4096);
  wait_first_frame_armed(2000.0);
  start = plan_sync(core_edge + 2);
  early = plan_sync(start + 1);
  check_sync(start, HONOUR);
  check_sync(early, IGNORE);

  // Early while running
  sync_at(start + 5, IGNORE);
  sync_at(start + cycles / 2, IGNORE);
  sync_at(start + cycles - 1, IGNORE);

  // On time, late by 5, late by 1
  sync_at(start + cycles, HONOUR);
  start += cycles;
  sync_at(start + cycles + 5, HONOUR);
  start += cycles + 5;
  sync_at(start + cycles + 1, HONOUR);
  start += cycles + 1;

  // On time but not armed; then armed, at the bound, by a frame that the next header pads out
  sync_at(start + cycles, IGNORE);
  push_block(3000);
  push_block(2000);
  wait_first_frame_armed(2000.0);
  sync_after(1, HONOUR);
  auto_sync = 1;
  stream_superframes(1, 1000, 4096);
  wait_sent(2000.0);
  auto_sync = 0;

  // During core reset, in the first cycle after it, and once the core is out of reset
  assert_core_reset();
  core_cycles(2);
  sync_after(1, SILENT);
  release_core_reset(2, 1);
  check_sync(release_sync_edge, QUIET);
  sync_after(CORE_RELEASE_CYCLES, IGNORE);
  wait_flush_closed();

  // Armed but not started when host reset falls: a sync inside the cut window starts nothing that outlives it
  push_config(settings);
  stream_superframes(1, 1000, 4096);
  wait_first_frame_armed(2000.0);
  assert_host_reset();
  sync_after(3, LENIENT);
  sync_after(HOST_CUT_CORE_CYCLES, IGNORE);
  sync_after(10, IGNORE);
  release_host_reset(4);
  sync_after(1, IGNORE);
  wait_flush_closed();

  // During the flush of a host reset, after its cut window
  assert_host_reset();
  core_cycles(HOST_CUT_CORE_CYCLES + 2);
  sync_after(1, IGNORE);
  push_config(settings);
  release_host_reset(5);
  sync_after(1, IGNORE);
  wait_flush_closed();

  // Back to automatic syncs
  auto_sync = 1;
  stream_superframes(2, 1000, 4096);
  wait_sent(3000.0);
endtask

// LENGTH ERRORS
task automatic test_length();
  frame_config_t settings;
  frame_config_t next;
  int faults;
  int rejected;
  watchdog_ns = 20000.0;
  gap_chance = 5;
  startup();
  auto_sync = 1;
  settings = random_config(1, 16);
  push_config(settings);

  // Lengths at the edges of beats, then the errors
  faults = model.length_errors;
  push_block(1);
  push_block(20);
  push_block(21);
  push_packet(packet_header(TYPE_BLOCK, 45), 5, 1);     // overlong, cut at 45
  push_packet(packet_header(TYPE_BLOCK, 7), 3, 1);      // overlong on the header beat
  push_packet(packet_header(TYPE_BLOCK, 100), 3, 1);    // short, 40 pad symbols
  push_packet(packet_header(TYPE_BLOCK, 50), 1, 1);     // short on the header beat
  push_packet(packet_header(TYPE_BLOCK, 100), 2, 0);    // tuser before the end
  push_block(60);
  push_packet(packet_header(TYPE_BLOCK, 0), 1, 1);      // length 0
  push_packet(packet_header(TYPE_BLOCK, 0), 3, 1);
  push_packet(packet_header(TYPE_BLOCK, 4097), 2, 1);   // above 4096
  push_packet(packet_header(TYPE_BLOCK, 8191), 1, 1);
  push_beat(random_bits(), 0, 0);                       // stray beats outside a packet
  push_beat(random_bits(), 1, 0);
  push_packet(packet_header(TYPE_BLOCK, 0), 1, 1);      // three in a row
  push_packet(packet_header(TYPE_BLOCK, 0), 1, 1);
  push_packet(packet_header(TYPE_BLOCK, 4097), 1, 1);
  push_packet(packet_header(TYPE_BLOCK, 80), 1, 0);     // tuser before the end, on a bad header
  push_packet(packet_header(TYPE_BLOCK, 0), 1, 1);
  push_block(4096);
  wait_host_drained();
  if (model.length_errors - faults != 14) fail($sformatf("bench: %0d length errors in the model, 14 sent", model.length_errors - faults));

  // A short block whose pad completes the frame and the superframe
  push_block(3000);
  wait_host_drained();
  push_packet(packet_header(TYPE_BLOCK, FRAME_SYMBOLS - shadow.frame_position), 2, 1);

  // tuser high ends a discard without a further event
  wait_host_drained();
  faults = model.length_errors;
  rejected = model.packets_rejected;
  push_packet(packet_header(TYPE_BLOCK, 30), 4, 0);     // overlong, then cut short by the next header
  push_block(50);
  next_gap = 8;
  push_packet(packet_header(TYPE_BLOCK, 0), 3, 0);      // length 0, cut short
  push_block(70);
  next_gap = 8;
  push_packet(packet_header(3'd4, 10), 3, 0);           // reserved type, cut short
  push_block(90);
  next_gap = 8;
  push_config_beat(config_beat(random_config(2, 32), random_bits()), 0);
  push_beat(random_bits(), 0, 0);
  push_block(110);
  wait_host_drained();
  if (model.length_errors - faults != 2 || model.packets_rejected - rejected != 2)
    fail("bench: the cut-short discards were not seen by the model");

  // tuser before the end, on a configuration packet
  next = random_config(1, 32);
  push_packet(packet_header(TYPE_BLOCK, 300), 4, 0);
  push_config(next);
  stream_superframes(2, 200, 4096);
  wait_sent(6000.0);
endtask

// UNDERFLOW
task automatic test_underflow();
  frame_config_t big;
  frame_config_t follower;
  frame_config_t settings;
  realtime limit;
  int count;
  watchdog_ns = 60000.0;
  startup();

  // 101-symbol blocks at N = 64, P = 1024 break the supply condition
  big = random_config(64, 1024);
  follower = random_config(1, 16);
  push_config(big);
  push_block(101);
  push_config(follower);
  underflow_allowed = 1;
  auto_open = 1;
  auto_lead = 2;
  auto_sync = 1;
  background_stream(1, 101, 101);
  limit = $realtime + 40000.0;
  while (underflows == 0) begin
    @(posedge core_clk);
    if ($realtime > limit) begin
      fail("no underflow from 101-symbol blocks");
      break;
    end
  end
  wait_flush_closed();
  underflow_allowed = 0;
  auto_open = 0;

  // Clean restart with the configuration that was pending
  count = superframes_started;
  stream_superframes(1, 1000, 4096);
  wait_started(count + 1, 3000.0);
  expect_started_with(follower, 1);
  stream_superframes(1, 1000, 4096);
  wait_sent(3000.0);

  // Stopped data with a sync on the cut cycle, and a pending configuration that survives
  settings = random_config(2, 1024);
  follower = random_config(1, 1023);
  underflow_by_stopping(settings, 640, follower, 1, 1);
  wait_flush_closed();
  underflow_allowed = 0;
  count = superframes_started;
  stream_superframes(2, 1000, 4096);
  wait_started(count + 1, 3000.0);
  expect_started_with(follower, 1);
  wait_sent(3000.0);

  // Cut after a partial word
  settings = random_config(2, 64);
  underflow_by_stopping(settings, 1000, follower, 0, 0);
  wait_flush_closed();
  underflow_allowed = 0;
  count = superframes_started;
  stream_superframes(1, 1000, 4096);
  wait_started(count + 1, 3000.0);
  expect_started_with(settings, 1);
  wait_sent(3000.0);
endtask

// HOST RESET
task automatic test_host_reset();
  frame_config_t settings;
  frame_config_t dropped;
  int offsets[10] = '{2, 9, 100, 200, 247, 248, 249, 250, 256, 262};
  int beats;
  int count;
  watchdog_ns = 60000.0;
  startup();
  auto_sync = 1;

  // Defaults after reset
  stream_superframes(1, 2000, 4096);
  wait_started(1, 4000.0);
  expect_started_with(DEFAULT_CONFIG, 1);
  wait_sent(3000.0);

  // Mid-traffic at points of a superframe, a configuration beat waiting from the first cycle after
  settings = random_config(1, 1024);
  foreach (offsets[index]) begin
    push_config(settings);
    background_stream(6, 1500, 4096);
    count = superframes_started;
    wait_started(count + 2, 4000.0);
    core_cycles(offsets[index]);
    random_phase();
    assert_host_reset();
    push_config(settings);
    release_host_reset(random_range(4, 7));
    wait_flush_closed();
    probe_after_flush();
    count = superframes_started;
    stream_superframes(2, 1500, 4096);
    wait_started(count + 1, 3000.0);
    expect_started_with(settings, 1);
    wait_sent(3000.0);
  end

  // At beat 3 of a 205-beat block, with random header bits on the continuation beats
  settings = random_config(1, 16);
  push_config(settings);
  stream_superframes(1, 4096, 4096);
  wait_host_drained();
  beats = beats_transferred;
  push_block(4096);
  while (beats_transferred < beats + 3) @(posedge host_clk);
  #(SETTLE * 2);
  assert_host_reset();
  for (int beat = 4; beat <= 205; beat++) begin
    logic [255:0] data;
    data = random_bits();
    if (beat % 4 == 0) data = config_beat(random_config(2, 40), data);
    if (beat % 4 == 1) data[255:240] = packet_header(TYPE_BLOCK, random_range(1, 4096));
    push_beat(data, beat == 205, 0);
  end
  release_host_reset(4);
  wait_flush_closed();
  push_config(settings);
  stream_superframes(2, 1500, 4096);
  wait_sent(4000.0);

  // While idle, with a configuration packet at once
  settings = random_config(1, 8);
  assert_host_reset();
  push_config(settings);
  release_host_reset(4);
  wait_flush_closed();
  count = superframes_started;
  stream_superframes(1, 1500, 4096);
  wait_started(count + 1, 3000.0);
  expect_started_with(settings, 1);
  wait_sent(3000.0);

  // A pending configuration is dropped
  dropped = random_config(1, 32);
  push_config(dropped);
  wait_host_drained();
  host_reset_pulse(4);
  wait_flush_closed();
  count = superframes_started;
  stream_superframes(1, 1500, 4096);
  wait_started(count + 1, 4000.0);
  expect_started_with(DEFAULT_CONFIG, 1);
  wait_sent(3000.0);

  // Overlapping an underflow flush
  for (int delay = 0; delay < 40; delay += 13) begin
    underflow_by_stopping(random_config(2, 1024), 640, settings, 0, 0);
    host_cycles(delay);
    assert_host_reset();
    push_config(settings);
    release_host_reset(4);
    wait_flush_closed();
    underflow_allowed = 0;
    count = superframes_started;
    stream_superframes(1, 1500, 4096);
    wait_started(count + 1, 3000.0);
    expect_started_with(settings, 1);
    wait_sent(3000.0);
  end
endtask

// CORE RESET
task automatic test_core_reset();
  frame_config_t settings;
  frame_config_t pending;
  int offsets[9] = '{0, 5, 60, 150, 247, 248, 249, 250, 255};
  int count;
  watchdog_ns = 50000.0;
  startup();
  auto_sync = 1;
  settings = random_config(1, 1024);
  push_config(settings);
  stream_superframes(1, 1500, 4096);
  wait_sent(3000.0);

  // Mid-traffic at points of a superframe, a sync in the first cycle after; the active configuration stays
  foreach (offsets[index]) begin
    background_stream(6, 1500, 4096);
    count = superframes_started;
    wait_started(count + 2, 4000.0);
    core_cycles(offsets[index]);
    random_phase();
    core_reset_pulse(random_range(4, 7), 1);
    check_sync(release_sync_edge, QUIET);
    sync_after(CORE_RELEASE_CYCLES, IGNORE);
    wait_flush_closed();
    probe_after_flush();
    continuation_beats(3);
    count = superframes_started;
    stream_superframes(2, 1500, 4096);
    wait_started(count + 1, 3000.0);
    expect_started_with(settings, 1);
    wait_sent(3000.0);
  end

  // A pending configuration survives
  pending = random_config(1, 16);
  push_config(pending);
  wait_host_drained();
  core_reset_pulse(4);
  wait_flush_closed();
  count = superframes_started;
  stream_superframes(1, 1500, 4096);
  wait_started(count + 1, 3000.0);
  expect_started_with(pending, 1);
  wait_sent(3000.0);

  // Overlapping an underflow flush
  for (int delay = 0; delay < 30; delay += 9) begin
    settings = random_config(2, 1024);
    underflow_by_stopping(settings, 640, pending, 0, 0);
    core_cycles(delay);
    random_phase();
    core_reset_pulse(4);
    wait_flush_closed();
    underflow_allowed = 0;
    count = superframes_started;
    stream_superframes(1, 1500, 4096);
    wait_started(count + 1, 3000.0);
    expect_started_with(settings, 1);
    wait_sent(3000.0);
  end
endtask

// RESET SWEEPS
// Minimum-length resets from mid-traffic states. The pointer series puts one reset, or both together,
// at each core cycle after a superframe start. The handshake series puts a second reset at each host
// cycle after the first one ends, through the flush that the first one started.
task automatic test_reset_sweep();
  frame_config_t settings;
  string series;
  int kind;
  int delay;
  int count;
  int points;
  watchdog_ns = 200000.0;
  series = "pointer";
  void'($value$plusargs("series=%s", series));
  foreach (series[index]) rng_state = (rng_state ^ 64'(series[index])) * 64'h0000_0100_0000_01b3;
  points = series == "pointer" ? 3 * 36 : 3 * 40;
  gap_chance = 3;
  startup_edges = 4;
  startup();
  auto_sync = 1;
  settings = random_config(1, 1024);
  push_config(settings);
  for (int point = 0; point < points; point++) begin
    background_stream(100, 200, 4096);
    count = superframes_started;
    wait_started(count + 1, 4000.0);
    kind = point % 3;
    delay = point / 3;
    if (series == "pointer") begin
      core_cycles(delay);
      random_phase();
    end else begin
      core_cycles(random_range(0, 250));
      random_phase();
      if (series == "handshake_host_first") host_reset_pulse(4);
      else core_reset_pulse(4);
      host_cycles(delay);
      #(host_period * random_range(5, 95) / 100.0);
    end
    case (kind)
      0: host_reset_pulse(4);
      1: core_reset_pulse(4);
      default: both_resets_pulse(4, 4);
    endcase
    wait_flush_closed();
    probe_after_flush();
    push_config(settings);
    background_stream(100, 200, 4096);
    count = superframes_finished;
    wait_finished(count + 1, 4000.0);
  end
  stream_generation++;
  wait_host_drained();
  wait_sent(3000.0);
endtask

// RANDOM MIX
// Configurations, blocks, packet errors, resets and stopped streams in a random order.
task automatic test_random();
  frame_config_t settings;
  int action;
  int count;
  int periods[6] = '{8, 9, 16, 17, 100, 1024};
  watchdog_ns = 200000.0;
  startup();
  auto_sync = 1;
  for (int step = 0; step < 60; step++) begin
    action = random_range(0, 99);
    gap_chance = random_range(0, 8);
    settings = random_config(random_range(1, 3), periods[random_range(0, 5)]);
    if (action < 40) begin
      if (random_range(0, 1) == 1) push_config(settings);
      stream_superframes(random_range(1, 2), random_range(20, 2000), 4096);
      wait_sent(20000.0);
    end else if (action < 50) begin
      next_gap = 8;
      case (random_range(0, 4))
        0: push_packet(packet_header(TYPE_BLOCK, random_range(21, 400)), 1, 1);
        1: push_packet(packet_header(TYPE_BLOCK, random_range(1, 60)), 5, 1);
        2: push_packet(packet_header(TYPE_BLOCK, random_range(4097, 8191)), 2, 1);
        3: push_packet(packet_header(3'(random_range(2, 7)), 5), 2, 1);
        default: push_config_beat(config_beat(settings, random_bits()), 0);
      endcase
      push_block(random_range(1, 4096));
      if (shadow.open_superframe != null) stream_superframes(1, 20, 4096);
      wait_sent(20000.0);
    end else if (action < 85) begin
      background_stream(4, random_range(20, 4096), 4096);
      count = superframes_started;
      wait_started(count + 1, 6000.0);
      core_cycles(random_range(0, 300));
      random_phase();
      case (random_range(0, 2))
        0: begin
          assert_host_reset();
          if (random_range(0, 1) == 1) push_config(settings);
          release_host_reset(random_range(4, 8));
        end
        1: core_reset_pulse(random_range(4, 8), random_range(0, 1));
        default: both_resets_pulse(random_range(4, 8), random_range(4, 8));
      endcase
      wait_flush_closed();
      if (random_range(0, 1) == 1) continuation_beats(random_range(1, 3));
      if (shadow.open_superframe != null) stream_superframes(1, 20, 4096);
      wait_sent(20000.0);
    end else begin
      settings.frames = 7'd2;
      underflow_by_stopping(settings, 32 * random_range(1, 100), settings, 0, random_range(0, 1));
      wait_flush_closed();
      underflow_allowed = 0;
    end
  end
  stream_superframes(1, 1000, 4096);
  wait_sent(20000.0);
endtask
