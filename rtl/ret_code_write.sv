// Output FIFO write side

module ret_code_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  code_c,
  input  logic [5:0]  code_m,
  input  logic [5:0]  code_y,
  input  logic [5:0]  code_k,
  input  logic        claim,
  output logic        credit,
  input  logic        write,
  input  logic        line_start,
  input  logic        line_end,
  output logic        wr_en,
  output logic [4:0]  wr_addr,
  output logic [11:0] east_data,
  output logic [11:0] north_data,
  output logic [1:0]  line_data,
  output logic [5:0]  wr_gray,
  input  logic [5:0]  rd_gray
);

  // Carry each plane's code one stage toward its port
  logic [5:0] transport_c;
  logic [5:0] transport_m;
  logic [5:0] transport_y;
  logic [5:0] transport_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_c <= '0;
      transport_m <= '0;
      transport_y <= '0;
      transport_k <= '0;
    end else begin
      transport_c <= code_c;
      transport_m <= code_m;
      transport_y <= code_y;
      transport_k <= code_k;
    end
  end

  assign east_data = {transport_m, transport_c};
  assign north_data = {transport_k, transport_y};
  assign line_data = {line_end, line_start};

  // Advance the write pointer on each FIFO write
  logic [5:0] wr_bin;
  logic [5:0] wr_bin_next;

  assign wr_bin_next = wr_bin + 6'd1;
  assign wr_en = write;
  assign wr_addr = wr_bin[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Bring the read pointer over and convert it to binary
  logic [5:0] rd_gray_sync;
  logic [5:0] rd_bin;
  logic [5:0] rd_sync_bin;

  ret_sync #(
    .WIDTH (6)
  ) u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rd_sync_bin[i] = ^(rd_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= '0;
    end else begin
      rd_bin <= rd_sync_bin;
    end
  end

  // Count every output from its claim, so that the words in flight always have room
  logic [5:0] claimed;
  logic [5:0] used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
    end else if (claim) begin
      claimed <= claimed + 6'd1;
    end
  end

  assign used = claimed - rd_bin;
  assign credit = (used < 6'd32);

endmodule
