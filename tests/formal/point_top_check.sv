// Rules of the point inputs at the boundary registers of the four partitions, attached to trn_top for the formal run.
module point_top_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        boundary_rst_n [4],
  input  logic        boundary_pt_check [4],
  input  logic        boundary_pt_void [4],
  input  logic        boundary_pt_pass_first [4],
  input  logic        boundary_pt_word_first [4],
  input  logic        boundary_pt_word_last [4],
  input  logic [5:0]  boundary_pt_delay [4],
  input  logic [4:0]  boundary_pt_vref [4],
  input  logic [7:0]  boundary_pt_beats [4],
  input  logic [2:0]  phase,
  input  logic [8:0]  clear_count,
  input  logic [9:0]  elapsed,
  input  logic [9:0]  check_wait,
  input  logic [9:0]  request_wait,
  input  logic [9:0]  drain_wait,
  input  logic        check_pending,
  input  logic        first_request,
  input  logic        accepted,
  input  logic        cmd_valid,
  input  logic        sequencer_check,
  input  logic [7:0]  sequencer_beats,
  input  logic [14:0] sequencer_fields
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] CLEAR  = 3'd1;
  localparam logic [2:0] LOAD   = 3'd2;
  localparam logic [2:0] SWEEP  = 3'd3;
  localparam logic [2:0] CENTER = 3'd4;

  // RESET LENGTH
  // The synchronized core reset, once raised, stays high for a second
  // cycle. The specified minimum of 100 ns gives far more.
  logic reset_previous = 1'b0;
  logic reset_before   = 1'b0;
  logic started        = 1'b0;
  logic reset_done     = 1'b0;            // the core reset has been high for two cycles

  always_ff @(posedge clk) begin
    reset_previous <= rst;
    reset_before   <= reset_previous;
    started        <= 1'b1;
    if (rst && reset_previous) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    reset_two_cycles: assume (!reset_previous || reset_before || rst);
  end

  // PARTITIONS
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        active;
    logic [8:0]  quiet;
    logic [14:0] fields;
    logic [10:0] quiet_end;                 // elapsed count at which the quiet time ends

    assign fields    = {boundary_pt_void[c], boundary_pt_pass_first[c], boundary_pt_word_first[c], boundary_pt_word_last[c], boundary_pt_delay[c], boundary_pt_vref[c]};
    assign quiet_end = {3'b0, sequencer_beats} + {1'b0, check_wait} + 11'd10;

    point_contract #(
      .PROVE (1'b1)
    ) u_contract (
      .clk           (clk),
      .rst_n         (boundary_rst_n[c]),
      .pt_check      (boundary_pt_check[c]),
      .pt_void       (boundary_pt_void[c]),
      .pt_pass_first (boundary_pt_pass_first[c]),
      .pt_word_first (boundary_pt_word_first[c]),
      .pt_word_last  (boundary_pt_word_last[c]),
      .pt_delay      (boundary_pt_delay[c]),
      .pt_vref       (boundary_pt_vref[c]),
      .pt_beats      (boundary_pt_beats[c]),
      .active        (active),
      .quiet         (quiet)
    );

    // SEQUENCER STATE
    // Invariants that close the induction. A training holds its copied
    // settings, its checks lie S apart, and the quiet time of the last
    // check ends before the next check can leave the sequencer.
    always_comb begin
      quiet_range: assert (quiet <= 9'd262);
      partition_reset: assert (!started || boundary_rst_n[c] == !reset_previous);
      reset_before_rules: assert (!active || reset_done);
      if (reset_done) begin
        legal_phase: assert (phase <= CENTER);
        settings_of_training: assert (phase == IDLE || (check_wait >= 10'd3 && check_wait <= 10'd250 && check_wait + 10'd2 <= request_wait
                                                        && {2'b0, sequencer_beats} + 10'd8 <= request_wait
                                                        && drain_wait == {2'b0, sequencer_beats} + check_wait + 10'd21));
        first_request_alone: assert (!(first_request && (phase == LOAD || phase == SWEEP)) || (!check_pending && !sequencer_check && !boundary_pt_check[c] && quiet == 9'd0));
        requests_in_load_or_sweep: assert (phase == LOAD || phase == SWEEP || (!cmd_valid && !accepted));
        no_check_outside_sweep: assert (phase == SWEEP || (!check_pending && !sequencer_check && !boundary_pt_check[c]));
        quiet_before_clear_ends: assert (phase != CLEAR || quiet == 9'd0 || {1'b0, quiet} + {1'b0, clear_count} <= 10'd262);
        quiet_after_sweep: assert (!(phase == LOAD || phase == CENTER) || quiet == 9'd0);
        fields_loaded: assert (rst || sequencer_check || fields == sequencer_fields);
        sequencer_check_alone: assert (!sequencer_check || (!check_pending && !accepted && !cmd_valid && elapsed == check_wait + 10'd1 && quiet <= 9'd1));
        boundary_check_alone: assert (!boundary_pt_check[c] || (!check_pending && !accepted && !cmd_valid && elapsed == check_wait + 10'd2 && boundary_pt_beats[c] == sequencer_beats));
        pending_check: assert (!check_pending || (elapsed <= check_wait && !cmd_valid && !accepted && (quiet == 9'd0 || {2'b0, quiet} + {1'b0, elapsed} <= {1'b0, check_wait} + 11'd2)));
        request_accepted: assert (!accepted || quiet == 9'd0 || {1'b0, quiet} <= check_wait + 10'd1);
        request_waiting: assert (!cmd_valid || quiet == 9'd0 || {1'b0, quiet} <= check_wait + 10'd2);
        quiet_after_check: assert (phase != SWEEP || check_pending || accepted || cmd_valid || quiet == 9'd0 || {2'b0, quiet} + {1'b0, elapsed} <= quiet_end);
      end
    end
  end

endmodule

bind trn_top point_top_check u_point_top_check (
  .clk                    (clk),
  .rst                    (rst),
  .boundary_rst_n         (boundary_rst_n),
  .boundary_pt_check      (boundary_pt_check),
  .boundary_pt_void       (boundary_pt_void),
  .boundary_pt_pass_first (boundary_pt_pass_first),
  .boundary_pt_word_first (boundary_pt_word_first),
  .boundary_pt_word_last  (boundary_pt_word_last),
  .boundary_pt_delay      (boundary_pt_delay),
  .boundary_pt_vref       (boundary_pt_vref),
  .boundary_pt_beats      (boundary_pt_beats),
  .phase                  (u_sequencer.phase),
  .clear_count            (u_sequencer.clear_count),
  .elapsed                (u_sequencer.elapsed),
  .check_wait             (u_sequencer.check_wait),
  .request_wait           (u_sequencer.request_wait),
  .drain_wait             (u_sequencer.drain_wait),
  .check_pending          (u_sequencer.check_pending),
  .first_request          (u_sequencer.first_request),
  .accepted               (u_sequencer.accepted),
  .cmd_valid              (u_sequencer.cmd_valid),
  .sequencer_check        (sequencer_pt_check),
  .sequencer_beats        (sequencer_pt_beats),
  .sequencer_fields       ({sequencer_pt_void, sequencer_pt_pass_first, sequencer_pt_word_first, sequencer_pt_word_last, sequencer_pt_delay, sequencer_pt_vref})
);
