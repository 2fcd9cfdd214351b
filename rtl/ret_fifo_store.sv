// FIFO storage

module ret_fifo_store #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 6
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  logic [WIDTH-1:0] words [2**ADDR_BITS];

  // Write on the writer's clock
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      words[wr_addr] <= wr_data;
    end
  end

  // Read without a clock, because the reader's pointers keep a word stable while it is read
  assign rd_data = words[rd_addr];

endmodule
