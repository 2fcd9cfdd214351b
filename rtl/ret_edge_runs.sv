// Edge run measurement

module ret_edge_runs #(
  parameter int REACH = 32,
  localparam int RUN_BITS = $clog2(REACH + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                center_valid,
  input  logic [2*REACH:0]    row_above,
  input  logic [2*REACH:0]    row_center,
  input  logic [2*REACH:0]    row_below,
  input  logic [8:0]          column_west,
  input  logic [8:0]          column_center,
  input  logic [8:0]          column_east,
  output logic                select_valid,
  output logic                select_pixel,
  output logic                select_plain,
  output logic [1:0]          select_phase,
  output logic [RUN_BITS-1:0] select_before,
  output logic [RUN_BITS-1:0] select_after,
  output logic [1:0]          select_end_before,
  output logic [1:0]          select_end_after
);

  // Run ends are coded {into_q, into_p}: 2'b01 is INTO_P (-1), 2'b10 is INTO_Q (+1), 2'b00 is OPEN.

  // Prefix AND in log2(REACH) levels
  function automatic logic [REACH-1:0] prefix_and(input logic [REACH-1:0] bits);
    logic [REACH-1:0] result;
    result = bits;
    for (int span = 1; span < REACH; span = span * 2) begin
      result = result & ~(~result << span);
    end
    return result;
  endfunction

  // Encode a one-hot run end as the run length
  function automatic logic [RUN_BITS-1:0] end_position(input logic [REACH-1:0] ends);
    logic [RUN_BITS-1:0] result;
    result = '0;
    for (int position = 0; position < REACH; position++) begin
      result = result | ({RUN_BITS{ends[position]}} & RUN_BITS'(position));
    end
    return result;
  endfunction

  logic center;
  logic up_differs;
  logic down_differs;
  logic horizontal_applies;
  logic [2*REACH:0] edge_row;
  logic [2*REACH:0] row_center_differs;
  logic [2*REACH:0] edge_row_differs;
  logic [2*REACH:0] row_pairs;

  assign center = row_center[REACH];
  assign up_differs = row_above[REACH] ^ center;
  assign down_differs = row_below[REACH] ^ center;
  assign horizontal_applies = up_differs ^ down_differs;

  // Compare rows 4 and E with the center pixel
  assign edge_row = up_differs ? row_above : row_below;
  assign row_center_differs = row_center ^ {(2*REACH+1){center}};
  assign edge_row_differs = edge_row ^ {(2*REACH+1){center}};
  assign row_pairs = ~row_center_differs & edge_row_differs;

  // Horizontal runs, index 0 next to the center
  logic [REACH-1:0] left_pairs;
  logic [REACH-1:0] right_pairs;
  logic [REACH-1:0] left_center_differs;
  logic [REACH-1:0] right_center_differs;
  logic [REACH-1:0] left_edge_differs;
  logic [REACH-1:0] right_edge_differs;

  always_comb begin
    for (int index = 0; index < REACH; index++) begin
      left_pairs[index] = row_pairs[REACH-1-index];
      left_center_differs[index] = row_center_differs[REACH-1-index];
      left_edge_differs[index] = edge_row_differs[REACH-1-index];
      right_pairs[index] = row_pairs[REACH+1+index];
      right_center_differs[index] = row_center_differs[REACH+1+index];
      right_edge_differs[index] = edge_row_differs[REACH+1+index];
    end
  end

  // Find the first broken pair on each side
  logic [REACH-1:0] left_prefix;
  logic [REACH-1:0] right_prefix;
  logic [REACH-1:0] left_ends;
  logic [REACH-1:0] right_ends;

  assign left_prefix = prefix_and(left_pairs);
  assign right_prefix = prefix_and(right_pairs);
  assign left_ends = ~left_pairs & {left_prefix[REACH-2:0], 1'b1};
  assign right_ends = ~right_pairs & {right_prefix[REACH-2:0], 1'b1};

  logic [RUN_BITS-1:0] left_length;
  logic [RUN_BITS-1:0] right_length;
  logic [1:0] left_end;
  logic [1:0] right_end;

  assign left_length = left_prefix[REACH-1] ? RUN_BITS'(REACH) : end_position(left_ends);
  assign right_length = right_prefix[REACH-1] ? RUN_BITS'(REACH) : end_position(right_ends);

  // Type the end from the broken pair
  assign left_end[0] = |(left_ends & left_edge_differs);
  assign left_end[1] = |(left_ends & ~left_center_differs);
  assign right_end[0] = |(right_ends & right_edge_differs);
  assign right_end[1] = |(right_ends & ~right_center_differs);

  // Vertical candidate on columns 0 and E
  logic left_differs;
  logic right_differs;
  logic vertical_applies;
  logic [8:0] edge_column;

  assign left_differs = row_center[REACH-1] ^ center;
  assign right_differs = row_center[REACH+1] ^ center;
  assign vertical_applies = left_differs ^ right_differs;
  assign edge_column = left_differs ? column_west : column_east;

  // Vertical runs, index 0 next to the center
  logic [3:0] up_center_differs;
  logic [3:0] down_center_differs;
  logic [3:0] up_edge_differs;
  logic [3:0] down_edge_differs;
  logic [3:0] up_pairs;
  logic [3:0] down_pairs;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      up_center_differs[index] = column_center[3-index] ^ center;
      up_edge_differs[index] = edge_column[3-index] ^ center;
      down_center_differs[index] = column_center[5+index] ^ center;
      down_edge_differs[index] = edge_column[5+index] ^ center;
    end
  end

  assign up_pairs = ~up_center_differs & up_edge_differs;
  assign down_pairs = ~down_center_differs & down_edge_differs;

  logic [3:0] up_prefix;
  logic [3:0] down_prefix;
  logic [3:0] up_ends;
  logic [3:0] down_ends;

  assign up_prefix = {&up_pairs, &up_pairs[2:0], &up_pairs[1:0], up_pairs[0]};
  assign down_prefix = {&down_pairs, &down_pairs[2:0], &down_pairs[1:0], down_pairs[0]};
  assign up_ends = ~up_pairs & {up_prefix[2:0], 1'b1};
  assign down_ends = ~down_pairs & {down_prefix[2:0], 1'b1};

  logic [2:0] up_length;
  logic [2:0] down_length;
  logic [1:0] up_end;
  logic [1:0] down_end;

  assign up_length = {up_prefix[3], up_ends[3] | up_ends[2], up_ends[3] | up_ends[1]};
  assign down_length = {down_prefix[3], down_ends[3] | down_ends[2], down_ends[3] | down_ends[1]};
  assign up_end[0] = |(up_ends & up_edge_differs);
  assign up_end[1] = |(up_ends & ~up_center_differs);
  assign down_end[0] = |(down_ends & down_edge_differs);
  assign down_end[1] = |(down_ends & ~down_center_differs);

  // Register the runs
  logic                runs_valid;
  logic                runs_pixel;
  logic                runs_horizontal;
  logic                runs_vertical;
  logic                runs_ink_right;
  logic [RUN_BITS-1:0] runs_left;
  logic [RUN_BITS-1:0] runs_right;
  logic [1:0]          runs_left_end;
  logic [1:0]          runs_right_end;
  logic [2:0]          runs_up;
  logic [2:0]          runs_down;
  logic [1:0]          runs_up_end;
  logic [1:0]          runs_down_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      runs_valid <= 1'b0;
      runs_pixel <= 1'b0;
      runs_horizontal <= 1'b0;
      runs_vertical <= 1'b0;
      runs_ink_right <= 1'b0;
      runs_left <= '0;
      runs_right <= '0;
      runs_left_end <= '0;
      runs_right_end <= '0;
      runs_up <= '0;
      runs_down <= '0;
      runs_up_end <= '0;
      runs_down_end <= '0;
    end else begin
      runs_valid <= center_valid;
      runs_pixel <= center;
      runs_horizontal <= horizontal_applies;
      runs_vertical <= vertical_applies;
      runs_ink_right <= ~(center ^ left_differs);
      runs_left <= left_length;
      runs_right <= right_length;
      runs_left_end <= left_end;
      runs_right_end <= right_end;
      runs_up <= up_length;
      runs_down <= down_length;
      runs_up_end <= up_end;
      runs_down_end <= down_end;
    end
  end

  // Pick the longer candidate, horizontal on a tie
  logic [RUN_BITS:0] horizontal_span;
  logic [3:0] vertical_span;
  logic take_vertical;

  assign horizontal_span = runs_left + runs_right;
  assign vertical_span = runs_up + runs_down;
  assign take_vertical = runs_vertical & (~runs_horizontal | ((RUN_BITS+1)'(vertical_span) > horizontal_span));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_pixel <= 1'b0;
      select_plain <= 1'b0;
      select_phase <= '0;
      select_before <= '0;
      select_after <= '0;
      select_end_before <= '0;
      select_end_after <= '0;
    end else begin
      select_valid <= runs_valid;
      select_pixel <= runs_pixel;
      select_plain <= ~runs_horizontal & ~runs_vertical;
      select_phase <= take_vertical ? {runs_ink_right, ~runs_ink_right} : 2'd0;
      select_before <= take_vertical ? RUN_BITS'(runs_up) : runs_left;
      select_after <= take_vertical ? RUN_BITS'(runs_down) : runs_right;
      select_end_before <= take_vertical ? runs_up_end : runs_left_end;
      select_end_after <= take_vertical ? runs_down_end : runs_right_end;
    end
  end

endmodule
