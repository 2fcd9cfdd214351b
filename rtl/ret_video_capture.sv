// Video capture

module ret_video_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,
  input  logic [3:0] vid_pixel,
  input  logic       vid_lsync,
  input  logic       vid_psync,
  output logic       push,
  output logic [7:0] push_word
);

  // Sample the pads
  logic [3:0] pixel_pad;
  logic       lsync_pad;
  logic       psync_pad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_pad <= '0;
      lsync_pad <= 1'b0;
      psync_pad <= 1'b0;
    end else begin
      pixel_pad <= vid_pixel;
      lsync_pad <= vid_lsync;
      psync_pad <= vid_psync;
    end
  end

  // Open the port once the dispatcher has left reset
  logic open;

  ret_sync u_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (open)
  );

  // Find line starts and ends
  logic lsync_last;
  logic in_line;
  logic psync_low_seen;
  logic line_start;
  logic page_start;
  logic pixel_word;
  logic end_word;

  assign line_start = open & lsync_pad & ~lsync_last;
  assign page_start = line_start & psync_pad & psync_low_seen;
  assign pixel_word = lsync_pad & (line_start | in_line);
  assign end_word = in_line & ~lsync_pad;

  // Keep LSYNC high while closed, so that a line already running at the opening is skipped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsync_last <= 1'b1;
      in_line <= 1'b0;
    end else if (!open) begin
      lsync_last <= 1'b1;
      in_line <= 1'b0;
    end else begin
      lsync_last <= lsync_pad;
      in_line <= pixel_word;
    end
  end

  // Track PSYNC low between pages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psync_low_seen <= 1'b0;
    end else if (open & ~psync_pad) begin
      psync_low_seen <= 1'b1;
    end else if (line_start) begin
      psync_low_seen <= 1'b0;
    end
  end

  // Form the FIFO word: {end, first, page, psync, K, Y, M, C}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_word <= '0;
    end else begin
      push <= pixel_word | end_word;
      if (end_word) begin
        push_word <= 8'h80;
      end else begin
        push_word <= {1'b0, line_start, page_start, line_start & psync_pad, pixel_pad};
      end
    end
  end

endmodule
