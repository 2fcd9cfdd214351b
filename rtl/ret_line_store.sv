// Line store

module ret_line_store #(
  parameter int REACH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_first,
  input  logic         in_page,
  input  logic         in_flush,
  input  logic [127:0] write_data,
  output logic [7:0]   column
);

  // Every edge of clk is an advance. Bit r * 16 + j of an address holds stored row r (line n-8+r
  // for the line n that reads it) at column j of a 16-pixel group, rows 0 to 3 in the low SRAM.

  localparam int FLUSH_BITS = $clog2(REACH);

  logic [3:0]            column_index;
  logic [9:0]            group_index;
  logic                  flushing;
  logic [FLUSH_BITS-1:0] flush_count;
  logic                  dirty;
  logic [7:0]            rows_valid;

  // Schedule one write and one read per group
  // A group is written at column 0 of the next group, from the window's newest 16 columns. The next
  // group is read at column 14, so that its data reach the read-data flops before column 0. In the
  // flush, group 0 of the next line is read on every edge that does not write.
  logic       write_now;
  logic       read_now;
  logic [9:0] address;

  assign write_now = dirty && column_index == 4'd0;
  assign read_now = !write_now && (flushing || column_index == 4'd14);

  always_comb begin
    if (write_now) begin
      address = group_index - 10'd1;
    end else if (flushing) begin
      address = '0;
    end else begin
      address = group_index + 10'd1;
    end
  end

  // Instantiate the two SRAMs
  logic [63:0] low_data;
  logic [63:0] high_data;

  ret_sram_1024x64 u_sram_low (
    .clk          (clk),
    .enable       (write_now | read_now),
    .write_enable (write_now),
    .read_enable  (read_now),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (low_data)
  );

  ret_sram_1024x64 u_sram_high (
    .clk          (clk),
    .enable       (write_now | read_now),
    .write_enable (write_now),
    .read_enable  (read_now),
    .address      (address),
    .write_data   (write_data[127:64]),
    .read_data    (high_data)
  );

  // Capture the read data at the SRAM pins
  // The flops load only on the advance after a read, through their own clock gate, so the line
  // store never relies on A_DOUT holding its value across a write or a no-operation cycle.
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_now;
    end
  end

  // Also run the capture clock in reset, so that the capture flops clear through their clock when reset is
  // low from the start of a two-state simulation and has no falling edge
  ret_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  logic [7:0][15:0] read_data;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= {high_data, low_data};
    end
  end

  // Track the position and the lines above
  // The position restarts after exactly REACH flush advances, which is where the next line begins.
  logic [7:0] line_rows_valid;
  logic [7:0] rows_in_use;

  assign line_rows_valid = in_page ? 8'd0 : {1'b1, rows_valid[7:1]};
  assign rows_in_use = in_first ? line_rows_valid : rows_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_index <= '0;
      group_index <= '0;
      flushing <= 1'b0;
      flush_count <= '0;
      dirty <= 1'b0;
      rows_valid <= '0;
    end else begin
      if (in_flush && flush_count == FLUSH_BITS'(REACH - 1)) begin
        column_index <= '0;
        group_index <= '0;
        flushing <= 1'b0;
        flush_count <= '0;
      end else begin
        column_index <= column_index + 4'd1;
        if (column_index == 4'd15) begin
          group_index <= group_index + 10'd1;
        end
        if (in_flush) begin
          flushing <= 1'b1;
          flush_count <= flush_count + 1'b1;
        end
      end
      if (!in_flush) begin
        dirty <= 1'b1;
      end else if (write_now) begin
        dirty <= 1'b0;
      end
      rows_valid <= rows_in_use;
    end
  end

  // Select the entering column, white above the page and in the flush
  for (genvar row = 0; row < 8; row++) begin : select_row
    assign column[row] = read_data[row][column_index] & rows_in_use[row] & !in_flush;
  end

endmodule
