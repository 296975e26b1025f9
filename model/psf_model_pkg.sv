package psf_model_pkg;

  // SIZES
  localparam int FRAME_SYMBOLS = 4096;
  localparam int WORD_SYMBOLS = 32;
  localparam int BEAT_SLOTS = 20;
  localparam int CYCLE_SLOTS = 16;
  localparam int MAX_BLOCK = 4096;

  // HEADER TYPES
  localparam logic [2:0] TYPE_BLOCK = 3'd0;
  localparam logic [2:0] TYPE_CONFIG = 3'd1;

  // EVENT BITS
  localparam int HOST_EVENT_REJECT = 0;
  localparam int HOST_EVENT_LENGTH = 1;
  localparam int CORE_EVENT_SYNC = 0;
  localparam int CORE_EVENT_UNDERFLOW = 1;

  typedef logic [11:0] label_t;

  typedef struct packed {
    logic [6:0]  frames;
    logic [10:0] period;
    logic [14:0] seed;
    logic [11:0] pad;
  } frame_config_t;

  localparam frame_config_t DEFAULT_CONFIG = '{frames: 7'd4, period: 11'd64, seed: 15'h7fff, pad: 12'h000};

  // SUPERFRAME GEOMETRY
  function automatic int data_symbols(int frames);
    return FRAME_SYMBOLS * frames;
  endfunction

  function automatic int superframe_positions(int frames, int period);
    int data;
    data = data_symbols(frames);
    return data + (data - 1) / (period - 1) + 1;
  endfunction

  function automatic int superframe_cycles(int frames, int period);
    return (superframe_positions(frames, period) + CYCLE_SLOTS - 1) / CYCLE_SLOTS;
  endfunction

  function automatic int data_position(int index, int period);
    return index + index / (period - 1) + 1;
  endfunction

  // PILOT PRBS
  function automatic logic [14:0] prbs_step(logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  function automatic label_t pilot_label(logic [3:0] signs);
    return {signs[3], 2'b11, signs[2], 2'b11, signs[1], 2'b11, signs[0], 2'b11};
  endfunction

  // CONFIGURATION PACKETS
  function automatic bit config_in_range(frame_config_t settings);
    return settings.frames >= 1 && settings.frames <= 64
        && settings.period >= 8 && settings.period <= 1024
        && settings.seed != 0;
  endfunction

  function automatic frame_config_t config_from_beat(logic [255:0] data);
    frame_config_t settings;
    settings.frames = data[6:0];
    settings.period = data[26:16];
    settings.seed = data[46:32];
    settings.pad = data[59:48];
    return settings;
  endfunction

  // Fields are placed over filler, so the ignored bits can carry anything.
  function automatic logic [255:0] config_beat(frame_config_t settings, logic [255:0] filler);
    logic [255:0] data;
    data = filler;
    data[255:253] = TYPE_CONFIG;
    data[6:0] = settings.frames;
    data[26:16] = settings.period;
    data[46:32] = settings.seed;
    data[59:48] = settings.pad;
    return data;
  endfunction

  function automatic logic [15:0] packet_header(logic [2:0] kind, int length);
    return {kind, length[12:0]};
  endfunction

  function automatic string config_text(frame_config_t settings);
    return $sformatf("N=%0d P=%0d seed=%04h pad=%03h", settings.frames, settings.period, settings.seed, settings.pad);
  endfunction

  // ONE SUPERFRAME
  class psf_superframe;
    int number;                 // order of opening since the model was built
    frame_config_t settings;
    bit new_config;
    int positions;
    int cycles;
    label_t data[$];
    logic [3:0] pilot_signs[];
    int frames_done;
    bit first_frame_done;
    realtime first_frame_time;  // transfer of the beat that completed the first frame
    int first_frame_serial;     // frames completed since the flush, counting this one
    bit complete;

    function new(int number, frame_config_t settings, bit new_config, bit keep_pilots);
      this.number = number;
      this.settings = settings;
      this.new_config = new_config;
      positions = superframe_positions(settings.frames, settings.period);
      cycles = superframe_cycles(settings.frames, settings.period);
      frames_done = 0;
      first_frame_done = 0;
      first_frame_time = 0;
      first_frame_serial = 0;
      complete = 0;
      if (keep_pilots) make_pilots();
    endfunction

    function void make_pilots();
      logic [14:0] state;
      int pilots;
      pilots = (positions + settings.period - 1) / settings.period;
      pilot_signs = new[pilots];
      state = settings.seed;
      foreach (pilot_signs[j]) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          state = prbs_step(state);
          pilot_signs[j][bit_index] = state[0];
        end
      end
    endfunction

    // Data index at a position, -1 for a pilot and -2 for the tail
    function int data_index(int position);
      if (position >= positions) return -2;
      if (position % settings.period == 0) return -1;
      return position - position / settings.period - 1;
    endfunction

    function label_t position_label(int position, output bit known);
      int index;
      known = 1;
      index = data_index(position);
      if (index == -2) return settings.pad;
      if (index == -1) return pilot_label(pilot_signs[position / settings.period]);
      if (index >= data.size()) begin
        known = 0;
        return '0;
      end
      return data[index];
    endfunction

    // Highest data index that cycles 0 to cycle need, -1 when none
    function int last_data_needed(int cycle);
      int position;
      if (cycle < 0) return -1;
      position = CYCLE_SLOTS * cycle + CYCLE_SLOTS - 1;
      if (position >= positions) position = positions - 1;
      while (position > 0 && position % settings.period == 0) position--;
      if (position == 0) return -1;
      return data_index(position);
    endfunction

    function string describe();
      string flag;
      flag = "";
      if (new_config) flag = " new configuration";
      return $sformatf("superframe %0d (%s L=%0d%s)", number, config_text(settings), cycles, flag);
    endfunction
  endclass

  // HOST STREAM TO SUPERFRAMES
  class psf_model;
    typedef enum {OUTSIDE, IN_BLOCK, DISCARD} parse_state_t;

    bit keep_data;              // off for a look-ahead copy that only counts

    // Configuration
    frame_config_t active;
    frame_config_t pending;
    bit pending_valid;
    bit restart;

    // Parser
    parse_state_t state;
    int block_length;
    int block_count;

    // Compaction
    psf_superframe open_superframe;
    int frame_position;
    int frame_count;
    int frames_completed;
    int opened;
    int closed;
    psf_superframe superframes[$];

    // Counts for the log
    int configs_accepted;
    int packets_rejected;
    int length_errors;
    int beats_discarded;
    int pad_symbols;

    function new(bit keep_data = 1);
      this.keep_data = keep_data;
      opened = 0;
      closed = 0;
      configs_accepted = 0;
      packets_rejected = 0;
      length_errors = 0;
      beats_discarded = 0;
      pad_symbols = 0;
      host_reset();
    endfunction

    function void host_reset();
      active = DEFAULT_CONFIG;
      pending = DEFAULT_CONFIG;
      pending_valid = 0;
      flush();
    endfunction

    // Configurations are kept, and the next superframe is marked as new.
    function void flush();
      state = OUTSIDE;
      block_length = 0;
      block_count = 0;
      open_superframe = null;
      frame_position = 0;
      frame_count = 0;
      frames_completed = 0;
      closed = opened;
      superframes.delete();
      restart = 1;
    endfunction

    // Look-ahead copy: the same stream state without the data
    function void copy_state(psf_model source);
      active = source.active;
      pending = source.pending;
      pending_valid = source.pending_valid;
      restart = source.restart;
      state = source.state;
      block_length = source.block_length;
      block_count = source.block_count;
      frame_position = source.frame_position;
      frame_count = source.frame_count;
      frames_completed = source.frames_completed;
      opened = source.opened;
      closed = source.closed;
      superframes.delete();
      open_superframe = null;
      if (source.open_superframe != null) begin
        open_superframe = new(source.open_superframe.number, source.open_superframe.settings,
                              source.open_superframe.new_config, 0);
        open_superframe.frames_done = source.open_superframe.frames_done;
      end
    endfunction

    function psf_superframe head();
      return superframes.size() > 0 ? superframes[0] : null;
    endfunction

    function psf_superframe take();
      return superframes.pop_front();
    endfunction

    // One transferred beat. The counts are the event pulses that the beat decides.
    function void accept_beat(logic [255:0] data, bit last, bit user, realtime stamp,
                              output int rejects, output int length_faults);
      rejects = 0;
      length_faults = 0;
      if (user) begin
        if (state == IN_BLOCK) begin
          length_faults++;
          complete_block(stamp);
        end
        state = OUTSIDE;
        start_packet(data, last, stamp, rejects, length_faults);
      end else begin
        case (state)
          IN_BLOCK: block_beat(data, last, stamp, length_faults);
          DISCARD: begin
            beats_discarded++;
            if (last) state = OUTSIDE;
          end
          default: beats_discarded++;
        endcase
      end
      packets_rejected += rejects;
      length_errors += length_faults;
    endfunction

    function void start_packet(logic [255:0] data, bit last, realtime stamp,
                               inout int rejects, inout int length_faults);
      int length;
      frame_config_t settings;
      length = int'(data[252:240]);
      case (data[255:253])
        TYPE_BLOCK: begin
          if (length == 0 || length > MAX_BLOCK) begin
            length_faults++;
            state = last ? OUTSIDE : DISCARD;
          end else begin
            start_block(length, stamp);
            state = IN_BLOCK;
            block_beat(data, last, stamp, length_faults);
          end
        end
        TYPE_CONFIG: begin
          settings = config_from_beat(data);
          if (!last) begin
            rejects++;
            state = DISCARD;
          end else if (!config_in_range(settings)) begin
            rejects++;
          end else begin
            pending = settings;
            pending_valid = 1;
            configs_accepted++;
          end
        end
        default: begin
          rejects++;
          state = last ? OUTSIDE : DISCARD;
        end
      endcase
    endfunction

    // A block that does not fit in the rest of the frame starts the next one.
    function void start_block(int length, realtime stamp);
      label_t pad;
      block_length = length;
      block_count = 0;
      if (open_superframe != null && frame_position != 0 && length > FRAME_SYMBOLS - frame_position) begin
        pad = open_superframe.settings.pad;
        pad_symbols += FRAME_SYMBOLS - frame_position;
        while (frame_position != 0) pack(pad, stamp);
      end
    endfunction

    function void block_beat(logic [255:0] data, bit last, realtime stamp, inout int length_faults);
      int count;
      count = block_length - block_count;
      if (count > BEAT_SLOTS) count = BEAT_SLOTS;
      for (int slot = 0; slot < count; slot++) pack(data[12 * slot +: 12], stamp);
      block_count += count;
      if (block_count == block_length) begin
        if (!last) length_faults++;
        state = last ? OUTSIDE : DISCARD;
      end else if (last) begin
        length_faults++;
        complete_block(stamp);
        state = OUTSIDE;
      end
    endfunction

    function void complete_block(realtime stamp);
      label_t pad;
      pad = open_superframe.settings.pad;
      pad_symbols += block_length - block_count;
      while (block_count < block_length) begin
        pack(pad, stamp);
        block_count++;
      end
    endfunction

    function void open_next();
      frame_config_t settings;
      bit fresh;
      settings = pending_valid ? pending : active;
      fresh = pending_valid || restart;
      active = settings;
      pending_valid = 0;
      restart = 0;
      open_superframe = new(opened, settings, fresh, keep_data);
      opened++;
      if (keep_data) superframes.push_back(open_superframe);
    endfunction

    function void pack(label_t label, realtime stamp);
      if (open_superframe == null) open_next();
      if (keep_data) open_superframe.data.push_back(label);
      frame_position++;
      if (frame_position == FRAME_SYMBOLS) begin
        frame_position = 0;
        frame_count++;
        frames_completed++;
        open_superframe.frames_done = frame_count;
        if (frame_count == 1) begin
          open_superframe.first_frame_done = 1;
          open_superframe.first_frame_time = stamp;
          open_superframe.first_frame_serial = frames_completed;
        end
        if (frame_count == int'(open_superframe.settings.frames)) begin
          open_superframe.complete = 1;
          open_superframe = null;
          frame_count = 0;
          closed = opened;
        end
      end
    endfunction
  endclass

endpackage
