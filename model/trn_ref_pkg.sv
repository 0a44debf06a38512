package trn_ref_pkg;

  // SIZES
  localparam int CHANNELS    = 4;
  localparam int LANES       = 72;
  localparam int GROUPS      = 9;
  localparam int ALL_LANES   = CHANNELS * LANES;
  localparam int DATA_BITS   = ALL_LANES * 8;
  localparam int DELAYS      = 64;
  localparam int VREFS       = 32;
  localparam int MAX_BEATS   = 256;
  localparam int SEED_SLOTS  = 32;
  localparam int SET_RECORDS = 576;

  typedef logic [DATA_BITS-1:0] beat_t;

  // PACKET FIELDS
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;

  localparam logic [7:0] ST_OK          = 8'h00;
  localparam logic [7:0] ST_BAD_OPCODE  = 8'h01;
  localparam logic [7:0] ST_BAD_TARGET  = 8'h02;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] ST_BUSY        = 8'h04;
  localparam logic [7:0] ST_RESET       = 8'h05;

  localparam logic [31:0] ID_WORD = 32'h5452_4E31;

  // BURST OPERATIONS
  localparam int OP_READ       = 0;
  localparam int OP_LOAD       = 1;
  localparam int OP_WRITE_BACK = 2;

  function automatic logic [31:0] request_header(int opcode, int target, int count, int address);
    logic [31:0] header;
    header = '0;
    header[31:28] = 4'(opcode);
    header[27:25] = 3'(target);
    header[23:16] = 8'(count);
    header[15:0] = 16'(address);
    return header;
  endfunction

  // Response header for a request header and its status
  function automatic logic [31:0] response_header(logic [31:0] request, logic [7:0] status);
    logic [31:0] header;
    header = request;
    header[24] = (status == ST_OK) && (request[31:28] == OPCODE_READ);
    return header;
  endfunction

  function automatic logic [31:0] burst_word(int operation, int burst);
    return {16'b0, 2'(operation), 6'b0, 8'(burst)};
  endfunction

  function automatic logic [31:0] broadcast_word(int direction, int delay, int vref);
    return {1'b1, 1'(direction), 9'b0, 10'b0, 6'(delay), 5'(vref)};
  endfunction

  function automatic logic [31:0] lane_word(int direction, int channel, int lane, int delay, int vref);
    return {1'b0, 1'(direction), 2'(channel), 7'(lane), 10'b0, 6'(delay), 5'(vref)};
  endfunction

  // PATTERN SOURCES
  // State bit i holds b[n-31+i]; each step appends b[n] = b[n-31] ^ b[n-28]
  function automatic logic [63:0] prbs_word(ref logic [30:0] state);
    logic [63:0] word;
    logic bit_value;
    for (int i = 0; i < 64; i++) begin
      bit_value = state[0] ^ state[3];
      word[i] = bit_value;
      state = {bit_value, state[30:1]};
    end
    return word;
  endfunction

  // RESULT RECORDS
  function automatic logic [31:0] record_word(int d1, int d2, int v1, int v2);
    return {9'b0, 1'b1, 5'(v2), 5'(v1), 6'(d2), 6'(d1)};
  endfunction

  function automatic logic [31:0] center_view(logic [31:0] record);
    logic [6:0] delay_sum;
    logic [5:0] vref_sum;
    logic [31:0] view;
    delay_sum = {1'b0, record[5:0]} + {1'b0, record[11:6]};
    vref_sum = {1'b0, record[16:12]} + {1'b0, record[21:17]};
    view = '0;
    view[22] = record[22];
    view[12:8] = vref_sum[5:1];
    view[5:0] = delay_sum[6:1];
    return view;
  endfunction

  // Largest passing rectangle of one lane, rows indexed by Vref; every
  // rectangle is tried in the order v1, v2, d1 and replaces the best only
  // when larger, with d2 as far as the rows allow
  function automatic logic [31:0] center_lane(logic [63:0] rows [VREFS]);
    logic [63:0] accumulated;
    int run_end [DELAYS];
    int best_area;
    int area;
    int v1;
    int v2;
    logic [31:0] best;
    best_area = 0;
    best = '0;
    accumulated = '0;
    for (int pair = 0; pair < VREFS * VREFS; pair++) begin
      v1 = pair / VREFS;
      v2 = pair % VREFS;
      if (v2 == v1) begin
        accumulated = '1;
      end
      if (v2 >= v1) begin
        accumulated &= rows[v2];
      end
      if (v2 >= v1 && accumulated != '0) begin
        for (int d = DELAYS - 1; d >= 0; d--) begin
          if (!accumulated[d]) begin
            run_end[d] = -1;
          end else if (d == DELAYS - 1) begin
            run_end[d] = d;
          end else if (!accumulated[d + 1]) begin
            run_end[d] = d;
          end else begin
            run_end[d] = run_end[d + 1];
          end
        end
        for (int d1 = 0; d1 < DELAYS; d1++) begin
          if (run_end[d1] >= 0) begin
            area = (run_end[d1] - d1 + 1) * (v2 - v1 + 1);
            if (area > best_area) begin
              best_area = area;
              best = record_word(d1, run_end[d1], v1, v2);
            end
          end
        end
      end
    end
    return best;
  endfunction

  // REFERENCE STATE
  class trn_ref_model;

    int errors_found;
    int num_sources;

    // top registers
    int delay_low;
    int delay_high;
    int vref_low;
    int vref_high;
    int passes;
    int burst;
    int gap;
    int latency;
    int errors;
    int points;
    int voids;
    bit rejected;
    bit role [2];
    bit valid [2][2];

    // channel registers
    logic [4:0] lane_source [CHANNELS][LANES];
    logic lane_invert [CHANNELS][LANES];
    logic [30:0] seed [CHANNELS][SEED_SLOTS];
    logic [11:0] threshold [CHANNELS];
    logic [11:0] count [CHANNELS][LANES];

    // settings of the running or last training
    int train_direction;
    int train_delay_low;
    int train_delay_high;
    int train_vref_low;
    int train_vref_high;
    int train_passes;
    int train_beats;
    int train_gap;
    int train_latency;
    int train_spacing;
    int plan_delay [$];
    int plan_vref [$];
    logic [ALL_LANES-1:0] point_pass [$];
    bit point_done [$];

    // pass maps and result sets
    logic [63:0] map [CHANNELS][GROUPS][256];
    bit map_known;
    logic [31:0] records [2][2][CHANNELS][LANES];

    // expected data of every beat of a run
    beat_t pattern [MAX_BEATS];

    function new(int sources);
      num_sources = sources;
      errors_found = 0;
      map_known = 0;
      for (int set = 0; set < 2; set++) begin
        for (int direction = 0; direction < 2; direction++) begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              records[set][direction][channel][lane] = '0;
            end
          end
        end
      end
      reset_core();
    endfunction

    function void fail(string message);
      errors_found++;
      if (errors_found <= 400) begin
        $display("%0t ERROR %s", $time, message);
      end
    endfunction

    // RESETS
    function void reset_core();
      delay_low = 0;
      delay_high = 63;
      vref_low = 0;
      vref_high = 31;
      passes = 1;
      burst = 255;
      gap = 16;
      latency = 32;
      errors = 0;
      points = 0;
      voids = 0;
      rejected = 0;
      for (int i = 0; i < 2; i++) begin
        role[i] = 0;
        valid[i][0] = 0;
        valid[i][1] = 0;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        threshold[channel] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_source[channel][lane] = 5'((lane / 8) % num_sources);
          lane_invert[channel][lane] = 0;
          count[channel][lane] = '0;
        end
        for (int source = 0; source < SEED_SLOTS; source++) begin
          seed[channel][source] = (source < num_sources) ? 31'(source + 1) : '0;
        end
      end
    endfunction

    // TOP REGISTERS
    function logic [31:0] status_word(bit busy, bit centering, bit applying);
      logic [31:0] word;
      word = '0;
      word[0] = busy;
      word[1] = centering;
      word[2] = applying;
      word[3] = rejected;
      for (int set = 0; set < 2; set++) begin
        for (int direction = 0; direction < 2; direction++) begin
          word[8 + 2 * set + direction] = valid[set][direction];
        end
      end
      word[12] = role[0];
      word[13] = role[1];
      return word;
    endfunction

    // Value of a top register while the engine is idle
    function logic [31:0] top_read(int address);
      logic [31:0] word;
      word = '0;
      case (address)
        0: word = ID_WORD;
        1: word = status_word(0, 0, 0);
        2: begin
          word[5:0] = 6'(delay_low);
          word[13:8] = 6'(delay_high);
        end
        3: begin
          word[4:0] = 5'(vref_low);
          word[12:8] = 5'(vref_high);
        end
        4: word[3:0] = 4'(passes);
        5: word[7:0] = 8'(burst);
        6: word[4:0] = 5'(gap);
        7: word[7:0] = 8'(latency);
        9: word[7:0] = 8'(errors);
        10: word[15:0] = 16'(points);
        11: word[15:0] = 16'(voids);
        default: word = '0;
      endcase
      return word;
    endfunction

    // Register part of a top write; COMMAND goes through command()
    function void top_write(int address, logic [31:0] data);
      case (address)
        1: if (data[3]) rejected = 0;
        2: begin
          delay_low = int'(data[5:0]);
          delay_high = int'(data[13:8]);
        end
        3: begin
          vref_low = int'(data[4:0]);
          vref_high = int'(data[12:8]);
        end
        4: passes = int'(data[3:0]);
        5: burst = int'(data[7:0]);
        6: gap = int'(data[4:0]);
        7: latency = int'(data[7:0]);
        9: errors = 0;
        default: ;
      endcase
    endfunction

    function void bad_packet();
      if (errors < 255) begin
        errors++;
      end
    endfunction

    function int gap_used();
      if (gap < 8) return 8;
      if (gap > 16) return 16;
      return gap;
    endfunction

    // COMMAND write while idle: 0 nothing, 1 training, 2 apply, 3 rejected
    function int command(logic [31:0] data, bit busy);
      bit train;
      bit apply;
      train = data[0];
      apply = data[1];
      if (!train && !apply) return 0;
      if ((train && apply) || busy) begin
        rejected = 1;
        return 3;
      end
      if (apply) return 2;
      if (delay_low > delay_high || vref_low > vref_high || passes == 0 || latency < 8) begin
        rejected = 1;
        return 3;
      end
      train_start(int'(data[4]));
      return 1;
    endfunction

    // CHANNEL REGISTERS
    function logic [31:0] channel_read(int channel, int address);
      logic [31:0] word;
      word = '0;
      if (address < LANES) begin
        word[4:0] = lane_source[channel][address];
        word[8] = lane_invert[channel][address];
      end else if (address >= 'h50 && address < 'h50 + num_sources) begin
        word[30:0] = seed[channel][address - 'h50];
      end else if (address == 'h70) begin
        word[11:0] = threshold[channel];
      end else if (address >= 'h80 && address < 'h80 + LANES) begin
        word[11:0] = count[channel][address - 'h80];
      end
      return word;
    endfunction

    function void channel_write(int channel, int address, logic [31:0] data);
      if (address < LANES) begin
        lane_source[channel][address] = data[4:0];
        lane_invert[channel][address] = data[8];
      end else if (address >= 'h50 && address < 'h50 + num_sources) begin
        seed[channel][address - 'h50] = data[30:0];
      end else if (address == 'h70) begin
        threshold[channel] = data[11:0];
      end
    endfunction

    // Target 0 to 3 one channel, 4 all channels
    function void target_write(int target, int address, logic [31:0] data);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (target == 4 || target == channel) begin
          channel_write(channel, address, data);
        end
      end
    endfunction

    // PATTERN
    // Expected beats of a run at the current channel registers
    function void build_pattern(int beats);
      logic [63:0] words [SEED_SLOTS][MAX_BEATS];
      logic [30:0] state;
      int source;
      logic [7:0] lane_byte;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int s = 0; s < num_sources; s++) begin
          state = seed[channel][s];
          for (int k = 0; k < beats; k++) begin
            words[s][k] = prbs_word(state);
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          source = int'(lane_source[channel][lane]);
          if (source >= num_sources) begin
            source = 0;
          end
          for (int k = 0; k < beats; k++) begin
            lane_byte = words[source][k][8 * (lane % 8) +: 8];
            if (lane_invert[channel][lane]) begin
              lane_byte = ~lane_byte;
            end
            pattern[k][8 * (LANES * channel + lane) +: 8] = lane_byte;
          end
        end
      end
    endfunction

    // TRAINING
    function void train_start(int direction);
      train_direction = direction;
      role[direction] = !role[direction];
      valid[role[direction]][direction] = 0;
      train_delay_low = delay_low;
      train_delay_high = delay_high;
      train_vref_low = vref_low;
      train_vref_high = vref_high;
      train_passes = passes;
      train_beats = burst + 1;
      train_gap = gap_used();
      train_latency = latency;
      train_spacing = (train_beats + train_gap > train_latency - 2) ? train_beats + train_gap : train_latency - 2;
      points = 0;
      voids = 0;
      plan_delay.delete();
      plan_vref.delete();
      point_pass.delete();
      point_done.delete();
      for (int pass = 0; pass < train_passes; pass++) begin
        for (int vref = train_vref_low; vref <= train_vref_high; vref++) begin
          for (int delay = train_delay_low; delay <= train_delay_high; delay++) begin
            plan_delay.push_back(delay);
            plan_vref.push_back(vref);
            point_pass.push_back('0);
            point_done.push_back(0);
          end
        end
      end
      build_pattern(train_beats);
    endfunction

    function int plan_points();
      return plan_delay.size();
    endfunction

    function int point_index(int pass, int vref, int delay);
      int per_pass;
      per_pass = (train_vref_high - train_vref_low + 1) * (train_delay_high - train_delay_low + 1);
      return pass * per_pass + (vref - train_vref_low) * (train_delay_high - train_delay_low + 1) + delay - train_delay_low;
    endfunction

    // Close of a point's burst with the error count of every lane
    function void point_close(int index, bit void_point, int lane_errors [ALL_LANES]);
      logic [ALL_LANES-1:0] pass_bits;
      int channel;
      for (int i = 0; i < ALL_LANES; i++) begin
        channel = i / LANES;
        count[channel][i % LANES] = (lane_errors[i] > 4095) ? 12'd4095 : 12'(lane_errors[i]);
      end
      if (void_point) begin
        voids++;
        return;
      end
      if (point_done[index]) begin
        fail($sformatf("point %0d measured twice", index));
      end
      points++;
      point_done[index] = 1;
      for (int i = 0; i < ALL_LANES; i++) begin
        channel = i / LANES;
        pass_bits[i] = (lane_errors[i] <= int'(threshold[channel]));
      end
      point_pass[index] = pass_bits;
    endfunction

    // Pass maps, records and valid bit at the end of a training
    function void train_finish();
      logic [63:0] rows [VREFS];
      int per_pass;
      int vref;
      int delay;
      int channel;
      int group;
      int position;
      int address;
      int bit_index;
      int set;
      for (int word_index = 0; word_index < CHANNELS * GROUPS * 256; word_index++) begin
        map[word_index / (GROUPS * 256)][(word_index / 256) % GROUPS][word_index % 256] = '0;
      end
      // every point of the first pass writes its bit, later passes AND theirs in
      per_pass = plan_points() / train_passes;
      for (int index = 0; index < plan_points(); index++) begin
        vref = plan_vref[index];
        delay = plan_delay[index];
        address = 8 * vref + delay / 8;
        for (int i = 0; i < ALL_LANES; i++) begin
          channel = i / LANES;
          group = (i % LANES) / 8;
          position = i % 8;
          bit_index = 8 * position + delay % 8;
          if (index < per_pass) begin
            map[channel][group][address][bit_index] = point_pass[index][i];
          end else begin
            map[channel][group][address][bit_index] &= point_pass[index][i];
          end
        end
      end
      map_known = 1;
      set = role[train_direction];
      for (int i = 0; i < ALL_LANES; i++) begin
        channel = i / LANES;
        group = (i % LANES) / 8;
        position = i % 8;
        for (int point = 0; point < VREFS * DELAYS; point++) begin
          vref = point / DELAYS;
          delay = point % DELAYS;
          rows[vref][delay] = map[channel][group][8 * vref + delay / 8][8 * position + delay % 8];
        end
        records[set][train_direction][channel][i % LANES] = center_lane(rows);
      end
      valid[set][train_direction] = 1;
    endfunction

    // RESULTS
    // Record or center view at a result address of the top
    function logic [31:0] result_read(int address);
      int previous;
      int index;
      int direction;
      int set;
      logic [31:0] record;
      previous = (address / 1024) % 2;
      index = address % 1024;
      direction = index / 288;
      set = role[direction] ^ previous;
      record = valid[set][direction] ? records[set][direction][(index % 288) / LANES][index % LANES] : '0;
      if (address >= 'h2000) begin
        return valid[set][direction] ? center_view(record) : '0;
      end
      return record;
    endfunction

    // Settings words of an APPLY of a direction
    function void apply_words(int direction, ref logic [31:0] words [$]);
      int set;
      logic [31:0] view;
      words.delete();
      set = role[direction];
      if (!valid[set][direction]) return;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          view = center_view(records[set][direction][channel][lane]);
          if (view[22]) begin
            words.push_back(lane_word(direction, channel, lane, int'(view[5:0]), int'(view[12:8])));
          end
        end
      end
    endfunction

    // PACKET STATUS
    function logic [7:0] request_status(logic [31:0] header, bit training);
      int opcode;
      int target;
      int first;
      int last;
      bit read_only;
      bit map_region;
      opcode = int'(header[31:28]);
      target = int'(header[27:25]);
      first = int'(header[15:0]);
      last = first + int'(header[23:16]);
      read_only = 0;
      map_region = 0;
      if (opcode != 1 && opcode != 2) return ST_BAD_OPCODE;
      if (target == 5 || target == 6 || (target == 4 && opcode == 2)) return ST_BAD_TARGET;
      if (target == 7) begin
        if (last <= 'h000F) begin
          read_only = 0;
        end else if (in_set(first, last, 'h1000) || in_set(first, last, 'h1400)
                     || in_set(first, last, 'h2000) || in_set(first, last, 'h2400)) begin
          read_only = 1;
        end else begin
          return ST_BAD_ADDRESS;
        end
      end else begin
        if (last <= 'h00FF) begin
          read_only = 0;
        end else if (target != 4 && first >= 'h4000 && last < 'h4000 + GROUPS * 512) begin
          read_only = 1;
          map_region = 1;
        end else begin
          return ST_BAD_ADDRESS;
        end
      end
      if (read_only && opcode == 1) return ST_BAD_ADDRESS;
      if (map_region && training) return ST_BUSY;
      return ST_OK;
    endfunction

    function bit in_set(int first, int last, int base);
      return first >= base && last < base + SET_RECORDS;
    endfunction

  endclass

  // MANAGEMENT HOST
  class trn_mgmt_request;
    logic [31:0] words [$];
    logic [7:0] status;
    logic [31:0] expected [$];
    bit check_data;
    bit affected;
    bit cut;
    bit in_reset;
    int accepted;
    int cut_at;
  endclass

  class trn_mgmt_response;
    logic [31:0] header;
    logic [31:0] data [$];
    logic [31:0] trailer;
    bit lost;
  endclass

  // Packets to send, responses assembled from words, and their checks
  class trn_mgmt_host;

    trn_ref_model model;
    bit in_training;
    bit applying;
    trn_mgmt_request requests [int];
    trn_mgmt_response responses [int];
    logic [31:0] send_words [$];
    int send_packet [$];
    bit send_first [$];
    int packet_count;
    int awaiting [$];
    bit send_hold;
    int rsp_state;
    int rsp_remaining;
    trn_mgmt_response rsp_current;
    bit reset_cut_seen;

    function new(trn_ref_model reference_model);
      model = reference_model;
      in_training = 0;
      applying = 0;
      packet_count = 0;
      send_hold = 0;
      rsp_state = 0;
      rsp_remaining = 0;
      reset_cut_seen = 0;
    endfunction

    // Queue a packet with its expected response
    function int enqueue(logic [31:0] words [$], logic [7:0] status, logic [31:0] expected [$], bit check_data);
      trn_mgmt_request request;
      int seq;
      request = new();
      request.words = words;
      request.status = status;
      request.expected = expected;
      request.check_data = check_data;
      request.affected = 0;
      request.cut = 0;
      request.in_reset = 0;
      request.accepted = 0;
      request.cut_at = 0;
      seq = packet_count;
      packet_count++;
      requests[seq] = request;
      foreach (words[i]) begin
        send_words.push_back(words[i]);
        send_packet.push_back(seq);
        send_first.push_back(i == 0);
      end
      return seq;
    endfunction

    // A packet with a stated status, for bad packets
    function int enqueue_raw(logic [31:0] words [$], logic [7:0] status);
      logic [31:0] none [$];
      if (status != ST_OK && status != ST_BUSY) begin
        model.bad_packet();
      end
      return enqueue(words, status, none, 0);
    endfunction

    function bit volatile_word(int target, int address);
      if (target == 7 && (address == 1 || address == 10 || address == 11)) begin
        return in_training || applying;
      end
      if (target < 4 && address >= 'h80 && address < 'h80 + LANES) begin
        return in_training;
      end
      if (target < 4 && address >= 'h4000) begin
        return !model.map_known;
      end
      return 0;
    endfunction

    function logic [31:0] expected_word(int target, int address);
      logic [63:0] word;
      if (target == 7) begin
        if (address <= 'hF) begin
          return model.top_read(address);
        end
        return model.result_read(address);
      end
      if (address <= 'hFF) begin
        return model.channel_read(target, address);
      end
      word = model.map[target][(address - 'h4000) / 512][((address - 'h4000) % 512) / 2];
      return (address % 2 == 1) ? word[63:32] : word[31:0];
    endfunction

    function int enqueue_read(int target, int address, int count);
      logic [31:0] header;
      logic [31:0] words [$];
      logic [31:0] expected [$];
      logic [7:0] status;
      bit check;
      header = request_header(OPCODE_READ, target, count - 1, address);
      status = model.request_status(header, in_training);
      check = 1;
      if (status == ST_OK) begin
        for (int i = 0; i < count; i++) begin
          expected.push_back(expected_word(target, address + i));
          if (volatile_word(target, address + i)) begin
            check = 0;
          end
        end
      end else if (status != ST_BUSY) begin
        model.bad_packet();
      end
      words.push_back(header);
      return enqueue(words, status, expected, check);
    endfunction

    // The model takes a write's effect when the packet is queued, as packets are handled in order
    function int enqueue_write(int target, int address, logic [31:0] data [$]);
      logic [31:0] header;
      logic [31:0] words [$];
      logic [31:0] none [$];
      logic [7:0] status;
      header = request_header(OPCODE_WRITE, target, data.size() - 1, address);
      status = model.request_status(header, in_training);
      if (status == ST_OK) begin
        foreach (data[i]) begin
          if (target == 7) begin
            if (address + i != 8) begin
              model.top_write(address + i, data[i]);
            end
          end else begin
            model.target_write(target, address + i, data[i]);
          end
        end
      end else begin
        model.bad_packet();
      end
      words.push_back(header);
      foreach (data[i]) begin
        words.push_back(data[i]);
      end
      return enqueue(words, status, none, 0);
    endfunction

    // The word at the head of the queue was taken
    function void word_accepted(bit core_in_reset);
      int seq;
      seq = send_packet[0];
      if (send_first[0]) begin
        if (awaiting.size() >= 31) begin
          model.fail($sformatf("request header taken with %0d requests outstanding", awaiting.size()));
        end
        awaiting.push_back(seq);
        if (core_in_reset) begin
          requests[seq].affected = 1;
          requests[seq].in_reset = 1;
        end
      end
      requests[seq].accepted++;
      if (requests[seq].accepted == requests[seq].cut_at) begin
        send_hold = 1;
      end
      void'(send_words.pop_front());
      void'(send_packet.pop_front());
      void'(send_first.pop_front());
    endfunction

    function void response_word(logic [31:0] word);
      int seq;
      case (rsp_state)
        0: begin
          rsp_current = new();
          rsp_current.header = word;
          rsp_current.lost = 0;
          rsp_remaining = word[24] ? int'(word[23:16]) + 1 : 0;
          rsp_state = (rsp_remaining > 0) ? 1 : 2;
        end
        1: begin
          rsp_current.data.push_back(word);
          rsp_remaining--;
          if (rsp_remaining == 0) begin
            rsp_state = 2;
          end
        end
        default: begin
          rsp_current.trailer = word;
          rsp_state = 0;
          if (awaiting.size() == 0) begin
            model.fail($sformatf("response %h with no request outstanding", rsp_current.header));
          end else begin
            seq = awaiting.pop_front();
            responses[seq] = rsp_current;
            if (requests[seq].affected) begin
              check_affected(seq, rsp_current);
            end else begin
              check_plain(seq, rsp_current);
            end
          end
        end
      endcase
    endfunction

    // Response of a packet that no reset touched
    function void check_plain(int seq, trn_mgmt_response response);
      trn_mgmt_request request;
      logic [31:0] header;
      int words;
      request = requests[seq];
      header = response_header(request.words[0], request.status);
      words = header[24] ? int'(header[23:16]) + 1 : 0;
      if (response.header != header) begin
        model.fail($sformatf("response header %h, expected %h", response.header, header));
      end
      if (response.trailer != {24'b0, request.status}) begin
        model.fail($sformatf("response trailer %h to %h, expected %h", response.trailer, request.words[0], request.status));
      end
      if (response.data.size() != words) begin
        model.fail($sformatf("response to %h has %0d data words, expected %0d", request.words[0], response.data.size(),
                             words));
        return;
      end
      if (request.check_data) begin
        foreach (response.data[i]) begin
          if (response.data[i] != request.expected[i]) begin
            model.fail($sformatf("read %h word %0d is %h, expected %h", request.words[0], i, response.data[i],
                                 request.expected[i]));
          end
        end
      end
    endfunction

    // Response of a packet in flight at a core reset: complete, cut, or made up
    function void check_affected(int seq, trn_mgmt_response response);
      trn_mgmt_request request;
      logic [31:0] header;
      int first_wrong;
      request = requests[seq];
      header = response_header(request.words[0], request.status);
      if (response.header == 32'h0 && response.trailer == {24'b0, ST_RESET}) begin
        reset_cut_seen = 1;
        if (response.data.size() != 0) begin
          model.fail("made-up RESET response carries data");
        end
        return;
      end
      if (request.cut) begin
        model.fail($sformatf("cut request %h got response %h, expected header 0 and RESET", request.words[0],
                             response.header));
        return;
      end
      if (response.header != header) begin
        model.fail($sformatf("response header %h after reset, expected %h or 0", response.header, header));
        return;
      end
      if (response.trailer == {24'b0, request.status}) begin
        if (request.in_reset) begin
          model.fail($sformatf("request %h accepted during rst_n was carried out", request.words[0]));
        end
        if (reset_cut_seen) begin
          model.fail($sformatf("complete response to %h after a cut or RESET response", request.words[0]));
        end
        check_plain(seq, response);
        return;
      end
      if (response.trailer != {24'b0, ST_RESET}) begin
        model.fail($sformatf("cut response to %h has trailer %h", request.words[0], response.trailer));
      end
      if (reset_cut_seen) begin
        model.fail($sformatf("second cut response (to %h) after one reset", request.words[0]));
      end
      reset_cut_seen = 1;
      // words before the cut are the read's data, the rest are zero
      first_wrong = response.data.size();
      foreach (response.data[i]) begin
        if (first_wrong == response.data.size() && request.check_data && response.data[i] != request.expected[i]) begin
          first_wrong = i;
        end
      end
      for (int i = first_wrong; i < response.data.size(); i++) begin
        if (response.data[i] != 32'h0) begin
          model.fail($sformatf("cut response to %h: word %0d is %h after the cut", request.words[0], i,
                               response.data[i]));
        end
      end
    endfunction

    // Requests in flight at a core reset, and the one cut in its words
    function void core_reset();
      reset_cut_seen = 0;
      foreach (awaiting[i]) begin
        requests[awaiting[i]].affected = 1;
        if (requests[awaiting[i]].accepted < requests[awaiting[i]].words.size()) begin
          requests[awaiting[i]].cut = 1;
        end
      end
    endfunction

    // A management reset owes no response to earlier requests
    function void management_reset();
      trn_mgmt_response response;
      foreach (awaiting[i]) begin
        response = new();
        response.lost = 1;
        responses[awaiting[i]] = response;
      end
      awaiting.delete();
      rsp_state = 0;
      while (send_words.size() > 0 && !send_first[0]) begin
        response = new();
        response.lost = 1;
        responses[send_packet[0]] = response;
        void'(send_words.pop_front());
        void'(send_packet.pop_front());
        void'(send_first.pop_front());
      end
    endfunction

    // STATUS while the engine works: busy, and the model's role and valid bits
    function void check_busy_status(logic [31:0] status, bit sweeping, bit in_apply);
      logic [31:0] expected;
      expected = model.status_word(1, 0, 0);
      if (status[0] != 1'b1 || status[3] != expected[3] || status[13:8] != expected[13:8]) begin
        model.fail($sformatf("STATUS %h while busy, expected %h with busy set", status, expected));
      end
      if (sweeping && (status[1] || status[2])) begin
        model.fail($sformatf("STATUS %h during the sweep shows centering or applying", status));
      end
      if (in_apply && (!status[2] || status[1])) begin
        model.fail($sformatf("STATUS %h during an apply", status));
      end
      if (!in_apply && status[2]) begin
        model.fail($sformatf("STATUS %h shows applying during a training", status));
      end
    endfunction

  endclass

endpackage
