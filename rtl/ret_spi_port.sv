// SPI port, SCK side

module ret_spi_port (
  input  logic       sck,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       cs_n,
  input  logic       mosi,
  output logic       miso,
  input  logic [7:0] read_data,
  output logic       request_toggle,
  output logic       request_read,
  output logic [6:0] request_addr,
  output logic [7:0] request_data
);

  // Clear the frame while CS_N is high, except in test mode
  logic frame_rst_n;

  assign frame_rst_n = rst_n & (test_mode | ~cs_n);

  // Count edges and shift bits in and out
  logic [4:0] edge_count;
  logic [6:0] receive;
  logic [7:0] transmit;
  logic [7:0] byte_in;

  assign byte_in = {receive, mosi};

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      receive <= '0;
      transmit <= '0;
    end else begin
      if (edge_count != 5'd31) begin
        edge_count <= edge_count + 5'd1;
      end
      receive <= byte_in[6:0];
      if ((edge_count == 5'd15) & request_read) begin
        transmit <= read_data;
      end else begin
        transmit <= {transmit[6:0], 1'b0};
      end
    end
  end

  // Launch MISO on the rising edge, one bit ahead of the host's sampling edge
  assign miso = transmit[7];

  // Hold the request for the CLK side until the next one, clearing it only on RST_N
  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_read <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      if (edge_count == 5'd7) begin
        request_read <= byte_in[7];
        request_addr <= byte_in[6:0];
      end
      if ((edge_count == 5'd15) & ~request_read) begin
        request_data <= byte_in;
      end
      if (((edge_count == 5'd7) & byte_in[7]) | ((edge_count == 5'd15) & ~request_read)) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

endmodule
