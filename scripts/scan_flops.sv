// Scan flop models with a delayed output

`timescale 1ns / 1ps

// Kit scan flops with 20 ps at QN
module scan_flop_rising (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire captured;

  SDFHx1_ASAP7_75t_R model (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.02 QN = captured;

endmodule

module scan_flop_falling (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire captured;

  SDFLx1_ASAP7_75t_R model (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.02 QN = captured;

endmodule
