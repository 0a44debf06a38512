// PRBS31 pattern source that delivers 64 registered bits a cycle and restarts from its seed.
module trn_prbs_source (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic        restart,
  input  logic [30:0] seed,
  output logic [63:0] word
);

  logic        gated_clk;
  logic [63:0] next_word;

  trn_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // NEXT 64 BITS
  // The upper 31 bits of the word are the generator state, so no separate state register is kept.
  function automatic logic [63:0] advance(input logic [30:0] state);
    logic [94:0] sequence_bits;
    sequence_bits[30:0] = state;
    for (int index = 31; index < 95; index++) begin
      sequence_bits[index] = sequence_bits[index-31] ^ sequence_bits[index-28];
    end
    return sequence_bits[94:31];
  endfunction

  assign next_word = advance(word[63:33]);

  // WORD REGISTER
  always_ff @(posedge gated_clk) begin
    if (restart) begin
      word[63:33] <= seed;
    end else begin
      word[63:33] <= next_word[63:33];
    end
    word[32:0] <= next_word[32:0];
  end

endmodule
