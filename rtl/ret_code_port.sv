// Code port, two planes

module ret_code_port (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [11:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic [4:0]  rd_addr,
  input  logic        send,
  output logic [5:0]  code_low,
  output logic [5:0]  code_high
);

  logic [11:0] read_word;

  ret_fifo_store #(
    .WIDTH     (12),
    .ADDR_BITS (5)
  ) u_store (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_addr (rd_addr),
    .rd_data (read_word)
  );

  // Load the code registers beside the pads, 0 when nothing is sent
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      code_low <= '0;
      code_high <= '0;
    end else if (send) begin
      code_low <= read_word[5:0];
      code_high <= read_word[11:6];
    end else begin
      code_low <= '0;
      code_high <= '0;
    end
  end

endmodule
