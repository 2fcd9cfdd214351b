// Raster controller model

module sezana_tb_raster (
  input  logic       vclk,
  input  logic       lreq,
  output logic [3:0] pixel,
  output logic       lsync,
  output logic       psync
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PIXEL_WORDS = 131072;
  localparam real DRIVE_NS = 2.5;
  localparam real PERMIT_WAIT_NS = 400000.0;

  // Bit 4 marks a word that no case file has written
  logic [4:0] pixel_memory [0:PIXEL_WORDS-1];

  int  errors = 0;
  bit  permit = 1'b0;
  bit  hold = 1'b0;
  bit  holding = 1'b0;
  int  hold_line = -1;
  bit  stop_page = 1'b0;
  bit  disturbed = 1'b0;
  int  rises_since_line = 0;
  bit  sending = 1'b0;
  int  extra_pixels = 0;
  bit  hold_each = 1'b0;
  int  lines_sent = 0;
  real line_first_ns = 0.0;
  real line_last_ns = 0.0;
  real page_first_ns = 0.0;
  real page_last_ns = 0.0;

  initial begin
    pixel = 4'h0;
    lsync = 1'b0;
    psync = 1'b0;
    for (int address = 0; address < PIXEL_WORDS; address++) pixel_memory[address] = 5'h10;
  end

  // Record each permit as LREQ rises
  always @(posedge lreq) begin
    permit = 1'b1;
    rises_since_line++;
  end

  // Forget the permits of a chip that is being reset
  task automatic note_reset();
    disturbed = 1'b1;
    permit = 1'b0;
    rises_since_line = 0;
  endtask

  task automatic complain(input string text);
    errors++;
    $display("%0.3f ns: ERROR raster: %s", $realtime, text);
  endtask

  // Load a case's pixels and check that the file filled them
  task automatic load(input string file, input int address, input int count);
    if (address + count > PIXEL_WORDS) begin
      complain($sformatf("%s does not fit the pixel memory", file));
      return;
    end
    $readmemh(file, pixel_memory, address);
    if (pixel_memory[address + count - 1][4] || (address + count < PIXEL_WORDS && !pixel_memory[address + count][4]))
      complain($sformatf("%s does not hold exactly %0d pixels", file, count));
  endtask

  // Wait for a rising edge of LREQ that no line has used yet, with LREQ still high
  task automatic wait_permit();
    real since;
    bit late;
    since = $realtime;
    late = 1'b0;
    forever begin
      @(posedge vclk);
      holding = hold;
      if (hold) begin
        since = $realtime;
      end
      else if (permit && lreq) begin
        break;
      end
      else if (!late && $realtime - since > PERMIT_WAIT_NS) begin
        complain($sformatf("no LREQ permit after %0.1f us", PERMIT_WAIT_NS / 1000.0));
        late = 1'b1;
      end
    end
    holding = 1'b0;
    permit = 1'b0;

    // Each rising edge of LREQ permits exactly one line, and a line ignored by the chip takes no permit
    if (rises_since_line != 1)
      complain($sformatf("LREQ rose %0d times before line %0d, expected once", rises_since_line, lines_sent));
    rises_since_line = 0;
  endtask

  // Drive one line of width pixels, then extra_pixels of noise, sampled by the chip on the rising VCLK edges
  // that follow
  task automatic drive_line(input int address, input int width, input bit noise,
                            input bit psync_level, input bit psync_after);
    int length;
    length = width + extra_pixels;
    sending = 1'b1;
    disturbed = 1'b0;
    #(DRIVE_NS);
    lsync = 1'b1;
    psync = psync_level;
    for (int x = 0; x < length; x++) begin
      pixel = (noise || x >= width) ? 4'($urandom) : pixel_memory[address + x][3:0];
      @(posedge vclk);
      if (x == 0) line_first_ns = $realtime;
      if (x == length - 1) begin
        line_last_ns = $realtime;

        // LREQ falls once the chip takes the line and stays low until the line has ended and its flush is done
        if (!disturbed && length > 24 && lreq)
          complain($sformatf("LREQ is still high at the end of line %0d", lines_sent));
      end
      #(DRIVE_NS);
    end
    lsync = 1'b0;
    psync = psync_after;
    pixel = 4'h0;
    lines_sent++;
    sending = 1'b0;
  endtask

  // Send one line after a permit
  task automatic send_line(input int address, input int width, input bit noise,
                           input bit psync_level, input bit psync_after);
    wait_permit();
    drive_line(address, width, noise, psync_level, psync_after);
  endtask

  // Send a line at once, without a permit, as a controller that ignores LREQ would
  task automatic force_line(input int width, input bit psync_level);
    sending = 1'b1;
    lsync = 1'b1;
    psync = psync_level;
    for (int x = 0; x < width; x++) begin
      pixel = 4'($urandom);
      @(posedge vclk);
      #(DRIVE_NS);
    end
    lsync = 1'b0;
    pixel = 4'h0;
    sending = 1'b0;
  endtask

  // Send lines back to back after one permit, as a controller that ignores LREQ would, and end the page
  task automatic send_burst(input int address, input int count, input int width);
    wait_permit();
    for (int line = 0; line < count; line++) begin
      if (line > 0) @(posedge vclk);
      drive_line(address + line * width, width, 1'b0, 1'b1, line < count - 1);
    end
  endtask

  // Send a page of height lines and the four closing lines, whose pixels are noise
  task automatic send_page(input int address, input int height, input int width);
    for (int line = 0; line < height + 4; line++) begin
      if (line == hold_line || (hold_each && line > 0)) hold = 1'b1;
      if (line < height && !stop_page) begin
        send_line(address + line * width, width, 1'b0, 1'b1, line < height - 1);
        if (line == 0) page_first_ns = line_first_ns;
        if (line == height - 1) page_last_ns = line_last_ns;
      end
      else if (line >= height) begin
        send_line(0, width, 1'b1, 1'b0, 1'b0);
      end
    end
    hold_line = -1;
    stop_page = 1'b0;
  endtask

endmodule
