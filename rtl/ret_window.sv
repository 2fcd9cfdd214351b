// Pixel window

module ret_window #(
  parameter int REACH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [8:0]        column_in,
  output logic [2*REACH:0]  row_above,
  output logic [2*REACH:0]  row_center,
  output logic [2*REACH:0]  row_below,
  output logic [8:0]        column_west,
  output logic [8:0]        column_center,
  output logic [8:0]        column_east,
  output logic [127:0]      group
);

  // Rows 3 to 5 hold columns -REACH to +REACH at bit c + REACH. The other rows are read only at
  // columns -1 to +1 and by the line-store write, so they stop at column -1 (bit c + 1).
  logic [REACH+1:0] row_0;
  logic [REACH+1:0] row_1;
  logic [REACH+1:0] row_2;
  logic [2*REACH:0] row_3;
  logic [2*REACH:0] row_4;
  logic [2*REACH:0] row_5;
  logic [REACH+1:0] row_6;
  logic [REACH+1:0] row_7;
  logic [REACH+1:0] row_8;

  // Shift in the new column at +REACH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_0 <= '0;
      row_1 <= '0;
      row_2 <= '0;
      row_3 <= '0;
      row_4 <= '0;
      row_5 <= '0;
      row_6 <= '0;
      row_7 <= '0;
      row_8 <= '0;
    end else begin
      row_0 <= {column_in[0], row_0[REACH+1:1]};
      row_1 <= {column_in[1], row_1[REACH+1:1]};
      row_2 <= {column_in[2], row_2[REACH+1:1]};
      row_3 <= {column_in[3], row_3[2*REACH:1]};
      row_4 <= {column_in[4], row_4[2*REACH:1]};
      row_5 <= {column_in[5], row_5[2*REACH:1]};
      row_6 <= {column_in[6], row_6[REACH+1:1]};
      row_7 <= {column_in[7], row_7[REACH+1:1]};
      row_8 <= {column_in[8], row_8[REACH+1:1]};
    end
  end

  assign row_above = row_3;
  assign row_center = row_4;
  assign row_below = row_5;

  // Tap the three center columns
  assign column_west = {row_8[0], row_7[0], row_6[0], row_5[REACH-1], row_4[REACH-1], row_3[REACH-1], row_2[0], row_1[0], row_0[0]};
  assign column_center = {row_8[1], row_7[1], row_6[1], row_5[REACH], row_4[REACH], row_3[REACH], row_2[1], row_1[1], row_0[1]};
  assign column_east = {row_8[2], row_7[2], row_6[2], row_5[REACH+1], row_4[REACH+1], row_3[REACH+1], row_2[2], row_1[2], row_0[2]};

  // Tap the last 16 columns of rows 1 to 8 for the line-store write
  // Stored row r is window row r + 1, so the next line sees them one row higher.
  assign group = {row_8[REACH+1:REACH-14], row_7[REACH+1:REACH-14], row_6[REACH+1:REACH-14], row_5[2*REACH:2*REACH-15],
                  row_4[2*REACH:2*REACH-15], row_3[2*REACH:2*REACH-15], row_2[REACH+1:REACH-14], row_1[REACH+1:REACH-14]};

endmodule
