`timescale 1ns/1ps
module trn_top_tb;
  import trn_ref_pkg::*;

  // DUT PORTS
  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;
  logic [DATA_BITS-1:0] phy_rdata;
  logic [DATA_BITS-1:0] phy_wdata;
  logic cmd_valid;
  logic [15:0] cmd_data;
  logic cmd_ready;
  logic phy_reg_valid;
  logic [31:0] phy_reg_data;
  logic phy_reg_ready;
  logic mgmt_req_valid;
  logic [31:0] mgmt_req_data;
  logic mgmt_req_ready;
  logic mgmt_rsp_valid;
  logic [31:0] mgmt_rsp_data;
  logic mgmt_rsp_ready;
  logic scan_en;
  logic test_mode;
  logic [45:0] scan_in;
  logic [45:0] scan_out;

  trn_top dut (
    .clk           (clk),
    .mgmt_clk      (mgmt_clk),
    .rst_n         (rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .phy_rdata     (phy_rdata),
    .phy_wdata     (phy_wdata),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .phy_reg_valid (phy_reg_valid),
    .phy_reg_data  (phy_reg_data),
    .phy_reg_ready (phy_reg_ready),
    .mgmt_req_valid(mgmt_req_valid),
    .mgmt_req_data (mgmt_req_data),
    .mgmt_req_ready(mgmt_req_ready),
    .mgmt_rsp_valid(mgmt_rsp_valid),
    .mgmt_rsp_data (mgmt_rsp_data),
    .mgmt_rsp_ready(mgmt_rsp_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The tests live in a class, so that Verilator builds each helper once
  // rather than inlining it at every call. The module samples the ports at
  // every falling edge and drives them back; the class's own steps run 0.1 ns
  // after a falling edge.
  class trn_top_tests;

    trn_ref_model model;
    trn_mgmt_host host;
    real period_ns;
    realtime watchdog_ns;
    bit checking;

    // resets as asked by the tests
    bit core_request;
    bit mgmt_request;
    realtime core_reset_fall;
    realtime mgmt_reset_fall;

    int rsp_ready_percent;

    function new(real clock_period);
      period_ns = clock_period;
      watchdog_ns = 200000.0;
      checking = 0;
      core_request = 0;
      mgmt_request = 0;
      core_reset_fall = 0;
      mgmt_reset_fall = 0;
      rsp_ready_percent = 100;
      model = new(9);
      host = new(model);
      trn_ref_phy::init(model);
    endfunction

    // WAITS
    // Wake 0.1 ns after the count-th next falling edge of clk (at k periods)
    task clocks(int count);
      realtime now;
      longint edge_index;
      if (count <= 0) begin
        return;
      end
      now = $realtime;
      edge_index = longint'($floor(now / period_ns)) + count;
      #(real'(edge_index) * period_ns + 0.1 - now);
    endtask

    // mgmt_clk falls at 6.7 ns and every 5 ns after
    task mgmt_clocks(int count);
      realtime now;
      longint edge_index;
      if (count <= 0) begin
        return;
      end
      now = $realtime;
      edge_index = longint'($floor((now - 6.7) / 5.0)) + count;
      #(6.7 + 5.0 * real'(edge_index) + 0.1 - now);
    endtask

    task finish_packet(int seq, output trn_mgmt_response response);
      int waited = 0;
      while (!host.responses.exists(seq) && waited < 40000) begin
        mgmt_clocks(1);
        waited++;
      end
      if (!host.responses.exists(seq)) begin
        model.fail($sformatf("no response to packet %0d (header %h)", seq, host.requests[seq].words[0]));
        response = new();
        response.lost = 1;
        host.responses[seq] = response;
      end
      response = host.responses[seq];
    endtask

    // REGISTER ACCESS
    // Packets are queued and checked by the host when their responses arrive,
    // as the model takes each packet's effect in the order they are queued.
    // Only a read whose data the test needs waits for its response.
    function void check_read(int target, int address, int count);
      void'(host.enqueue_read(target, address, count));
    endfunction

    task read_one(int target, int address, output logic [31:0] value);
      trn_mgmt_response response;
      finish_packet(host.enqueue_read(target, address, 1), response);
      value = (response.data.size() > 0) ? response.data[0] : 32'hDEAD_BEEF;
    endtask

    // A read whose value the model cannot know
    task read_unchecked(int target, int address, output logic [31:0] value);
      trn_mgmt_response response;
      logic [31:0] none [$];
      finish_packet(host.enqueue('{request_header(OPCODE_READ, target, 0, address)}, ST_OK, none, 0), response);
      value = (response.data.size() > 0) ? response.data[0] : 32'hDEAD_BEEF;
    endtask

    function void write_words(int target, int address, logic [31:0] data [$]);
      void'(host.enqueue_write(target, address, data));
    endfunction

    function void write_one(int target, int address, logic [31:0] value);
      void'(host.enqueue_write(target, address, '{value}));
    endfunction

    function void raw_packet(logic [31:0] words [$], logic [7:0] status);
      void'(host.enqueue_raw(words, status));
    endfunction

    // Wait until every queued packet has its response
    task drain();
      trn_mgmt_response response;
      for (int seq = 0; seq < host.packet_count; seq++) begin
        if (!host.responses.exists(seq)) begin
          finish_packet(seq, response);
        end
      end
    endtask

    // START AND CONFIGURATION
    task boot();
      logic [31:0] words [$];
      logic [31:0] none [$];
      trn_mgmt_response response;
      logic [31:0] data [$];
      int sources;
      clocks(60);
      mgmt_request = 1;
      clocks(3);
      core_request = 1;
      clocks(4);
      checking = 1;
      trn_ref_phy::checking = 1;
      // the number of sources shows in the reset seeds, S + 1 up to NUM_SOURCES
      words.push_back(request_header(OPCODE_READ, 0, SEED_SLOTS - 1, 'h50));
      finish_packet(host.enqueue(words, ST_OK, none, 0), response);
      data = response.data;
      sources = 0;
      while (sources < data.size() && data[sources] == 32'(sources + 1)) begin
        sources++;
      end
      if (sources < 3 || sources > 18) begin
        model.fail($sformatf("reset seeds give %0d pattern sources", sources));
        sources = 9;
      end
      model = new(sources);
      host.model = model;
      trn_ref_phy::model = model;
      $display("pattern sources: %0d", sources);
      for (int s = 0; s < data.size(); s++) begin
        if (data[s] != model.channel_read(0, 'h50 + s)) begin
          model.fail($sformatf("SEED[%0d] reads %h after reset", s, data[s]));
        end
      end
    endtask

    task configure(int delay_low, int delay_high, int vref_low, int vref_high, int passes, int burst, int gap,
                   int latency);
      logic [31:0] data [$];
      data.push_back(32'(delay_low) | (32'(delay_high) << 8));
      data.push_back(32'(vref_low) | (32'(vref_high) << 8));
      data.push_back(32'(passes));
      data.push_back(32'(burst));
      data.push_back(32'(gap));
      data.push_back(32'(latency));
      write_words(7, 2, data);
    endtask

    // STATUS while the engine works: busy, and the model's role and valid bits
    task read_status(output logic [31:0] status);
      read_one(7, 1, status);
    endtask

    // TRAINING AND APPLY
    task command_write(logic [31:0] value);
      logic [31:0] data [$];
      data.push_back(value);
      write_words(7, 8, data);
    endtask

    // The COMMAND write may close a packet that also writes the settings from
    // DELAY_RANGE on; busy is set before the write's response is sent
    task start_training(int direction, logic [31:0] settings [$] = '{});
      trn_mgmt_response response;
      logic [31:0] status;
      int seq;
      seq = host.enqueue_write(7, 8 - settings.size(), {settings, 32'h1 | (32'(direction) << 4)});
      if (model.command(32'h1 | (32'(direction) << 4), 0) != 1) begin
        model.fail("bench: the model rejects this training");
      end
      trn_ref_phy::sweep_start(direction);
      host.in_training = 1;
      finish_packet(seq, response);
      read_status(status);
      host.check_busy_status(status, 1, 0);
    endtask

    task finish_training();
      logic [31:0] status;
      int sweep_polls = 0;
      int centering_polls = 0;
      while (!trn_ref_phy::sweep_done && sweep_polls <= 2000) begin
        clocks(400);
        if (!trn_ref_phy::sweep_done) begin
          read_status(status);
          if (!trn_ref_phy::sweep_done) begin
            host.check_busy_status(status, 1, 0);
          end
        end
        sweep_polls++;
      end
      if (!trn_ref_phy::sweep_done) begin
        model.fail($sformatf("sweep does not finish: %0d of %0d points requested, %0d settings words, %0d closed",
                             trn_ref_phy::next_point, trn_ref_phy::sweep_points, trn_ref_phy::settings_cycle.size(),
                             model.points));
      end
      do begin
        clocks(200);
        read_status(status);
        if (status[0]) begin
          host.check_busy_status(status, 0, 0);
        end
        centering_polls++;
      end while (status[0] && centering_polls < 2000);
      trn_ref_phy::sweep_stop();
      model.train_finish();
      host.in_training = 0;
      if (status != model.status_word(0, 0, 0)) begin
        model.fail($sformatf("STATUS %h after the training, expected %h", status, model.status_word(0, 0, 0)));
      end
      check_read(7, 10, 2);
    endtask

    task train(int direction);
      start_training(direction);
      finish_training();
    endtask

    // An apply of a set that is not valid shows busy for at most 4 cycles, so
    // the first STATUS read after the COMMAND response sees it over
    task apply(int direction);
      logic [31:0] status;
      int polls;
      if (model.command(32'h2 | (32'(direction) << 4), 0) != 2) begin
        model.fail("bench: the model rejects this apply");
      end
      trn_ref_phy::apply_start(direction);
      host.applying = trn_ref_phy::apply_expected.size() > 0;
      command_write(32'h2 | (32'(direction) << 4));
      polls = 0;
      do begin
        read_status(status);
        if (status[0]) begin
          host.check_busy_status(status, 0, 1);
        end
        polls++;
      end while (status[0] && polls < 2000);
      if (trn_ref_phy::apply_expected.size() == 0 && polls > 1) begin
        model.fail("APPLY of a set that is not valid stays busy");
      end
      trn_ref_phy::apply_stop();
      host.applying = 0;
      if (status != model.status_word(0, 0, 0)) begin
        model.fail($sformatf("STATUS %h after the apply, expected %h", status, model.status_word(0, 0, 0)));
      end
    endtask

    // RESULT AND MAP CHECKS
    // Records of every lane of a direction's current or previous set
    task check_records(int direction, int previous);
      int base;
      base = 'h1000 + 1024 * previous + 288 * direction;
      check_read(7, base, 144);
      check_read(7, base + 144, 144);
    endtask

    // Center views of one channel
    task check_centers(int direction, int previous, int channel);
      check_read(7, 'h2000 + 1024 * previous + 288 * direction + LANES * channel, LANES);
    endtask

    // Map words of rows and delay words, both halves, for channels in the mask
    task check_maps(int channel_mask, int row_first, int row_last, int word_first, int word_last);
      int seqs [$];
      trn_mgmt_response response;
      int address;
      if (row_first < 0) row_first = 0;
      if (row_last > 31) row_last = 31;
      if (word_first < 0) word_first = 0;
      if (word_last > 7) word_last = 7;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_mask[channel]) begin
          for (int group = 0; group < GROUPS; group++) begin
            for (int row = row_first; row <= row_last; row++) begin
              address = 'h4000 + 512 * group + 2 * (8 * row + word_first);
              seqs.push_back(host.enqueue_read(channel, address, 2 * (word_last - word_first + 1)));
              if (seqs.size() >= 8) begin
                finish_packet(seqs.pop_front(), response);
              end
            end
          end
        end
      end
      while (seqs.size() > 0) begin
        finish_packet(seqs.pop_front(), response);
      end
    endtask

    // The map words that the last training reached, with a margin of one row and one word
    task check_trained_maps(int channel_mask, bit margin);
      check_maps(channel_mask, model.train_vref_low - margin, model.train_vref_high + margin,
                 model.train_delay_low / 8 - margin, model.train_delay_high / 8 + margin);
    endtask

    task check_counts(int channel_mask);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_mask[channel]) begin
          check_read(channel, 'h80, LANES);
        end
      end
    endtask

    task check_top_registers();
      check_read(7, 0, 16);
    endtask

    task check_channel_registers(int channel);
      check_read(channel, 0, 256);
    endtask

    // RESETS
    task core_reset_start();
      core_request = 0;
    endtask

    task core_reset_end();
      core_request = 1;
    endtask

    task mgmt_reset_start();
      mgmt_request = 0;
    endtask

    task mgmt_reset_end();
      mgmt_request = 1;
    endtask

    task pulse_reset(bit core, bit management);
      if (core) core_reset_start();
      if (management) mgmt_reset_start();
      #100.0;
      if (core) core_reset_end();
      if (management) mgmt_reset_end();
    endtask

    // TESTS
    function void load_eyes(string path, int bank);
      trn_ref_phy::load_eyes(path, bank);
    endfunction

    task select_bank(int bank);
      trn_ref_phy::eye_bank = bank;
      trn_ref_phy::bank_switch_point = -1;
      trn_ref_phy::refresh_corruption();
    endtask

    task wait_points(int count);
      int waited = 0;
      while (trn_ref_phy::next_point < count && waited < 20000) begin
        clocks(4);
        waited++;
      end
    endtask

    // Wait for the last beat of the sweep
    task wait_sweep_end();
      int waited = 0;
      while (!trn_ref_phy::sweep_done && waited < 20000) begin
        clocks(1);
        waited++;
      end
      if (!trn_ref_phy::sweep_done) begin
        model.fail($sformatf("sweep does not finish: %0d of %0d points closed", model.points,
                             trn_ref_phy::sweep_points));
      end
    endtask

    // Sustained read sweep of 256-beat bursts on all four channels
    task test_workload();
      load_eyes("tests/cases/workload.txt", 0);
      start_training(0, '{32'h1F1C, 32'h0F0E, 32'd1, 32'd255, 32'd16, 32'd32});
      finish_training();
      $display("FIGURE point_cycles %0d", trn_ref_phy::longest_interval);
      $display("FIGURE sweep_start_ns %0d", int'(real'(trn_ref_phy::first_point_handshake) * period_ns));
      $display("FIGURE sweep_end_ns %0d", int'(real'(trn_ref_phy::sweep_end_cycle) * period_ns));
      if (trn_ref_phy::longest_interval != 272) begin
        model.fail($sformatf("longest interval between point requests is %0d cycles, expected 272",
                             trn_ref_phy::longest_interval));
      end
      check_records(0, 0);
      check_centers(0, 0, 2);
      check_trained_maps(4'hF, 0);
      check_counts(4'hF);
    endtask

    task test_read_training();
      load_eyes("tests/cases/read_training.txt", 0);
      configure(20, 35, 8, 10, 1, 7, 8, 18);
      train(0);
      check_records(0, 0);
      check_centers(0, 0, 0);
      check_read(7, 'h1400, 8);
      check_read(7, 'h1000 + 288, 8);
      check_trained_maps(4'b0001, 1);
      check_trained_maps(4'b1000, 0);
      check_counts(4'hF);
      apply(0);
      apply(1);
    endtask

    task test_write_training();
      load_eyes("tests/cases/write_training.txt", 0);
      configure(20, 35, 8, 10, 1, 7, 31, 18);
      train(1);
      check_records(1, 0);
      check_centers(1, 0, 1);
      check_read(7, 'h1400 + 288, 8);
      check_read(7, 'h1000, 8);
      check_trained_maps(4'b0010, 1);
      check_trained_maps(4'b0100, 0);
      check_counts(4'hF);
      apply(1);
      apply(0);
    endtask

    // Partial words, several passes, a one-point sweep and partial Vref ranges
    task test_ranges();
      load_eyes("tests/cases/ranges.txt", 0);
      load_eyes("tests/cases/ranges_late.txt", 1);
      configure(28, 35, 3, 4, 1, 7, 8, 18);
      train(0);
      check_trained_maps(4'b0001, 1);
      check_centers(0, 0, 0);
      // later passes see another eye; the maps hold the AND of all passes
      configure(3, 12, 30, 31, 3, 7, 8, 18);
      start_training(0);
      trn_ref_phy::bank_switch_point = 20;
      finish_training();
      select_bank(0);
      check_trained_maps(4'b0010, 1);
      check_maps(4'b0001, 3, 4, 3, 4);
      // rows 16 below the trained ones, which differ only in the top Vref bit, stay clear
      check_maps(4'hF, 14, 15, 0, 1);
      check_centers(0, 0, 2);
      check_records(0, 0);
      check_records(0, 1);
      check_centers(0, 1, 1);
      configure(17, 17, 5, 5, 1, 7, 8, 18);
      train(1);
      check_trained_maps(4'b0100, 1);
      check_centers(1, 0, 0);
      configure(0, 7, 9, 11, 2, 7, 8, 18);
      train(0);
      check_trained_maps(4'b1000, 0);
      check_centers(0, 0, 3);
      configure(56, 63, 0, 1, 1, 7, 8, 14);
      train(1);
      check_trained_maps(4'b0001, 0);
      check_records(1, 0);
      check_records(1, 1);
      check_counts(4'hF);
    endtask

    // Non-default values in every kind of register before a reset
    task dirty_registers();
      logic [31:0] data [$];
      write_one(0, 'h70, 32'd7);
      write_one(4, 3, 32'h105);
      write_one(2, 'h51, 32'h1234);
      data.push_back(32'h0000_0A11);
      data.push_back(32'h0000_0123);
      write_words(3, 'h46, data);
    endtask

    task check_reset_values(int channel);
      check_top_registers();
      check_channel_registers(channel);
      check_read(channel ^ 1, 0, 8);
      check_read(channel ^ 2, 'h50, 4);
      check_read(channel ^ 3, 'h70, 1);
      check_read(7, 'h1000, 16);
      check_read(7, 'h1400 + 288, 16);
      check_read(7, 'h2000 + 500, 16);
    endtask

    task wait_response_words(int seq, int count);
      int waited = 0;
      while (!(host.awaiting.size() > 0 && host.awaiting[0] == seq && host.rsp_state == 1
               && host.rsp_current.data.size() >= count) && waited < 20000) begin
        mgmt_clocks(1);
        waited++;
      end
      if (waited >= 20000) begin
        model.fail($sformatf("response to packet %0d did not start", seq));
      end
    endtask

    task wait_accepted(int seq, int count);
      int waited = 0;
      while (host.requests[seq].accepted < count && waited < 20000) begin
        mgmt_clocks(1);
        waited++;
      end
    endtask

    // Header and data words of a packet that the model does not see
    function void build_packet(int opcode, int target, int address, logic [31:0] data [$], ref logic [31:0] words [$]);
      words.delete();
      words.push_back(request_header(opcode, target, data.size() - 1, address));
      foreach (data[i]) begin
        words.push_back(data[i]);
      end
    endfunction

    // rst_n alone in a sweep, in request packets, in a long response and in the centering
    task test_reset_core();
      logic [31:0] data [$];
      logic [31:0] words [$];
      logic [31:0] none [$];
      logic [31:0] one_row [$];
      trn_mgmt_response response;
      int seq;
      int seqs [$];
      load_eyes("tests/cases/read_training.txt", 0);
      dirty_registers();
      configure(20, 27, 8, 9, 1, 7, 8, 18);
      train(0);
      check_records(0, 0);
      // mid-sweep, with a read waiting at the port for the first cycle after the reset
      configure(20, 35, 8, 9, 2, 7, 8, 18);
      start_training(0);
      wait_points(9);
      core_reset_start();
      #100.0;
      seq = host.enqueue_read(7, 0, 16);
      core_reset_end();
      finish_packet(seq, response);
      clocks(100);
      check_reset_values(0);
      // cut after the header, then after two data words
      for (int cut = 1; cut <= 3; cut += 2) begin
        dirty_registers();
        drain();
        data = '{32'h0000_1F05, 32'h0000_0C03, 32'd3, 32'd40};
        build_packet(OPCODE_WRITE, 7, 3, data, words);
        seq = host.enqueue(words, ST_OK, none, 0);
        host.requests[seq].cut_at = cut;
        seqs.delete();
        seqs.push_back(host.enqueue_read(7, 0, 1));
        while (!host.send_hold) begin
          mgmt_clocks(1);
        end
        mgmt_clocks(3);
        pulse_reset(1, 0);
        host.send_hold = 0;
        finish_packet(seq, response);
        if (response.header != 32'h0 || response.trailer != {24'b0, ST_RESET}) begin
          model.fail($sformatf("cut request answered %h/%h", response.header, response.trailer));
        end
        finish_packet(seqs[0], response);
        check_top_registers();
        check_read(2, 'h50, 4);
      end
      // a long response cut after twenty words, with three requests behind it
      dirty_registers();
      drain();
      seq = host.enqueue_read(1, 0, 144);
      seqs.delete();
      seqs.push_back(host.enqueue_read(7, 0, 1));
      seqs.push_back(host.enqueue_read(7, 3, 2));
      seqs.push_back(host.enqueue_read(2, 'h70, 1));
      wait_response_words(seq, 20);
      pulse_reset(1, 0);
      finish_packet(seq, response);
      if (response.trailer != {24'b0, ST_RESET} || response.data.size() != 144) begin
        model.fail($sformatf("long response cut by rst_n ends with %h after %0d words", response.trailer,
                             response.data.size()));
      end
      foreach (seqs[i]) begin
        finish_packet(seqs[i], response);
        if (response.header != 32'h0 || response.trailer != {24'b0, ST_RESET}) begin
          model.fail($sformatf("request %0d behind a cut response answered %h/%h", i, response.header,
                               response.trailer));
        end
      end
      check_reset_values(3);
      // the engine trains again after the reset
      configure(20, 27, 8, 9, 1, 7, 8, 18);
      train(0);
      check_records(0, 0);
      // mid-centering, once in each of the eight cycles of a row read
      // The training after each cut must write every record of channel 0 to its
      // own place. The cuts are one cycle apart, so they meet every word of a
      // row whatever the engine's read latency.
      load_eyes("tests/cases/centering_reset.txt", 0);
      one_row = '{32'h1F18, 32'h0A0A, 32'd1, 32'd7, 32'd8, 32'd18};
      for (int offset = 0; offset < 8; offset++) begin
        start_training(0, one_row);
        wait_sweep_end();
        clocks(80 + offset);
        pulse_reset(1, 0);
        start_training(0, one_row);
        finish_training();
        check_read(7, 'h1000, LANES);
      end
    endtask

    // mgmt_rst_n alone in a sweep, in a request packet and in a long response
    task test_reset_mgmt();
      logic [31:0] data [$];
      logic [31:0] words [$];
      logic [31:0] none [$];
      logic [31:0] value;
      trn_mgmt_response response;
      int seq;
      int seqs [$];
      int old_passes;
      load_eyes("tests/cases/read_training.txt", 0);
      dirty_registers();
      configure(20, 27, 8, 10, 1, 7, 8, 18);
      start_training(0);
      wait_points(10);
      mgmt_reset_start();
      #100.0;
      seq = host.enqueue_read(7, 3, 6);
      mgmt_reset_end();
      finish_packet(seq, response);
      finish_training();
      check_records(0, 0);
      check_trained_maps(4'b0100, 0);
      check_top_registers();
      check_channel_registers(3);
      // cut after the header and after one data word; the next word is a header
      for (int cut = 1; cut <= 2; cut++) begin
        drain();
        old_passes = model.passes;
        data = '{32'd9, 32'd77, 32'd11};
        build_packet(OPCODE_WRITE, 7, 4, data, words);
        seq = host.enqueue(words, ST_OK, none, 0);
        host.requests[seq].cut_at = cut;
        while (!host.send_hold) begin
          mgmt_clocks(1);
        end
        mgmt_clocks(4);
        mgmt_reset_start();
        #100.0;
        host.send_hold = 0;
        seq = host.enqueue_read(7, 0, 1);
        mgmt_reset_end();
        finish_packet(seq, response);
        read_unchecked(7, 4, value);
        if (cut == 2 && value == 32'd9) begin
          model.passes = 9;
        end else if (value != 32'(old_passes)) begin
          model.fail($sformatf("PASSES reads %0d after a cut write, expected %0d or 9", value, old_passes));
        end
        check_top_registers();
      end
      // a long response dropped after twenty words; nothing more is owed
      drain();
      seq = host.enqueue_read(1, 0, 144);
      seqs.delete();
      seqs.push_back(host.enqueue_read(7, 0, 1));
      seqs.push_back(host.enqueue_read(2, 'h70, 1));
      wait_response_words(seq, 20);
      pulse_reset(0, 1);
      check_read(7, 0, 16);
      check_channel_registers(1);
      check_records(0, 0);
      check_counts(4'b0100);
    endtask

    // Random register traffic, some of it left in flight
    task random_traffic(int count);
      int target;
      logic [31:0] data [$];
      for (int i = 0; i < count; i++) begin
        data = '{$urandom};
        target = $urandom % 5;
        case ($urandom % 4)
          0: void'(host.enqueue_write(7, 5 + $urandom % 3, data));
          1: void'(host.enqueue_write(target, 'h70, data));
          2: void'(host.enqueue_read(7, 3, 6));
          default: void'(host.enqueue_read((target == 4) ? 0 : target, 'h70, 1));
        endcase
      end
    endtask

    // The registers that random traffic touches, written and read back
    task restore_registers();
      logic [31:0] data [$];
      data = '{32'($urandom % 256), 32'($urandom % 32), 32'($urandom % 256)};
      write_words(7, 5, data);
      write_one(4, 'h70, $urandom);
      check_read(7, 5, 3);
      check_read($urandom % 4, 'h70, 1);
    endtask

    // Both resets and each alone, started at every clk offset from a request word
    // and at every second one from a response word, whose crossing is longer
    task test_reset_sweep();
      int seq;
      for (int kind = 0; kind < 3; kind++) begin
        for (int reference = 0; reference < 2; reference++) begin
          for (int offset = 0; offset < 10; offset++) begin
            drain();
            random_traffic(1);
            if (reference == 0) begin
              seq = host.enqueue_read(7, 0, 1);
              wait_accepted(seq, 1);
            end else begin
              seq = host.enqueue_read(0, 'h50, 4);
              wait_response_words(seq, 0);
            end
            clocks(offset * (1 + reference));
            pulse_reset(kind != 1, kind != 0);
            drain();
            restore_registers();
          end
        end
      end
      check_top_registers();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_read(channel, 'h70, 1);
      end
    endtask

    // Back-pressure on all streams, late settings words, and a slow PHY
    task test_backpressure();
      load_eyes("tests/cases/backpressure.txt", 0);
      configure(16, 23, 4, 5, 1, 7, 12, 18);
      trn_ref_phy::cmd_ready_percent = 60;
      trn_ref_phy::reg_ready_percent = 50;
      rsp_ready_percent = 40;
      trn_ref_phy::late_settings = '{5, 11};
      trn_ref_phy::late_cycles = 12;
      train(0);
      if (model.voids < 2) begin
        model.fail($sformatf("only %0d void points with late settings words", model.voids));
      end
      check_trained_maps(4'b0011, 0);
      check_records(0, 0);
      trn_ref_phy::cmd_ready_percent = 100;
      trn_ref_phy::reg_ready_percent = 100;
      trn_ref_phy::late_settings.delete();
      trn_ref_phy::reg_ready_wait = 20;
      configure(24, 27, 5, 6, 1, 7, 8, 18);
      train(1);
      if (model.voids != model.plan_points() - 1) begin
        model.fail($sformatf("%0d void points with a slow PHY, expected %0d", model.voids, model.plan_points() - 1));
      end
      check_trained_maps(4'b1100, 0);
      check_records(1, 0);
      apply(1);
      trn_ref_phy::reg_ready_wait = 0;
      rsp_ready_percent = 100;
    endtask

    task reject_command(logic [31:0] value);
      if (model.command(value, 0) != 3) begin
        model.fail($sformatf("bench: the model takes command %h", value));
      end
      command_write(value);
      check_read(7, 1, 1);
      write_one(7, 1, 32'h8);
    endtask

    // Bad packets, ERRORS, thresholds, lanes without an eye, BUSY and rejected commands
    task test_errors();
      logic [31:0] words [$];
      logic [31:0] data [$];
      int seqs [$];
      trn_mgmt_response response;
      // bad opcodes are one word whatever the count says
      raw_packet('{request_header(0, 7, 0, 0)}, ST_BAD_OPCODE);
      raw_packet('{request_header(3, 7, 5, 2)}, ST_BAD_OPCODE);
      raw_packet('{request_header(15, 2, 255, 'h4000)}, ST_BAD_OPCODE);
      check_read(7, 0, 1);
      // bad targets; a bad write's data words are consumed
      raw_packet('{request_header(2, 5, 0, 0)}, ST_BAD_TARGET);
      raw_packet('{request_header(1, 6, 1, 3), 32'd1, 32'd2}, ST_BAD_TARGET);
      raw_packet('{request_header(2, 4, 0, 'h70)}, ST_BAD_TARGET);
      check_read(7, 3, 1);
      // addresses outside one region, and writes to read-only regions
      check_read(7, 'h10, 1);
      check_read(7, 'hF, 2);
      write_words(7, 'hE, '{32'd1, 32'd2, 32'd3});
      check_read(7, 'h1240, 1);
      check_read(7, 'h123F, 2);
      check_read(7, 'h13FF, 1);
      check_read(7, 'h2240, 1);
      check_read(7, 'h4000, 1);
      check_read(0, 'h100, 1);
      check_read(0, 'hFF, 2);
      check_read(3, 'h5200, 1);
      check_read(3, 'h3FFF, 2);
      write_words(7, 'h1000, '{32'd5});
      write_words(7, 'h2400, '{32'd5});
      write_words(1, 'h4000, '{32'd5});
      write_words(4, 'h100, '{32'd5});
      check_read(7, 0, 16);
      // the reserved header bit is ignored
      finish_packet(host.enqueue('{request_header(2, 7, 0, 0) | 32'h0100_0000}, ST_OK, '{ID_WORD}, 1), response);
      // ERRORS saturates at 255 and any write clears it
      for (int i = 0; i < 240; i++) begin
        seqs.push_back(host.enqueue_raw('{request_header(0, 7, 0, i)}, ST_BAD_OPCODE));
      end
      while (seqs.size() > 0) begin
        finish_packet(seqs.pop_front(), response);
      end
      check_read(7, 9, 1);
      write_one(7, 9, 32'h0);
      check_read(7, 9, 1);
      raw_packet('{request_header(2, 6, 0, 0)}, ST_BAD_TARGET);
      check_read(7, 9, 1);
      write_one(7, 9, 32'hFFFF_FFFF);
      check_read(7, 9, 1);
      // channel register holes, read-only counters and source numbers out of range
      write_words(1, 'h48, '{32'hFFFF_FFFF});
      write_words(1, 'h4F, '{32'hFFFF_FFFF});
      write_words(1, 'h71, '{32'hFFFF_FFFF});
      write_words(1, 'h80, '{32'hFFFF_FFFF});
      write_words(1, 'hC8, '{32'hFFFF_FFFF});
      write_words(1, 'hFF, '{32'hFFFF_FFFF});
      write_words(1, 'h50 + model.num_sources, '{32'hFFFF_FFFF});
      check_channel_registers(1);
      // the upper half, whose low seven address bits repeat the lane selects, writes none of them
      data.delete();
      for (int i = 0; i < 128; i++) begin
        data.push_back(32'hFFFF_FFFF);
      end
      write_words(4, 'h80, data);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_read(channel, 0, LANES);
      end
      data.delete();
      write_one(4, 5, 32'h1F);
      write_one(4, 9, 32'h101);
      write_one(4, 20, 32'h1FF);
      write_one(2, 'h52, 32'h0);
      write_one(0, 'h70, 32'd0);
      write_one(1, 'h70, 32'd3);
      write_one(2, 'h70, 32'd6);
      write_one(3, 'h70, 32'd15);
      check_read(2, 0, 24);
      check_read(2, 'h50, 8);
      // empty ranges, no passes, short latency and both command bits are rejected
      configure(40, 30, 8, 10, 1, 15, 8, 20);
      reject_command(32'h1);
      configure(24, 31, 12, 10, 1, 15, 8, 20);
      reject_command(32'h11);
      configure(24, 31, 10, 12, 0, 15, 8, 20);
      reject_command(32'h1);
      configure(24, 31, 10, 12, 1, 15, 8, 7);
      reject_command(32'h1);
      configure(24, 31, 10, 12, 1, 15, 8, 20);
      reject_command(32'h3);
      check_read(7, 1, 1);
      // a training with thresholds per channel; GAP 3 is used as 8
      load_eyes("tests/cases/errors.txt", 0);
      configure(24, 31, 10, 12, 1, 15, 3, 20);
      start_training(0);
      wait_points(6);
      check_read(0, 'h4000 + 2 * (8 * 10 + 3), 2);
      check_read(2, 'h4000, 1);
      check_read(7, 'h1000, 8);
      check_read(7, 'h2000, 8);
      check_read(7, 9, 1);
      write_words(7, 'h4000, '{32'd5});
      void'(model.command(32'h1, 1));
      command_write(32'h1);
      void'(model.command(32'h12, 1));
      command_write(32'h12);
      finish_training();
      check_read(7, 1, 1);
      write_one(7, 1, 32'h8);
      check_read(7, 1, 1);
      check_records(0, 0);
      check_centers(0, 0, 2);
      check_trained_maps(4'b1010, 0);
      check_counts(4'b1000);
      apply(0);
      check_read(7, 9, 1);
      // thresholds around the largest counts, 1152 at delay 40 and 2048 at delay 41
      load_eyes("tests/cases/full_count.txt", 0);
      write_one(0, 'h70, 32'd2047);
      write_one(1, 'h70, 32'd2048);
      write_one(2, 'h70, 32'd1152);
      write_one(3, 'h70, 32'd1151);
      configure(40, 41, 20, 20, 1, 255, 16, 32);
      train(0);
      check_counts(4'hF);
      check_maps(4'hF, 20, 20, 5, 5);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_read(7, 'h1000 + LANES * channel, 8);
      end
    endtask

    // Read and write trainings, apply, rst_n, and three read trainings in a row
    task test_sequence();
      logic [31:0] value;
      load_eyes("tests/cases/sequence.txt", 0);
      load_eyes("tests/cases/sequence_next.txt", 1);
      configure(20, 27, 10, 11, 1, 7, 8, 18);
      train(0);
      train(1);
      check_records(0, 0);
      check_records(1, 0);
      check_centers(0, 0, 1);
      apply(0);
      apply(1);
      pulse_reset(1, 0);
      check_top_registers();
      check_read(7, 'h1000, 144);
      check_read(7, 'h1400 + 288, 144);
      check_read(7, 'h2000 + 288, 72);
      apply(0);
      apply(1);
      configure(20, 27, 10, 11, 1, 7, 8, 18);
      train(0);
      select_bank(1);
      train(0);
      load_eyes("tests/cases/sequence_last.txt", 0);
      select_bank(0);
      // The third training's current set was valid from the first and reads 0
      // until its centering ends. Fifteen passes of 15 beats keep the sweep
      // running through the reads below.
      configure(20, 27, 10, 11, 15, 14, 8, 18);
      start_training(0);
      check_read(7, 'h1000, 144);
      check_read(7, 'h2000 + 144, 72);
      check_read(7, 'h1400, 144);
      check_read(7, 1, 1);
      wait_points(8);
      void'(model.command(32'h2, 1));
      command_write(32'h2);
      check_read(7, 'h1000 + 72, 72);
      if (trn_ref_phy::sweep_done) begin
        model.fail("bench: the sweep ended before the checks of the invalid set");
      end
      finish_training();
      write_one(7, 1, 32'h8);
      check_records(0, 0);
      check_records(0, 1);
      check_centers(0, 0, 3);
      check_centers(0, 1, 3);
      check_read(7, 'h1000 + 288, 32);
      apply(0);
      read_one(7, 1, value);
    endtask

    // Alternating fail and pass points in a write sweep with LATENCY 40 and GAP 16
    task test_write_window();
      load_eyes("tests/cases/write_window.txt", 0);
      configure(16, 31, 4, 5, 1, 7, 16, 40);
      train(1);
      check_trained_maps(4'hF, 0);
      check_records(1, 0);
      check_counts(4'b0001);
      configure(9, 22, 20, 21, 2, 11, 9, 44);
      train(1);
      check_trained_maps(4'b0110, 0);
      check_records(1, 0);
      check_records(1, 1);
      check_centers(1, 0, 3);
      check_centers(1, 1, 2);
    endtask

    // The DRAM holds only what was written; every read training loads it again
    task test_read_pattern();
      logic [31:0] data [$];
      load_eyes("tests/cases/read_pattern.txt", 0);
      configure(24, 31, 6, 7, 1, 7, 8, 18);
      train(0);
      check_trained_maps(4'b0011, 0);
      check_records(0, 0);
      // every lane select and seed written, with sources beyond NUM_SOURCES, and read back
      data.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        data.push_back(32'((5 * lane + 1) % (model.num_sources + 2)) | ((lane % 3 == 0) ? 32'h100 : 32'h0));
      end
      write_words(4, 0, data);
      write_one(2, 29, 32'h101);
      write_one(1, 57, 32'h100 | 32'(model.num_sources - 1));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        data.delete();
        for (int source = 0; source < model.num_sources; source++) begin
          data.push_back(32'h1357_9BDF * (source + 3) + 32'h0102_0304 * channel);
        end
        write_words(channel, 'h50, data);
      end
      write_one(0, 'h51, 32'h0);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_read(channel, 0, LANES);
        check_read(channel, 'h50, model.num_sources + 1);
      end
      configure(24, 31, 6, 7, 2, 12, 8, 18);
      train(0);
      check_trained_maps(4'b1100, 0);
      check_records(0, 0);
      check_centers(0, 1, 1);
      check_counts(4'b1000);
    endtask

    task run_test(string name);
      case (name)
        "workload":       test_workload();
        "read_training":  test_read_training();
        "write_training": test_write_training();
        "ranges":         test_ranges();
        "reset_core":     test_reset_core();
        "reset_mgmt":     test_reset_mgmt();
        "reset_sweep":    test_reset_sweep();
        "backpressure":   test_backpressure();
        "errors":         test_errors();
        "sequence":       test_sequence();
        "write_window":   test_write_window();
        "read_pattern":   test_read_pattern();
        default:          model.fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // WATCHDOG AND VERDICT
    task watchdog();
      forever begin
        #1000.0;
        if ($realtime > watchdog_ns) begin
          model.fail($sformatf("watchdog at %0t", $realtime));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    task finish_bench();
      clocks(20);
      $display("%0d packets answered, %0d burst requests, %0d settings words, %0d cycles", host.packet_count,
               trn_ref_phy::requests_seen, trn_ref_phy::settings_log.size(), trn_ref_phy::cycle);
      if (model.errors_found == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", model.errors_found);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    task main(string name);
      fork
        watchdog();
      join_none
      boot();
      run_test(name);
      drain();
      finish_bench();
    endtask

  endclass

  // CLOCKS
  real period_ns;
  string test_name;
  trn_top_tests tests;

  initial begin
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    phy_rdata = '0;
    cmd_ready = 1'b0;
    phy_reg_ready = 1'b0;
    mgmt_req_valid = 1'b0;
    mgmt_req_data = '0;
    mgmt_rsp_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    tests = new(period_ns);
    clk = 1'b0;
    fork
      tests.main(test_name);
    join_none
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // mgmt_clk runs at 5.0 ns, falling first at 6.7 ns, asynchronous to clk
  initial begin
    mgmt_clk = 1'b0;
    #1.7;
    forever begin
      #2.5;
      mgmt_clk = ~mgmt_clk;
    end
  end

  // PORT EXCHANGE
  // Per-cycle work stays in module code, as a class method called at every
  // edge slows Verilator's scheduling of the whole design. The ports take
  // their new values by nonblocking assignment, which keeps the design's
  // logic in Verilator's plain clocked schedule.
  bit core_level;
  bit mgmt_level;
  logic req_valid;
  logic [31:0] req_data;
  logic rsp_ready;
  bit req_waiting;
  bit rsp_waiting;
  logic [31:0] rsp_last;
  realtime rsp_offered;
  realtime release_time;
  bit release_pending;

  initial begin
    core_level = 0;
    mgmt_level = 0;
    req_valid = 1'b0;
    req_data = '0;
    rsp_ready = 1'b0;
    req_waiting = 0;
    rsp_waiting = 0;
    rsp_last = '0;
    rsp_offered = 0;
    release_time = 0;
    release_pending = 0;
  end

  // A reset asked for by the tests takes effect at the next falling edge of either clock
  function void apply_resets();
    if (core_level && !tests.core_request) begin
      tests.core_reset_fall = $realtime;
      tests.host.core_reset();
      trn_ref_phy::abort();
      if (tests.host.in_training) begin
        tests.model.map_known = 0;
      end
      tests.host.in_training = 0;
      tests.model.reset_core();
    end
    if (mgmt_level && !tests.mgmt_request) begin
      tests.mgmt_reset_fall = $realtime;
      tests.host.management_reset();
    end
    if ((!core_level || !mgmt_level) && tests.core_request && tests.mgmt_request) begin
      release_time = $realtime;
      release_pending = 1;
    end
    core_level = tests.core_request;
    mgmt_level = tests.mgmt_request;
  endfunction

  always @(negedge clk) begin
    apply_resets();
    trn_ref_phy::step(core_level, phy_wdata, cmd_valid, cmd_data, phy_reg_valid, phy_reg_data);
    rst_n <= core_level;
    mgmt_rst_n <= mgmt_level;
    phy_rdata <= trn_ref_phy::phy_rdata;
    cmd_ready <= trn_ref_phy::cmd_ready;
    phy_reg_ready <= trn_ref_phy::phy_reg_ready;
  end

  // One falling edge of mgmt_clk: the reset rules of both ports, a request
  // word while ready, and a response word assembled and checked
  always @(negedge mgmt_clk) begin
    apply_resets();
    if (tests.checking) begin
      check_mgmt_resets();
    end
    if (!mgmt_level || !tests.checking) begin
      req_valid = 1'b0;
      req_waiting = 0;
      rsp_ready = 1'b0;
      rsp_waiting = 0;
    end else begin
      if (!req_waiting) begin
        if (tests.host.send_words.size() > 0 && !tests.host.send_hold) begin
          req_valid = 1'b1;
          req_data = tests.host.send_words[0];
        end else begin
          req_valid = 1'b0;
        end
      end
      if (req_valid && mgmt_req_ready) begin
        tests.host.word_accepted(!core_level);
        req_waiting = 0;
      end else begin
        req_waiting = req_valid;
      end
      if (release_pending && core_level) begin
        if (!req_valid || mgmt_req_ready) begin
          release_pending = 0;
        end else if ($realtime - release_time > 55.0) begin
          tests.model.fail("mgmt_req_ready still low 10 mgmt_clk cycles after the reset");
          release_pending = 0;
        end
      end
      if (rsp_waiting && (!mgmt_rsp_valid || mgmt_rsp_data != rsp_last)) begin
        tests.model.fail($sformatf("response word %h withdrawn or changed before its transfer", rsp_last));
      end
      if (mgmt_rsp_valid && !rsp_waiting) begin
        rsp_offered = $realtime;
      end
      rsp_ready = ($urandom % 100) < tests.rsp_ready_percent;
      if (mgmt_rsp_valid && rsp_ready) begin
        tests.host.response_word(mgmt_rsp_data);
      end
      rsp_waiting = mgmt_rsp_valid && !rsp_ready;
      rsp_last = mgmt_rsp_data;
    end
    rst_n <= core_level;
    mgmt_rst_n <= mgmt_level;
    mgmt_req_valid <= req_valid;
    mgmt_req_data <= req_data;
    mgmt_rsp_ready <= rsp_ready;
  end

  // Ports react within their synchronizer latency, rst_n reaches mgmt_req_ready
  // within about 4 mgmt_clk cycles, and a word on offer at rst_n stays on offer
  function void check_mgmt_resets();
    bit new_offer;
    new_offer = mgmt_rsp_valid && !rsp_waiting;
    if (!mgmt_level && $realtime - tests.mgmt_reset_fall >= 20.0) begin
      if (mgmt_req_ready) begin
        tests.model.fail("mgmt_req_ready high during mgmt_rst_n");
      end
      if (mgmt_rsp_valid) begin
        tests.model.fail("mgmt_rsp_valid high during mgmt_rst_n");
      end
    end
    if (!core_level && $realtime - tests.core_reset_fall >= 30.0) begin
      if (mgmt_req_ready) begin
        tests.model.fail("mgmt_req_ready high during rst_n");
      end
      if (mgmt_rsp_valid && (new_offer || rsp_offered >= tests.core_reset_fall + 30.0)) begin
        tests.model.fail($sformatf("response word %h offered during rst_n", mgmt_rsp_data));
      end
    end
  endfunction

endmodule
