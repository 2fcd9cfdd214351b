// Edge-smoothing plane

module ret_plane #(
  parameter int REACH = ret_pkg::REACH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_pixel,
  input  logic        in_first,
  input  logic        in_page,
  input  logic        in_flush,
  input  logic        cfg_enable,
  input  logic [63:0] cfg_table,
  output logic [5:0]  out_code,
  output logic        out_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_in,
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        test_mode,
  output logic        scan_out
);

  localparam int RUN_BITS = $clog2(REACH + 1);

  // Gate the window and the line store on each advance
  logic advance;
  logic window_clk;

  assign advance = in_valid & cfg_enable;

  // Also run the window clock in reset, so that the window and line-store flops clear through their clock
  // when reset is low from the start of a two-state simulation and has no falling edge
  ret_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  // Register the advance strobe as the center's valid bit
  logic center_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
    end else begin
      center_valid <= advance;
    end
  end

  // Line store and window
  logic [7:0]       stored_column;
  logic [127:0]     group;
  logic [2*REACH:0] row_above;
  logic [2*REACH:0] row_center;
  logic [2*REACH:0] row_below;
  logic [8:0]       column_west;
  logic [8:0]       column_center;
  logic [8:0]       column_east;

  ret_line_store #(
    .REACH (REACH)
  ) u_line_store (
    .clk        (window_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_first   (in_first),
    .in_page    (in_page),
    .in_flush   (in_flush),
    .write_data (group),
    .column     (stored_column)
  );

  ret_window #(
    .REACH (REACH)
  ) u_window (
    .clk           (window_clk),
    .rst_n         (rst_n),
    .column_in     ({in_pixel, stored_column}),
    .row_above     (row_above),
    .row_center    (row_center),
    .row_below     (row_below),
    .column_west   (column_west),
    .column_center (column_center),
    .column_east   (column_east),
    .group         (group)
  );

  // Run counters and interpolator
  logic                select_valid;
  logic                select_pixel;
  logic                select_plain;
  logic [1:0]          select_phase;
  logic [RUN_BITS-1:0] select_before;
  logic [RUN_BITS-1:0] select_after;
  logic [1:0]          select_end_before;
  logic [1:0]          select_end_after;

  ret_edge_runs #(
    .REACH (REACH)
  ) u_edge_runs (
    .clk               (clk),
    .rst_n             (rst_n),
    .center_valid      (center_valid),
    .row_above         (row_above),
    .row_center        (row_center),
    .row_below         (row_below),
    .column_west       (column_west),
    .column_center     (column_center),
    .column_east       (column_east),
    .select_valid      (select_valid),
    .select_pixel      (select_pixel),
    .select_plain      (select_plain),
    .select_phase      (select_phase),
    .select_before     (select_before),
    .select_after      (select_after),
    .select_end_before (select_end_before),
    .select_end_after  (select_end_after)
  );

  ret_interp #(
    .REACH (REACH)
  ) u_interp (
    .clk               (clk),
    .rst_n             (rst_n),
    .select_valid      (select_valid),
    .select_pixel      (select_pixel),
    .select_plain      (select_plain),
    .select_phase      (select_phase),
    .select_before     (select_before),
    .select_after      (select_after),
    .select_end_before (select_end_before),
    .select_end_after  (select_end_after),
    .cfg_enable        (cfg_enable),
    .cfg_table         (cfg_table),
    .out_code          (out_code),
    .out_valid         (out_valid)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 1'b0;

endmodule
