// Flop synchronizer of one bit into the clock domain of clk.
module trn_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
