// Register block

module ret_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        request_toggle,
  input  logic        request_read,
  input  logic [6:0]  request_addr,
  input  logic [7:0]  request_data,
  output logic [7:0]  read_data,
  input  logic        page_apply,
  input  logic        in_page,
  input  logic        lreq,
  input  logic        line_active,
  input  logic        overflow_toggle,
  input  logic        underflow_toggle,
  input  logic        short_event,
  input  logic        long_event,
  input  logic        page_start_event,
  input  logic        page_done_event,
  output logic [3:0]  enable,
  output logic [13:0] line_length,
  output logic [63:0] table_c,
  output logic [63:0] table_m,
  output logic [63:0] table_y,
  output logic [63:0] table_k,
  output logic        soft_reset,
  output logic        irq
);

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_LEN_LO     = 7'h02;
  localparam logic [6:0] ADDR_LEN_HI     = 7'h03;
  localparam logic [6:0] ADDR_STATUS     = 7'h04;
  localparam logic [6:0] ADDR_INT_STATUS = 7'h05;
  localparam logic [6:0] ADDR_INT_MASK   = 7'h06;
  localparam logic [6:0] ADDR_COMMIT     = 7'h07;
  localparam logic [6:0] ADDR_SOFT_RESET = 7'h08;
  localparam logic [7:0] CHIP_ID         = 8'h5E;
  localparam logic [7:0] SOFT_RESET_KEY  = 8'hA5;

  // Take a request on each change of the SPI toggle
  logic request_level;
  logic request_seen;
  logic request;

  // The synchronizer has no reset, and the copy follows it every cycle, also in reset, so that a
  // toggle left at 1 by scan or by an earlier frame is never taken as a new request.
  ret_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_level)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_level;
  end

  assign request = (request_level != request_seen);

  // Take the held request into the CLK domain before decoding it
  logic       write;
  logic       read;
  logic [6:0] address;
  logic [7:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      read <= 1'b0;
      address <= '0;
      data <= '0;
    end else begin
      write <= request & ~request_read;
      read <= request & request_read;
      if (request) begin
        address <= request_addr;
        data <= request_data;
      end
    end
  end

  // Decode the written address
  logic       table_write;
  logic [4:0] table_index;
  logic       shadow_write;

  assign table_write = write & ((address[6:4] == 3'd1) | (address[6:4] == 3'd2));
  assign table_index = address[4:0] - 5'd16;
  assign shadow_write = table_write | (write & ((address == ADDR_CTRL) | (address == ADDR_LEN_LO) | (address == ADDR_LEN_HI)));

  // Write the shadow set
  logic [3:0] ctrl_shadow;
  logic [7:0] len_lo_shadow;
  logic [5:0] len_hi_shadow;
  logic [7:0] table_shadow [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_shadow <= 4'hF;
      len_lo_shadow <= 8'h00;
      len_hi_shadow <= 6'h28;
      for (int i = 0; i < 32; i++) begin
        table_shadow[i] <= {4'(2 * (i % 8) + 1), 4'(2 * (i % 8))};
      end
    end else begin
      if (write & (address == ADDR_CTRL)) begin
        ctrl_shadow <= data[3:0];
      end
      if (write & (address == ADDR_LEN_LO)) begin
        len_lo_shadow <= data;
      end
      if (write & (address == ADDR_LEN_HI)) begin
        len_hi_shadow <= data[5:0];
      end
      if (table_write) begin
        table_shadow[table_index] <= data;
      end
    end
  end

  // Clamp the line length as it is loaded
  logic [13:0] len_shadow;
  logic [13:0] len_clamped;

  assign len_shadow = {len_hi_shadow, len_lo_shadow};

  always_comb begin
    if (len_shadow < 14'd64) begin
      len_clamped = 14'd64;
    end else if (len_shadow > 14'd10240) begin
      len_clamped = 14'd10240;
    end else begin
      len_clamped = len_shadow;
    end
  end

  // Copy the shadow set into use at a page start, if it was committed
  logic commit;
  logic copy;

  assign copy = page_apply & commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 4'hF;
      line_length <= 14'd10240;
      for (int i = 0; i < 16; i++) begin
        table_c[4*i +: 4] <= 4'(i);
        table_m[4*i +: 4] <= 4'(i);
        table_y[4*i +: 4] <= 4'(i);
        table_k[4*i +: 4] <= 4'(i);
      end
    end else if (copy) begin
      enable <= ctrl_shadow;
      line_length <= len_clamped;
      for (int i = 0; i < 8; i++) begin
        table_c[8*i +: 8] <= table_shadow[i];
        table_m[8*i +: 8] <= table_shadow[8 + i];
        table_y[8*i +: 8] <= table_shadow[16 + i];
        table_k[8*i +: 8] <= table_shadow[24 + i];
      end
    end
  end

  // Arm, disarm and clear COMMIT, with a write in the cycle of the copy landing after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else if (write & (address == ADDR_COMMIT)) begin
      commit <= data[0];
    end else if (shadow_write | page_apply) begin
      commit <= 1'b0;
    end
  end

  // Bring the VCLK and PCLK events over as toggles, reset with the video path
  logic overflow_level;
  logic overflow_seen;
  logic underflow_level;
  logic underflow_seen;

  ret_sync #(
    .WIDTH (2)
  ) u_event_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({overflow_toggle, underflow_toggle}),
    .q     ({overflow_level, underflow_level})
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
      underflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_level;
      underflow_seen <= underflow_level;
    end
  end

  // Collect events, letting a new event win over a clear in the same cycle
  logic [5:0] events;
  logic [5:0] int_status;
  logic [5:0] int_mask;
  logic [5:0] clear;

  assign events = {
    page_done_event,
    page_start_event,
    long_event,
    short_event,
    underflow_level != underflow_seen,
    overflow_level != overflow_seen
  };
  assign clear = (write & (address == ADDR_INT_STATUS)) ? data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_status <= '0;
      int_mask <= '0;
      irq <= 1'b0;
    end else begin
      int_status <= (int_status & ~clear) | events;
      if (write & (address == ADDR_INT_MASK)) begin
        int_mask <= data[5:0];
      end
      irq <= |(int_status & int_mask);
    end
  end

  // Bring the output line state over for STATUS
  logic line_active_sync;

  ret_sync u_line_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_active),
    .q     (line_active_sync)
  );

  // Pulse the soft reset for 4 cycles
  logic [1:0] soft_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_count <= '0;
      soft_reset <= 1'b0;
    end else if (write & (address == ADDR_SOFT_RESET) & (data == SOFT_RESET_KEY)) begin
      soft_count <= 2'd3;
      soft_reset <= 1'b1;
    end else begin
      soft_reset <= (soft_count != 2'd0);
      if (soft_count != 2'd0) begin
        soft_count <= soft_count - 2'd1;
      end
    end
  end

  // Read a table byte in three registered steps, since the shadows lie beside the four planes
  // Each plane's index copy loads only for its own table, so the copies stay apart and can sit
  // beside their shadows.
  logic [3:0][2:0] plane_index;
  logic [3:0][7:0] plane_byte;
  logic [7:0]      table_byte;
  logic [2:0]      read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_index <= '0;
      plane_byte <= '0;
      table_byte <= '0;
      read_delay <= '0;
    end else begin
      for (int plane = 0; plane < 4; plane++) begin
        if (table_index[4:3] == 2'(plane)) begin
          plane_index[plane] <= table_index[2:0];
        end
        plane_byte[plane] <= table_shadow[{2'(plane), plane_index[plane]}];
      end
      table_byte <= plane_byte[table_index[4:3]];
      read_delay <= {read_delay[1:0], read};
    end
  end

  // Load the read data for the SPI port
  logic [7:0] selected;

  always_comb begin
    selected = 8'h00;
    case (address)
      ADDR_ID:         selected = CHIP_ID;
      ADDR_CTRL:       selected = {4'h0, ctrl_shadow};
      ADDR_LEN_LO:     selected = len_lo_shadow;
      ADDR_LEN_HI:     selected = {2'b00, len_hi_shadow};
      ADDR_STATUS:     selected = {4'h0, line_active_sync, commit, lreq, in_page};
      ADDR_INT_STATUS: selected = {2'b00, int_status};
      ADDR_INT_MASK:   selected = {2'b00, int_mask};
      ADDR_COMMIT:     selected = {7'h00, commit};
      default: begin
        if ((address[6:4] == 3'd1) | (address[6:4] == 3'd2)) begin
          selected = table_byte;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_delay[2]) begin
      read_data <= selected;
    end
  end

endmodule
