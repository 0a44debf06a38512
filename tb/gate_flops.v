// Kit scan flops with a 10 ps clock-to-output delay for zero-delay netlist simulation.
`timescale 1ns/1ps

// Without the delay, a flop behind a clock buffer or gate that the netlist
// simulation evaluates late would take its neighbour's new value.

module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx4_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule
