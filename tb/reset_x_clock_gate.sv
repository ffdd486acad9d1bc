// Four-state model of the kit's clock gate cell, for the reset simulation only.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  // LATCH AND GATE
  // An unknown enable is taken as a closed gate, the worst case for a reset. Icarus would
  // otherwise take the edge into X as a rising edge and clear the flip-flops behind the gate.
  logic latched;
  wire  latch_input;

  assign latch_input = ENA | SE;

  always_latch begin
    if (!CLK)
      latched = latch_input;
  end

  assign GCLK = CLK & (latched === 1'b1);

  // ENABLE CHECK
  // Icarus 13 gives $isunknown of an operator expression as 1, so it is given a plain net.
  int unknown_edges = 0;

  initial reset_x_tb.gates++;

  always @(posedge CLK) begin
    if (reset_x_tb.gates_checked && $isunknown(latch_input)) begin
      unknown_edges++;
      reset_x_tb.gate_unknown_edges++;
      if (unknown_edges == 1)
        $display("reset_x: enable of %m is %b at %0.3f ns", latch_input, $realtime);
    end
  end

endmodule
