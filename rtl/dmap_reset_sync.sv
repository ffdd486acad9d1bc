// Two-stage synchroniser for an active-low reset, with a test-mode bypass.
module dmap_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,    // raw, active low
  output logic reset       // synchronised, active high
);

  logic stage1;
  logic stage2;

  // Assertion passes the stages too, because the flip-flops behind reset through their D inputs.
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // Scan shift and capture take the raw reset.
  assign reset = test_mode ? ~reset_n : ~stage2;

endmodule
