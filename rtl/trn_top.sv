// Top level: four channel partitions with the shared management, sweep, centering and result logic.
module trn_top (
  input  logic          clk,
  input  logic          mgmt_clk,
  input  logic          rst_n,
  input  logic          mgmt_rst_n,
  input  logic [2303:0] phy_rdata,
  output logic [2303:0] phy_wdata,
  output logic          cmd_valid,
  output logic [15:0]   cmd_data,
  input  logic          cmd_ready,
  output logic          phy_reg_valid,
  output logic [31:0]   phy_reg_data,
  input  logic          phy_reg_ready,
  input  logic          mgmt_req_valid,
  input  logic [31:0]   mgmt_req_data,
  output logic          mgmt_req_ready,
  output logic          mgmt_rsp_valid,
  output logic [31:0]   mgmt_rsp_data,
  input  logic          mgmt_rsp_ready,
  input  logic          scan_en,
  input  logic          test_mode,
  // Chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [45:0]   scan_out
);

  // Centering request register, boundary output register, partition input
  // register and SRAM, partition output register, boundary input register,
  // channel select register
  localparam int MAP_LATENCY = 6;

  // RESETS
  logic rst;
  logic mgmt_rst;

  trn_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_out   (rst)
  );

  trn_reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .test_mode (test_mode),
    .rst_n_in  (mgmt_rst_n),
    .rst_out   (mgmt_rst)
  );

  // MANAGEMENT
  logic        bus_valid;
  logic        bus_ready;
  logic        bus_write;
  logic [2:0]  bus_target;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;
  logic        bad_packet;
  logic        training;

  trn_mgmt u_mgmt (
    .clk            (clk),
    .mgmt_clk       (mgmt_clk),
    .rst            (rst),
    .mgmt_rst       (mgmt_rst),
    .scan_en        (scan_en),
    .mgmt_req_valid (mgmt_req_valid),
    .mgmt_req_data  (mgmt_req_data),
    .mgmt_req_ready (mgmt_req_ready),
    .mgmt_rsp_valid (mgmt_rsp_valid),
    .mgmt_rsp_data  (mgmt_rsp_data),
    .mgmt_rsp_ready (mgmt_rsp_ready),
    .bus_valid      (bus_valid),
    .bus_ready      (bus_ready),
    .bus_write      (bus_write),
    .bus_target     (bus_target),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rvalid     (bus_rvalid),
    .bus_rdata      (bus_rdata),
    .training       (training),
    .bad_packet     (bad_packet)
  );

  // TOP REGISTERS
  logic [5:0]  delay_low;
  logic [5:0]  delay_high;
  logic [4:0]  vref_low;
  logic [4:0]  vref_high;
  logic [3:0]  passes;
  logic [7:0]  burst;
  logic [4:0]  gap;
  logic [7:0]  latency;
  logic        train_start;
  logic        apply_start;
  logic        command_direction;
  logic        centering;
  logic        applying;
  logic [15:0] points;
  logic [15:0] voids;
  logic [1:0]  role;
  logic [3:0]  valid;
  logic [3:0]  regs_cfg_valid;
  logic        regs_cfg_write;
  logic [7:0]  regs_cfg_addr;
  logic [31:0] regs_cfg_wdata;
  logic [31:0] boundary_cfg_rdata [4];
  logic        regs_map_read;
  logic [1:0]  regs_map_channel;
  logic [3:0]  regs_map_group;
  logic [7:0]  regs_map_addr;
  logic [63:0] map_data;
  logic        result_read;
  logic [9:0]  result_index;
  logic        result_previous;
  logic        result_center;
  logic        result_rvalid;
  logic [31:0] result_rdata;

  trn_top_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bus_valid         (bus_valid),
    .bus_ready         (bus_ready),
    .bus_write         (bus_write),
    .bus_target        (bus_target),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_rvalid        (bus_rvalid),
    .bus_rdata         (bus_rdata),
    .bad_packet        (bad_packet),
    .delay_low         (delay_low),
    .delay_high        (delay_high),
    .vref_low          (vref_low),
    .vref_high         (vref_high),
    .passes            (passes),
    .burst             (burst),
    .gap               (gap),
    .latency           (latency),
    .train_start       (train_start),
    .apply_start       (apply_start),
    .command_direction (command_direction),
    .training          (training),
    .centering         (centering),
    .applying          (applying),
    .points            (points),
    .voids             (voids),
    .role              (role),
    .valid             (valid),
    .cfg_valid         (regs_cfg_valid),
    .cfg_write         (regs_cfg_write),
    .cfg_addr          (regs_cfg_addr),
    .cfg_wdata         (regs_cfg_wdata),
    .cfg_rdata         (boundary_cfg_rdata),
    .map_read          (regs_map_read),
    .map_channel       (regs_map_channel),
    .map_group         (regs_map_group),
    .map_addr          (regs_map_addr),
    .map_rdata         (map_data),
    .result_read       (result_read),
    .result_index      (result_index),
    .result_previous   (result_previous),
    .result_center     (result_center),
    .result_rvalid     (result_rvalid),
    .result_rdata      (result_rdata)
  );

  // SWEEP SEQUENCER
  logic        settings_present;
  logic [31:0] settings_word;
  logic        settings_accepted;
  logic        sequencer_pt_clear;
  logic        sequencer_pt_gen;
  logic        sequencer_pt_check;
  logic        sequencer_pt_void;
  logic        sequencer_pt_pass_first;
  logic        sequencer_pt_word_first;
  logic        sequencer_pt_word_last;
  logic [5:0]  sequencer_pt_delay;
  logic [4:0]  sequencer_pt_vref;
  logic [7:0]  sequencer_pt_beats;
  logic        center_start;
  logic [4:0]  center_vref_low;
  logic [4:0]  center_vref_high;
  logic        center_done;

  trn_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .train_start       (train_start),
    .train_direction   (command_direction),
    .delay_low         (delay_low),
    .delay_high        (delay_high),
    .vref_low          (vref_low),
    .vref_high         (vref_high),
    .passes            (passes),
    .burst             (burst),
    .gap               (gap),
    .latency           (latency),
    .training          (training),
    .centering         (centering),
    .points            (points),
    .voids             (voids),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .settings_present  (settings_present),
    .settings_word     (settings_word),
    .settings_accepted (settings_accepted),
    .pt_clear          (sequencer_pt_clear),
    .pt_gen            (sequencer_pt_gen),
    .pt_check          (sequencer_pt_check),
    .pt_void           (sequencer_pt_void),
    .pt_pass_first     (sequencer_pt_pass_first),
    .pt_word_first     (sequencer_pt_word_first),
    .pt_word_last      (sequencer_pt_word_last),
    .pt_delay          (sequencer_pt_delay),
    .pt_vref           (sequencer_pt_vref),
    .pt_beats          (sequencer_pt_beats),
    .center_start      (center_start),
    .center_vref_low   (center_vref_low),
    .center_vref_high  (center_vref_high),
    .center_done       (center_done)
  );

  // CENTERING
  logic         center_map_read;
  logic [1:0]   center_map_channel;
  logic [3:0]   center_map_group;
  logic [7:0]   center_map_addr;
  logic         result_write;
  logic [7:0]   result_write_index;
  logic [127:0] result_write_data;

  trn_centering #(
    .MAP_LATENCY (MAP_LATENCY)
  ) u_centering (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (center_start),
    .vref_low     (center_vref_low),
    .vref_high    (center_vref_high),
    // The sequencer tracks centering by start and done
    /* verilator lint_off PINCONNECTEMPTY */
    .busy         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done         (center_done),
    .map_read     (center_map_read),
    .map_channel  (center_map_channel),
    .map_group    (center_map_group),
    .map_addr     (center_map_addr),
    .map_rdata    (map_data),
    .result_write (result_write),
    .result_index (result_write_index),
    .result_data  (result_write_data)
  );

  // RESULTS
  logic         apply_read;
  logic         apply_direction;
  logic [6:0]   apply_word;
  logic         apply_rvalid;
  logic [91:0]  apply_rdata;

  trn_results u_results (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .train_start     (train_start),
    .train_direction (command_direction),
    .center_done     (center_done),
    .result_write    (result_write),
    .result_index    (result_write_index),
    .result_data     (result_write_data),
    .bus_read        (result_read),
    .bus_index       (result_index),
    .bus_previous    (result_previous),
    .bus_center      (result_center),
    .bus_rvalid      (result_rvalid),
    .bus_rdata       (result_rdata),
    .apply_read      (apply_read),
    .apply_direction (apply_direction),
    .apply_word      (apply_word),
    .apply_rvalid    (apply_rvalid),
    .apply_rdata     (apply_rdata),
    .role            (role),
    .valid           (valid)
  );

  // APPLY
  logic        apply_present;
  logic [31:0] apply_settings_word;
  logic        apply_accepted;

  trn_apply u_apply (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (apply_start),
    .direction      (command_direction),
    .role           (role),
    .valid          (valid),
    .applying       (applying),
    .read           (apply_read),
    .read_direction (apply_direction),
    .read_word      (apply_word),
    .rvalid         (apply_rvalid),
    .rdata          (apply_rdata),
    .present        (apply_present),
    .settings_word  (apply_settings_word),
    .accepted       (apply_accepted)
  );

  // PHY SETTINGS PORT
  // The sequencer and APPLY never run together. The owner bit routes the
  // handshake back to the one that loaded the word.
  logic phy_reg_owner;                      // 1 for APPLY

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_reg_valid <= 1'b0;
      phy_reg_data <= 32'd0;
      phy_reg_owner <= 1'b0;
      settings_accepted <= 1'b0;
      apply_accepted <= 1'b0;
    end else begin
      if (settings_present) begin
        phy_reg_valid <= 1'b1;
        phy_reg_data <= settings_word;
        phy_reg_owner <= 1'b0;
      end else if (apply_present) begin
        phy_reg_valid <= 1'b1;
        phy_reg_data <= apply_settings_word;
        phy_reg_owner <= 1'b1;
      end else if (phy_reg_ready) begin
        phy_reg_valid <= 1'b0;
      end
      settings_accepted <= phy_reg_valid && phy_reg_ready && !phy_reg_owner;
      apply_accepted <= phy_reg_valid && phy_reg_ready && phy_reg_owner;
    end
  end

  // PASS-MAP REQUESTS
  // Centering and management never read the maps at the same time.
  logic       map_request;
  logic [1:0] map_request_channel;
  logic [3:0] map_request_group;
  logic [7:0] map_request_addr;

  assign map_request = center_map_read || regs_map_read;
  assign map_request_channel = center_map_read ? center_map_channel : regs_map_channel;
  assign map_request_group = center_map_read ? center_map_group : regs_map_group;
  assign map_request_addr = center_map_read ? center_map_addr : regs_map_addr;

  // PARTITION BOUNDARY REGISTERS
  // Each partition has its own copy, placed next to its pins.
  logic        boundary_rst_n [4];
  logic        boundary_cfg_valid [4];
  logic        boundary_cfg_write [4];
  logic [7:0]  boundary_cfg_addr [4];
  logic [31:0] boundary_cfg_wdata [4];
  logic        boundary_pt_clear [4];
  logic        boundary_pt_gen [4];
  logic        boundary_pt_check [4];
  logic        boundary_pt_void [4];
  logic        boundary_pt_pass_first [4];
  logic        boundary_pt_word_first [4];
  logic        boundary_pt_word_last [4];
  logic [5:0]  boundary_pt_delay [4];
  logic [4:0]  boundary_pt_vref [4];
  logic [7:0]  boundary_pt_beats [4];
  logic        boundary_map_read [4];
  logic [3:0]  boundary_map_group [4];
  logic [7:0]  boundary_map_addr [4];
  logic [63:0] boundary_map_rdata [4];
  logic [31:0] channel_cfg_rdata [4];
  logic [63:0] channel_map_rdata [4];

  for (genvar c = 0; c < 4; c++) begin : g_boundary
    logic        map_hit;
    logic        output_clk;
    logic        input_clk;
    logic [2:0]  map_pending;               // map read in flight, by cycle
    logic [1:0]  cfg_pending;               // channel register read in flight, by cycle
    logic        partition_rst_n;
    logic        cfg_valid;
    logic        pt_clear;
    logic        pt_gen;
    logic        pt_check;
    logic        map_read;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        pt_void;
    logic        pt_pass_first;
    logic        pt_word_first;
    logic        pt_word_last;
    logic [5:0]  pt_delay;
    logic [4:0]  pt_vref;
    logic [7:0]  pt_beats;
    logic [3:0]  map_group;
    logic [7:0]  map_addr;
    logic [31:0] cfg_rdata;
    logic [63:0] map_rdata;

    assign map_hit = map_request && map_request_channel == c;

    // The copies of the four partitions are alike, so keep them from being
    // merged in synthesis
    (* keep *)
    always_ff @(posedge clk) begin
      partition_rst_n <= !rst;
      if (rst) begin
        cfg_valid <= 1'b0;
        pt_clear <= 1'b0;
        pt_gen <= 1'b0;
        pt_check <= 1'b0;
        map_read <= 1'b0;
      end else begin
        cfg_valid <= regs_cfg_valid[c];
        pt_clear <= sequencer_pt_clear;
        pt_gen <= sequencer_pt_gen;
        pt_check <= sequencer_pt_check;
        map_read <= map_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        map_pending <= 3'b000;
        cfg_pending <= 2'b00;
      end else begin
        map_pending <= {map_pending[1:0], map_read};
        cfg_pending <= {cfg_pending[0], cfg_valid && !cfg_write};
      end
    end

    // Outgoing fields, clocked with a request to this partition
    trn_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (regs_cfg_valid[c] || map_hit || sequencer_pt_gen || sequencer_pt_check || rst),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    (* keep *)
    always_ff @(posedge output_clk) begin
      cfg_write <= regs_cfg_write;
      cfg_addr <= regs_cfg_addr;
      cfg_wdata <= regs_cfg_wdata;
      pt_void <= sequencer_pt_void;
      pt_pass_first <= sequencer_pt_pass_first;
      pt_word_first <= sequencer_pt_word_first;
      pt_word_last <= sequencer_pt_word_last;
      pt_delay <= sequencer_pt_delay;
      pt_vref <= sequencer_pt_vref;
      pt_beats <= sequencer_pt_beats;
      map_group <= map_request_group;
      map_addr <= map_request_addr;
    end

    // Incoming data, clocked in the cycle that the partition presents it
    trn_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (map_pending[2] || cfg_pending[1] || rst),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      cfg_rdata <= channel_cfg_rdata[c];
      map_rdata <= channel_map_rdata[c];
    end

    assign boundary_rst_n[c] = partition_rst_n;
    assign boundary_cfg_valid[c] = cfg_valid;
    assign boundary_cfg_write[c] = cfg_write;
    assign boundary_cfg_addr[c] = cfg_addr;
    assign boundary_cfg_wdata[c] = cfg_wdata;
    assign boundary_pt_clear[c] = pt_clear;
    assign boundary_pt_gen[c] = pt_gen;
    assign boundary_pt_check[c] = pt_check;
    assign boundary_pt_void[c] = pt_void;
    assign boundary_pt_pass_first[c] = pt_pass_first;
    assign boundary_pt_word_first[c] = pt_word_first;
    assign boundary_pt_word_last[c] = pt_word_last;
    assign boundary_pt_delay[c] = pt_delay;
    assign boundary_pt_vref[c] = pt_vref;
    assign boundary_pt_beats[c] = pt_beats;
    assign boundary_map_read[c] = map_read;
    assign boundary_map_group[c] = map_group;
    assign boundary_map_addr[c] = map_addr;
    assign boundary_cfg_rdata[c] = cfg_rdata;
    assign boundary_map_rdata[c] = map_rdata;
  end

  // PASS-MAP DATA
  logic       map_clk;
  logic [4:0][1:0] map_select;
  logic [4:0] map_arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_arriving <= 5'b00000;
    end else begin
      map_arriving <= {map_arriving[3:0], map_request};
    end
    map_select[0] <= map_request_channel;
    for (int stage = 1; stage < 5; stage++) begin
      map_select[stage] <= map_select[stage - 1];
    end
  end

  trn_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_arriving[4] || rst),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_data <= boundary_map_rdata[map_select[4]];
  end

  // CHANNEL PARTITIONS
  trn_channel u_channel0 (
    .clk           (clk),
    .rst_n         (boundary_rst_n[0]),
    .phy_rdata     (phy_rdata[575:0]),
    .phy_wdata     (phy_wdata[575:0]),
    .cfg_valid     (boundary_cfg_valid[0]),
    .cfg_write     (boundary_cfg_write[0]),
    .cfg_addr      (boundary_cfg_addr[0]),
    .cfg_wdata     (boundary_cfg_wdata[0]),
    .cfg_rdata     (channel_cfg_rdata[0]),
    .pt_gen        (boundary_pt_gen[0]),
    .pt_check      (boundary_pt_check[0]),
    .pt_void       (boundary_pt_void[0]),
    .pt_pass_first (boundary_pt_pass_first[0]),
    .pt_word_first (boundary_pt_word_first[0]),
    .pt_word_last  (boundary_pt_word_last[0]),
    .pt_delay      (boundary_pt_delay[0]),
    .pt_vref       (boundary_pt_vref[0]),
    .pt_beats      (boundary_pt_beats[0]),
    .pt_clear      (boundary_pt_clear[0]),
    .map_read      (boundary_map_read[0]),
    .map_group     (boundary_map_group[0]),
    .map_addr      (boundary_map_addr[0]),
    .map_rdata     (channel_map_rdata[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:0]),
    .scan_out      (scan_out[9:0])
  );

  trn_channel u_channel1 (
    .clk           (clk),
    .rst_n         (boundary_rst_n[1]),
    .phy_rdata     (phy_rdata[1151:576]),
    .phy_wdata     (phy_wdata[1151:576]),
    .cfg_valid     (boundary_cfg_valid[1]),
    .cfg_write     (boundary_cfg_write[1]),
    .cfg_addr      (boundary_cfg_addr[1]),
    .cfg_wdata     (boundary_cfg_wdata[1]),
    .cfg_rdata     (channel_cfg_rdata[1]),
    .pt_gen        (boundary_pt_gen[1]),
    .pt_check      (boundary_pt_check[1]),
    .pt_void       (boundary_pt_void[1]),
    .pt_pass_first (boundary_pt_pass_first[1]),
    .pt_word_first (boundary_pt_word_first[1]),
    .pt_word_last  (boundary_pt_word_last[1]),
    .pt_delay      (boundary_pt_delay[1]),
    .pt_vref       (boundary_pt_vref[1]),
    .pt_beats      (boundary_pt_beats[1]),
    .pt_clear      (boundary_pt_clear[1]),
    .map_read      (boundary_map_read[1]),
    .map_group     (boundary_map_group[1]),
    .map_addr      (boundary_map_addr[1]),
    .map_rdata     (channel_map_rdata[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:10]),
    .scan_out      (scan_out[19:10])
  );

  trn_channel u_channel2 (
    .clk           (clk),
    .rst_n         (boundary_rst_n[2]),
    .phy_rdata     (phy_rdata[1727:1152]),
    .phy_wdata     (phy_wdata[1727:1152]),
    .cfg_valid     (boundary_cfg_valid[2]),
    .cfg_write     (boundary_cfg_write[2]),
    .cfg_addr      (boundary_cfg_addr[2]),
    .cfg_wdata     (boundary_cfg_wdata[2]),
    .cfg_rdata     (channel_cfg_rdata[2]),
    .pt_gen        (boundary_pt_gen[2]),
    .pt_check      (boundary_pt_check[2]),
    .pt_void       (boundary_pt_void[2]),
    .pt_pass_first (boundary_pt_pass_first[2]),
    .pt_word_first (boundary_pt_word_first[2]),
    .pt_word_last  (boundary_pt_word_last[2]),
    .pt_delay      (boundary_pt_delay[2]),
    .pt_vref       (boundary_pt_vref[2]),
    .pt_beats      (boundary_pt_beats[2]),
    .pt_clear      (boundary_pt_clear[2]),
    .map_read      (boundary_map_read[2]),
    .map_group     (boundary_map_group[2]),
    .map_addr      (boundary_map_addr[2]),
    .map_rdata     (channel_map_rdata[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:20]),
    .scan_out      (scan_out[29:20])
  );

  trn_channel u_channel3 (
    .clk           (clk),
    .rst_n         (boundary_rst_n[3]),
    .phy_rdata     (phy_rdata[2303:1728]),
    .phy_wdata     (phy_wdata[2303:1728]),
    .cfg_valid     (boundary_cfg_valid[3]),
    .cfg_write     (boundary_cfg_write[3]),
    .cfg_addr      (boundary_cfg_addr[3]),
    .cfg_wdata     (boundary_cfg_wdata[3]),
    .cfg_rdata     (channel_cfg_rdata[3]),
    .pt_gen        (boundary_pt_gen[3]),
    .pt_check      (boundary_pt_check[3]),
    .pt_void       (boundary_pt_void[3]),
    .pt_pass_first (boundary_pt_pass_first[3]),
    .pt_word_first (boundary_pt_word_first[3]),
    .pt_word_last  (boundary_pt_word_last[3]),
    .pt_delay      (boundary_pt_delay[3]),
    .pt_vref       (boundary_pt_vref[3]),
    .pt_beats      (boundary_pt_beats[3]),
    .pt_clear      (boundary_pt_clear[3]),
    .map_read      (boundary_map_read[3]),
    .map_group     (boundary_map_group[3]),
    .map_addr      (boundary_map_addr[3]),
    .map_rdata     (channel_map_rdata[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:30]),
    .scan_out      (scan_out[39:30])
  );

  // The top's own chains are stitched after placement
  assign scan_out[45:40] = 6'b000000;

endmodule
