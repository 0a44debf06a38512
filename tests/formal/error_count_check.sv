// Bound of the error counters of all 72 lanes, attached to trn_channel for the formal run.
module error_count_check #(
  parameter int LANES = 72
) (
  input logic                    clk,
  input logic                    rst,
  input logic                    pt_check_reg,
  input logic                    checker_active,
  input logic                    checker_restarted,
  input logic [7:0]              checker_left,
  input logic                    word_valid,
  input logic                    word_first,
  input logic                    expect_valid,
  input logic                    expect_first,
  input logic                    mismatch_valid,
  input logic                    mismatch_first,
  input logic                    ones_valid,
  input logic                    ones_first,
  input logic [LANES-1:0][11:0]  counts,
  input logic [LANES-1:0][3:0]   lane_ones,
  input logic [LANES-1:0]        lane_carry
);

  // The registers power up in any state, so every property starts at the
  // edge that first samples the reset.
  logic       reset_seen = 1'b0;
  logic       next_valid;
  logic       next_first;
  logic [8:0] word_index;                   // beat number within its point
  logic [8:0] expect_index;
  logic [8:0] mismatch_index;
  logic [8:0] ones_index;
  logic [8:0] counted;                      // beats in the counters since the first

  assign next_valid = !rst && checker_active && !pt_check_reg;
  assign next_first = !rst && checker_restarted && !pt_check_reg;

  // BEAT NUMBERS ALONG THE PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end

    if (rst) begin
      word_index <= 9'd0;
    end else if (next_first) begin
      word_index <= 9'd1;
    end else if (next_valid) begin
      word_index <= word_index + 9'd1;
    end

    if (rst) begin
      expect_index   <= 9'd0;
      mismatch_index <= 9'd0;
      ones_index     <= 9'd0;
    end else begin
      expect_index   <= word_index;
      mismatch_index <= expect_index;
      ones_index     <= mismatch_index;
    end

    if (rst) begin
      counted <= 9'd0;
    end else if (ones_valid) begin
      counted <= ones_index;
    end
  end

  // CHECKER
  // A running checker always has a beat at the word stage, unless it has
  // just restarted, and never runs past the 256th beat of its point.
  always_comb begin
    if (reset_seen) begin
      word_beat_while_running: assert (!checker_active || checker_restarted || word_valid);
      beats_left_fit: assert (!checker_active || checker_restarted || {1'b0, word_index} + {2'b0, checker_left} < 10'd256);
      word_number_range: assert (word_index <= 9'd256);
    end
  end

  // BEATS IN ORDER
  // A beat other than the first follows the beat one stage ahead of it,
  // and the beat in the popcount stage follows the last one counted.
  always_comb begin
    if (reset_seen) begin
      first_word_beat: assert (!word_valid || !word_first || word_index == 9'd1);
      first_expect_beat: assert (!expect_valid || !expect_first || expect_index == 9'd1);
      first_mismatch_beat: assert (!mismatch_valid || !mismatch_first || mismatch_index == 9'd1);
      first_ones_beat: assert (!ones_valid || !ones_first || ones_index == 9'd1);
      next_word_beat: assert (!word_valid || word_first || (expect_valid && word_index == expect_index + 9'd1));
      next_expect_beat: assert (!expect_valid || expect_first || (mismatch_valid && expect_index == mismatch_index + 9'd1));
      next_mismatch_beat: assert (!mismatch_valid || mismatch_first || (ones_valid && mismatch_index == ones_index + 9'd1));
      next_ones_beat: assert (!ones_valid || ones_first || ones_index == counted + 9'd1);
      expect_number_range: assert (expect_index <= 9'd256);
      mismatch_number_range: assert (mismatch_index <= 9'd256);
      ones_number_range: assert (ones_index <= 9'd256);
      counted_range: assert (counted <= 9'd256);
    end
  end

  // ERROR COUNTS
  for (genvar LANE = 0; LANE < LANES; LANE++) begin : g_lane
    always_comb begin
      if (reset_seen) begin
        popcount_range: assert (lane_ones[LANE] <= 4'd8);
        count_of_counted_beats: assert (counts[LANE] <= {counted, 3'b000});
        count_at_most_2048: assert (counts[LANE] <= 12'd2048);
        no_carry_out: assert (!lane_carry[LANE]);
      end
    end
  end

endmodule

bind trn_channel error_count_check u_error_count_check (
  .clk               (clk),
  .rst               (rst),
  .pt_check_reg      (pt_check_reg),
  .checker_active    (checker_active),
  .checker_restarted (checker_restarted),
  .checker_left      (checker_left),
  .word_valid        (word_valid),
  .word_first        (word_first),
  .expect_valid      (expect_valid),
  .expect_first      (expect_first),
  .mismatch_valid    (mismatch_valid),
  .mismatch_first    (mismatch_first),
  .ones_valid        (ones_valid),
  .ones_first        (ones_first),
  .counts            (counts),
  .lane_ones  ({
    g_group[8].g_lane[7].u_lane.ones, g_group[8].g_lane[6].u_lane.ones, g_group[8].g_lane[5].u_lane.ones,
    g_group[8].g_lane[4].u_lane.ones, g_group[8].g_lane[3].u_lane.ones, g_group[8].g_lane[2].u_lane.ones,
    g_group[8].g_lane[1].u_lane.ones, g_group[8].g_lane[0].u_lane.ones, g_group[7].g_lane[7].u_lane.ones,
    g_group[7].g_lane[6].u_lane.ones, g_group[7].g_lane[5].u_lane.ones, g_group[7].g_lane[4].u_lane.ones,
    g_group[7].g_lane[3].u_lane.ones, g_group[7].g_lane[2].u_lane.ones, g_group[7].g_lane[1].u_lane.ones,
    g_group[7].g_lane[0].u_lane.ones, g_group[6].g_lane[7].u_lane.ones, g_group[6].g_lane[6].u_lane.ones,
    g_group[6].g_lane[5].u_lane.ones, g_group[6].g_lane[4].u_lane.ones, g_group[6].g_lane[3].u_lane.ones,
    g_group[6].g_lane[2].u_lane.ones, g_group[6].g_lane[1].u_lane.ones, g_group[6].g_lane[0].u_lane.ones,
    g_group[5].g_lane[7].u_lane.ones, g_group[5].g_lane[6].u_lane.ones, g_group[5].g_lane[5].u_lane.ones,
    g_group[5].g_lane[4].u_lane.ones, g_group[5].g_lane[3].u_lane.ones, g_group[5].g_lane[2].u_lane.ones,
    g_group[5].g_lane[1].u_lane.ones, g_group[5].g_lane[0].u_lane.ones, g_group[4].g_lane[7].u_lane.ones,
    g_group[4].g_lane[6].u_lane.ones, g_group[4].g_lane[5].u_lane.ones, g_group[4].g_lane[4].u_lane.ones,
    g_group[4].g_lane[3].u_lane.ones, g_group[4].g_lane[2].u_lane.ones, g_group[4].g_lane[1].u_lane.ones,
    g_group[4].g_lane[0].u_lane.ones, g_group[3].g_lane[7].u_lane.ones, g_group[3].g_lane[6].u_lane.ones,
    g_group[3].g_lane[5].u_lane.ones, g_group[3].g_lane[4].u_lane.ones, g_group[3].g_lane[3].u_lane.ones,
    g_group[3].g_lane[2].u_lane.ones, g_group[3].g_lane[1].u_lane.ones, g_group[3].g_lane[0].u_lane.ones,
    g_group[2].g_lane[7].u_lane.ones, g_group[2].g_lane[6].u_lane.ones, g_group[2].g_lane[5].u_lane.ones,
    g_group[2].g_lane[4].u_lane.ones, g_group[2].g_lane[3].u_lane.ones, g_group[2].g_lane[2].u_lane.ones,
    g_group[2].g_lane[1].u_lane.ones, g_group[2].g_lane[0].u_lane.ones, g_group[1].g_lane[7].u_lane.ones,
    g_group[1].g_lane[6].u_lane.ones, g_group[1].g_lane[5].u_lane.ones, g_group[1].g_lane[4].u_lane.ones,
    g_group[1].g_lane[3].u_lane.ones, g_group[1].g_lane[2].u_lane.ones, g_group[1].g_lane[1].u_lane.ones,
    g_group[1].g_lane[0].u_lane.ones, g_group[0].g_lane[7].u_lane.ones, g_group[0].g_lane[6].u_lane.ones,
    g_group[0].g_lane[5].u_lane.ones, g_group[0].g_lane[4].u_lane.ones, g_group[0].g_lane[3].u_lane.ones,
    g_group[0].g_lane[2].u_lane.ones, g_group[0].g_lane[1].u_lane.ones, g_group[0].g_lane[0].u_lane.ones
  }),
  .lane_carry ({
    g_group[8].g_lane[7].u_lane.sum_carry, g_group[8].g_lane[6].u_lane.sum_carry, g_group[8].g_lane[5].u_lane.sum_carry,
    g_group[8].g_lane[4].u_lane.sum_carry, g_group[8].g_lane[3].u_lane.sum_carry, g_group[8].g_lane[2].u_lane.sum_carry,
    g_group[8].g_lane[1].u_lane.sum_carry, g_group[8].g_lane[0].u_lane.sum_carry, g_group[7].g_lane[7].u_lane.sum_carry,
    g_group[7].g_lane[6].u_lane.sum_carry, g_group[7].g_lane[5].u_lane.sum_carry, g_group[7].g_lane[4].u_lane.sum_carry,
    g_group[7].g_lane[3].u_lane.sum_carry, g_group[7].g_lane[2].u_lane.sum_carry, g_group[7].g_lane[1].u_lane.sum_carry,
    g_group[7].g_lane[0].u_lane.sum_carry, g_group[6].g_lane[7].u_lane.sum_carry, g_group[6].g_lane[6].u_lane.sum_carry,
    g_group[6].g_lane[5].u_lane.sum_carry, g_group[6].g_lane[4].u_lane.sum_carry, g_group[6].g_lane[3].u_lane.sum_carry,
    g_group[6].g_lane[2].u_lane.sum_carry, g_group[6].g_lane[1].u_lane.sum_carry, g_group[6].g_lane[0].u_lane.sum_carry,
    g_group[5].g_lane[7].u_lane.sum_carry, g_group[5].g_lane[6].u_lane.sum_carry, g_group[5].g_lane[5].u_lane.sum_carry,
    g_group[5].g_lane[4].u_lane.sum_carry, g_group[5].g_lane[3].u_lane.sum_carry, g_group[5].g_lane[2].u_lane.sum_carry,
    g_group[5].g_lane[1].u_lane.sum_carry, g_group[5].g_lane[0].u_lane.sum_carry, g_group[4].g_lane[7].u_lane.sum_carry,
    g_group[4].g_lane[6].u_lane.sum_carry, g_group[4].g_lane[5].u_lane.sum_carry, g_group[4].g_lane[4].u_lane.sum_carry,
    g_group[4].g_lane[3].u_lane.sum_carry, g_group[4].g_lane[2].u_lane.sum_carry, g_group[4].g_lane[1].u_lane.sum_carry,
    g_group[4].g_lane[0].u_lane.sum_carry, g_group[3].g_lane[7].u_lane.sum_carry, g_group[3].g_lane[6].u_lane.sum_carry,
    g_group[3].g_lane[5].u_lane.sum_carry, g_group[3].g_lane[4].u_lane.sum_carry, g_group[3].g_lane[3].u_lane.sum_carry,
    g_group[3].g_lane[2].u_lane.sum_carry, g_group[3].g_lane[1].u_lane.sum_carry, g_group[3].g_lane[0].u_lane.sum_carry,
    g_group[2].g_lane[7].u_lane.sum_carry, g_group[2].g_lane[6].u_lane.sum_carry, g_group[2].g_lane[5].u_lane.sum_carry,
    g_group[2].g_lane[4].u_lane.sum_carry, g_group[2].g_lane[3].u_lane.sum_carry, g_group[2].g_lane[2].u_lane.sum_carry,
    g_group[2].g_lane[1].u_lane.sum_carry, g_group[2].g_lane[0].u_lane.sum_carry, g_group[1].g_lane[7].u_lane.sum_carry,
    g_group[1].g_lane[6].u_lane.sum_carry, g_group[1].g_lane[5].u_lane.sum_carry, g_group[1].g_lane[4].u_lane.sum_carry,
    g_group[1].g_lane[3].u_lane.sum_carry, g_group[1].g_lane[2].u_lane.sum_carry, g_group[1].g_lane[1].u_lane.sum_carry,
    g_group[1].g_lane[0].u_lane.sum_carry, g_group[0].g_lane[7].u_lane.sum_carry, g_group[0].g_lane[6].u_lane.sum_carry,
    g_group[0].g_lane[5].u_lane.sum_carry, g_group[0].g_lane[4].u_lane.sum_carry, g_group[0].g_lane[3].u_lane.sum_carry,
    g_group[0].g_lane[2].u_lane.sum_carry, g_group[0].g_lane[1].u_lane.sum_carry, g_group[0].g_lane[0].u_lane.sum_carry
  })
);
