// Reset synchronizer

module ret_reset_sync (
  input  logic clk,
  input  logic pad_rst_n,
  input  logic soft_reset,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // Assert from the pad or the soft reset, and hold in reset during test
  assign clear_n = pad_rst_n & ~soft_reset & ~test_mode;

  // Release on the second clock edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Give the reset to the tester in test mode
  assign rst_n = test_mode ? pad_rst_n : second_stage;

endmodule
