// Two-stage reset synchronizer with a test-mode bypass
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] released;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      released <= 2'b00;
    else
      released <= {released[0], 1'b1};
  end

  // In test mode the reset follows its pin, so scan shift is not held in reset.
  assign reset = test_mode ? !reset_n : !released[1];

endmodule
