// Mux-D scan flop of the primary threshold voltage in place of every flop of synthesis.
module $_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire QN;

  // Flops are scan flops from synthesis on, so that they keep their names and the
  // constraints on their pins. SE and SI stay low until the scan hook connects them.
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D),
    .SE  (1'b0),
    .SI  (1'b0),
    .QN  (QN)
  );

  \$_NOT_ inverter (
    .A (QN),
    .Y (Q)
  );

endmodule
