// Channel partition: pattern sources, compare lanes, pass maps and channel registers of one HBM4 channel.
module trn_channel #(
  parameter int NUM_SOURCES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [575:0] phy_rdata,
  output logic [575:0] phy_wdata,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         pt_gen,
  input  logic         pt_check,
  input  logic         pt_void,
  input  logic         pt_pass_first,
  input  logic         pt_word_first,
  input  logic         pt_word_last,
  input  logic [5:0]   pt_delay,
  input  logic [4:0]   pt_vref,
  input  logic [7:0]   pt_beats,
  input  logic         pt_clear,
  input  logic         map_read,
  input  logic [3:0]   map_group,
  input  logic [7:0]   map_addr,
  output logic [63:0]  map_rdata,
  input  logic         scan_en,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  localparam int GROUPS = 9;
  localparam int LANES  = 72;

  logic rst;

  // Port registers of the point and map inputs
  logic       pt_gen_reg;
  logic       pt_check_reg;
  logic       pt_void_reg;
  logic       pt_pass_first_reg;
  logic       pt_word_first_reg;
  logic       pt_word_last_reg;
  logic [5:0] pt_delay_reg;
  logic [4:0] pt_vref_reg;
  logic [7:0] pt_beats_reg;
  logic       pt_clear_reg;
  logic       map_read_reg;
  logic [3:0] map_group_reg;
  logic [7:0] map_addr_reg;

  // Generator control
  logic       generator_active;
  logic [7:0] generator_left;
  logic       generator_valid;
  logic       generator_enable;

  // Checker control and beat flags per stage
  logic       checker_active;
  logic [7:0] checker_left;
  logic       checker_restarted;
  logic       checker_enable;
  logic       word_valid;
  logic       word_first;
  logic       word_last;
  logic       expect_valid;
  logic       expect_first;
  logic       expect_last;
  logic       mismatch_valid;
  logic       mismatch_first;
  logic       mismatch_last;
  logic       ones_valid;
  logic       ones_first;
  logic       ones_last;
  logic       count_last;
  logic       compare_enable;
  logic       count_enable;

  // Point attributes
  logic       point_void;
  logic       point_pass_first;
  logic       point_word_first;
  logic       point_word_last;
  logic [5:0] point_delay;
  logic [4:0] point_vref;
  logic [7:0] point_address;

  // Close and commit
  logic       close_store;
  logic [7:0] stage_slot;
  logic       stage_drop;
  logic       stage_enable;
  logic       commit_start;
  logic       commit_write;
  logic       commit_read;
  logic       commit_merge;

  // Clear
  logic       clear_active;
  logic [7:0] clear_address;

  // Map reads
  logic [GROUPS-1:0] map_request;
  logic [GROUPS-1:0] map_granted;
  logic              map_pending;
  logic [GROUPS-1:0] map_selected;
  logic [63:0]       map_word;
  logic              map_clk;

  // Sources, registers and lanes
  logic [63:0]                  generator_words [NUM_SOURCES];
  logic [63:0]                  checker_words [NUM_SOURCES];
  logic [NUM_SOURCES-1:0][30:0] seeds;
  logic [11:0]                  threshold;
  logic [LANES-1:0][4:0]        lane_source;
  logic [LANES-1:0]             lane_invert;
  logic [LANES-1:0][11:0]       counts;
  logic [LANES-1:0][7:0]        staged;
  logic [63:0]                  read_words [GROUPS];

  // RESET
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // POINT AND MAP INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pt_gen_reg   <= 1'b0;
      pt_check_reg <= 1'b0;
      pt_clear_reg <= 1'b0;
      map_read_reg <= 1'b0;
    end else begin
      pt_gen_reg   <= pt_gen;
      pt_check_reg <= pt_check;
      pt_clear_reg <= pt_clear;
      map_read_reg <= map_read;
    end
  end

  always_ff @(posedge clk) begin
    pt_void_reg       <= pt_void;
    pt_pass_first_reg <= pt_pass_first;
    pt_word_first_reg <= pt_word_first;
    pt_word_last_reg  <= pt_word_last;
    pt_delay_reg      <= pt_delay;
    pt_vref_reg       <= pt_vref;
    pt_beats_reg      <= pt_beats;
    map_group_reg     <= map_group;
    map_addr_reg      <= map_addr;
  end

  // GENERATOR CONTROL
  // The source is at its seed one cycle after the start and holds beat k of the burst k + 2 cycles after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      generator_active <= 1'b0;
      generator_valid  <= 1'b0;
    end else begin
      generator_valid <= generator_active & ~pt_gen_reg;
      if (pt_gen_reg) begin
        generator_active <= 1'b1;
      end else if (generator_left == 8'd0) begin
        generator_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pt_gen_reg) begin
      generator_left <= pt_beats_reg;
    end else begin
      generator_left <= generator_left - 8'd1;
    end
  end

  assign generator_enable = pt_gen_reg | generator_active | rst;

  // CHECKER CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      checker_active    <= 1'b0;
      checker_restarted <= 1'b0;
      word_valid        <= 1'b0;
      word_first        <= 1'b0;
      word_last         <= 1'b0;
    end else begin
      checker_restarted <= pt_check_reg;
      word_valid        <= checker_active & ~pt_check_reg;
      word_first        <= checker_restarted & ~pt_check_reg;
      word_last         <= checker_active & ~pt_check_reg & (checker_left == 8'd0);
      if (pt_check_reg) begin
        checker_active <= 1'b1;
      end else if (checker_left == 8'd0) begin
        checker_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pt_check_reg) begin
      checker_left <= pt_beats_reg;
    end else begin
      checker_left <= checker_left - 8'd1;
    end
  end

  assign checker_enable = pt_check_reg | checker_active | rst;

  // BEAT FLAGS
  // Each beat's flags move with it from the source word to the expected data, mismatch, popcount and counter stages.
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_valid   <= 1'b0;
      expect_first   <= 1'b0;
      expect_last    <= 1'b0;
      mismatch_valid <= 1'b0;
      mismatch_first <= 1'b0;
      mismatch_last  <= 1'b0;
      ones_valid     <= 1'b0;
      ones_first     <= 1'b0;
      ones_last      <= 1'b0;
      count_last     <= 1'b0;
    end else begin
      expect_valid   <= word_valid;
      expect_first   <= word_first;
      expect_last    <= word_last;
      mismatch_valid <= expect_valid;
      mismatch_first <= expect_first;
      mismatch_last  <= expect_last;
      ones_valid     <= mismatch_valid;
      ones_first     <= mismatch_first;
      ones_last      <= mismatch_last;
      count_last     <= ones_last;
    end
  end

  assign compare_enable = word_valid | expect_valid | mismatch_valid | rst;
  assign count_enable   = ones_valid | rst;

  // POINT ATTRIBUTES
  // Points start at least B + 8 cycles apart, so one set of attributes lasts until the commit is over.
  always_ff @(posedge clk) begin
    if (pt_check_reg) begin
      point_void       <= pt_void_reg;
      point_pass_first <= pt_pass_first_reg;
      point_word_first <= pt_word_first_reg;
      point_word_last  <= pt_word_last_reg;
      point_delay      <= pt_delay_reg;
      point_vref       <= pt_vref_reg;
    end
  end

  assign point_address = {point_vref, point_delay[5:3]};

  // POINT CLOSE
  // The counter holds the final count while count_last is set, and the staging word takes the pass bit at the next edge.
  assign close_store  = count_last & ~point_void;
  assign stage_drop   = close_store & point_word_first;
  assign commit_start = close_store & point_word_last;
  assign stage_enable = close_store | pt_clear_reg | rst;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign stage_slot[slot] = close_store & (point_delay[2:0] == 3'(slot));
  end

  // COMMIT
  // A first pass writes the staged word. A later pass reads the stored word, then ANDs and writes in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_write <= 1'b0;
      commit_read  <= 1'b0;
      commit_merge <= 1'b0;
    end else begin
      commit_write <= commit_start & point_pass_first;
      commit_read  <= commit_start & ~point_pass_first;
      commit_merge <= commit_read;
    end
  end

  // CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b0;
    end else if (pt_clear_reg) begin
      clear_active <= 1'b1;
    end else if (clear_address == 8'd255) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pt_clear_reg) begin
      clear_address <= 8'd0;
    end else begin
      clear_address <= clear_address + 8'd1;
    end
  end

  // MAP READ
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      map_request[group] = map_read_reg & (map_group_reg == 4'(group));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_pending  <= 1'b0;
      map_selected <= '0;
    end else begin
      map_pending  <= map_read_reg;
      map_selected <= map_granted;
    end
  end

  always_comb begin
    map_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      map_word = map_word | (read_words[group] & {64{map_selected[group]}});
    end
  end

  trn_clock_gate u_gate_map (
    .clk         (clk),
    .enable      (map_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (rst) begin
      map_rdata <= '0;
    end else begin
      map_rdata <= map_word;
    end
  end

  // PATTERN SOURCES
  for (genvar index = 0; index < NUM_SOURCES; index++) begin : g_source
    trn_prbs_source u_generator (
      .clk         (clk),
      .enable      (generator_enable),
      .test_enable (scan_en),
      .restart     (pt_gen_reg),
      .seed        (seeds[index]),
      .word        (generator_words[index])
    );

    trn_prbs_source u_checker (
      .clk         (clk),
      .enable      (checker_enable),
      .test_enable (scan_en),
      .restart     (pt_check_reg),
      .seed        (seeds[index]),
      .word        (checker_words[index])
    );
  end

  // BYTE GROUPS
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic compare_clk;
    logic count_clk;
    logic stage_clk;

    trn_clock_gate u_gate_compare (
      .clk         (clk),
      .enable      (compare_enable),
      .test_enable (scan_en),
      .gated_clk   (compare_clk)
    );

    trn_clock_gate u_gate_count (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    trn_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    for (genvar position = 0; position < 8; position++) begin : g_lane
      localparam int LANE = 8 * group + position;

      logic [NUM_SOURCES-1:0][7:0] generator_bytes;
      logic [NUM_SOURCES-1:0][7:0] checker_bytes;

      for (genvar index = 0; index < NUM_SOURCES; index++) begin : g_byte
        assign generator_bytes[index] = generator_words[index][8*position +: 8];
        assign checker_bytes[index]   = checker_words[index][8*position +: 8];
      end

      trn_compare_lane #(
        .NUM_SOURCES (NUM_SOURCES)
      ) u_lane (
        .clk             (clk),
        .compare_clk     (compare_clk),
        .count_clk       (count_clk),
        .stage_clk       (stage_clk),
        .rst             (rst),
        .read_data       (phy_rdata[8*LANE +: 8]),
        .write_data      (phy_wdata[8*LANE +: 8]),
        .generator_bytes (generator_bytes),
        .checker_bytes   (checker_bytes),
        .source          (lane_source[LANE]),
        .invert          (lane_invert[LANE]),
        .write_window    (generator_valid),
        .count_first     (ones_first),
        .threshold       (threshold),
        .stage_slot      (stage_slot),
        .stage_drop      (stage_drop),
        .stage_clear     (pt_clear_reg),
        .count           (counts[LANE]),
        .staged          (staged[LANE])
      );
    end

    trn_pass_map u_map (
      .clk           (clk),
      .clear_active  (clear_active),
      .clear_address (clear_address),
      .commit_write  (commit_write),
      .commit_read   (commit_read),
      .commit_merge  (commit_merge),
      .point_address (point_address),
      .staged_word   (staged[8*group +: 8]),
      .map_request   (map_request[group]),
      .map_address   (map_addr_reg),
      .map_granted   (map_granted[group]),
      .read_data     (read_words[group])
    );
  end

  // CHANNEL REGISTERS
  trn_channel_regs #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_regs (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .counts      (counts),
    .lane_source (lane_source),
    .lane_invert (lane_invert),
    .seeds       (seeds),
    .threshold   (threshold)
  );

  // SCAN
  assign scan_out = '0;

endmodule
