// Point attributes at the close and commit of a point, attached to trn_channel for the formal run.
module point_channel_check (
  input logic       clk,
  input logic       rst_n,
  input logic       rst,
  input logic       pt_check,
  input logic       pt_void,
  input logic       pt_pass_first,
  input logic       pt_word_first,
  input logic       pt_word_last,
  input logic [5:0] pt_delay,
  input logic [4:0] pt_vref,
  input logic [7:0] pt_beats,
  input logic       pt_check_reg,
  input logic       pt_void_reg,
  input logic       pt_pass_first_reg,
  input logic       pt_word_first_reg,
  input logic       pt_word_last_reg,
  input logic [5:0] pt_delay_reg,
  input logic [4:0] pt_vref_reg,
  input logic       point_void,
  input logic       point_pass_first,
  input logic       point_word_first,
  input logic       point_word_last,
  input logic [5:0] point_delay,
  input logic [4:0] point_vref,
  input logic       checker_active,
  input logic [7:0] checker_left,
  input logic       word_valid,
  input logic       word_last,
  input logic       expect_valid,
  input logic       expect_last,
  input logic       mismatch_valid,
  input logic       mismatch_last,
  input logic       ones_valid,
  input logic       ones_last,
  input logic       count_last,
  input logic       commit_write,
  input logic       commit_read,
  input logic       commit_merge
);

  logic       contract_active;
  logic [8:0] quiet;

  point_contract #(
    .PROVE (1'b0)
  ) u_contract (
    .clk           (clk),
    .rst_n         (rst_n),
    .pt_check      (pt_check),
    .pt_void       (pt_void),
    .pt_pass_first (pt_pass_first),
    .pt_word_first (pt_word_first),
    .pt_word_last  (pt_word_last),
    .pt_delay      (pt_delay),
    .pt_vref       (pt_vref),
    .pt_beats      (pt_beats),
    .active        (contract_active),
    .quiet         (quiet)
  );

  // The registers power up in any state, so the properties start at the
  // edge that first samples the reset once the input rules are in force.
  logic        reset_seen = 1'b0;
  logic        previous_check;
  logic [14:0] previous_fields;
  logic        attributes_read;

  always_ff @(posedge clk) begin
    if (rst && contract_active) begin
      reset_seen <= 1'b1;
    end
    previous_check  <= pt_check_reg;
    previous_fields <= {pt_void_reg, pt_pass_first_reg, pt_word_first_reg, pt_word_last_reg, pt_delay_reg, pt_vref_reg};
  end

  // POINT IN FLIGHT
  // The checker and every last-beat flag keep a fixed distance to the end
  // of the quiet time after the check start, and while a point is in
  // flight the attributes equal the input registers.
  always_comb begin
    if (reset_seen) begin
      rules_in_force: assert (contract_active);
      running_checker: assert (!checker_active || quiet == {1'b0, checker_left} + 9'd6);
      last_word_beat: assert (!word_last || quiet == 9'd5);
      last_expect_beat: assert (!expect_last || quiet == 9'd4);
      last_mismatch_beat: assert (!mismatch_last || quiet == 9'd3);
      last_ones_beat: assert (!ones_last || quiet == 9'd2);
      point_close: assert (!count_last || quiet == 9'd1);
      commit_start: assert (!(commit_write || commit_read) || quiet == 9'd0);
      attributes_in_flight: assert (!(checker_active || word_valid || expect_valid || mismatch_valid || ones_valid || count_last || commit_write || commit_read) || pt_check_reg || rst
                                    || {point_void, point_pass_first, point_word_first, point_word_last, point_delay, point_vref}
                                       == {pt_void_reg, pt_pass_first_reg, pt_word_first_reg, pt_word_last_reg, pt_delay_reg, pt_vref_reg});
    end
  end

  // ATTRIBUTES AT EVERY READ
  // Whenever the close or the commit reads the point attributes, the check
  // register was clear in the cycle before, and the attributes equal the
  // input registers of that cycle.
  assign attributes_read = count_last || commit_write || commit_read || commit_merge;

  always_comb begin
    if (reset_seen && attributes_read) begin
      no_check_before_read: assert (!previous_check);
      attributes_of_last_cycle: assert ({point_void, point_pass_first, point_word_first, point_word_last, point_delay, point_vref} == previous_fields);
    end
  end

endmodule

bind trn_channel point_channel_check u_point_channel_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .rst               (rst),
  .pt_check          (pt_check),
  .pt_void           (pt_void),
  .pt_pass_first     (pt_pass_first),
  .pt_word_first     (pt_word_first),
  .pt_word_last      (pt_word_last),
  .pt_delay          (pt_delay),
  .pt_vref           (pt_vref),
  .pt_beats          (pt_beats),
  .pt_check_reg      (pt_check_reg),
  .pt_void_reg       (pt_void_reg),
  .pt_pass_first_reg (pt_pass_first_reg),
  .pt_word_first_reg (pt_word_first_reg),
  .pt_word_last_reg  (pt_word_last_reg),
  .pt_delay_reg      (pt_delay_reg),
  .pt_vref_reg       (pt_vref_reg),
  .point_void        (point_void),
  .point_pass_first  (point_pass_first),
  .point_word_first  (point_word_first),
  .point_word_last   (point_word_last),
  .point_delay       (point_delay),
  .point_vref        (point_vref),
  .checker_active    (checker_active),
  .checker_left      (checker_left),
  .word_valid        (word_valid),
  .word_last         (word_last),
  .expect_valid      (expect_valid),
  .expect_last       (expect_last),
  .mismatch_valid    (mismatch_valid),
  .mismatch_last     (mismatch_last),
  .ones_valid        (ones_valid),
  .ones_last         (ones_last),
  .count_last        (count_last),
  .commit_write      (commit_write),
  .commit_read       (commit_read),
  .commit_merge      (commit_merge)
);
