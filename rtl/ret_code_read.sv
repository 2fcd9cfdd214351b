// Output FIFO read side

module ret_code_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       wr_clk,
  input  logic       wr_en,
  input  logic [4:0] wr_addr,
  input  logic [1:0] line_data,
  input  logic [5:0] wr_gray,
  output logic [5:0] rd_gray,
  output logic [4:0] rd_addr,
  output logic       send,
  output logic       underflow_toggle,
  output logic       line_active
);

  localparam int START_LEVEL = 8;

  // Bring the write pointer over and convert it to binary
  logic [5:0] wr_gray_sync;
  logic [5:0] wr_sync_bin;
  logic [5:0] wr_bin;

  ret_sync #(
    .WIDTH (6)
  ) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      wr_sync_bin[i] = ^(wr_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin <= '0;
    end else begin
      wr_bin <= wr_sync_bin;
    end
  end

  // Store the line bits beside the read control
  logic [5:0] rd_bin;
  logic [1:0] head_line;

  ret_fifo_store #(
    .WIDTH     (2),
    .ADDR_BITS (5)
  ) u_store (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (line_data),
    .rd_addr (rd_bin[4:0]),
    .rd_data (head_line)
  );

  // Start a line at the start level, then pop every cycle to its end
  logic [5:0] level;
  logic       present;
  logic       start;
  logic       take;

  assign level = wr_bin - rd_bin;
  assign present = (level != 6'd0);
  assign start = ~line_active & head_line[0] & (level >= 6'(START_LEVEL));
  assign take = start | (line_active & present);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      rd_bin <= '0;
      underflow_toggle <= 1'b0;
    end else begin
      if (take) begin
        rd_bin <= rd_bin + 6'd1;
      end
      if (take & head_line[1]) begin
        line_active <= 1'b0;
      end else if (start) begin
        line_active <= 1'b1;
      end
      if (line_active & ~present) begin
        underflow_toggle <= ~underflow_toggle;
      end
    end
  end

  // Hand the popped word to the code ports, and publish the pointer once they hold it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send <= 1'b0;
      rd_addr <= '0;
      rd_gray <= '0;
    end else begin
      send <= take;
      rd_addr <= rd_bin[4:0];
      rd_gray <= rd_bin ^ (rd_bin >> 1);
    end
  end

endmodule
