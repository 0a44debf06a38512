// Lanes with the compare clock always on, attached to trn_channel for the formal run.
module compare_gate_check #(
  parameter int NUM_SOURCES = 3,
  parameter int LANES       = 72,
  parameter int CHECKED     = 2,
  parameter int CHECKED_LANES [CHECKED] = '{3, 19}
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   scan_en,
  input logic                   count_enable,
  input logic                   stage_enable,
  input logic [575:0]           phy_rdata,
  input logic [575:0]           phy_wdata,
  input logic [63:0]            generator_words [NUM_SOURCES],
  input logic [63:0]            checker_words [NUM_SOURCES],
  input logic [LANES-1:0][4:0]  lane_source,
  input logic [LANES-1:0]       lane_invert,
  input logic                   generator_valid,
  input logic                   ones_first,
  input logic [11:0]            threshold,
  input logic [7:0]             stage_slot,
  input logic                   stage_drop,
  input logic                   pt_clear_reg,
  input logic [LANES-1:0][11:0] counts,
  input logic [LANES-1:0][7:0]  staged
);

  // The registers power up in any state, so every property starts at the
  // edge that first samples the reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // CLOCKS
  logic compare_clk;
  logic count_clk;
  logic stage_clk;

  trn_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (1'b1),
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

  // LANES
  for (genvar index = 0; index < CHECKED; index++) begin : g_lane
    localparam int LANE     = CHECKED_LANES[index];
    localparam int POSITION = LANE % 8;

    logic [NUM_SOURCES-1:0][7:0] generator_bytes;
    logic [NUM_SOURCES-1:0][7:0] checker_bytes;
    logic [7:0]                  write_data;
    logic [11:0]                 count;
    logic [7:0]                  lane_staged;

    for (genvar index = 0; index < NUM_SOURCES; index++) begin : g_byte
      assign generator_bytes[index] = generator_words[index][8*POSITION +: 8];
      assign checker_bytes[index]   = checker_words[index][8*POSITION +: 8];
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
      .write_data      (write_data),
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
      .count           (count),
      .staged          (lane_staged)
    );

    // Same counter, pass staging and write data
    always_comb begin
      if (reset_seen) begin
        same_count: assert (count == counts[LANE]);
        same_staged: assert (lane_staged == staged[LANE]);
        same_write_data: assert (write_data == phy_wdata[8*LANE +: 8]);
      end
    end
  end

endmodule

bind trn_channel compare_gate_check #(
  .NUM_SOURCES (NUM_SOURCES)
) u_compare_gate_check (
  .clk             (clk),
  .rst             (rst),
  .scan_en         (scan_en),
  .count_enable    (count_enable),
  .stage_enable    (stage_enable),
  .phy_rdata       (phy_rdata),
  .phy_wdata       (phy_wdata),
  .generator_words (generator_words),
  .checker_words   (checker_words),
  .lane_source     (lane_source),
  .lane_invert     (lane_invert),
  .generator_valid (generator_valid),
  .ones_first      (ones_first),
  .threshold       (threshold),
  .stage_slot      (stage_slot),
  .stage_drop      (stage_drop),
  .pt_clear_reg    (pt_clear_reg),
  .counts          (counts),
  .staged          (staged)
);
