module psf_model_tb;
  import psf_model_pkg::*;

  int errors = 0;

  function automatic void check(bit good, string what);
    if (!good) begin
      errors++;
      $display("ERROR model check: %s", what);
    end
  endfunction

  function automatic logic [255:0] symbol_beat(logic [15:0] header, int first_symbol);
    logic [255:0] data;
    data = '0;
    data[255:240] = header;
    for (int slot = 0; slot < BEAT_SLOTS; slot++) data[12 * slot +: 12] = 12'(first_symbol + slot + 1);
    return data;
  endfunction

  // Sends a block of length symbols in beats beats, labels counting up from first_symbol.
  function automatic void send_block(psf_model model, int length, int beats, bit last_on_final,
                                     int first_symbol, output int rejects, output int faults);
    int beat_rejects;
    int beat_faults;
    rejects = 0;
    faults = 0;
    for (int beat = 0; beat < beats; beat++) begin
      model.accept_beat(symbol_beat(beat == 0 ? packet_header(TYPE_BLOCK, length) : 16'hffff,
                                    first_symbol + BEAT_SLOTS * beat),
                        last_on_final && beat == beats - 1, beat == 0, 0, beat_rejects, beat_faults);
      rejects += beat_rejects;
      faults += beat_faults;
    end
  endfunction

  function automatic int send_config(psf_model model, frame_config_t settings, bit last);
    int rejects;
    int faults;
    model.accept_beat(config_beat(settings, {8{32'h5a5a_a5a5}}), last, 1, 0, rejects, faults);
    return rejects;
  endfunction

  initial begin
    psf_model model;
    psf_superframe superframe;
    frame_config_t settings;
    int rejects;
    int faults;
    int index;
    bit known;
    logic [14:0] state;
    logic [14:0] seed;
    bit emitted[$];
    label_t label;

    // TABLE OF SUPERFRAME LENGTHS
    check(superframe_positions(1, 8) == 4682 && superframe_cycles(1, 8) == 293, "N=1 P=8");
    check(superframe_positions(1, 16) == 4370 && superframe_cycles(1, 16) == 274, "N=1 P=16");
    check(superframe_positions(1, 1024) == 4101 && superframe_cycles(1, 1024) == 257, "N=1 P=1024");
    check(superframe_positions(64, 8) == 299594 && superframe_cycles(64, 8) == 18725, "N=64 P=8");
    check(superframe_positions(64, 1024) == 262401 && superframe_cycles(64, 1024) == 16401, "N=64 P=1024");
    check(superframe_cycles(4, 64) == 1041, "N=4 P=64");
    check(16 * superframe_cycles(1, 16) - superframe_positions(1, 16) == 14, "tail N=1 P=16");
    check(16 * superframe_cycles(64, 1024) - superframe_positions(64, 1024) == 15, "tail N=64 P=1024");

    // DATA POSITIONS
    for (int period = 8; period <= 1024; period = period * 2 + 1) begin
      superframe = new(0, '{frames: 7'd1, period: 11'(period), seed: 15'h1, pad: 12'h0}, 0, 1);
      index = 0;
      for (int position = 0; position < superframe.positions; position++) begin
        if (position % period == 0) check(superframe.data_index(position) == -1, "pilot position");
        else begin
          check(superframe.data_index(position) == index, $sformatf("data index at %0d P=%0d", position, period));
          check(data_position(index, period) == position, "data position");
          index++;
        end
      end
      check(index == FRAME_SYMBOLS, "data count");
      check(data_position(FRAME_SYMBOLS - 1, period) == superframe.positions - 1, "last data position is T-1");
    end

    // PRBS: recurrence, maximal length and first bits from the seed
    seed = 15'h7fff;
    state = seed;
    for (int step = 0; step < 32767; step++) begin
      state = prbs_step(state);
      emitted.push_back(state[0]);
      if (step > 0 && step < 32766) check(state != seed, "PRBS period shorter than 32767");
    end
    check(state == seed, "PRBS period is 32767");
    for (int step = 15; step < 200; step++) check(emitted[step] == (emitted[step - 14] ^ emitted[step - 15]), "PRBS recurrence");
    check(emitted[0] == 0 && emitted[13] == 0 && emitted[14] == 1, "PRBS first bits from 7fff");
    superframe = new(0, '{frames: 7'd1, period: 11'd8, seed: 15'h7fff, pad: 12'h0}, 0, 1);
    check(superframe.pilot_signs.size() == 586, "pilot count N=1 P=8");
    check(superframe.pilot_signs[3] == {emitted[15], emitted[14], emitted[13], emitted[12]}, "pilot 3 signs");
    superframe.data.push_back(12'h123);
    label = superframe.position_label(24, known);
    check(known && label == pilot_label({emitted[15], emitted[14], emitted[13], emitted[12]}), "pilot label at position 24");
    check(pilot_label(4'b0101) == 12'b011_111_011_111, "pilot label layout");
    label = superframe.position_label(1, known);
    check(known && label == 12'h123, "first data symbol at position 1");
    void'(superframe.position_label(2, known));
    check(!known, "undelivered symbol is unknown");
    label = superframe.position_label(4690, known);
    check(known && label == 12'h000, "tail carries the pad label");

    // DEFAULTS AND CONFIGURATION
    model = new();
    settings = '{frames: 7'd1, period: 11'd16, seed: 15'h0abc, pad: 12'h5a5};
    check(send_config(model, settings, 1) == 0, "good configuration accepted");
    check(send_config(model, '{frames: 7'd0, period: 11'd16, seed: 15'h1, pad: 12'h0}, 1) == 1, "N=0 rejected");
    check(send_config(model, '{frames: 7'd65, period: 11'd16, seed: 15'h1, pad: 12'h0}, 1) == 1, "N=65 rejected");
    check(send_config(model, '{frames: 7'd1, period: 11'd7, seed: 15'h1, pad: 12'h0}, 1) == 1, "P=7 rejected");
    check(send_config(model, '{frames: 7'd1, period: 11'd1025, seed: 15'h1, pad: 12'h0}, 1) == 1, "P=1025 rejected");
    check(send_config(model, '{frames: 7'd1, period: 11'd16, seed: 15'h0, pad: 12'h0}, 1) == 1, "seed 0 rejected");
    check(send_config(model, '{frames: 7'd2, period: 11'd16, seed: 15'h1, pad: 12'h0}, 0) == 1, "configuration without tlast rejected");
    model.accept_beat(symbol_beat(16'hffff, 0), 1, 0, 0, rejects, faults);
    check(rejects == 0 && faults == 0 && model.state == psf_model::OUTSIDE, "discard to tlast");
    model.accept_beat(symbol_beat(packet_header(3'd5, 10), 0), 1, 1, 0, rejects, faults);
    check(rejects == 1, "reserved type rejected");
    check(model.pending_valid && model.pending == settings, "rejected packets change nothing");

    // COMPACTION AND LENGTH RULES
    send_block(model, 4000, 200, 1, 0, rejects, faults);
    check(faults == 0 && model.superframes.size() == 1, "first block opens a superframe");
    superframe = model.head();
    check(superframe.settings == settings && superframe.new_config, "superframe takes the pending configuration");
    check(model.active == settings && !model.pending_valid, "pending becomes active");
    send_block(model, 100, 5, 1, 5000, rejects, faults);
    check(faults == 0 && superframe.complete && superframe.data.size() == FRAME_SYMBOLS, "block that does not fit pads the frame");
    check(superframe.data[3999] == 12'(4000) && superframe.data[4000] == 12'h5a5 && superframe.data[4095] == 12'h5a5, "frame end padding");
    check(model.superframes.size() == 2 && !model.superframes[1].new_config, "next superframe without new configuration");
    superframe = model.superframes[1];
    check(superframe.data.size() == 100 && superframe.data[0] == 12'(5001), "block starts the next frame");
    send_block(model, 45, 5, 1, 0, rejects, faults);
    check(faults == 1 && superframe.data.size() == 145, "overlong block is cut");
    send_block(model, 7, 1, 0, 0, rejects, faults);
    check(faults == 1 && model.state == psf_model::DISCARD, "overlong on the header beat");
    model.accept_beat(symbol_beat(16'h0000, 0), 1, 0, 0, rejects, faults);
    check(model.state == psf_model::OUTSIDE && superframe.data.size() == 152, "discarded up to tlast");
    send_block(model, 100, 3, 1, 0, rejects, faults);
    check(faults == 1 && superframe.data.size() == 252 && superframe.data[212] == 12'h5a5 && superframe.data[211] == 12'(60),
          "short block completed with pad");
    send_block(model, 100, 2, 0, 0, rejects, faults);
    check(faults == 0 && model.state == psf_model::IN_BLOCK, "block in progress");
    send_block(model, 20, 1, 1, 0, rejects, faults);
    check(faults == 1 && superframe.data.size() == 372, "tuser mid-block completes the block");
    send_block(model, 0, 1, 1, 0, rejects, faults);
    check(faults == 1 && superframe.data.size() == 372, "length 0");
    send_block(model, 4097, 3, 1, 0, rejects, faults);
    check(faults == 1 && superframe.data.size() == 372 && model.state == psf_model::OUTSIDE, "length 4097");
    send_block(model, 30, 1, 0, 0, rejects, faults);
    model.accept_beat(symbol_beat(packet_header(TYPE_BLOCK, 0), 0), 1, 1, 0, rejects, faults);
    check(faults == 2 && superframe.data.size() == 402, "two length errors from one beat");
    model.accept_beat(symbol_beat(16'h0000, 0), 0, 0, 0, rejects, faults);
    check(faults == 0 && model.beats_discarded > 0, "stray beat discarded without event");

    // FLUSH AND HOST RESET
    check(send_config(model, '{frames: 7'd2, period: 11'd9, seed: 15'h7, pad: 12'h777}, 1) == 0, "config before flush");
    model.flush();
    check(model.superframes.size() == 0 && model.pending_valid, "flush keeps the pending configuration");
    send_block(model, 20, 1, 1, 0, rejects, faults);
    check(model.head().settings.frames == 2 && model.head().new_config, "pending configuration survives a flush");
    model.flush();
    send_block(model, 20, 1, 1, 0, rejects, faults);
    check(model.head().settings.frames == 2 && model.head().new_config, "first superframe after a flush is new");
    check(send_config(model, settings, 1) == 0, "config before host reset");
    model.host_reset();
    model.accept_beat(symbol_beat(16'h0005, 0), 1, 0, 0, rejects, faults);
    check(model.superframes.size() == 0 && faults == 0, "continuation beats after a reset are discarded");
    send_block(model, 20, 1, 1, 0, rejects, faults);
    check(model.head().settings == DEFAULT_CONFIG && model.head().new_config, "host reset drops the pending configuration");

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
