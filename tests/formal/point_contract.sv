// Rules of the point inputs of trn_channel, proved at the top's boundary registers and assumed at the partition.
module point_contract #(
  parameter bit PROVE = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pt_check,
  input  logic       pt_void,
  input  logic       pt_pass_first,
  input  logic       pt_word_first,
  input  logic       pt_word_last,
  input  logic [5:0] pt_delay,
  input  logic [4:0] pt_vref,
  input  logic [7:0] pt_beats,
  output logic       active,                // rules in force, once rst_n has been low for two cycles
  output logic [8:0] quiet                  // cycles left in which no check may start
);

  logic [14:0] fields;
  logic [14:0] previous_fields;
  logic        reset_before = 1'b0;

  assign fields = {pt_void, pt_pass_first, pt_word_first, pt_word_last, pt_delay, pt_vref};

  initial begin
    active = 1'b0;
    quiet  = 9'd0;
  end

  always_ff @(posedge clk) begin
    previous_fields <= fields;
    reset_before    <= !rst_n;
    if (!rst_n && reset_before) begin
      active <= 1'b1;
    end

    if (pt_check) begin
      quiet <= {1'b0, pt_beats} + 9'd7;
    end else if (quiet != 9'd0) begin
      quiet <= quiet - 9'd1;
    end
  end

  // FIELDS HELD BETWEEN CHECKS
  // Once rst_n has been low for two cycles, the fields change only together
  // with a check start, or while rst_n is low.
  //
  // CHECK SPACING
  // A check start of B beats is followed by at least B + 6 cycles without
  // one, so the last commit of a point is over before the next start
  // reaches the partition's check register.
  if (PROVE) begin : g_prove
    always_comb begin
      fields_held: assert (!active || fields == previous_fields || pt_check || !rst_n);
      check_spacing: assert (!active || quiet == 9'd0 || !pt_check);
    end
  end else begin : g_assume
    always_comb begin
      fields_held: assume (!active || fields == previous_fields || pt_check || !rst_n);
      check_spacing: assume (!active || quiet == 9'd0 || !pt_check);
    end
  end

endmodule
