// SPI host, mode 0 at 20 MHz

module sezana_tb_spi (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_NS = 25.0;

  int errors = 0;
  int frames = 0;
  bit busy = 1'b0;

  // Raise CS_N by an edge, so that the frame logic is cleared on a random start too
  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    #(0.25);
    spi_cs_n = 1'b1;
  end

  task automatic complain(input string text);
    errors++;
    $display("%0.3f ns: ERROR spi: %s", $realtime, text);
  endtask

  // Run one frame, cut after edge_limit rising edges when that is fewer than the frame has
  task automatic frame(input bit read, input logic [6:0] address, input logic [7:0] data,
                       input int edge_limit, output logic [7:0] read_data);
    logic [23:0] stream;
    logic [7:0] received;
    logic before_fall;
    int edges;
    string label;

    if (busy) complain("two frames at once in the bench");
    busy = 1'b1;
    frames++;
    edges = read ? 24 : 16;
    if (edge_limit < edges) edges = edge_limit;
    label = $sformatf("%s of 0x%02h", read ? "read" : "write", address);

    // Fill the dummy and trailing bits with noise, which the chip must ignore
    stream = {read, address, read ? 8'($urandom) : data, 8'($urandom)};
    received = 8'h00;

    // Drive MOSI on falling edges and sample MISO just ahead of each rising edge
    spi_cs_n = 1'b0;
    spi_mosi = stream[23];
    before_fall = spi_miso;
    #(HALF_NS);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (read && edge_number >= 17)
        received = {received[6:0], spi_miso};
      else if (spi_miso !== 1'b0)
        complain($sformatf("MISO is %b before rising edge %0d of a %s", spi_miso, edge_number, label));

      // MISO is launched on rising edges only
      if (spi_miso !== before_fall)
        complain($sformatf("MISO changes while SCK is low before rising edge %0d of a %s", edge_number, label));
      spi_sck = 1'b1;
      #(HALF_NS);
      before_fall = spi_miso;
      spi_sck = 1'b0;
      spi_mosi = (edge_number < 24) ? stream[23 - edge_number] : 1'b0;
      if (edge_number == edges) spi_cs_n = 1'b1;
      #(HALF_NS);
    end
    if (edges == 0) begin
      spi_cs_n = 1'b1;
      #(HALF_NS);
    end
    spi_mosi = 1'b0;

    // Check that MISO is back at 0 between frames
    if (spi_miso !== 1'b0) complain($sformatf("MISO is %b after a %s", spi_miso, label));
    read_data = received;
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] unused;
    frame(1'b0, address, data, 16, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] data);
    frame(1'b1, address, 8'h00, 24, data);
  endtask

  // Read a register and compare the bits under mask
  task automatic expect_register(input logic [6:0] address, input logic [7:0] expected,
                                 input logic [7:0] mask, input string what);
    logic [7:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask))
      complain($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h",
                         what, address, value, expected, mask));
  endtask

endmodule
