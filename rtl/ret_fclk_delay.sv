// Forwarded clock delay chain

module ret_fclk_delay #(
  parameter int STAGES = 3
) (
  input  logic clk,
  output logic fclk
);

  logic [STAGES:0] tap;

  // Invert first, so that the forwarded edge follows the falling PCLK edge
  sg13g2_inv_1 u_invert (
    .Y (tap[0]),
    .A (clk)
  );

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_delay (
      .X (tap[i+1]),
      .A (tap[i])
    );
  end

  assign fclk = tap[STAGES];

endmodule
