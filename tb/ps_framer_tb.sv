module ps_framer_tb;
  import psf_model_pkg::*;

  localparam realtime SETTLE = 0.1;  // outputs are sampled and inputs driven this long after each edge
  localparam int ERROR_LIMIT = 25;
  localparam int ARM_HOST_CYCLES = 200;
  localparam int ARM_CORE_CYCLES = 32;
  localparam int FLUSH_HOST_CYCLES = 64;
  localparam int HOST_CUT_CORE_CYCLES = 16;
  localparam int CORE_RESET_READY_CYCLES = 8;
  localparam int CORE_RELEASE_CYCLES = 4;  // the pin has risen, but the core may still be in reset

  // PORTS
  logic         host_clk = 0;
  logic         host_rst_n = 1;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tuser = 0;
  logic         s_axis_tready;
  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic [191:0] tx_data;
  logic         tx_valid;
  logic         tx_sof;
  logic         sf_sync = 0;
  logic         sf_config_start;
  logic         scan_clk = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [1:0]   stat_host_event;
  logic [1:0]   stat_core_event;

  ps_framer dut (.*);

  // RUN CONTROL
  string   test_name = "workload";
  bit      verbose = 0;
  int      errors = 0;
  realtime core_period = 1.0;
  realtime host_period = 1.111;
  realtime host_high = 0.556;
  realtime host_phase = 0.37;
  realtime watchdog_ns = 100000.0;
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Own generator, so a run repeats whatever the simulator's seed.
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int part = 0; part < 8; part++) bits[32 * part +: 32] = random32();
    return bits;
  endfunction

  function automatic frame_config_t random_config(int frames, int period);
    frame_config_t settings;
    settings.frames = 7'(frames);
    settings.period = 11'(period);
    settings.seed = 15'(random_range(1, 32767));
    settings.pad = 12'(random32());
    return settings;
  endfunction

  // CLOCKS
  initial begin
    realtime period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    host_period = 1.111 * core_period;
    host_high = $rtoi(host_period * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(host_phase);
        forever begin
          host_clk = 1;
          #(host_high);
          host_clk = 0;
          #(host_period - host_high);
        end
      end
    join_none
  end

  // A reset edge is kept off each clock edge, and off each rising edge until the bench has sampled it.
  function automatic realtime clear_of_edges(realtime moment);
    realtime offset;
    for (int pass = 0; pass < 6; pass++) begin
      offset = moment - $floor(moment / core_period) * core_period;
      if (offset < 0.03 || (offset > core_period / 2.0 - 0.03 && offset < core_period / 2.0 + SETTLE + 0.03)
          || offset > core_period - 0.03)
        moment += 0.05;
      offset = moment - host_phase;
      offset = offset - $floor(offset / host_period) * host_period;
      if (offset < SETTLE + 0.03 || (offset > host_high - 0.03 && offset < host_high + 0.03) || offset > host_period - 0.03)
        moment += 0.05;
    end
    return moment;
  endfunction

  // CORE SIDE
  typedef enum {HONOUR, IGNORE, SILENT, QUIET, EITHER, LENIENT} prediction_t;

  class sync_record;
    int edge_number;
    prediction_t prediction;
    psf_superframe superframe;
    bit resolved;
    bit honoured;
    bit voided;
    bit lenient;
    bit chained;
  endclass

  sync_record syncs[$];
  sync_record last_sync;
  sync_record sync_log[$];
  int         release_sync_edge = 0;
  int         core_edge = 0;
  realtime    core_edge_time = 0.0;
  int         sync_plan[$];
  bit         sync_driven = 0;

  // Running superframe
  bit            run_active = 0;
  psf_superframe run_superframe;
  int            run_cycle = 0;
  int            run_start_edge = 0;
  int            previous_end_edge = -1;

  // Sync spacing
  bit spacing_valid = 0;
  int spacing_sync = 0;
  int spacing_cycles = 0;

  // Automatic syncs
  bit auto_sync = 0;
  bit auto_open = 0;
  int auto_lead = 1;

  // Cuts
  bit      underflow_allowed = 0;
  bit      stream_stopped = 0;
  realtime stream_stopped_time = 0.0;
  int      host_cut_edges = -1;
  int      underflows = 0;
  int      last_cut_cycle = -1;
  int      last_underflow_edge = -1;

  // Counts
  int superframes_started = 0;
  int superframes_finished = 0;
  int superframes_cut = 0;
  int syncs_sent = 0;
  int syncs_honoured = 0;
  int syncs_ignored = 0;
  int chain_gaps = 0;
  int chained_starts = 0;
  int boundary_checks = 0;
  int config_starts = 0;
  longint symbols_checked = 0;
  event superframe_started;

  // Throughput window, in order of superframes started
  int     measure_first = 0;
  int     measure_last = 0;
  bit     measure_on = 0;
  bit     measure_stop = 0;
  longint measure_cycles = 0;
  longint measure_valid = 0;

  // MODEL
  psf_model model = new(1);
  psf_model shadow = new(0);  // everything pushed, accepted or not yet
  psf_superframe stale_head;  // the head dropped by a host reset, which the core may still start

  // RESET RECORD
  realtime host_reset_fall = -1.0;
  realtime host_reset_rise = -1.0;
  realtime core_reset_fall = -1.0;
  realtime core_reset_rise = -1.0;
  int      host_resets = 0;
  int      startup_edges = 0;  // length of the first resets, random when 0
  int      core_resets = 0;

  function automatic bit host_reset_low_at(realtime moment);
    return host_reset_fall <= moment && (host_reset_rise < host_reset_fall || host_reset_rise > moment);
  endfunction

  function automatic bit core_reset_low_at(realtime moment);
    return core_reset_fall <= moment && (core_reset_rise < core_reset_fall || core_reset_rise > moment);
  endfunction

  // HOST STREAM
  typedef struct {
    logic [255:0] data;
    bit last;
    bit user;
    int gap;
  } beat_t;

  typedef struct {
    beat_t beat;
    int edge_number;
    realtime moment;
  } held_beat_t;

  typedef struct {
    int first;
    int last;
  } window_t;

  beat_t      beat_queue[$];
  beat_t      drive_beat;
  bit         drive_valid = 0;
  int         drive_gap = 0;
  int         gap_chance = 0;
  int         next_gap = 0;  // idle cycles before the next beat pushed
  int         beats_pushed = 0;
  int         beats_transferred = 0;
  int         host_edge = 0;
  realtime    host_edge_time = 0.0;
  bit         tready_seen = 0;
  int         host_blocked = 0;
  bit         host_pause = 0;
  window_t    reject_windows[$];
  window_t    length_windows[$];
  int         reject_pulses = 0;
  int         length_pulses = 0;

  // FLUSH TRACKING
  bit         flush_open = 0;
  bit         flush_by_host_reset = 0;
  bit         flush_by_core_reset = 0;
  bit         flush_by_underflow = 0;
  realtime    flush_cause_end = 0.0;
  realtime    flush_known_end = 0.0;
  int         stream_generation = 0;
  int         streams_running = 0;
  realtime    flush_close_after = 0.0;
  bit         flush_tready_low = 0;
  int         flush_low_start = 0;
  bit         flush_returned = 0;
  bit         flush_late = 0;
  int         core_reset_host_edges = 100;
  bit         core_reset_ready_low = 0;
  held_beat_t held_beats[$];
  int         flushes = 0;
  realtime    flush_longest = 0.0;
  realtime    flush_first_cause = 0.0;

  function automatic void shadow_feed(beat_t beat);
    int rejects;
    int faults;
    shadow.accept_beat(beat.data, beat.last, beat.user, 0, rejects, faults);
  endfunction

  function automatic void resync_shadow();
    shadow.copy_state(model);
    if (drive_valid) shadow_feed(drive_beat);
    foreach (beat_queue[index]) shadow_feed(beat_queue[index]);
  endfunction

  function automatic void push_beat(logic [255:0] data, bit last, bit user);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.gap = (gap_chance > 0 && random_range(1, 100) <= gap_chance) ? random_range(1, 3) : 0;
    if (next_gap > 0) beat.gap = next_gap;
    next_gap = 0;
    beats_pushed++;
    beat_queue.push_back(beat);
    shadow_feed(beat);
  endfunction

  // A packet with its header on the first beat; the other beats carry random bits in the header field.
  function automatic void push_packet(logic [15:0] header, int beats, bit last_on_final);
    logic [255:0] data;
    for (int beat = 0; beat < beats; beat++) begin
      data = random_bits();
      if (beat == 0) data[255:240] = header;
      push_beat(data, last_on_final && beat == beats - 1, beat == 0);
    end
  endfunction

  function automatic void push_block(int length);
    push_packet(packet_header(TYPE_BLOCK, length), (length + BEAT_SLOTS - 1) / BEAT_SLOTS, 1);
  endfunction

  function automatic void push_config(frame_config_t settings);
    push_beat(config_beat(settings, random_bits()), 1, 1);
  endfunction

  function automatic void push_config_beat(logic [255:0] data, bit last);
    data[255:253] = TYPE_CONFIG;
    push_beat(data, last, 1);
  endfunction

  function automatic void feed_model(beat_t beat, int edge_number, realtime moment);
    int rejects;
    int faults;
    window_t window;
    model.accept_beat(beat.data, beat.last, beat.user, moment, rejects, faults);
    if (verbose && beat.user)
      note($sformatf("host edge %0d: header %04h last %0b, %0d rejects, %0d length errors, %0d superframes waiting",
                     edge_number, beat.data[255:240], beat.last, rejects, faults, model.superframes.size()));
    window.first = edge_number + 1;
    window.last = edge_number + 4;
    repeat (rejects) reject_windows.push_back(window);
    repeat (faults) length_windows.push_back(window);
  endfunction

  function automatic void check_host_event(int index, bit high);
    window_t window;
    string   name;
    name = index == HOST_EVENT_REJECT ? "stat_host_event[0] (packet rejected)" : "stat_host_event[1] (length error)";
    if (high) begin
      if (index == HOST_EVENT_REJECT) reject_pulses++;
      else length_pulses++;
      if ((index == HOST_EVENT_REJECT ? reject_windows.size() : length_windows.size()) == 0) begin
        fail($sformatf("%s pulse with no event due", name));
      end else begin
        window = index == HOST_EVENT_REJECT ? reject_windows.pop_front() : length_windows.pop_front();
        if (host_edge < window.first)
          fail($sformatf("%s pulse at host edge %0d, before its window %0d..%0d", name, host_edge, window.first, window.last));
      end
    end
    while ((index == HOST_EVENT_REJECT ? reject_windows.size() : length_windows.size()) > 0) begin
      window = index == HOST_EVENT_REJECT ? reject_windows[0] : length_windows[0];
      if (window.last >= host_edge) break;
      fail($sformatf("%s missing: no pulse between host edges %0d and %0d", name, window.first, window.last));
      if (index == HOST_EVENT_REJECT) void'(reject_windows.pop_front());
      else void'(length_windows.pop_front());
    end
  endfunction

  // FLUSH CAUSES
  function automatic void open_flush(realtime not_before, realtime cause_end);
    if (!flush_open) begin
      flush_open = 1;
      flush_by_host_reset = 0;
      flush_by_core_reset = 0;
      flush_by_underflow = 0;
      flush_tready_low = !tready_seen;
      flush_low_start = host_edge;
      flush_returned = 0;
      flush_late = 0;
      flush_close_after = 0.0;
      flush_first_cause = $realtime;
      held_beats.delete();
    end
    if (not_before > flush_close_after) flush_close_after = not_before;
    if (cause_end > flush_known_end) flush_known_end = cause_end;
    flush_cause_end = flush_known_end;
    flush_returned = 0;
    stream_generation++;
  endfunction

  function automatic void cause_ended();
    if ($realtime > flush_known_end) flush_known_end = $realtime;
    if ($realtime > flush_close_after) flush_close_after = $realtime;
    flush_cause_end = (host_reset_low_at($realtime) || core_reset_low_at($realtime)) ? 1.0e12 : flush_known_end;
  endfunction

  function automatic void host_reset_fell();
    host_reset_fall = $realtime;
    host_resets++;
    open_flush($realtime, 0.0);
    flush_cause_end = 1.0e12;
    flush_by_host_reset = 1;
    stale_head = model.head();
    model.host_reset();
    held_beats.delete();
    beat_queue.delete();
    drive_valid = 0;
    s_axis_tvalid = 0;
    reject_windows.delete();
    length_windows.delete();
    resync_shadow();
    host_cut_edges = 0;
    foreach (syncs[index]) syncs[index].lenient = 1;
  endfunction

  function automatic void host_reset_rose();
    host_reset_rise = $realtime;
    cause_ended();
  endfunction

  function automatic void core_reset_fell();
    core_reset_fall = $realtime;
    core_resets++;
    open_flush($realtime, 0.0);
    flush_cause_end = 1.0e12;
    flush_by_core_reset = 1;
    host_pause = 1;
    beat_queue.delete();
    core_reset_host_edges = 0;
    core_reset_ready_low = !tready_seen;
  endfunction

  function automatic void core_reset_rose();
    core_reset_rise = $realtime;
    cause_ended();
  endfunction

  function automatic void underflow_seen();
    open_flush($realtime + FLUSH_HOST_CYCLES * host_period + SETTLE, $realtime);
    flush_by_underflow = 1;
    host_pause = 1;
    beat_queue.delete();
  endfunction

  // Beats taken before the last low stretch of ready were flushed as data, but a configuration they
  // carried stays pending, so they go to the model ahead of its flush.
  function automatic void close_flush();
    foreach (held_beats[index])
      if (held_beats[index].edge_number <= flush_low_start)
        feed_model(held_beats[index].beat, held_beats[index].edge_number, held_beats[index].moment);
    model.flush();
    foreach (held_beats[index])
      if (held_beats[index].edge_number > flush_low_start)
        feed_model(held_beats[index].beat, held_beats[index].edge_number, held_beats[index].moment);
    if (verbose) note($sformatf("flush closed: %0d held beats, low from host edge %0d, %0d superframes waiting",
                                held_beats.size(), flush_low_start, model.superframes.size()));
    held_beats.delete();
    resync_shadow();
    if ($realtime - flush_first_cause > flush_longest) flush_longest = $realtime - flush_first_cause;
    flushes++;
    flush_open = 0;
    host_pause = 0;
    flush_cause_end = 0.0;
    flush_known_end = 0.0;
  endfunction

  function automatic void track_flush(bit ready);
    bit reset_low;
    reset_low = host_reset_low_at($realtime) || core_reset_low_at($realtime);

    // Ready after a core reset falls
    if (core_reset_host_edges <= CORE_RESET_READY_CYCLES || core_reset_low_at(host_edge_time)) begin
      core_reset_host_edges++;
      if (!ready && core_reset_host_edges <= CORE_RESET_READY_CYCLES) core_reset_ready_low = 1;
      if (core_reset_host_edges == CORE_RESET_READY_CYCLES && !core_reset_ready_low)
        fail("s_axis_tready not low within 8 host_clk cycles of core reset");
      if (core_reset_host_edges > CORE_RESET_READY_CYCLES && core_reset_low_at(host_edge_time) && ready)
        fail("s_axis_tready high during core reset");
    end
    if (!flush_open) return;

    // Ready low intervals and the return bound
    if (!ready) begin
      if (tready_seen) flush_low_start = host_edge;
      flush_tready_low = 1;
    end
    if (ready && flush_tready_low && !reset_low && $realtime > flush_cause_end) flush_returned = 1;
    if (!flush_returned && !flush_late && !reset_low
        && $realtime > flush_cause_end + FLUSH_HOST_CYCLES * host_period + SETTLE + 0.01) begin
      flush_late = 1;
      fail("s_axis_tready did not return within 64 host_clk cycles of the end of the flush cause");
    end

    // A core reset flush is seen on ready from the eighth edge, so it ends no earlier.
    if (flush_by_core_reset && core_reset_host_edges < CORE_RESET_READY_CYCLES) return;
    if (ready && flush_tready_low && !reset_low && $realtime >= flush_close_after) close_flush();
  endfunction

  // HOST STEP
  function automatic void host_step();
    bit transfer;
    bit ready;
    bit in_reset;
    held_beat_t held;

    // Transfer at this edge
    transfer = drive_valid && tready_seen && !host_reset_low_at(host_edge_time);
    if (transfer) begin
      drive_valid = 0;
      beats_transferred++;
      if (flush_open && host_edge_time < host_reset_fall) begin
        // taken before the host reset, so dropped with everything else
      end else if (flush_open) begin
        held.beat = drive_beat;
        held.edge_number = host_edge;
        held.moment = host_edge_time;
        held_beats.push_back(held);
      end else begin
        feed_model(drive_beat, host_edge, host_edge_time);
      end
    end

    // Outputs registered at this edge
    ready = s_axis_tready;
    in_reset = host_reset_low_at(host_edge_time);
    if (in_reset) begin
      if (ready) fail("s_axis_tready high during host reset");
      if (stat_host_event != 0) fail("stat_host_event high during host reset");
    end else begin
      check_host_event(HOST_EVENT_REJECT, stat_host_event[HOST_EVENT_REJECT]);
      check_host_event(HOST_EVENT_LENGTH, stat_host_event[HOST_EVENT_LENGTH]);
    end
    track_flush(ready);
    host_blocked = (drive_valid && !ready) ? host_blocked + 1 : 0;
    tready_seen = ready;

    drive_next(1);
  endfunction

  // The stream, like an AXI master, holds tvalid low while host reset is asserted and drops the beat it
  // offered. Otherwise an offered beat stays until it is taken.
  function automatic void drive_next(bit new_cycle);
    if (host_reset_low_at($realtime)) drive_valid = 0;
    else if (!drive_valid && !host_pause) begin
      if (drive_gap > 0 && new_cycle) begin
        drive_gap--;
      end else if (drive_gap == 0 && beat_queue.size() > 0) begin
        if (beat_queue[0].gap > 0 && new_cycle) begin
          drive_gap = beat_queue[0].gap - 1;
          beat_queue[0].gap = 0;
        end else begin
          drive_beat = beat_queue.pop_front();
          drive_valid = 1;
        end
      end
    end
    if (drive_valid) begin
      s_axis_tdata = drive_beat.data;
      s_axis_tlast = drive_beat.last;
      s_axis_tuser = drive_beat.user;
    end else if (new_cycle) begin
      s_axis_tdata = random_bits();
      s_axis_tlast = random32() % 2 == 0;
      s_axis_tuser = random32() % 2 == 0;
    end
    s_axis_tvalid = drive_valid;
  endfunction

  initial begin
    forever begin
      @(posedge host_clk);
      host_edge++;
      host_edge_time = $realtime;
      #(SETTLE);
      host_step();
    end
  end

  function automatic bit armed_for_sure(psf_superframe head, realtime moment);
    return head.first_frame_done
        && moment >= head.first_frame_time + ARM_HOST_CYCLES * host_period + ARM_CORE_CYCLES * core_period;
  endfunction

  function automatic bit either_outstanding();
    foreach (syncs[index]) if (!syncs[index].resolved && syncs[index].prediction == EITHER) return 1;
    return 0;
  endfunction

  function automatic prediction_t predict_sync(output psf_superframe head);
    head = null;
    if (core_reset_low_at(core_edge_time)) return SILENT;
    if (core_reset_rise > core_reset_fall && core_edge_time - core_reset_rise < CORE_RELEASE_CYCLES * core_period) return QUIET;
    if (host_cut_edges >= 0) begin
      head = stale_head;
      return LENIENT;
    end
    if (spacing_valid && core_edge - spacing_sync < spacing_cycles) return IGNORE;
    if (flush_open) return IGNORE;
    head = model.head();
    if (head == null) return IGNORE;
    if (!head.first_frame_done) return IGNORE;
    if (armed_for_sure(head, core_edge_time)) return HONOUR;
    return EITHER;
  endfunction

  function automatic void start_spacing(sync_record record);
    spacing_valid = 1;
    spacing_sync = record.edge_number;
    spacing_cycles = record.superframe.cycles;
  endfunction

  function automatic void record_sync();
    sync_record record;
    record = new();
    record.edge_number = core_edge;
    record.prediction = predict_sync(record.superframe);
    record.resolved = 0;
    record.honoured = 0;
    record.voided = 0;
    record.lenient = record.prediction == LENIENT;
    record.chained = spacing_valid && core_edge - (spacing_sync + spacing_cycles) < 64;
    if (record.prediction == HONOUR) begin
      void'(model.take());
      start_spacing(record);
    end
    syncs_sent++;
    syncs.push_back(record);
    last_sync = record;
    sync_log.push_back(record);
    if (sync_log.size() > 16) void'(sync_log.pop_front());
  endfunction

  // Pulses registered at edge n + 2
  function automatic void resolve_sync(sync_record record, bit ignored_event, bit config_start);
    string text;
    text = $sformatf("sync at core edge %0d", record.edge_number);
    record.resolved = 1;
    if (record.voided) begin
      if (ignored_event || config_start) fail($sformatf("%s: pulse at n+2 after a core reset", text));
      return;
    end
    if (record.lenient) begin
      if (ignored_event && config_start) fail($sformatf("%s: stat_core_event[0] and sf_config_start together", text));
      record.honoured = !ignored_event && record.superframe != null;
      return;
    end
    case (record.prediction)
      HONOUR: begin
        record.honoured = 1;
        if (ignored_event) fail($sformatf("%s should be honoured, but stat_core_event[0] came at n+2 (%s)", text,
                                          record.superframe.describe()));
        if (config_start != record.superframe.new_config)
          fail($sformatf("%s: sf_config_start at n+2 is %0b, expected %0b for %s", text, config_start,
                         record.superframe.new_config, record.superframe.describe()));
      end
      IGNORE: begin
        if (!ignored_event) fail($sformatf("%s should be ignored with stat_core_event[0] at n+2", text));
        if (config_start) fail($sformatf("%s: sf_config_start for an ignored sync", text));
      end
      SILENT: begin
        if (ignored_event || config_start) fail($sformatf("%s during core reset: pulse at n+2", text));
      end
      QUIET: begin
        if (config_start) fail($sformatf("%s just after core reset: sf_config_start at n+2", text));
      end
      EITHER: begin
        record.honoured = !ignored_event;
        if (ignored_event && config_start) fail($sformatf("%s: stat_core_event[0] and sf_config_start together", text));
        if (!ignored_event && config_start != record.superframe.new_config)
          fail($sformatf("%s: sf_config_start at n+2 is %0b, expected %0b for %s", text, config_start,
                         record.superframe.new_config, record.superframe.describe()));
        if (record.honoured) begin
          if (model.head() == record.superframe) void'(model.take());
          start_spacing(record);
        end
      end
      default: ;
    endcase
    if (record.honoured) syncs_honoured++;
    else syncs_ignored++;
    if (config_start && record.honoured) config_starts++;
  endfunction

  function automatic string position_kind(int index);
    if (index == -1) return "pilot";
    if (index == -2) return "tail";
    return $sformatf("data %0d", index);
  endfunction

  function automatic void compare_cycle();
    label_t expected;
    label_t seen;
    bit     known;
    int     position;
    int     index;
    for (int slot = 0; slot < CYCLE_SLOTS; slot++) begin
      position = CYCLE_SLOTS * run_cycle + slot;
      expected = run_superframe.position_label(position, known);
      seen = tx_data[12 * slot +: 12];
      index = run_superframe.data_index(position);
      if (!known) begin
        fail($sformatf("%s cycle %0d slot %0d: data symbol %0d sent before the host delivered it",
                       run_superframe.describe(), run_cycle, slot, index));
      end else if (seen !== expected) begin
        fail($sformatf("%s cycle %0d slot %0d position %0d (%s): tx_data %03h, expected %03h",
                       run_superframe.describe(), run_cycle, slot, position, position_kind(index), seen, expected));
      end
    end
    symbols_checked += CYCLE_SLOTS;
  endfunction

  // An underflow cut must fall on the first cycle that needs a symbol the buffer cannot hold yet.
  function automatic void check_underflow_cut();
    int needed;
    int earlier;
    int delivered;
    int whole_words;
    needed = run_superframe.last_data_needed(run_cycle);
    earlier = run_superframe.last_data_needed(run_cycle - 1);
    if (needed <= earlier)
      fail($sformatf("%s: underflow at cycle %0d, which needs no data symbol", run_superframe.describe(), run_cycle));
    if (stream_stopped && $realtime - stream_stopped_time > 400 * host_period) begin
      delivered = run_superframe.data.size();
      whole_words = delivered - delivered % WORD_SYMBOLS;
      if (earlier >= whole_words || needed < whole_words)
        fail($sformatf("%s: underflow at cycle %0d (data %0d to %0d), but %0d symbols were delivered",
                       run_superframe.describe(), run_cycle, earlier + 1, needed, delivered));
    end
  endfunction

  function automatic void end_run(bit cut);
    run_active = 0;
    previous_end_edge = core_edge - (cut ? 1 : 0);
    if (cut) begin
      superframes_cut++;
      spacing_valid = 0;
      last_cut_cycle = run_cycle;
    end else begin
      superframes_finished++;
    end
    if (measure_on && superframes_started >= measure_last) measure_stop = 1;
  endfunction

  function automatic void start_run(sync_record record);
    if (run_active) fail($sformatf("tx_sof at core edge %0d while %s is still running", core_edge, run_superframe.describe()));
    if (previous_end_edge == core_edge - 1) boundary_checks++;
    if (record.chained) begin
      chained_starts++;
      if (previous_end_edge != core_edge - 1) chain_gaps++;
    end
    run_active = 1;
    run_superframe = record.superframe;
    run_cycle = 0;
    run_start_edge = core_edge;
    superframes_started++;
    if (verbose) note($sformatf("start %s at core edge %0d", run_superframe.describe(), core_edge));
    if (superframes_started == measure_first && measure_first > 0) measure_on = 1;
    ->superframe_started;
  endfunction

  function automatic void core_outputs();
    bit ignored_event;
    bit underflow_event;
    bit sof_due;
    bit resolved_now;
    sync_record record;
    sync_record start_record;

    ignored_event = stat_core_event[CORE_EVENT_SYNC];
    underflow_event = stat_core_event[CORE_EVENT_UNDERFLOW];

    // Core reset
    if (core_reset_low_at(core_edge_time)) begin
      if (tx_valid || tx_sof || tx_data != '0 || sf_config_start || stat_core_event != 0)
        fail($sformatf("core outputs not low during core reset (tx_valid %0b tx_sof %0b sf_config_start %0b stat_core_event %02b)",
                       tx_valid, tx_sof, sf_config_start, stat_core_event));
      if (run_active) end_run(1);
      spacing_valid = 0;
      foreach (syncs[index]) syncs[index].voided = 1;
      return;
    end

    // Idle cycles
    if (!tx_valid && (tx_sof || tx_data != '0)) fail("tx_sof or tx_data not zero on a cycle with tx_valid low");

    // Pulses due at n + 2 and starts due at n + 8
    sof_due = 0;
    start_record = null;
    resolved_now = 0;
    foreach (syncs[index]) begin
      record = syncs[index];
      if (record.edge_number == core_edge - 2) begin
        resolve_sync(record, ignored_event, sf_config_start);
        resolved_now = 1;
      end
      if (record.edge_number == core_edge - 8 && record.honoured && !record.voided) begin
        sof_due = 1;
        start_record = record;
      end
    end
    if (!resolved_now) begin
      if (ignored_event) fail("stat_core_event[0] with no sync two cycles earlier");
      if (sf_config_start) fail("sf_config_start with no sync two cycles earlier");
    end
    while (syncs.size() > 0 && syncs[0].edge_number <= core_edge - 8) void'(syncs.pop_front());

    // Superframe start
    if (tx_sof && tx_valid) begin
      if (!sof_due) fail($sformatf("tx_sof at core edge %0d with no honoured sync at n-8", core_edge));
      else if (start_record.superframe == null) fail("a superframe started with nothing to send");
      else if (start_record.lenient && host_cut_edges < 0)
        fail("a superframe started after the host reset had to cut it");
      else start_run(start_record);
    end else if (sof_due) begin
      if (!start_record.lenient)
        fail($sformatf("no tx_sof at n+8 for the honoured sync at core edge %0d", start_record.edge_number));
    end

    // Running superframe
    if (run_active) begin
      if (tx_valid) begin
        if (run_cycle > 0 && tx_sof) fail($sformatf("tx_sof in cycle %0d of %s", run_cycle, run_superframe.describe()));
        if (underflow_event) fail("stat_core_event[1] on a cycle with tx_valid high");
        if (host_cut_edges >= HOST_CUT_CORE_CYCLES) begin
          fail($sformatf("%s not cut within 16 core_clk cycles of host reset", run_superframe.describe()));
          end_run(1);
        end else begin
          compare_cycle();
          run_cycle++;
          if (run_cycle == run_superframe.cycles) end_run(0);
        end
      end else if (underflow_event) begin
        underflows++;
        last_underflow_edge = core_edge;
        if (!underflow_allowed) fail($sformatf("unexpected underflow in cycle %0d of %s", run_cycle, run_superframe.describe()));
        if (host_cut_edges >= 0) fail("stat_core_event[1] on the cut that a host reset made");
        check_underflow_cut();
        note($sformatf("underflow cut %s at cycle %0d of %0d", run_superframe.describe(), run_cycle, run_superframe.cycles));
        end_run(1);
        underflow_seen();
      end else if (host_cut_edges >= 0) begin
        end_run(1);
      end else begin
        fail($sformatf("%s cut at cycle %0d without a cause", run_superframe.describe(), run_cycle));
        end_run(1);
      end
    end else begin
      if (tx_valid) fail($sformatf("tx_valid at core edge %0d outside a superframe", core_edge));
      if (underflow_event) fail("stat_core_event[1] with no superframe running");
    end

    if (measure_on) begin
      measure_cycles++;
      if (tx_valid) measure_valid++;
      if (measure_stop) measure_on = 0;
    end
  endfunction

  function automatic bit auto_wants_sync(int next_edge);
    psf_superframe head;
    realtime next_time;
    bit chained;
    if (!auto_sync || flush_open || host_cut_edges >= 0 || either_outstanding()) return 0;
    if (core_reset_low_at($realtime) || sync_plan.size() > 0) return 0;
    if (syncs.size() > 0 && syncs[syncs.size() - 1].edge_number >= next_edge - 2) return 0;
    head = model.head();
    if (head == null) return 0;
    if (!head.first_frame_done) return 0;
    if (!auto_open && head.number >= shadow.closed && streams_running == 0) return 0;
    if (spacing_valid && next_edge < spacing_sync + spacing_cycles) return 0;
    next_time = core_edge_time + core_period;
    chained = spacing_valid && next_edge - (spacing_sync + spacing_cycles) < 64;
    if (chained) return 1;
    if (!armed_for_sure(head, next_time)) return 0;
    return model.frames_completed - head.first_frame_serial >= auto_lead || head.complete
        || (beat_queue.size() == 0 && !drive_valid) || host_blocked >= 32;
  endfunction

  function automatic void core_step();
    bit sampled;
    sampled = sync_driven;
    if (host_cut_edges >= 0) host_cut_edges++;
    core_outputs();
    if (sampled) record_sync();
    if (host_cut_edges >= HOST_CUT_CORE_CYCLES) host_cut_edges = -1;

    // Sync for the next edge
    sync_driven = 0;
    while (sync_plan.size() > 0 && sync_plan[0] <= core_edge) void'(sync_plan.pop_front());
    if (sync_plan.size() > 0 && sync_plan[0] == core_edge + 1) sync_driven = 1;
    else if (auto_wants_sync(core_edge + 1)) sync_driven = 1;
    sf_sync = sync_driven;
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      core_edge++;
      core_edge_time = $realtime;
      #(SETTLE);
      core_step();
    end
  end

  // RUN END
  task automatic finish_run();
    $display("summary: %0d superframes started, %0d finished, %0d cut, %0d boundaries back to back, %0d underflows",
             superframes_started, superframes_finished, superframes_cut, boundary_checks, underflows);
    $display("summary: %0d syncs, %0d honoured, %0d ignored, %0d chained starts with %0d gaps, %0d sf_config_start",
             syncs_sent, syncs_honoured, syncs_ignored, chained_starts, chain_gaps, config_starts);
    $display("summary: %0d beats, %0d symbols checked, %0d rejected and %0d length events, %0d flushes (longest %0.1f ns)",
             beats_transferred, symbols_checked, reject_pulses, length_pulses, flushes, flush_longest);
    $display("summary: %0d host resets, %0d core resets, %0d core cycles", host_resets, core_resets, core_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("ps_framer_tb: %0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // WAITING
  task automatic give_up(string what);
    psf_superframe head;
    head = model.head();
    fail($sformatf("time-out waiting for %s", what));
    note($sformatf("model: %0d opened, %0d waiting, parser %s, frame position %0d, %0d beats pushed, %0d transferred",
                   model.opened, model.superframes.size(), model.state.name(), model.frame_position, beats_pushed, beats_transferred));
    note($sformatf("state: head %s, first frame %0b, %0d frames completed, %0d closed ahead, flush %0b, ready %0b, blocked %0d, queue %0d",
                   head == null ? "none" : head.describe(), head == null ? 0 : head.first_frame_done, model.frames_completed,
                   shadow.closed, flush_open, tready_seen, host_blocked, beat_queue.size()));
    finish_run();
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_flush_closed();
    realtime limit;
    limit = $realtime + 400.0 * host_period;
    while (flush_open) begin
      @(posedge host_clk);
      if ($realtime > limit) give_up("the flush to end");
    end
    #(2 * SETTLE);
  endtask

  task automatic wait_host_drained();
    realtime limit;
    limit = $realtime + 40.0 * host_period * (beat_queue.size() + 200);
    while (beat_queue.size() > 0 || drive_valid) begin
      @(posedge host_clk);
      if ($realtime > limit) give_up("the host stream to drain");
    end
  endtask

  task automatic wait_queue_below(int depth);
    realtime limit;
    limit = $realtime + 5000.0 * host_period;
    while (beat_queue.size() >= depth) begin
      @(posedge host_clk);
      if ($realtime > limit) give_up("room in the host stream");
    end
  endtask

  // Waits until every superframe that the pushed stream completes has been sent.
  task automatic wait_sent(realtime limit_ns);
    realtime limit;
    psf_superframe head;
    bit waiting;
    limit = $realtime + limit_ns;
    forever begin
      @(posedge core_clk);
      head = model.head();
      if (head != null) waiting = head.number < shadow.closed;
      else waiting = 0;
      if (!run_active && syncs.size() == 0 && beat_queue.size() == 0 && !drive_valid && !flush_open && !waiting) break;
      if ($realtime > limit) give_up("the superframes to be sent");
    end
  endtask

  task automatic wait_started(int count, realtime limit_ns);
    realtime limit;
    limit = $realtime + limit_ns;
    while (superframes_started < count) begin
      @(posedge core_clk);
      if ($realtime > limit) give_up($sformatf("superframe %0d to start", count));
    end
  endtask

  task automatic wait_finished(int count, realtime limit_ns);
    realtime limit;
    limit = $realtime + limit_ns;
    while (superframes_finished < count) begin
      @(posedge core_clk);
      if ($realtime > limit) give_up($sformatf("superframe %0d to finish", count));
    end
  endtask

  task automatic wait_first_frame_armed(realtime limit_ns);
    realtime limit;
    psf_superframe head;
    limit = $realtime + limit_ns;
    forever begin
      @(posedge core_clk);
      head = model.head();
      if (head != null) begin
        if (armed_for_sure(head, $realtime + core_period)) break;
      end
      if ($realtime > limit) give_up("a superframe to be armed");
    end
  endtask

  // STREAMS
  // Pushes blocks until the stream completes count more superframes. The last block is cut to fill its
  // frame, so the stream ends on a superframe boundary and opens nothing after it.
  task automatic stream_superframes(int count, int shortest, int longest);
    int target;
    int generation;
    int length;
    int room;
    generation = stream_generation;
    target = shadow.closed + count;
    streams_running++;
    while (shadow.closed < target && generation == stream_generation) begin
      wait_queue_below(48);
      if (generation != stream_generation) break;
      length = random_range(shortest, longest);
      room = FRAME_SYMBOLS - shadow.frame_position;
      if (shadow.closed + 1 == target && shadow.open_superframe != null && length > room) begin
        if (shadow.frame_count + 1 == int'(shadow.open_superframe.settings.frames)) length = room;
      end
      push_block(length);
    end
    streams_running--;
  endtask

  // Pushes blocks for symbols more symbols of the open frame, the last block cut to fit.
  task automatic stream_symbols(int symbols, int length);
    int generation;
    generation = stream_generation;
    while (symbols > 0 && generation == stream_generation) begin
      wait_queue_below(48);
      if (generation != stream_generation) break;
      push_block(symbols < length ? symbols : length);
      symbols -= length;
    end
  endtask

  task automatic stop_stream();
    wait_host_drained();
    stream_stopped = 1;
    stream_stopped_time = $realtime;
  endtask

  // SYNCS BY HAND
  // The sync for edge n is chosen in the step after edge n - 1, so a plan needs two edges of notice.
  function automatic int plan_sync(int edge_number);
    if (edge_number <= core_edge + 1) edge_number = core_edge + 2;
    sync_plan.push_back(edge_number);
    sync_plan.sort();
    return edge_number;
  endfunction

  task automatic check_sync(int edge_number, prediction_t intended);
    realtime limit;
    sync_record found;
    limit = $realtime + (edge_number - core_edge + 20) * core_period;
    while (core_edge < edge_number + 2) begin
      @(posedge core_clk);
      if ($realtime > limit) give_up("a planned sync");
    end
    #(2 * SETTLE);
    found = null;
    foreach (sync_log[index]) if (sync_log[index].edge_number == edge_number) found = sync_log[index];
    if (found == null) fail($sformatf("bench: planned sync at core edge %0d was not sent", edge_number));
    else if (found.prediction != intended)
      fail($sformatf("bench: sync at core edge %0d was meant as %s but the bench predicts %s",
                     edge_number, intended.name(), found.prediction.name()));
  endtask

  task automatic sync_at(int edge_number, prediction_t intended);
    check_sync(plan_sync(edge_number), intended);
  endtask

  task automatic sync_after(int cycles, prediction_t intended);
    sync_at(core_edge + cycles, intended);
  endtask

  // RESETS
  task automatic assert_host_reset();
    #(clear_of_edges($realtime) - $realtime);
    host_rst_n = 0;
    host_reset_fell();
    #(0.01);
    if (s_axis_tready) fail("s_axis_tready not low as soon as host_rst_n falls");
  endtask

  task automatic release_host_reset(int edges);
    repeat (edges) @(posedge host_clk);
    #(clear_of_edges($realtime + host_period * random_range(15, 85) / 100.0) - $realtime);
    host_rst_n = 1;
    host_reset_rose();
    drive_next(0);
  endtask

  task automatic assert_core_reset();
    #(clear_of_edges($realtime) - $realtime);
    core_rst_n = 0;
    core_reset_fell();
  endtask

  // With sync_first, sf_sync is high at the first core edge after the release.
  task automatic release_core_reset(int edges, bit sync_first = 0);
    repeat (edges) @(posedge core_clk);
    #(SETTLE / 2.0);
    if (sync_first) release_sync_edge = plan_sync(core_edge + 1);
    #(clear_of_edges($realtime + core_period * random_range(15, 85) / 100.0) - $realtime);
    core_rst_n = 1;
    core_reset_rose();
  endtask

  task automatic host_reset_pulse(int edges);
    assert_host_reset();
    release_host_reset(edges);
  endtask

  task automatic core_reset_pulse(int edges, bit sync_first = 0);
    assert_core_reset();
    release_core_reset(edges, sync_first);
  endtask

  task automatic both_resets_pulse(int host_edges, int core_edges);
    assert_host_reset();
    assert_core_reset();
    fork
      release_host_reset(host_edges);
      release_core_reset(core_edges);
    join
  endtask

  // Waits a random part of a core cycle, so resets land at any phase.
  task automatic random_phase();
    #(core_period * random_range(5, 95) / 100.0);
  endtask

  // Both resets fall before the first clock edge; outputs are judged from then on.
  task automatic startup();
    #(0.05);
    host_rst_n = 0;
    core_rst_n = 0;
    host_reset_fell();
    core_reset_fell();
    host_pause = 0;
    fork
      release_host_reset(startup_edges > 0 ? startup_edges : random_range(4, 8));
      release_core_reset(startup_edges > 0 ? startup_edges : random_range(4, 8));
    join
    wait_flush_closed();
  endtask

  task automatic finish_test();
    wait_host_drained();
    core_cycles(40);
    host_cycles(8);
    if (reject_windows.size() > 0 || length_windows.size() > 0) fail("host events still due at the end");
    if (run_active) fail($sformatf("%s still running at the end", run_superframe.describe()));
  endtask

  `include "ps_framer_tests.svh"

  // TEST SELECTION
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    foreach (test_name[index]) rng_state = (rng_state ^ 64'(test_name[index])) * 64'h0000_0100_0000_01b3;
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (rng_state == 0) rng_state = 64'h9e37_79b9_7f4a_7c15;
    repeat (4) void'(random32());
    case (test_name)
      "workload": test_workload();
      "config": test_config();
      "edges": test_edges();
      "sync": test_sync();
      "length": test_length();
      "underflow": test_underflow();
      "host_reset": test_host_reset();
      "core_reset": test_core_reset();
      "reset_sweep": test_reset_sweep();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
    finish_run();
  end

endmodule
