// Input FIFO, VCLK to CLK

module ret_video_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       push,
  input  logic [7:0] push_word,
  output logic       overflow_toggle,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_word
);

  // Advance the write pointer on each accepted word
  logic [6:0] wr_bin;
  logic [6:0] wr_bin_next;
  logic [6:0] wr_gray;
  logic [6:0] rd_gray;
  logic [6:0] rd_gray_wr;
  logic       full;
  logic       write;

  ret_sync #(
    .WIDTH (7)
  ) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  assign full = (wr_gray == {~rd_gray_wr[6:5], rd_gray_wr[4:0]});
  assign write = push & ~full;
  assign wr_bin_next = wr_bin + 7'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Flag a word dropped at a full FIFO
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (push & full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // Store the words
  logic [7:0] read_word;
  logic [6:0] rd_bin;

  ret_fifo_store #(
    .WIDTH     (8),
    .ADDR_BITS (6)
  ) u_store (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (wr_bin[5:0]),
    .wr_data (push_word),
    .rd_addr (rd_bin[5:0]),
    .rd_data (read_word)
  );

  // Prefetch the next word into the head register
  logic [6:0] rd_bin_next;
  logic [6:0] wr_gray_rd;
  logic       filled;
  logic       load;

  ret_sync #(
    .WIDTH (7)
  ) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign filled = (rd_gray != wr_gray_rd);
  assign load = filled & (~head_valid | pop);
  assign rd_bin_next = rd_bin + 7'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      head_valid <= 1'b0;
      head_word <= '0;
    end else begin
      if (load) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        head_word <= read_word;
      end
      if (load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
