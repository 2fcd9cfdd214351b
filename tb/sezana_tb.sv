// Chip testbench

module sezana_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 9.524;
  localparam real VCLK_NS = 10.417;
  localparam real PCLK_NS = 10.417;
  localparam real SHIFT_CLK_NS = 40.0;
  localparam real GAP_NS = 5000.0;
  localparam int  ERROR_LIMIT = 40;
  localparam int  CASES = 8;
  localparam int  FIFO_WORDS = 64;

  // Register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] LEN_LO = 7'h02;
  localparam logic [6:0] LEN_HI = 7'h03;
  localparam logic [6:0] STATUS = 7'h04;
  localparam logic [6:0] INT_STATUS = 7'h05;
  localparam logic [6:0] INT_MASK = 7'h06;
  localparam logic [6:0] COMMIT = 7'h07;
  localparam logic [6:0] SOFT_RESET = 7'h08;
  localparam logic [6:0] TABLE_C = 7'h10;

  // Interrupt bits
  localparam logic [7:0] OVERFLOW = 8'h01;
  localparam logic [7:0] UNDERFLOW = 8'h02;
  localparam logic [7:0] SHORT_LINE = 8'h04;
  localparam logic [7:0] LONG_LINE = 8'h08;
  localparam logic [7:0] PAGE_START = 8'h10;
  localparam logic [7:0] PAGE_DONE = 8'h20;

  // Mid-page work of run_page
  localparam int NOTHING = 0;
  localparam int NEXT_CASE = 1;
  localparam int NEXT_CASE_SPOILED = 2;
  localparam int ARM_DISARM = 3;
  localparam int ARM = 4;
  localparam int OUTPUT_ACTIVE = 5;
  localparam int DONE_AT_END = 6;
  localparam int LONG_EACH_LINE = 7;

  // Chip pins
  logic CLK;
  logic VCLK;
  logic PCLK;
  logic RST_N = 1'b1;
  logic VID_C;
  logic VID_M;
  logic VID_Y;
  logic VID_K;
  logic VID_LSYNC;
  logic VID_PSYNC;
  wire  LREQ;
  logic SPI_SCK;
  logic SPI_CS_N;
  logic SPI_MOSI;
  wire  SPI_MISO;
  wire  IRQ;
  wire  [5:0] CODE_C;
  wire  [5:0] CODE_M;
  wire  [5:0] CODE_Y;
  wire  [5:0] CODE_K;
  wire  FCLK0;
  wire  FCLK1;
  logic TEST_MODE = 1'b0;
  logic SCAN_EN = 1'b0;
  logic [3:0] SCAN_IN = 4'h0;
  wire  [3:0] SCAN_OUT;

  // Bench side of the pins
  logic [3:0] raster_pixel;
  logic raster_lsync;
  logic raster_psync;
  logic host_sck;
  logic host_cs_n;
  logic host_mosi;
  bit   noise = 1'b0;
  logic [7:0] noise_bits = 8'h00;

  // Run state
  string test_name = "";
  real  clk_ns = CLK_NS;
  int   errors = 0;
  int   page_count = 0;
  bit   irq_quiet = 1'b0;
  int   lreq_falls = 0;
  real  clk_edge_ns = 0.0;
  int   phase_sweep = 0;
  bit   finished = 1'b0;
  logic [7:0] shadow [0:127];
  logic [7:0] unused_data = 8'h00;

  // Cases
  string case_name [CASES];
  int    case_height [CASES];
  int    case_width [CASES];
  int    case_length [CASES];
  int    case_enables [CASES];
  int    case_reach [CASES];
  int    case_pixels [CASES];
  int    case_codes [CASES];
  logic [63:0] case_table [CASES][4];
  int    case_count = 0;
  int    pixel_fill = 0;
  int    code_fill = 0;

  sezana_chip dut (
    .VCLK      (VCLK),
    .VID_C     (VID_C),
    .VID_M     (VID_M),
    .VID_Y     (VID_Y),
    .VID_K     (VID_K),
    .VID_LSYNC (VID_LSYNC),
    .VID_PSYNC (VID_PSYNC),
    .LREQ      (LREQ),
    .CLK       (CLK),
    .RST_N     (RST_N),
    .SPI_SCK   (SPI_SCK),
    .SPI_CS_N  (SPI_CS_N),
    .SPI_MOSI  (SPI_MOSI),
    .SPI_MISO  (SPI_MISO),
    .IRQ       (IRQ),
    .PCLK      (PCLK),
    .CODE_C    (CODE_C),
    .CODE_M    (CODE_M),
    .FCLK0     (FCLK0),
    .CODE_Y    (CODE_Y),
    .CODE_K    (CODE_K),
    .FCLK1     (FCLK1),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .SCAN_IN   (SCAN_IN),
    .SCAN_OUT  (SCAN_OUT)
  );

  sezana_tb_clock u_clk (.clock(CLK));
  sezana_tb_clock u_vclk (.clock(VCLK));
  sezana_tb_clock u_pclk (.clock(PCLK));

  sezana_tb_raster u_raster (
    .vclk  (VCLK),
    .lreq  (LREQ),
    .pixel (raster_pixel),
    .lsync (raster_lsync),
    .psync (raster_psync)
  );

  sezana_tb_spi u_spi (
    .spi_sck  (host_sck),
    .spi_cs_n (host_cs_n),
    .spi_mosi (host_mosi),
    .spi_miso (SPI_MISO)
  );

  sezana_tb_receiver u_receiver (
    .pclk   (PCLK),
    .fclk0  (FCLK0),
    .fclk1  (FCLK1),
    .code_c (CODE_C),
    .code_m (CODE_M),
    .code_y (CODE_Y),
    .code_k (CODE_K)
  );

  // Drive noise instead of the controllers while the chip is in test mode
  assign {VID_K, VID_Y, VID_M, VID_C} = noise ? noise_bits[3:0] : raster_pixel;
  assign VID_LSYNC = noise ? noise_bits[4] : raster_lsync;
  assign VID_PSYNC = noise ? noise_bits[5] : raster_psync;
  assign SPI_CS_N = noise ? noise_bits[6] : host_cs_n;
  assign SPI_MOSI = noise ? noise_bits[7] : host_mosi;
  assign SPI_SCK = noise ? 1'b0 : host_sck;

  // Watch LREQ and IRQ
  always @(negedge LREQ) lreq_falls++;
  always @(posedge IRQ) if (irq_quiet) complain("IRQ rose while no masked event may occur");

  task automatic complain(input string text);
    errors++;
    $display("%0.3f ns: ERROR bench: %s", $realtime, text);
  endtask

  // Time of the last rising CLK edge, for the phase of the VCLK edges
  always @(posedge CLK) clk_edge_ns = $realtime;

  // Let the held raster go from the first VCLK edge that follows a CLK edge by the given fraction of a CLK
  // period, to within 1/64, so that its next line is sampled at edges of a chosen phase against CLK. At the
  // stated clocks 32 VCLK periods are 35 CLK periods to within 4 ps, so VCLK edges fall at 32 phases of CLK,
  // 1/32 apart, and every 32 edges hold one within 1/64 of any phase.
  task automatic release_at_phase(input real phase);
    real offset;
    for (int count = 0; count < 64; count++) begin
      @(posedge VCLK);
      offset = ($realtime - clk_edge_ns) / clk_ns - phase;
      offset = offset - $floor(offset + 0.5);
      if (offset >= -1.0 / 64.0 && offset <= 1.0 / 64.0) begin
        #(1.0);
        u_raster.hold = 1'b0;
        return;
      end
    end
    complain($sformatf("no VCLK edge within 1/64 of phase %0.3f of CLK in 64 edges", phase));
    u_raster.hold = 1'b0;
  endtask

  task automatic note(input string text);
    $display("%0.3f ns: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    return errors + u_spi.errors + u_raster.errors + u_receiver.errors;
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1'b1;
    total = total_errors();
    $display("%0.3f ns: %s: %0d output lines checked, %0d dropped by resets, %0d SPI frames, %0d lines sent, %0d errors",
             $realtime, test_name, u_receiver.lines_done, u_receiver.lines_dropped, u_spi.frames,
             u_raster.lines_sent, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Stop the run on a time limit or after too many errors
  task automatic watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        complain($sformatf("watchdog: %s did not finish within %0.1f us", test_name, limit_ns / 1000.0));
        finish_run();
      end
      forever begin
        #(2000.0);
        if (total_errors() >= ERROR_LIMIT) begin
          $display("%0.3f ns: stopping after %0d errors", $realtime, total_errors());
          finish_run();
        end
      end
    join_none
  endtask

  // Load a case written by the model
  task automatic load_case(input string name, output int id);
    logic [31:0] words [0:15];
    string path;
    id = case_count;
    case_count++;
    path = {"tests/cases/", name};
    for (int k = 0; k < 16; k++) words[k] = 32'hffffffff;
    $readmemh({path, ".cfg.hex"}, words);
    case_name[id] = name;
    case_height[id] = words[0];
    case_width[id] = words[1];
    case_length[id] = words[2];
    case_enables[id] = words[3];
    for (int plane = 0; plane < 4; plane++) case_table[id][plane] = {words[5 + 2 * plane], words[4 + 2 * plane]};
    case_reach[id] = words[12];
    if (words[12] == 32'hffffffff || case_height[id] < 1 || case_height[id] > 64 || case_width[id] < 1 ||
        case_width[id] > 16384 || case_length[id] < 64 || case_length[id] > 10240) begin
      complain($sformatf("%s.cfg.hex is missing or out of range", path));
      case_height[id] = 0;
      return;
    end
    if (case_reach[id] != case_reach[0])
      complain($sformatf("case %s is for REACH %0d, case %s for %0d", name, case_reach[id], case_name[0], case_reach[0]));
    case_pixels[id] = pixel_fill;
    case_codes[id] = code_fill;
    u_raster.load({path, ".in.hex"}, pixel_fill, case_height[id] * case_width[id]);
    u_receiver.load({path, ".out.hex"}, code_fill, case_height[id] * case_length[id]);
    pixel_fill += case_height[id] * case_width[id];
    code_fill += case_height[id] * case_length[id];

    // Output lines are framed on their first code, so it must not be 0
    for (int line = 0; line < case_height[id]; line++)
      if (u_receiver.code_memory[case_codes[id] + line * case_length[id]] == 24'h000000)
        complain($sformatf("case %s: output line %0d starts with code 0 and cannot be framed", name, line));
    $display("case %s: %0d lines of %0d pixels, LEN %0d, enables %b, REACH %0d", name, case_height[id],
             case_width[id], case_length[id], case_enables[id][3:0], case_reach[id]);
  endtask

  task automatic start_clocks(input real pclk_period);
    u_clk.start(clk_ns, 0.7);
    u_vclk.start(VCLK_NS, 2.9);
    u_pclk.start(pclk_period, 6.1);
  endtask

  // Set the bench copy of the registers to their reset values
  task automatic reset_shadow();
    for (int address = 0; address < 128; address++) shadow[address] = 8'h00;
    shadow[ID] = 8'h5e;
    shadow[CTRL] = 8'h0f;
    shadow[LEN_HI] = 8'h28;
    for (int plane = 0; plane < 4; plane++)
      for (int index = 0; index < 8; index++)
        shadow[TABLE_C + 8 * plane + index] = {4'(2 * index + 1), 4'(2 * index)};
  endtask

  task automatic write_register(input logic [6:0] address, input logic [7:0] value);
    u_spi.write(address, value);
    shadow[address] = value;
  endtask

  // Write a shadow register only when it changes
  task automatic update_register(input logic [6:0] address, input logic [7:0] value);
    if (shadow[address] !== value) write_register(address, value);
  endtask

  // Program a case's configuration into the shadow registers, read part of it back and arm COMMIT
  task automatic program_case(input int id);
    update_register(CTRL, 8'(case_enables[id] & 15));
    update_register(LEN_LO, case_length[id][7:0]);
    update_register(LEN_HI, {2'b00, case_length[id][13:8]});
    for (int plane = 0; plane < 4; plane++)
      for (int index = 0; index < 8; index++)
        update_register(TABLE_C + 7'(8 * plane + index), case_table[id][plane][8 * index +: 8]);
    u_spi.expect_register(CTRL, shadow[CTRL], 8'hff, "shadow CTRL");
    u_spi.expect_register(LEN_LO, shadow[LEN_LO], 8'hff, "shadow LEN_LO");
    u_spi.expect_register(LEN_HI, shadow[LEN_HI], 8'hff, "shadow LEN_HI");
    u_spi.expect_register(TABLE_C + 7'h1f, shadow[TABLE_C + 7'h1f], 8'hff, "shadow TABLE_K");
    u_spi.write(COMMIT, 8'h01);
    u_spi.expect_register(COMMIT, 8'h01, 8'h01, "COMMIT armed");
    u_spi.expect_register(STATUS, 8'h04, 8'h04, "STATUS COMMIT pending");
  endtask

  task automatic wait_lreq(input real limit_ns, input string what);
    real since;
    since = $realtime;
    while (LREQ !== 1'b1 && $realtime - since < limit_ns) #(5.0);
    if (LREQ !== 1'b1) complain($sformatf("LREQ does not rise within %0.1f us %s", limit_ns / 1000.0, what));
  endtask

  // A reset cuts the output lines short: codes must be 0 a PCLK cycle later
  task automatic reset_taking_effect(input real settle_ns);
    u_receiver.cut();
    u_raster.note_reset();
    fork
      begin
        #(settle_ns);
        u_receiver.settle();
      end
    join_none
  endtask

  task automatic reset_chip();
    note("reset");
    RST_N = 1'b0;
    reset_taking_effect(100.0);
    #(300.0);
    if (LREQ !== 1'b0) complain("LREQ is high in reset");
    RST_N = 1'b1;
    reset_shadow();
    wait_lreq(3000.0, "after reset");
  endtask

  // Send one page of a case, check its output lines, and do the given work while it runs
  task automatic run_page(input int id, input int hold_line, input int next_id, input int work,
                          input logic [7:0] status_bits);
    int page;
    int queued_before;
    int lines_before;
    page = page_count;
    page_count++;
    queued_before = u_receiver.lines_queued;
    lines_before = u_raster.lines_sent;
    note($sformatf("page %0d: case %s", page, case_name[id]));
    u_receiver.expect_page(case_codes[id], case_height[id], case_length[id], page);
    u_raster.hold_line = hold_line;
    fork
      u_raster.send_page(case_pixels[id], case_height[id], case_width[id]);
      begin
        // Check that the page start took the armed configuration
        wait (u_raster.lines_sent > lines_before);
        u_spi.expect_register(COMMIT, 8'h00, 8'h01, "COMMIT after a page start");
        u_spi.expect_register(STATUS, 8'h01, 8'h05, "STATUS in a page");
        u_spi.expect_register(INT_STATUS, status_bits, 8'h0f, $sformatf("INT_STATUS in page %0d", page));

        // Do the page's own work in mid-page
        case (work)
          NEXT_CASE: begin
            program_case(next_id);
          end
          NEXT_CASE_SPOILED: begin
            program_case(next_id);
            write_register(LEN_LO, shadow[LEN_LO]);
            u_spi.expect_register(COMMIT, 8'h00, 8'h01, "COMMIT after a later shadow write");
            u_spi.expect_register(STATUS, 8'h00, 8'h04, "STATUS COMMIT after a later shadow write");
          end
          ARM_DISARM: begin
            u_spi.write(COMMIT, 8'h01);
            u_spi.expect_register(COMMIT, 8'h01, 8'h01, "COMMIT armed");
            u_spi.write(COMMIT, 8'h00);
            u_spi.expect_register(COMMIT, 8'h00, 8'h01, "COMMIT disarmed");
          end
          ARM: begin
            u_spi.write(COMMIT, 8'h01);
          end
          DONE_AT_END: begin
            u_spi.write(INT_STATUS, PAGE_DONE);
            wait (u_raster.holding);
            u_spi.expect_register(INT_STATUS, 8'h00, PAGE_DONE, "page done before the last closing line");
          end
          LONG_EACH_LINE: begin
            // The raster holds before each line: once LREQ has risen after a line, its long-line event must
            // be set; the event is then cleared, except after the last line, and the next line let go at a
            // phase against CLK. Line k of two pages starts at phase (2 (k - 1) + phase_sweep) / 30, so the
            // 30 start phases, and with them the phases of the pixels beyond LEN, leave no gap wider than
            // 0.065 of a CLK period. That is narrower than the last 0.094 of a CLK period, in which a VCLK
            // edge must fall for the next VCLK edge to come after two CLK edges.
            for (int line = 1; line <= case_height[id] + 4; line++) begin
              if (line < case_height[id] + 4) wait (u_raster.holding);
              else wait (u_raster.lines_sent == lines_before + case_height[id] + 4);
              wait_lreq(5000.0, $sformatf("after line %0d of page %0d", line - 1, page));
              #(200.0);
              if (line > 1)
                u_spi.expect_register(INT_STATUS, LONG_LINE, LONG_LINE,
                                      $sformatf("long-line event of line %0d of page %0d", line - 1, page));
              if (line < case_height[id] + 4) begin
                u_spi.write(INT_STATUS, LONG_LINE);
                release_at_phase((2.0 * (line - 1) + phase_sweep) / 30.0);
                wait (!u_raster.holding);
              end
            end
          end
          OUTPUT_ACTIVE: begin
            wait (u_raster.lines_sent == lines_before + 5);
            #(20000.0);
            u_spi.expect_register(STATUS, 8'h09, 8'h0d, "STATUS in an output line");
          end
          default: begin
          end
        endcase

        // After a long blanking gap every output line of the lines sent so far must be out
        if (hold_line >= 0) begin
          int expected;
          wait (u_raster.holding);
          #(GAP_NS);
          expected = hold_line - 4;
          if (expected < 0) expected = 0;
          if (expected > case_height[id]) expected = case_height[id];
          if (u_receiver.lines_done + u_receiver.lines_dropped - queued_before != expected || u_receiver.in_line)
            complain($sformatf("page %0d: %0d output lines complete after a gap before line %0d, expected %0d",
                               page, u_receiver.lines_done + u_receiver.lines_dropped - queued_before, hold_line,
                               expected));
          u_raster.hold = 1'b0;
        end
      end
    join
  endtask

  task automatic finish_pages();
    u_receiver.wait_idle(100000.0, "end of the last page");
  endtask

  // Check the interrupt status, then clear it bit by bit and watch IRQ follow
  task automatic clear_interrupts(input logic [7:0] expected, input logic [7:0] mask);
    u_spi.expect_register(INT_STATUS, expected, 8'h3f, "INT_STATUS");
    write_register(INT_MASK, mask);
    #(200.0);
    if (IRQ !== |(expected & mask)) complain($sformatf("IRQ is %b with status 0x%02h and mask 0x%02h", IRQ, expected, mask));
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (expected[bit_index]) begin
        u_spi.write(INT_STATUS, 8'(1 << bit_index));
        expected[bit_index] = 1'b0;
        u_spi.expect_register(INT_STATUS, expected, 8'h3f, "INT_STATUS after a clear");
        #(200.0);
        if (IRQ !== |(expected & mask))
          complain($sformatf("IRQ is %b with status 0x%02h and mask 0x%02h", IRQ, expected, mask));
      end
    end
  endtask

  task automatic expect_reset_values(input string what);
    u_spi.expect_register(ID, 8'h5e, 8'hff, what);
    u_spi.expect_register(CTRL, 8'h0f, 8'hff, what);
    u_spi.expect_register(LEN_LO, 8'h00, 8'hff, what);
    u_spi.expect_register(LEN_HI, 8'h28, 8'hff, what);
    u_spi.expect_register(INT_STATUS, 8'h00, 8'hff, what);
    u_spi.expect_register(INT_MASK, 8'h00, 8'hff, what);
    u_spi.expect_register(COMMIT, 8'h00, 8'hff, what);
    u_spi.expect_register(SOFT_RESET, 8'h00, 8'hff, what);
    for (int address = 8'h10; address < 8'h30; address++)
      u_spi.expect_register(7'(address), {4'(2 * (address % 8) + 1), 4'(2 * (address % 8))}, 8'hff, what);
  endtask

  // Workload at the stated clocks, with PCLK off by a given fraction of VCLK
  task automatic test_workload(input real pclk_offset);
    int workload;
    real figure;
    load_case("workload", workload);
    start_clocks(VCLK_NS / (1.0 + pclk_offset));
    reset_chip();
    write_register(INT_MASK, OVERFLOW | UNDERFLOW);
    irq_quiet = 1'b1;
    program_case(workload);
    run_page(workload, -1, -1, OUTPUT_ACTIVE, 8'h00);
    finish_pages();
    irq_quiet = 1'b0;
    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after the workload");
    u_spi.expect_register(STATUS, 8'h00, 8'h0d, "STATUS after the workload");
    if (pclk_offset == 0.0) begin
      figure = case_height[workload] * case_width[workload] /
               ((u_raster.page_last_ns - u_raster.page_first_ns + VCLK_NS) / 1000.0);
      $display("FIGURE mpix_s %0.2f", figure);
    end
  endtask

  // Pages back to back, with their configurations written in mid-page
  task automatic test_cases();
    int edges;
    int review_a;
    int review_b;
    int tables;
    int short_line;
    int long_line;
    load_case("edges", edges);
    load_case("review_a", review_a);
    load_case("review_b", review_b);
    load_case("tables", tables);
    load_case("short_line", short_line);
    load_case("long_line", long_line);
    start_clocks(PCLK_NS);
    reset_chip();
    program_case(edges);
    run_page(edges, 10, review_a, NEXT_CASE, 8'h00);
    run_page(review_a, -1, review_b, NEXT_CASE, 8'h00);
    run_page(review_b, -1, tables, NEXT_CASE, 8'h00);
    run_page(tables, case_height[tables], short_line, NEXT_CASE, 8'h00);

    // Lines with PSYNC low after the closing lines are discarded
    #(GAP_NS);
    u_spi.write(INT_STATUS, PAGE_START | PAGE_DONE);
    note("two lines between pages");
    u_raster.send_line(0, case_width[tables], 1'b1, 1'b0, 1'b0);
    u_raster.send_line(0, case_width[tables], 1'b1, 1'b0, 1'b0);
    #(GAP_NS);
    u_spi.expect_register(INT_STATUS, 8'h00, 8'h3f, "INT_STATUS after lines between pages");

    run_page(short_line, -1, long_line, NEXT_CASE, SHORT_LINE);
    run_page(long_line, case_height[long_line] + 3, -1, DONE_AT_END, SHORT_LINE | LONG_LINE);

    // Two pages of lines whose pixels beyond LEN still arrive when the flush is done: LREQ rises only after
    // each line has ended, and every line sets the long-line event, whatever its phase against CLK
    u_raster.extra_pixels = 2 * case_reach[long_line];
    u_raster.hold_each = 1'b1;
    for (int sweep = 0; sweep < 2; sweep++) begin
      wait_lreq(5000.0, "after a page of long lines");
      #(200.0);
      u_spi.write(INT_STATUS, LONG_LINE);
      note($sformatf("lines that outlast their flush, phase sweep %0d", sweep));
      phase_sweep = sweep;
      run_page(long_line, -1, -1, LONG_EACH_LINE, SHORT_LINE | LONG_LINE);
    end
    u_raster.extra_pixels = 0;
    u_raster.hold_each = 1'b0;
    finish_pages();
    u_spi.expect_register(STATUS, 8'h00, 8'h0d, "STATUS after the last page");
    clear_interrupts(SHORT_LINE | LONG_LINE | PAGE_START | PAGE_DONE, SHORT_LINE | PAGE_DONE);
  endtask

  // Configuration takes effect at the next page start, and only when COMMIT was written last
  task automatic test_config();
    int edges;
    int tables;
    load_case("edges", edges);
    load_case("tables", tables);
    start_clocks(PCLK_NS);
    reset_chip();
    program_case(edges);
    run_page(edges, -1, tables, NEXT_CASE, 8'h00);
    run_page(tables, -1, edges, NEXT_CASE_SPOILED, 8'h00);
    run_page(tables, -1, -1, ARM_DISARM, 8'h00);
    run_page(tables, -1, -1, ARM, 8'h00);
    run_page(edges, 6, -1, NOTHING, 8'h00);
    finish_pages();
    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after the pages");
  endtask

  // Register access: reset values, frames back to back, frames cut short, soft reset
  task automatic test_spi();
    logic [7:0] value;
    int falls;
    real frame_ns;
    real fall_ns;
    real edge_8_ns;
    real edge_16_ns;
    logic [6:0] unmapped [5];
    start_clocks(PCLK_NS);

    // Frames inside the reset are ignored, and a read returns 0
    note("frames in reset");
    #(100.0);
    u_spi.write(INT_MASK, 8'h3f);
    u_spi.expect_register(ID, 8'h00, 8'hff, "read in reset");
    RST_N = 1'b1;
    reset_shadow();

    // The first frame starts as the reset ends
    note("first frame as RST_N rises");
    write_register(INT_MASK, 8'h15);
    u_spi.expect_register(INT_MASK, 8'h15, 8'hff, "first write after reset");
    wait_lreq(3000.0, "after reset");
    u_receiver.settle();
    write_register(INT_MASK, 8'h00);
    expect_reset_values("reset value");
    u_spi.expect_register(STATUS, 8'h02, 8'h0f, "STATUS when idle");

    // Unmapped addresses read 0 and keep nothing, read-only registers ignore writes
    note("unmapped and read-only addresses");
    unmapped = '{7'h09, 7'h0f, 7'h30, 7'h55, 7'h7f};
    foreach (unmapped[k]) begin
      u_spi.write(unmapped[k], 8'hff);
      u_spi.expect_register(unmapped[k], 8'h00, 8'hff, "unmapped address");
    end
    u_spi.write(ID, 8'h00);
    u_spi.expect_register(ID, 8'h5e, 8'hff, "ID after a write");
    u_spi.write(STATUS, 8'hff);
    u_spi.expect_register(STATUS, 8'h02, 8'h0f, "STATUS after a write");
    u_spi.expect_register(INT_STATUS, 8'h00, 8'hff, "INT_STATUS after writes elsewhere");

    // Read STATUS while LREQ falls between edges 8 and 16
    // A read returns the register as it was shortly after edge 8, so LREQ must still read as 1. A line
    // without PSYNC is started 125 ns after edge 8, and LREQ falls as its first word is popped.
    note("read of STATUS while LREQ falls");
    edge_8_ns = 15 * u_spi.HALF_NS;
    edge_16_ns = 31 * u_spi.HALF_NS;
    u_raster.hold = 1'b1;
    frame_ns = $realtime;
    fork
      u_raster.send_line(0, 64, 1'b1, 1'b0, 1'b0);
      u_spi.read(STATUS, value);
      begin
        #(edge_8_ns + 125.0);
        u_raster.hold = 1'b0;
        wait (LREQ === 1'b0);
        fall_ns = $realtime - frame_ns;
      end
    join
    note($sformatf("LREQ falls %0.1f ns after edge 8, and the read returns 0x%02h", fall_ns - edge_8_ns, value));
    if (fall_ns < edge_8_ns + 100.0 || fall_ns > edge_16_ns - 50.0)
      complain($sformatf("LREQ falls %0.1f ns after edge 8, outside this check's window", fall_ns - edge_8_ns));
    if (value[3:0] !== 4'h2)
      complain($sformatf("STATUS reads 0x%02h while LREQ falls after edge 8, expected 0x02", value));
    wait_lreq(3000.0, "after a line without PSYNC");

    // Frames back to back, each read right after its write
    note("frames back to back");
    write_register(LEN_LO, 8'ha5);
    u_spi.expect_register(LEN_LO, 8'ha5, 8'hff, "read after write");
    write_register(TABLE_C + 7'h13, 8'h3c);
    u_spi.expect_register(TABLE_C + 7'h13, 8'h3c, 8'hff, "read after write");
    write_register(CTRL, 8'h05);
    u_spi.expect_register(CTRL, 8'h05, 8'hff, "read after write");
    write_register(LEN_HI, 8'h15);
    write_register(INT_MASK, 8'h2a);
    write_register(TABLE_C + 7'h00, 8'h99);
    write_register(TABLE_C + 7'h1f, 8'h66);
    u_spi.expect_register(LEN_HI, 8'h15, 8'hff, "write after write");
    u_spi.expect_register(INT_MASK, 8'h2a, 8'hff, "write after write");
    u_spi.expect_register(TABLE_C + 7'h00, 8'h99, 8'hff, "write after write");
    u_spi.expect_register(TABLE_C + 7'h1f, 8'h66, 8'hff, "write after write");
    u_spi.expect_register(TABLE_C + 7'h01, 8'h32, 8'hff, "neighbour of a written table byte");

    // COMMIT arms, disarms, and is cleared by a shadow write
    note("COMMIT");
    u_spi.write(COMMIT, 8'h01);
    u_spi.expect_register(COMMIT, 8'h01, 8'hff, "COMMIT armed");
    u_spi.expect_register(STATUS, 8'h06, 8'h0f, "STATUS with COMMIT pending");
    write_register(TABLE_C + 7'h09, 8'h77);
    u_spi.expect_register(COMMIT, 8'h00, 8'hff, "COMMIT after a shadow write");
    u_spi.write(COMMIT, 8'h01);
    u_spi.write(COMMIT, 8'h00);
    u_spi.expect_register(COMMIT, 8'h00, 8'hff, "COMMIT disarmed");
    u_spi.write(COMMIT, 8'h01);
    write_register(INT_MASK, 8'h0c);
    u_spi.expect_register(COMMIT, 8'h01, 8'hff, "COMMIT after an INT_MASK write");
    u_spi.write(COMMIT, 8'h00);

    // Frames cut short write nothing, and the next frame starts clean
    note("frames cut short");
    u_spi.frame(1'b0, INT_MASK, 8'h33, 15, value);
    u_spi.frame(1'b0, INT_MASK, 8'h33, 12, value);
    u_spi.frame(1'b0, INT_MASK, 8'h33, 3, value);
    u_spi.expect_register(INT_MASK, 8'h0c, 8'hff, "INT_MASK after frames cut short");
    u_spi.frame(1'b1, LEN_LO, 8'h00, 8, value);
    u_spi.frame(1'b1, LEN_LO, 8'h00, 20, value);
    u_spi.frame(1'b0, LEN_LO, 8'h5a, 9, value);
    u_spi.expect_register(LEN_LO, 8'ha5, 8'hff, "LEN_LO after frames cut short");
    write_register(INT_MASK, 8'h11);
    u_spi.expect_register(INT_MASK, 8'h11, 8'hff, "write after frames cut short");

    // Only 0xA5 resets the video path, which closes the ports for a while
    note("soft reset");
    falls = lreq_falls;
    u_spi.write(SOFT_RESET, 8'h5a);
    #(2000.0);
    if (lreq_falls != falls || LREQ !== 1'b1) complain("LREQ falls after a SOFT_RESET write other than 0xa5");
    u_spi.expect_register(SOFT_RESET, 8'h00, 8'hff, "SOFT_RESET");
    falls = lreq_falls;
    u_spi.write(SOFT_RESET, 8'ha5);
    wait_lreq(3000.0, "after a soft reset");
    if (lreq_falls != falls + 1) complain($sformatf("LREQ falls %0d times in a soft reset, expected once", lreq_falls - falls));
    u_spi.expect_register(INT_MASK, 8'h11, 8'hff, "INT_MASK kept in a soft reset");
    u_spi.expect_register(LEN_LO, 8'ha5, 8'hff, "LEN_LO kept in a soft reset");
    u_spi.expect_register(TABLE_C + 7'h09, 8'h77, 8'hff, "table kept in a soft reset");
    u_spi.expect_register(INT_STATUS, 8'h00, 8'hff, "INT_STATUS after a soft reset");
  endtask

  // RST_N in mid-line and mid-frame, with a frame and a line start in the first cycle after it
  task automatic test_reset();
    int tables;
    int lines_before;
    real release_ns;
    load_case("tables", tables);
    start_clocks(PCLK_NS);
    reset_chip();
    program_case(tables);
    run_page(tables, -1, -1, NOTHING, 8'h00);

    note($sformatf("page %0d: case %s, cut by RST_N", page_count, case_name[tables]));
    u_receiver.expect_page(case_codes[tables], case_height[tables], case_length[tables], page_count);
    page_count++;
    lines_before = u_raster.lines_sent;
    fork
      u_raster.send_page(case_pixels[tables], case_height[tables], case_width[tables]);
      begin
        // Stop the controller after line 6 and reset 40 pixels into it, at edge 8 of a write
        wait (u_raster.lines_sent == lines_before + 6);
        wait (u_raster.sending);
        u_raster.hold = 1'b1;
        repeat (30) @(posedge VCLK);
        note("RST_N falls 410 ns from now, in line 6 and after edge 8 of a frame");
        fork
          u_spi.frame(1'b0, INT_MASK, 8'h3f, 12, unused_data);
          begin
            #(410.0);
            RST_N = 1'b0;
            reset_taking_effect(PCLK_NS + 1.0);
          end
        join

        // A whole frame inside the reset is ignored
        u_spi.write(INT_MASK, 8'h3f);
        if (LREQ !== 1'b0) complain("LREQ is high in reset");
        if (IRQ !== 1'b0) complain("IRQ is high in reset");
        wait (!u_raster.sending);
        #(200.0);
        if (LREQ !== 1'b0) complain("LREQ is high in reset");

        // Release with SCK low, and start a frame and a line at once
        note("RST_N rises, with a frame and a line at once");
        RST_N = 1'b1;
        release_ns = $realtime;
        reset_shadow();
        fork
          write_register(LEN_LO, 8'h80);
          u_raster.force_line(case_width[tables], 1'b1);
          begin
            #(1.0);
            if (LREQ !== 1'b0) complain("LREQ is high as the reset ends");
            wait_lreq(3000.0, "after reset");
            note($sformatf("LREQ rises %0.1f ns after RST_N", $realtime - release_ns));
          end
        join
        u_raster.hold = 1'b0;
      end
    join

    // The rest of the cut page was discarded and no event was raised
    u_spi.expect_register(INT_MASK, 8'h00, 8'hff, "INT_MASK after frames cut by and inside the reset");
    u_spi.expect_register(LEN_LO, 8'h80, 8'hff, "LEN_LO written in the first frame after reset");
    u_spi.expect_register(LEN_HI, 8'h28, 8'hff, "LEN_HI after reset");
    u_spi.expect_register(CTRL, 8'h0f, 8'hff, "CTRL after reset");
    u_spi.expect_register(INT_STATUS, 8'h00, 8'hff, "INT_STATUS after a discarded page");
    program_case(tables);
    run_page(tables, 8, -1, NOTHING, 8'h00);
    finish_pages();
    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after the page");
  endtask

  // Soft reset in mid-page keeps the registers and discards video until the next page
  task automatic test_soft_reset();
    int tables;
    int lines_before;
    load_case("tables", tables);
    start_clocks(PCLK_NS);
    reset_chip();
    write_register(INT_MASK, PAGE_START | PAGE_DONE);
    program_case(tables);
    run_page(tables, -1, -1, NOTHING, 8'h00);

    note($sformatf("page %0d: case %s, cut by a soft reset", page_count, case_name[tables]));
    u_receiver.expect_page(case_codes[tables], case_height[tables], case_length[tables], page_count);
    page_count++;
    lines_before = u_raster.lines_sent;
    fork
      u_raster.send_page(case_pixels[tables], case_height[tables], case_width[tables]);
      begin
        wait (u_raster.lines_sent == lines_before + 6);
        wait (u_raster.sending);
        repeat (20) @(posedge VCLK);
        u_spi.write(COMMIT, 8'h01);
        note($sformatf("soft reset in line %0d", u_raster.lines_sent - lines_before));
        fork
          u_spi.write(SOFT_RESET, 8'ha5);
          begin
            #(760.0);
            reset_taking_effect(1000.0);
          end
        join
        #(1000.0);

        // Registers, status and COMMIT are kept
        u_spi.expect_register(CTRL, shadow[CTRL], 8'hff, "CTRL kept in a soft reset");
        u_spi.expect_register(LEN_LO, shadow[LEN_LO], 8'hff, "LEN_LO kept in a soft reset");
        u_spi.expect_register(LEN_HI, shadow[LEN_HI], 8'hff, "LEN_HI kept in a soft reset");
        u_spi.expect_register(TABLE_C + 7'h0b, shadow[TABLE_C + 7'h0b], 8'hff, "TABLE_M kept in a soft reset");
        u_spi.expect_register(INT_MASK, PAGE_START | PAGE_DONE, 8'hff, "INT_MASK kept in a soft reset");
        u_spi.expect_register(COMMIT, 8'h01, 8'hff, "COMMIT kept in a soft reset");
        u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS kept in a soft reset");
        if (IRQ !== 1'b1) complain("IRQ does not stay high through a soft reset");
      end
    join
    run_page(tables, 3, -1, NOTHING, 8'h00);
    finish_pages();
    clear_interrupts(PAGE_START | PAGE_DONE, PAGE_DONE);

    // Soft reset in the first line of a page
    // The reset lands about 30 pixels into the line, while the page's first word is still in the input
    // FIFO storage. Words written before a soft reset are lost, so nothing may start before the next page.
    note($sformatf("page %0d: case %s, cut by a soft reset in its first line", page_count, case_name[tables]));
    page_count++;
    u_raster.hold_line = 0;
    fork
      u_raster.send_page(case_pixels[tables], case_height[tables], case_width[tables]);
      begin
        wait (u_raster.holding);
        fork
          u_spi.write(SOFT_RESET, 8'ha5);
          begin
            #(450.0);
            u_raster.hold = 1'b0;
          end
        join
        note($sformatf("soft reset %0.0f pixels into line 0", ($realtime - u_raster.line_first_ns) / VCLK_NS));
        reset_taking_effect(1000.0);
        u_raster.stop_page = 1'b1;
        wait_lreq(3000.0, "after a soft reset in the first line of a page");
      end
    join
    run_page(tables, -1, -1, NOTHING, 8'h00);
    finish_pages();
    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after a cut first line");
  endtask

  // Output FIFO start level, input FIFO near full, underflow and overflow events
  task automatic test_fifo();
    int edges;
    int tables;
    int narrow;
    int whole_lines;
    int exact_lines;
    int lines_before;
    int gaps_before;
    real since;
    real slow;
    load_case("edges", edges);
    load_case("tables", tables);
    load_case("narrow", narrow);

    // PCLK 1% fast: each line ends about 2 words short, which start level 8 covers and level 4 does not
    start_clocks(VCLK_NS / 1.01);
    reset_chip();
    program_case(edges);
    run_page(edges, -1, -1, NOTHING, 8'h00);
    finish_pages();
    u_spi.expect_register(INT_STATUS, 8'h00, OVERFLOW | UNDERFLOW, "INT_STATUS with PCLK 1% fast");

    // Slow PCLK until the dispatcher follows it and the input FIFO fills to about 56 of its 64 words,
    // which takes PCLK at 0.66 of VCLK for REACH 48 and at 0.70 for REACH 24
    slow = 0.66 + (48 - case_reach[edges]) / 600.0;
    note($sformatf("PCLK at %0.3f of VCLK", slow));
    u_pclk.set_period(VCLK_NS / slow);
    write_register(COMMIT, 8'h01);
    run_page(edges, -1, -1, NOTHING, 8'h00);
    finish_pages();
    u_spi.expect_register(INT_STATUS, 8'h00, OVERFLOW | UNDERFLOW, "INT_STATUS with PCLK slow");

    // Underflow with PCLK at twice VCLK
    // The FIFO then stays empty for longer than its synchronizer delay, so a wrong fill level pops a word
    // too early. The lines carry words of code 0 but lose and repeat no word.
    note("underflow");
    u_pclk.set_period(VCLK_NS / 2.0);
    write_register(INT_MASK, UNDERFLOW);
    gaps_before = u_receiver.gaps;
    u_receiver.check_gaps();
    run_page(edges, -1, -1, NOTHING, 8'h00);
    finish_pages();
    u_receiver.check();
    note($sformatf("%0d underflow gaps in the page", u_receiver.gaps - gaps_before));
    if (u_receiver.gaps - gaps_before < case_height[edges])
      complain("the output FIFO does not run empty in every line with PCLK at twice VCLK");
    if (IRQ !== 1'b1) complain("IRQ does not rise on an output underflow");
    clear_interrupts(UNDERFLOW | PAGE_START | PAGE_DONE, UNDERFLOW);

    // A stopped PCLK fills both FIFOs until the input FIFO overflows
    note("overflow");
    u_pclk.set_period(PCLK_NS);
    program_case(edges);
    write_register(INT_MASK, OVERFLOW);
    u_receiver.expect_page(case_codes[edges], case_height[edges], case_length[edges], page_count);
    page_count++;
    lines_before = u_raster.lines_sent;
    fork
      u_raster.send_page(case_pixels[edges], case_height[edges], case_width[edges]);
      begin
        wait (u_raster.lines_sent == lines_before + 6);
        wait (u_raster.sending);
        u_receiver.ignore();
        u_pclk.stop();
        note("PCLK stops in line 6");
        since = $realtime;
        while (IRQ !== 1'b1 && $realtime - since < 30000.0) #(20.0);
        if (IRQ !== 1'b1) complain("IRQ does not rise on an input overflow");
        note($sformatf("IRQ rises %0.1f ns after PCLK stops", $realtime - since));
        u_spi.expect_register(INT_STATUS, OVERFLOW, OVERFLOW, "INT_STATUS after an overflow");

        // Recover through a soft reset and end the page
        u_raster.stop_page = 1'b1;
        u_raster.hold = 1'b1;
        wait (!u_raster.sending);
        note("soft reset, then PCLK runs again");
        u_spi.write(SOFT_RESET, 8'ha5);
        reset_taking_effect(1000.0);
        u_pclk.start(PCLK_NS, 1.0);
        #(1000.0);
        wait_lreq(3000.0, "after a soft reset");
        u_raster.hold = 1'b0;
      end
    join
    u_spi.expect_register(INT_STATUS, OVERFLOW, OVERFLOW | UNDERFLOW, "INT_STATUS after the soft reset");
    u_spi.write(INT_STATUS, 8'h3f);
    write_register(INT_MASK, 8'h00);
    program_case(tables);
    run_page(tables, -1, -1, NOTHING, 8'h00);
    finish_pages();
    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after recovery");

    // Overflow by lines sent without LREQ
    // Writes into a full FIFO are dropped. The first line leaves the FIFO before it fills and the next
    // FIFO_WORDS / (width + 1) lines fit, so every output line whose window ends above the first line
    // that may lose words must be exact.
    note("overflow by lines sent without LREQ");
    u_spi.write(INT_STATUS, 8'h3f);
    write_register(INT_MASK, OVERFLOW);
    program_case(narrow);
    whole_lines = 1 + FIFO_WORDS / (case_width[narrow] + 1);
    exact_lines = whole_lines - 4;
    lines_before = u_receiver.lines_done;
    u_receiver.expect_page(case_codes[narrow], exact_lines, case_length[narrow], page_count);
    page_count++;
    u_raster.send_burst(case_pixels[narrow], case_height[narrow], case_width[narrow]);
    u_receiver.wait_lines(lines_before + exact_lines, 30000.0, "lines queued before an overflow");
    u_receiver.ignore();
    note($sformatf("%0d lines of %0d pixels sent, the first %0d output lines checked", case_height[narrow],
                   case_width[narrow], exact_lines));
    if (IRQ !== 1'b1) complain("IRQ does not rise on an input overflow from lines sent without LREQ");
    u_spi.expect_register(INT_STATUS, OVERFLOW | SHORT_LINE | PAGE_START, OVERFLOW | SHORT_LINE | PAGE_START,
                          "INT_STATUS after lines sent without LREQ");

    // Recover through a soft reset
    u_spi.write(SOFT_RESET, 8'ha5);
    reset_taking_effect(1000.0);
    #(1000.0);
    wait_lreq(3000.0, "after a soft reset");
    u_spi.write(INT_STATUS, 8'h3f);
    write_register(INT_MASK, 8'h00);
    program_case(edges);
    run_page(edges, -1, -1, NOTHING, 8'h00);
    finish_pages();
    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after recovery");
  endtask

  // RST_N in test mode with the clocks stopped, scan shift with noise, and each exit through a clean reset
  task automatic test_test_mode();
    int tables;
    int edges;
    int lines_before;
    real exit_ns;
    load_case("tables", tables);
    load_case("edges", edges);
    start_clocks(PCLK_NS);
    reset_chip();

    // Reset in test mode with every clock stopped
    // RST_N acts directly in test mode, as a scan tester applies it, so the registers must clear without a
    // clock edge, and the exit from test mode must reset every domain again.
    program_case(edges);
    note($sformatf("page %0d: case %s, stopped in line 5", page_count, case_name[edges]));
    u_receiver.expect_page(case_codes[edges], case_height[edges], case_length[edges], page_count);
    page_count++;
    lines_before = u_raster.lines_sent;
    fork
      u_raster.send_page(case_pixels[edges], case_height[edges], case_width[edges]);
      begin
        // Stop the clocks in the flush of line 5, while every plane stage holds an advance
        wait (u_raster.lines_sent == lines_before + 6);
        #(150.0);
        u_receiver.cut();
        u_clk.stop();
        u_vclk.stop();
        u_pclk.stop();
        #(2.0 * VCLK_NS);
        u_receiver.ignore();

        // Pulse RST_N in test mode
        TEST_MODE = 1'b1;
        #(20.0);
        RST_N = 1'b0;
        #(50.0);
        RST_N = 1'b1;
        #(20.0);

        // Run the shift clock alone, with no scan data
        note("RST_N in test mode with the clocks stopped, then the shift clock alone");
        u_clk.start(SHIFT_CLK_NS, 0.0);
        repeat (40) @(posedge CLK);
        u_clk.stop();
        #(SHIFT_CLK_NS);

        // Leave test mode through a clean reset
        TEST_MODE = 1'b0;
        #(5.0);
        if (LREQ !== 1'b0) complain("LREQ is high as test mode ends");
        reset_taking_effect(PCLK_NS + 1.0);
        reset_shadow();
        u_raster.stop_page = 1'b1;
        start_clocks(PCLK_NS);
        wait_lreq(3000.0, "after a reset in test mode");
      end
    join
    u_spi.expect_register(INT_STATUS, 8'h00, 8'hff, "INT_STATUS after a reset in test mode");
    u_spi.expect_register(LEN_HI, 8'h28, 8'hff, "LEN_HI after a reset in test mode");

    write_register(INT_MASK, 8'h21);
    program_case(tables);

    note("test mode");
    u_receiver.ignore();
    u_clk.set_period(SHIFT_CLK_NS);
    @(negedge CLK);
    TEST_MODE = 1'b1;
    noise = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge CLK);
      if (cycle % 23 == 0) SCAN_EN = ~SCAN_EN;
      SCAN_IN = 4'($urandom);
      noise_bits = 8'($urandom);
    end
    @(negedge CLK);
    SCAN_EN = 1'b0;
    @(negedge CLK);
    noise = 1'b0;
    noise_bits = 8'h00;
    SCAN_IN = 4'h0;
    #(5.0);
    TEST_MODE = 1'b0;
    exit_ns = $realtime;
    u_raster.note_reset();
    u_clk.set_period(clk_ns);
    reset_shadow();
    #(2.0);
    if (LREQ !== 1'b0) complain("LREQ is high as test mode ends");
    #(PCLK_NS + 1.0);
    u_receiver.settle();
    wait_lreq(3000.0, "after test mode");
    note($sformatf("LREQ rises %0.1f ns after test mode", $realtime - exit_ns));
    expect_reset_values("register after test mode");
    program_case(tables);
    run_page(tables, -1, -1, NOTHING, 8'h00);
    finish_pages();
    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after the page");
  endtask

  initial begin
    // Assert RST_N by an edge, so that reset acts on a random start too, and forget any LREQ rise before it
    #(0.5);
    RST_N = 1'b0;
    u_raster.note_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", clk_ns)) begin
      if (clk_ns < 1.0 || clk_ns > 100.0) begin
        $display("ERROR bench: +period_ns=%0f is no CLK period", clk_ns);
        clk_ns = CLK_NS;
        errors++;
      end
    end
    reset_shadow();
    $display("test %s, CLK %0.3f ns, VCLK %0.3f ns, PCLK %0.3f ns", test_name, clk_ns, VCLK_NS, PCLK_NS);

    case (test_name)
      "workload": begin
        watchdog(3000000.0);
        test_workload(0.0);
      end
      "pclk_fast": begin
        watchdog(3000000.0);
        test_workload(100.0e-6);
      end
      "pclk_slow": begin
        watchdog(3000000.0);
        test_workload(-100.0e-6);
      end
      "cases": begin
        watchdog(1000000.0);
        test_cases();
      end
      "config": begin
        watchdog(1000000.0);
        test_config();
      end
      "spi": begin
        watchdog(300000.0);
        test_spi();
      end
      "reset": begin
        watchdog(500000.0);
        test_reset();
      end
      "soft_reset": begin
        watchdog(500000.0);
        test_soft_reset();
      end
      "fifo": begin
        watchdog(1000000.0);
        test_fifo();
      end
      "test_mode": begin
        watchdog(500000.0);
        test_test_mode();
      end
      default: begin
        complain($sformatf("no test named %s", test_name));
      end
    endcase
    #(500.0);
    finish_run();
  end

endmodule
