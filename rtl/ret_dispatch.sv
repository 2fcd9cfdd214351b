// Line dispatcher

module ret_dispatch #(
  // Taken from ret_pkg, as in every plane
  parameter int REACH = ret_pkg::REACH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vclk_rst_n,
  input  logic        pclk_rst_n,
  input  logic        head_valid,
  input  logic [7:0]  head_word,
  output logic        pop,
  input  logic [13:0] line_length,
  output logic        page_apply,
  output logic        plane_valid,
  output logic [3:0]  plane_pixel,
  output logic        plane_first,
  output logic        plane_page,
  output logic        plane_flush,
  input  logic        credit,
  output logic        claim,
  output logic        out_write,
  output logic        out_line_start,
  output logic        out_line_end,
  output logic        late_valid,
  output logic        lreq,
  output logic        in_page,
  output logic        short_event,
  output logic        long_event,
  output logic        page_start_event,
  output logic        page_done_event
);

  localparam int FLUSH_BITS = $clog2(REACH);

  typedef enum logic [2:0] {
    BETWEEN,
    PAGE_WAIT,
    SEND,
    FLUSH,
    DRAIN
  } state_t;

  state_t state;

  // Open once the VCLK and PCLK sides have left reset
  logic vclk_ready;
  logic pclk_ready;
  logic open;

  ret_sync #(
    .WIDTH (2)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({vclk_rst_n, pclk_rst_n}),
    .q     ({vclk_ready, pclk_ready})
  );

  assign open = vclk_ready & pclk_ready;

  // Decode the head word
  logic       head_end;
  logic       head_first;
  logic       head_page;
  logic       head_psync;
  logic [3:0] head_pixel;

  assign head_end = head_word[7];
  assign head_first = head_word[6];
  assign head_page = head_word[5];
  assign head_psync = head_word[4];
  assign head_pixel = head_word[3:0];

  // Track the line
  logic [13:0]           column;
  logic [FLUSH_BITS-1:0] flush_count;
  logic                  line_head;
  logic                  ended;
  logic                  white;
  logic                  sent;
  logic                  page_first;
  logic [2:0]            white_left;
  logic [2:0]            line_index;

  // Find the positions that matter within the line
  logic [13:0] column_next;
  logic        column_last;
  logic        past_reach;
  logic        at_reach;
  logic        flush_last;
  logic        output_rows;

  assign column_next = column + 14'd1;
  assign column_last = (column_next == line_length);
  assign past_reach = (column >= 14'(REACH));
  assign at_reach = (column == 14'(REACH));
  assign flush_last = (flush_count == FLUSH_BITS'(REACH - 1));
  assign output_rows = (line_index == 3'd4);

  // Tell this line's words from the first word of the next line, which ends it
  logic own_word;
  logic next_line_seen;
  logic source_done;

  assign own_word = head_valid & ~ended & ~(head_first & ~line_head);
  assign next_line_seen = head_valid & ~ended & head_first & ~line_head;
  assign source_done = (own_word & head_end) | next_line_seen;

  // Choose what to do with a first word between lines
  logic start_ready;
  logic page_line;
  logic white_line;

  assign start_ready = (state == BETWEEN) & open & head_valid & head_first;
  assign page_line = head_psync & in_page;
  assign white_line = ~head_psync & (white_left != 3'd0);

  // Advance when the pixel is there and the output FIFO has room for any output
  logic send_pixel;
  logic send_output;
  logic send_advance;
  logic flush_advance;
  logic advance;

  assign send_pixel = ended | (own_word & ~head_end);
  assign send_output = output_rows & past_reach;
  assign send_advance = (state == SEND) & send_pixel & (credit | ~send_output);
  assign flush_advance = (state == FLUSH) & (credit | ~output_rows);
  assign advance = send_advance | flush_advance;
  assign claim = (send_advance & send_output) | (flush_advance & output_rows);

  // Pop pixels as they are sent, and drop words that are not sent
  logic send_pop;
  logic drain_pop;
  logic between_pop;

  assign send_pop = (send_advance & ~ended) | ((state == SEND) & own_word & head_end);
  assign drain_pop = ((state == FLUSH) | (state == DRAIN)) & own_word;
  assign between_pop = (state == BETWEEN) & open & head_valid & (~head_first | ~(head_page | page_line | white_line));
  assign pop = send_pop | drain_pop | between_pop;

  // Start a page once no advance of the previous page is left in the planes
  logic [6:0] valid_delay;
  logic       pipeline_idle;

  assign pipeline_idle = ~|valid_delay;
  assign page_apply = (state == PAGE_WAIT) & pipeline_idle;

  // Step through the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BETWEEN;
      column <= '0;
      flush_count <= '0;
      line_head <= 1'b0;
      ended <= 1'b0;
      white <= 1'b0;
      sent <= 1'b0;
      page_first <= 1'b0;
      in_page <= 1'b0;
      white_left <= '0;
      line_index <= '0;
    end else begin
      case (state)
        BETWEEN: begin
          if (start_ready) begin
            column <= '0;
            line_head <= 1'b1;
            ended <= 1'b0;
            white <= ~head_psync;
            sent <= 1'b1;
            if (~head_psync) begin
              in_page <= 1'b0;
            end
            if (head_page) begin
              state <= PAGE_WAIT;
            end else if (page_line) begin
              state <= SEND;
            end else if (white_line) begin
              state <= SEND;
              white_left <= white_left - 3'd1;
            end else begin
              state <= DRAIN;
              line_head <= 1'b0;
              sent <= 1'b0;
            end
          end
        end
        PAGE_WAIT: begin
          if (pipeline_idle) begin
            state <= SEND;
            in_page <= 1'b1;
            page_first <= 1'b1;
            white_left <= 3'd4;
            line_index <= '0;
          end
        end
        SEND: begin
          if (source_done) begin
            ended <= 1'b1;
          end
          if (send_advance) begin
            column <= column_next;
            line_head <= 1'b0;
            if (column_last) begin
              state <= FLUSH;
              flush_count <= '0;
            end
          end
        end
        FLUSH: begin
          if (source_done) begin
            ended <= 1'b1;
          end
          if (flush_advance) begin
            flush_count <= flush_count + 1'b1;
            if (flush_last) begin
              page_first <= 1'b0;
              if (!output_rows) begin
                line_index <= line_index + 3'd1;
              end
              if (ended | source_done) begin
                state <= BETWEEN;
              end else begin
                state <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          if (source_done) begin
            ended <= 1'b1;
            state <= BETWEEN;
          end
        end
        default: begin
          state <= BETWEEN;
        end
      endcase
    end
  end

  // Drive the planes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_valid <= 1'b0;
      plane_pixel <= '0;
      plane_first <= 1'b0;
      plane_page <= 1'b0;
      plane_flush <= 1'b0;
    end else begin
      plane_valid <= advance;
      plane_pixel <= (send_advance & ~ended & ~white) ? head_pixel : 4'd0;
      plane_first <= send_advance & line_head;
      plane_page <= send_advance & line_head & page_first;
      plane_flush <= flush_advance;
    end
  end

  // Delay the advance and the output strobe to the planes' outputs and the FIFO write
  logic [7:0] output_delay;
  logic [7:0] start_delay;
  logic [7:0] end_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      output_delay <= '0;
      start_delay <= '0;
      end_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[5:0], advance};
      output_delay <= {output_delay[6:0], claim};
      start_delay <= {start_delay[6:0], send_advance & send_output & at_reach};
      end_delay <= {end_delay[6:0], flush_advance & output_rows & flush_last};
    end
  end

  assign late_valid = valid_delay[6];
  assign out_write = output_delay[7];
  assign out_line_start = start_delay[7];
  assign out_line_end = end_delay[7];

  // Raise LREQ between lines once the last permit has been used
  logic first_taken;
  logic lreq_rise;
  logic permit_used;

  assign first_taken = pop & head_first;
  assign lreq_rise = open & (state == BETWEEN) & permit_used & ~first_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lreq <= 1'b0;
      permit_used <= 1'b1;
    end else begin
      lreq <= open & (lreq_rise | (lreq & ~first_taken));
      permit_used <= first_taken | (permit_used & ~lreq_rise);
    end
  end

  // Report events
  assign short_event = (state == SEND) & source_done;
  assign long_event = ((state == FLUSH) | (state == DRAIN)) & sent & own_word & ~head_end;
  assign page_start_event = page_apply;
  assign page_done_event = flush_advance & flush_last & white & (white_left == 3'd0);

endmodule
