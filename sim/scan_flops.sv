// Zero-delay models of the kit's scan flip-flops for gate-level simulation.

// The kit's own models build the flip-flop from gates around a primitive table. In a
// zero-delay simulation a flip-flop two buffers down the clock tree then samples its
// neighbour's new output, so a chain shifts through several stages in one edge. These
// models update QN as a nonblocking assignment instead, after every clock edge of the time
// step has been seen.
`define SCAN_FLOP(name) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`undef SCAN_FLOP
