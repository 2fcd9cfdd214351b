// Code receiver and checker at the pads

module sezana_tb_receiver (
  input logic       pclk,
  input logic       fclk0,
  input logic       fclk1,
  input logic [5:0] code_c,
  input logic [5:0] code_m,
  input logic [5:0] code_y,
  input logic [5:0] code_k
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CODE_WORDS = 131072;
  localparam int REPORTS = 12;

  // Words that no case file has written hold phase 3 in every plane, which no pixel produces
  localparam logic [23:0] UNWRITTEN = 24'hffffff;

  // Modes: ignore the pads, check strictly, accept code 0 in place of the expected code, or accept
  // words of code 0 inserted inside a line, as an output underflow sends them
  localparam int IGNORE = 0;
  localparam int CHECK = 1;
  localparam int CUTTING = 2;
  localparam int GAPS = 3;

  typedef struct {
    int address;
    int length;
    int page;
    int line;
  } line_t;

  logic [23:0] code_memory [0:CODE_WORDS-1];

  line_t pending [$];
  line_t current;
  bit    in_line = 1'b0;
  int    position = 0;
  int    mode = IGNORE;
  bit    armed = 1'b0;
  int    errors = 0;
  int    reports = 0;
  int    lines_done = 0;
  int    lines_dropped = 0;
  int    lines_queued = 0;
  int    words = 0;
  int    gaps = 0;

  logic [11:0] east_word = 12'h000;
  logic [11:0] north_word = 12'h000;
  int east_edges = 0;
  int north_edges = 0;
  int east_taken = 0;
  int north_taken = 0;

  initial begin
    current = '{0, 0, 0, 0};
    for (int address = 0; address < CODE_WORDS; address++) code_memory[address] = UNWRITTEN;
  end

  task automatic complain(input string text);
    errors++;
    if (reports < REPORTS) $display("%0.3f ns: ERROR codes: %s", $realtime, text);
    if (reports == REPORTS) $display("%0.3f ns: ERROR codes: further code errors are counted only", $realtime);
    reports++;
  endtask

  function automatic string planes(input logic [23:0] word);
    return $sformatf("C %02h M %02h Y %02h K %02h", word[5:0], word[11:6], word[17:12], word[23:18]);
  endfunction

  // Load a case's expected codes and check that the file filled them
  task automatic load(input string file, input int address, input int count);
    if (address + count > CODE_WORDS) begin
      complain($sformatf("%s does not fit the code memory", file));
      return;
    end
    $readmemh(file, code_memory, address);
    if (code_memory[address + count - 1] === UNWRITTEN || (address + count < CODE_WORDS && code_memory[address + count] !== UNWRITTEN))
      complain($sformatf("%s does not hold exactly %0d codes", file, count));
  endtask

  // Expect the output lines of one page
  task automatic expect_page(input int address, input int height, input int length, input int page);
    for (int line = 0; line < height; line++)
      pending.push_back('{address + line * length, length, page, line});
    lines_queued += height;
  endtask

  // Start checking: codes are 0 until an expected line starts
  task automatic check();
    mode = CHECK;
  endtask

  // A reset is cutting the lines short: accept code 0 until settle
  task automatic cut();
    if (mode != IGNORE) mode = CUTTING;
  endtask

  // Forget the lines that a reset removed and check strictly from here on
  task automatic settle();
    if (in_line) lines_dropped++;
    lines_dropped += pending.size();
    pending.delete();
    in_line = 1'b0;
    mode = CHECK;
  endtask

  task automatic ignore();
    mode = IGNORE;
    armed = 1'b0;
  endtask

  // Check every line, letting underflow insert words of code 0 anywhere after its first word
  task automatic check_gaps();
    mode = GAPS;
  endtask

  // Wait until the run has checked count lines in all
  task automatic wait_lines(input int count, input real limit_ns, input string what);
    real since;
    since = $realtime;
    while (lines_done < count && $realtime - since < limit_ns) #(20.0);
    if (lines_done < count)
      complain($sformatf("%s: %0d output lines checked after %0.1f us, expected %0d", what, lines_done,
                         limit_ns / 1000.0, count));
  endtask

  // Wait until every expected line has arrived
  task automatic wait_idle(input real limit_ns, input string what);
    real since;
    since = $realtime;
    while ((in_line || pending.size() != 0) && $realtime - since < limit_ns) #(100.0);
    if (in_line || pending.size() != 0)
      complain($sformatf("%s: %0d output lines still missing after %0.1f us", what,
                         pending.size() + (in_line ? 1 : 0), limit_ns / 1000.0));
  endtask

  // Sample each port on the rising edge of its forwarded clock, which is PCLK inverted
  always @(posedge fclk0) begin
    east_word = {code_m, code_c};
    east_edges++;
    if (mode != IGNORE && pclk !== 1'b0) complain("FCLK0 rises while PCLK is high");
  end

  always @(posedge fclk1) begin
    north_word = {code_k, code_y};
    north_edges++;
    if (mode != IGNORE && pclk !== 1'b0) complain("FCLK1 rises while PCLK is high");
  end

  // Take the word of the last forwarded clock edge once per PCLK cycle
  always @(posedge pclk) begin
    bit fresh;
    fresh = east_edges == east_taken + 1 && north_edges == north_taken + 1;
    east_taken = east_edges;
    north_taken = north_edges;
    if (mode != IGNORE) begin
      if (armed && !fresh) complain("FCLK0 and FCLK1 do not rise once in every PCLK cycle");
      take({north_word, east_word});
      armed = 1'b1;
    end
    else begin
      armed = 1'b0;
    end
  end

  task automatic take(input logic [23:0] word);
    logic [23:0] expected;
    words++;
    if (!in_line) begin
      if (word == 24'h000000) return;
      if (pending.size() == 0) begin
        if (mode == CHECK || mode == GAPS)
          complain($sformatf("code %s between lines, with no line expected", planes(word)));
        return;
      end
      current = pending.pop_front();
      in_line = 1'b1;
      position = 0;
    end
    expected = code_memory[current.address + position];

    // A gap holds the line back without using an expected word. A word of code 0 where 0 is expected
    // is taken as that word, which accepts exactly the same sequences.
    if (mode == GAPS && word === 24'h000000 && expected !== 24'h000000) begin
      gaps++;
      return;
    end
    if (word !== expected && !(mode == CUTTING && word == 24'h000000))
      complain($sformatf("page %0d line %0d column %0d: received %s, expected %s", current.page,
                         current.line, position, planes(word), planes(expected)));
    position++;
    if (position == current.length) begin
      in_line = 1'b0;
      lines_done++;
    end
  endtask

endmodule
