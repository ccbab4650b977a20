// Two-flop reset synchronizer with a test-mode bypass.
module tsd_reset_sync (
  input  logic clk,
  input  logic reset_n,    // asynchronous pin
  input  logic test_mode,
  output logic rst         // synchronous, active high
);

  logic stage1;
  logic stage2;

  // The pin is sampled like any asynchronous level, so assertion also takes two edges.
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  assign rst = test_mode ? ~reset_n : stage2;

endmodule
