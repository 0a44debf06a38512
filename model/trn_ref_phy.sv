package trn_ref_phy;
  import trn_ref_pkg::*;

  localparam int SLOTS = 8;

  trn_ref_model model;

  // port values sampled at the falling edge of clk, and the values driven back
  logic rst_n;
  beat_t phy_wdata;
  logic cmd_valid;
  logic [15:0] cmd_data;
  logic phy_reg_valid;
  logic [31:0] phy_reg_data;
  beat_t phy_rdata;
  logic cmd_ready;
  logic phy_reg_ready;

  bit checking;
  longint cycle;
  int reset_cycles;

  // EYES AND SETTINGS IN FORCE
  // corrupted beats of a point: 0 passes, 255 corrupts every beat, 256 every bit of every beat
  shortint unsigned eye [2][2][ALL_LANES][VREFS][DELAYS];
  int eye_bank;
  int bank_switch_point;
  int delay_now [2][ALL_LANES];
  int vref_now [2][ALL_LANES];
  shortint unsigned corrupt_now [2][ALL_LANES];
  bit settings_pending;
  logic [31:0] settings_word;

  // DRAM LOCATION AND BURSTS
  beat_t dram [MAX_BEATS];
  bit slot_live [SLOTS];
  int slot_operation [SLOTS];
  int slot_beats [SLOTS];
  int slot_latency [SLOTS];
  longint slot_handshake [SLOTS];
  int slot_point [SLOTS];
  bit slot_void [SLOTS];
  bit slot_resolved [SLOTS];
  bit slot_aborted [SLOTS];
  int slot_errors [SLOTS][ALL_LANES];
  beat_t slot_copy [SLOTS][MAX_BEATS];

  // READY POLICIES
  int cmd_ready_percent;
  int reg_ready_percent;
  int reg_ready_wait;
  int late_settings [$];
  int late_cycles;
  longint reg_presented;

  // SWEEP MONITOR
  bit sweep_on;
  bit sweep_done;
  int sweep_direction;
  int sweep_beats;
  int sweep_spacing;
  int sweep_latency;
  int sweep_points;
  bit load_pending;
  longint load_handshake;
  longint settings_cycle [$];
  longint point_end [$];
  int next_point;
  int last_slot;
  int last_point;
  bit last_resolved;
  bit last_void;
  longint last_handshake;
  longint last_point_handshake;
  longint longest_interval;
  longint first_point_handshake;
  longint sweep_end_cycle;
  int requests_seen;

  // APPLY MONITOR
  bit apply_on;
  logic [31:0] apply_expected [$];
  int apply_index;

  // stream state of the previous cycle
  bit cmd_was_waiting;
  logic [15:0] cmd_last_data;
  bit reg_was_waiting;
  logic [31:0] reg_last_data;
  logic [31:0] settings_log [$];

  function void init(trn_ref_model reference_model);
    model = reference_model;
    checking = 0;
    cycle = 0;
    reset_cycles = 0;
    settings_pending = 0;
    settings_word = '0;
    rst_n = 1'b0;
    phy_wdata = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    phy_reg_valid = 1'b0;
    phy_reg_data = '0;
    cmd_ready = 1'b1;
    phy_reg_ready = 1'b1;
    cmd_ready_percent = 100;
    reg_ready_percent = 100;
    reg_ready_wait = 0;
    late_cycles = 0;
    reg_presented = 0;
    sweep_on = 0;
    sweep_done = 0;
    apply_on = 0;
    apply_index = 0;
    cmd_was_waiting = 0;
    cmd_last_data = '0;
    reg_was_waiting = 0;
    reg_last_data = '0;
    requests_seen = 0;
    longest_interval = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_live[s] = 0;
    end
    for (int i = 0; i < ALL_LANES; i++) begin
      for (int direction = 0; direction < 2; direction++) begin
        delay_now[direction][i] = 32;
        vref_now[direction][i] = 16;
      end
    end
    eye_bank = 0;
    bank_switch_point = -1;
    clear_eyes(0);
    clear_eyes(1);
    for (int k = 0; k < MAX_BEATS; k++) begin
      dram[k] = random_beat();
    end
    phy_rdata = '0;
  endfunction

  function beat_t random_beat();
    beat_t value;
    for (int i = 0; i < DATA_BITS / 32; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // EYE DEFINITIONS
  // One flat loop, which Verilator keeps as a loop
  function void clear_eyes(int bank);
    int direction;
    int lane;
    int vref;
    for (int point = 0; point < 2 * ALL_LANES * VREFS * DELAYS; point++) begin
      direction = point / (ALL_LANES * VREFS * DELAYS);
      lane = (point / (VREFS * DELAYS)) % ALL_LANES;
      vref = (point / DELAYS) % VREFS;
      eye[bank][direction][lane][vref][point % DELAYS] = 16'd255;
    end
  endfunction

  // Lines of "direction channel lane_first lane_last delay_first delay_last
  // vref_first vref_last beats"; direction 2 and channel 4 mean both and all
  function void load_eyes(string path, int bank);
    int file;
    int fields;
    string line;
    int direction;
    int channel;
    int lane_first;
    int lane_last;
    int delay_first;
    int delay_last;
    int vref_first;
    int vref_last;
    int beats;
    clear_eyes(bank);
    file = $fopen(path, "r");
    if (file == 0) begin
      model.fail($sformatf("cannot read eye file %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d", direction, channel, lane_first, lane_last,
                       delay_first, delay_last, vref_first, vref_last, beats);
      if (fields != 9) begin
        model.fail($sformatf("bad eye line in %s: %s", path, line));
        continue;
      end
      for (int d = 0; d < 2; d++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if ((direction == 2 || direction == d) && (channel == 4 || channel == c)) begin
            for (int lane = lane_first; lane <= lane_last; lane++) begin
              for (int vref = vref_first; vref <= vref_last; vref++) begin
                for (int delay = delay_first; delay <= delay_last; delay++) begin
                  eye[bank][d][LANES * c + lane][vref][delay] = 16'(beats);
                end
              end
            end
          end
        end
      end
    end
    $fclose(file);
    refresh_corruption();
  endfunction

  function void refresh_corruption();
    for (int direction = 0; direction < 2; direction++) begin
      for (int i = 0; i < ALL_LANES; i++) begin
        corrupt_now[direction][i] = eye[eye_bank][direction][i][vref_now[direction][i]][delay_now[direction][i]];
      end
    end
  endfunction

  function void apply_settings(logic [31:0] word);
    int direction;
    int first;
    int last;
    direction = int'(word[30]);
    if (word[31]) begin
      first = 0;
      last = ALL_LANES - 1;
    end else if (word[27:21] < LANES) begin
      first = LANES * int'(word[29:28]) + int'(word[27:21]);
      last = first;
    end else begin
      model.fail($sformatf("settings word %h names lane %0d", word, word[27:21]));
      return;
    end
    for (int i = first; i <= last; i++) begin
      delay_now[direction][i] = int'(word[10:5]);
      vref_now[direction][i] = int'(word[4:0]);
      corrupt_now[direction][i] = eye[eye_bank][direction][i][word[4:0]][word[10:5]];
    end
  endfunction

  // Corruption of beat k of every lane. A point with a count of corrupted
  // beats flips one bit in each of them, bit k % 8 when writing and
  // (k + 4) % 8 when reading. A point that corrupts every beat flips one to
  // eight bits, varying with beat and lane, so the error counters see every
  // increment. A point that corrupts every bit flips all eight in every beat,
  // so a burst of 256 beats counts 2048 in every lane.
  function beat_t corruption(int direction, int k);
    beat_t mask;
    int flip;
    int width;
    logic [15:0] bits;
    mask = '0;
    flip = (direction == 0) ? (k + 4) % 8 : k % 8;
    for (int i = 0; i < ALL_LANES; i++) begin
      if (corrupt_now[direction][i] == 16'd256) begin
        mask[8 * i +: 8] = 8'hFF;
      end else if (corrupt_now[direction][i] == 16'd255) begin
        width = (k + i) % 8 + 1;
        bits = 16'((1 << width) - 1) << flip;
        mask[8 * i +: 8] = bits[7:0] | bits[15:8];
      end else if (k < int'(corrupt_now[direction][i])) begin
        mask[8 * i + flip] = 1'b1;
      end
    end
    return mask;
  endfunction

  // CONTROL FROM THE BENCH
  function void sweep_start(int direction);
    sweep_on = 1;
    sweep_done = 0;
    sweep_direction = direction;
    sweep_beats = model.train_beats;
    sweep_spacing = model.train_spacing;
    sweep_latency = model.train_latency;
    sweep_points = model.plan_points();
    load_pending = (direction == 0);
    settings_cycle.delete();
    point_end.delete();
    for (int p = 0; p < sweep_points; p++) begin
      point_end.push_back(-1);
    end
    next_point = 0;
    last_slot = -1;
    last_point = -1;
    last_resolved = 0;
    last_void = 0;
    last_handshake = -1;
    last_point_handshake = -1;
    longest_interval = 0;
    first_point_handshake = -1;
    sweep_end_cycle = -1;
  endfunction

  function void sweep_stop();
    if (sweep_on && !sweep_done) begin
      model.fail($sformatf("training ended after %0d of %0d points", model.points, sweep_points));
    end
    sweep_on = 0;
  endfunction

  // A core reset cuts the sweep and the bursts in flight
  function void abort();
    sweep_on = 0;
    apply_on = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_aborted[s] = 1;
    end
  endfunction

  function void apply_start(int direction);
    model.apply_words(direction, apply_expected);
    apply_index = 0;
    apply_on = 1;
  endfunction

  function void apply_stop();
    if (apply_on && apply_index != apply_expected.size()) begin
      model.fail($sformatf("APPLY wrote %0d of %0d settings words", apply_index, apply_expected.size()));
    end
    apply_on = 0;
  endfunction

  // PER CYCLE
  function void step(logic reset_level, beat_t write_data, logic request_valid, logic [15:0] request_data,
                     logic settings_valid, logic [31:0] settings_data);
    rst_n = reset_level;
    phy_wdata = write_data;
    cmd_valid = request_valid;
    cmd_data = request_data;
    phy_reg_valid = settings_valid;
    phy_reg_data = settings_data;
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    // outputs before the first reset mean nothing
    if (!checking) begin
      return;
    end
    if (settings_pending) begin
      apply_settings(settings_word);
      settings_pending = 0;
    end
    write_side();
    read_side();
    command_stream();
    settings_stream();
    resolve_voids();
    retire_slots();
  endfunction

  // Write beats are checked against the pattern and stored as the write eye lets them through
  function void write_side();
    int active;
    int k;
    beat_t expected;
    beat_t stored;
    active = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_live[s] && slot_operation[s] != OP_READ
          && cycle >= slot_handshake[s] + 6 && cycle <= slot_handshake[s] + 5 + slot_beats[s]) begin
        active = s;
      end
    end
    if (active < 0) begin
      if (phy_wdata != '0) begin
        report_data("phy_wdata outside a write window", phy_wdata, '0);
      end
      return;
    end
    k = int'(cycle - slot_handshake[active] - 6);
    expected = model.pattern[k];
    if (!slot_aborted[active] && phy_wdata != expected) begin
      report_data($sformatf("phy_wdata beat %0d", k), phy_wdata, expected);
    end
    stored = phy_wdata ^ corruption(1, k);
    dram[k] = stored;
    slot_copy[active][k] = stored;
  endfunction

  function void report_data(string what, beat_t seen, beat_t expected);
    beat_t difference;
    difference = seen ^ expected;
    for (int i = 0; i < ALL_LANES; i++) begin
      if (difference[8 * i +: 8] != 8'h00) begin
        model.fail($sformatf("cycle %0d: %s: channel %0d lane %0d is %h, expected %h", cycle, what,
                             i / LANES, i % LANES, seen[8 * i +: 8], expected[8 * i +: 8]));
        return;
      end
    end
  endfunction

  // Read beats come from the DRAM, or from the burst's own write beats for operation 2
  function void read_side();
    int active;
    int k;
    beat_t value;
    beat_t difference;
    active = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_live[s] && slot_operation[s] != OP_LOAD
          && cycle >= slot_handshake[s] + slot_latency[s]
          && cycle <= slot_handshake[s] + slot_latency[s] + slot_beats[s] - 1) begin
        active = s;
      end
    end
    if (active < 0) begin
      phy_rdata = '0;
      return;
    end
    k = int'(cycle - slot_handshake[active] - slot_latency[active]);
    value = (slot_operation[active] == OP_READ) ? dram[k] : slot_copy[active][k];
    value ^= corruption(0, k);
    phy_rdata = value;
    if (slot_point[active] < 0) begin
      return;
    end
    difference = value ^ model.pattern[k];
    if (difference != '0) begin
      for (int i = 0; i < ALL_LANES; i++) begin
        slot_errors[active][i] += $countones(difference[8 * i +: 8]);
      end
    end
    if (k == slot_beats[active] - 1) begin
      close_point(active);
    end
  endfunction

  function void close_point(int s);
    if (slot_aborted[s] || !sweep_on) begin
      return;
    end
    if (!slot_resolved[s]) begin
      model.fail($sformatf("cycle %0d: point %0d closed before its settings were judged", cycle, slot_point[s]));
    end
    model.point_close(slot_point[s], slot_void[s], slot_errors[s]);
    if (!slot_void[s] && model.points == sweep_points) begin
      sweep_done = 1;
      sweep_end_cycle = cycle;
    end
  endfunction

  // BURST REQUESTS
  function void command_stream();
    bit presented;
    bit handshake;
    if (reset_cycles >= 4 && cmd_valid) begin
      model.fail($sformatf("cycle %0d: cmd_valid high during reset", cycle));
    end
    if (rst_n && cmd_was_waiting && (!cmd_valid || cmd_data != cmd_last_data)) begin
      model.fail($sformatf("cycle %0d: burst request %h withdrawn or changed before its handshake", cycle, cmd_last_data));
    end
    presented = cmd_valid && !cmd_was_waiting;
    cmd_ready = ($urandom % 100) < cmd_ready_percent;
    handshake = cmd_valid && cmd_ready;
    if (presented) begin
      check_request_time();
    end
    if (handshake) begin
      take_request();
    end
    cmd_was_waiting = cmd_valid && !cmd_ready;
    cmd_last_data = cmd_data;
  endfunction

  // A point's request follows 2 cycles after its settings word's handshake and
  // S cycles after the previous handshake, whichever is later
  function void check_request_time();
    longint expected;
    int p;
    if (!sweep_on) begin
      model.fail($sformatf("cycle %0d: burst request %h while no training runs", cycle, cmd_data));
      return;
    end
    if (load_pending) begin
      return;
    end
    if (next_point > 0 && !last_resolved) begin
      model.fail($sformatf("cycle %0d: request before point %0d was judged", cycle, last_point));
      return;
    end
    if (next_point == 0 || last_void) begin
      p = (next_point == 0) ? 0 : last_point;
      if (settings_cycle.size() <= p) begin
        model.fail($sformatf("cycle %0d: request of point %0d before its settings word was accepted", cycle, p));
        return;
      end
      expected = settings_cycle[p] + 2;
      if (last_handshake >= 0 && last_handshake + sweep_spacing > expected) begin
        expected = last_handshake + sweep_spacing;
      end
      if (cycle != expected) begin
        model.fail($sformatf("cycle %0d: request of point %0d (%s), expected in cycle %0d", cycle, p,
                             (next_point == 0) ? "first" : "repeat", expected));
      end
      return;
    end
    if (next_point >= sweep_points) begin
      model.fail($sformatf("cycle %0d: burst request after the last point", cycle));
      return;
    end
    if (cycle != last_handshake + sweep_spacing) begin
      model.fail($sformatf("cycle %0d: request of point %0d, expected in cycle %0d", cycle, next_point,
                           last_handshake + sweep_spacing));
    end
  endfunction

  function void take_request();
    int s;
    int operation;
    int point;
    operation = int'(cmd_data[15:14]);
    point = -1;
    requests_seen++;
    if (sweep_on) begin
      if (load_pending) begin
        if (cmd_data != 16'(burst_word(OP_LOAD, sweep_beats - 1))) begin
          model.fail($sformatf("cycle %0d: burst request %h, expected pattern load %h", cycle, cmd_data,
                               16'(burst_word(OP_LOAD, sweep_beats - 1))));
        end
        load_pending = 0;
        load_handshake = cycle;
      end else begin
        if (last_point >= 0 && last_resolved && last_void) begin
          point = last_point;
        end else if (next_point < sweep_points) begin
          point = next_point;
          next_point++;
        end
        if (cmd_data != 16'(burst_word(sweep_direction == 0 ? OP_READ : OP_WRITE_BACK, sweep_beats - 1))) begin
          model.fail($sformatf("cycle %0d: burst request %h for point %0d, expected %h", cycle, cmd_data, point,
                               16'(burst_word(sweep_direction == 0 ? OP_READ : OP_WRITE_BACK, sweep_beats - 1))));
        end
        if (last_point_handshake >= 0 && cycle - last_point_handshake > longest_interval) begin
          longest_interval = cycle - last_point_handshake;
        end
        if (first_point_handshake < 0) begin
          first_point_handshake = cycle;
        end
        last_point_handshake = cycle;
      end
      last_handshake = cycle;
    end
    s = free_slot();
    if (s < 0) begin
      model.fail($sformatf("cycle %0d: more than %0d bursts in flight", cycle, SLOTS));
      return;
    end
    slot_live[s] = 1;
    slot_operation[s] = operation;
    slot_beats[s] = int'(cmd_data[7:0]) + 1;
    slot_latency[s] = sweep_on ? sweep_latency : model.latency;
    slot_handshake[s] = cycle;
    slot_point[s] = point;
    slot_void[s] = 0;
    slot_resolved[s] = (point < 0);
    slot_aborted[s] = !sweep_on;
    for (int i = 0; i < ALL_LANES; i++) begin
      slot_errors[s][i] = 0;
    end
    if (point >= 0) begin
      last_slot = s;
      last_point = point;
      last_resolved = 0;
      last_void = 0;
    end
  endfunction

  function int free_slot();
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_live[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  function void retire_slots();
    longint last_cycle;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_live[s]) begin
        last_cycle = slot_handshake[s] + 5 + slot_beats[s];
        if (slot_operation[s] != OP_LOAD && slot_handshake[s] + slot_latency[s] + slot_beats[s] - 1 > last_cycle) begin
          last_cycle = slot_handshake[s] + slot_latency[s] + slot_beats[s] - 1;
        end
        if (cycle >= last_cycle) begin
          slot_live[s] = 0;
        end
      end
    end
  endfunction

  // A point is void when its settings word is accepted after cycle w - 6
  function void resolve_voids();
    longint window;
    int p;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_live[s] && !slot_resolved[s]) begin
        p = slot_point[s];
        window = slot_handshake[s] + ((sweep_direction == 0) ? sweep_latency : 6);
        if (settings_cycle.size() > p && settings_cycle[p] <= window - 6) begin
          slot_resolved[s] = 1;
          slot_void[s] = 0;
          point_end[p] = window + sweep_beats - 1;
        end else if (cycle >= window - 6) begin
          slot_resolved[s] = 1;
          slot_void[s] = 1;
        end
        if (slot_resolved[s] && s == last_slot) begin
          last_resolved = 1;
          last_void = slot_void[s];
        end
      end
    end
  endfunction

  // SETTINGS WORDS
  function void settings_stream();
    bit presented;
    bit handshake;
    if (reset_cycles >= 4 && phy_reg_valid) begin
      model.fail($sformatf("cycle %0d: phy_reg_valid high during reset", cycle));
    end
    if (rst_n && reg_was_waiting && (!phy_reg_valid || phy_reg_data != reg_last_data)) begin
      model.fail($sformatf("cycle %0d: settings word %h withdrawn or changed before its handshake", cycle, reg_last_data));
    end
    presented = phy_reg_valid && !reg_was_waiting;
    if (presented) begin
      reg_presented = cycle;
    end
    phy_reg_ready = settings_ready();
    handshake = phy_reg_valid && phy_reg_ready;
    if (presented) begin
      check_settings_time();
    end
    if (handshake) begin
      take_settings();
    end
    reg_was_waiting = phy_reg_valid && !phy_reg_ready;
    reg_last_data = phy_reg_data;
  endfunction

  function bit settings_ready();
    int index;
    if (!phy_reg_valid) begin
      return ($urandom % 100) < reg_ready_percent;
    end
    if (cycle - reg_presented < reg_ready_wait) begin
      return 0;
    end
    index = settings_cycle.size();
    if (sweep_on) begin
      foreach (late_settings[i]) begin
        if (late_settings[i] == index && cycle - reg_presented < late_cycles) begin
          return 0;
        end
      end
    end
    return ($urandom % 100) < reg_ready_percent;
  endfunction

  function void check_settings_time();
    int p;
    if (apply_on) begin
      return;
    end
    if (!sweep_on) begin
      model.fail($sformatf("cycle %0d: settings word %h while no training or apply runs", cycle, phy_reg_data));
      return;
    end
    p = settings_cycle.size();
    if (p == 0) begin
      return;
    end
    if (p >= sweep_points) begin
      model.fail($sformatf("cycle %0d: settings word %h after the last point", cycle, phy_reg_data));
      return;
    end
    if (point_end[p - 1] < 0) begin
      model.fail($sformatf("cycle %0d: settings word of point %0d before point %0d was measured", cycle, p, p - 1));
    end else if (cycle != point_end[p - 1] + 1) begin
      model.fail($sformatf("cycle %0d: settings word of point %0d, expected in cycle %0d", cycle, p, point_end[p - 1] + 1));
    end
  endfunction

  function void take_settings();
    logic [31:0] expected;
    int p;
    settings_log.push_back(phy_reg_data);
    settings_pending = 1;
    settings_word = phy_reg_data;
    if (apply_on) begin
      if (apply_index >= apply_expected.size()) begin
        model.fail($sformatf("cycle %0d: APPLY wrote an extra settings word %h", cycle, phy_reg_data));
      end else if (phy_reg_data != apply_expected[apply_index]) begin
        model.fail($sformatf("cycle %0d: APPLY word %0d is %h, expected %h", cycle, apply_index, phy_reg_data,
                             apply_expected[apply_index]));
      end
      apply_index++;
      return;
    end
    if (!sweep_on) begin
      return;
    end
    p = settings_cycle.size();
    if (p == bank_switch_point) begin
      eye_bank = 1;
      refresh_corruption();
    end
    if (p < sweep_points) begin
      expected = broadcast_word(sweep_direction, model.plan_delay[p], model.plan_vref[p]);
      if (phy_reg_data != expected) begin
        model.fail($sformatf("cycle %0d: settings word of point %0d is %h, expected %h", cycle, p, phy_reg_data, expected));
      end
    end
    settings_cycle.push_back(cycle);
  endfunction

endpackage
