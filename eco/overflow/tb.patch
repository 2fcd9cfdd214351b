diff -ruN a/tb/sezana_tb.sv b/tb/sezana_tb.sv
--- a/tb/sezana_tb.sv
+++ b/tb/sezana_tb.sv
@@ -11,8 +11,11 @@
   localparam real SHIFT_CLK_NS = 40.0;
   localparam real GAP_NS = 5000.0;
   localparam int  ERROR_LIMIT = 40;
-  localparam int  CASES = 8;
+  localparam int  CASES = 40;
   localparam int  FIFO_WORDS = 64;
+  localparam int  SCRIPT_LINES = 1024;
+  localparam real RESYNC_NS = 2000.0;
+  localparam real RECOVERY_LIMIT_NS = 300000.0;
 
   // Register map
   localparam logic [6:0] ID = 7'h00;
@@ -44,6 +47,25 @@
   localparam int DONE_AT_END = 6;
   localparam int LONG_EACH_LINE = 7;
 
+  // Line flags of an overflow case's script
+  localparam int PSYNC_LEVEL = 'h01;
+  localparam int PSYNC_AFTER = 'h02;
+  localparam int PERMIT = 'h04;
+  localparam int RESYNC = 'h08;
+  localparam int STOP_CLK = 'h10;
+  localparam int PROGRAM_NEXT = 'h20;
+  localparam int CLEAR_EVENTS = 'h40;
+  localparam int START_PCLK_FIRST = 'h80;
+  localparam int STOP_PCLK_FIRST = 'h100;
+  localparam int SOFT_RESET_HELD = 'h200;
+
+  // Actions at a pixel of a script line
+  localparam int START_CLK = 1;
+  localparam int STOP_PCLK = 2;
+  localparam int START_PCLK = 3;
+  localparam int STOP_CLK_AT = 4;
+  localparam int HOLD_VCLK = 5;
+
   // Chip pins
   logic CLK;
   logic VCLK;
@@ -84,6 +106,7 @@
 
   // Run state
   string test_name = "";
+  string case_folder = "tests/cases";
   real  clk_ns = CLK_NS;
   int   errors = 0;
   int   page_count = 0;
@@ -109,6 +132,22 @@
   int    pixel_fill = 0;
   int    code_fill = 0;
 
+  // Overflow cases: expected events, the second page's case, and the script
+  int    overflow_status [CASES];
+  int    overflow_mask [CASES];
+  int    overflow_cycles [CASES];
+  int    overflow_next [CASES];
+  int    overflow_lines [CASES];
+  int    overflow_script [CASES];
+  int    script_width [SCRIPT_LINES];
+  int    script_flags [SCRIPT_LINES];
+  int    script_pixel [SCRIPT_LINES];
+  int    script_action [SCRIPT_LINES];
+  int    script_cycles [SCRIPT_LINES];
+  int    script_fill = 0;
+  real   clk_restart_ns = 0.0;
+  real   last_lreq_rise_ns = 0.0;
+
   sezana_chip dut (
     .VCLK      (VCLK),
     .VID_C     (VID_C),
@@ -177,6 +216,7 @@
 
   // Watch LREQ and IRQ
   always @(negedge LREQ) lreq_falls++;
+  always @(posedge LREQ) last_lreq_rise_ns = $realtime;
   always @(posedge IRQ) if (irq_quiet) complain("IRQ rose while no masked event may occur");
 
   task automatic complain(input string text);
@@ -253,7 +293,7 @@
     string path;
     id = case_count;
     case_count++;
-    path = {"tests/cases/", name};
+    path = {case_folder, "/", name};
     for (int k = 0; k < 16; k++) words[k] = 32'hffffffff;
     $readmemh({path, ".cfg.hex"}, words);
     case_name[id] = name;
@@ -603,8 +643,10 @@
     RST_N = 1'b1;
     reset_shadow();
 
-    // The first frame starts as the reset ends
-    note("first frame as RST_N rises");
+    // Start the first frame once CS_N has been high for 25 ns from the release, since a frame that RST_N
+    // meets is dropped
+    note("first frame 25 ns after RST_N rises");
+    #(u_spi.HALF_NS);
     write_register(INT_MASK, 8'h15);
     u_spi.expect_register(INT_MASK, 8'h15, 8'hff, "first write after reset");
     wait_lreq(3000.0, "after reset");
@@ -755,13 +797,16 @@
         #(200.0);
         if (LREQ !== 1'b0) complain("LREQ is high in reset");
 
-        // Release with SCK low, and start a frame and a line at once
-        note("RST_N rises, with a frame and a line at once");
+        // Release with SCK low, and start a line at once and a frame 25 ns later, when CS_N may fall first
+        note("RST_N rises, with a line at once and a frame 25 ns later");
         RST_N = 1'b1;
         release_ns = $realtime;
         reset_shadow();
         fork
-          write_register(LEN_LO, 8'h80);
+          begin
+            #(u_spi.HALF_NS);
+            write_register(LEN_LO, 8'h80);
+          end
           u_raster.force_line(case_width[tables], 1'b1);
           begin
             #(1.0);
@@ -1090,12 +1135,840 @@
     u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after the page");
   endtask
 
+  // Load an overflow case written by the model: its pages' configurations, script, pixels and codes
+  task automatic load_overflow(input string name, output int id);
+    logic [31:0] words [0:31];
+    logic [31:0] records [0:5*SCRIPT_LINES];
+    string path;
+    int next;
+    int lines;
+    int codes;
+    path = {case_folder, "/", name};
+    for (int k = 0; k < 32; k++) words[k] = 32'hffffffff;
+    $readmemh({path, ".cfg.hex"}, words);
+    id = case_count;
+    case_count++;
+    case_name[id] = name;
+    case_height[id] = words[0];
+    case_width[id] = words[1];
+    case_length[id] = words[2];
+    case_enables[id] = words[3];
+    for (int plane = 0; plane < 4; plane++) case_table[id][plane] = {words[5 + 2 * plane], words[4 + 2 * plane]};
+    case_reach[id] = words[12];
+    overflow_status[id] = words[13];
+    overflow_mask[id] = words[14];
+    overflow_cycles[id] = words[15];
+    overflow_next[id] = -1;
+    lines = words[30];
+    if (words[31] == 32'hffffffff || words[16] < 1 || words[16] > 2 || lines < 1 ||
+        script_fill + lines > SCRIPT_LINES || case_height[id] < 1 || case_length[id] < 64 ||
+        case_length[id] > 10240) begin
+      complain($sformatf("%s.cfg.hex is missing or out of range", path));
+      overflow_lines[id] = 0;
+      return;
+    end
+    if (case_reach[id] != case_reach[0])
+      complain($sformatf("case %s is for REACH %0d, case %s for %0d", name, case_reach[id], case_name[0], case_reach[0]));
+    codes = case_height[id] * case_length[id];
+    case_pixels[id] = pixel_fill;
+    case_codes[id] = code_fill;
+
+    // The second page's configuration is a case of its own
+    if (words[16] == 2) begin
+      next = case_count;
+      case_count++;
+      overflow_next[id] = next;
+      case_name[next] = {name, " page 1"};
+      case_height[next] = words[17];
+      case_width[next] = words[18];
+      case_length[next] = words[19];
+      case_enables[next] = words[20];
+      for (int plane = 0; plane < 4; plane++)
+        case_table[next][plane] = {words[22 + 2 * plane], words[21 + 2 * plane]};
+      case_reach[next] = words[29];
+      case_pixels[next] = pixel_fill;
+      case_codes[next] = code_fill + codes;
+      codes += case_height[next] * case_length[next];
+    end
+
+    // Read the script, five words for each line sent
+    for (int k = 0; k <= 5 * SCRIPT_LINES; k++) records[k] = 32'hffffffff;
+    $readmemh({path, ".run.hex"}, records);
+    if (records[5 * lines - 1] === 32'hffffffff || records[5 * lines] !== 32'hffffffff)
+      complain($sformatf("%s.run.hex does not hold exactly %0d lines", path, lines));
+    overflow_lines[id] = lines;
+    overflow_script[id] = script_fill;
+    for (int line = 0; line < lines; line++) begin
+      script_width[script_fill + line] = records[5 * line];
+      script_flags[script_fill + line] = records[5 * line + 1];
+      script_pixel[script_fill + line] = records[5 * line + 2];
+      script_action[script_fill + line] = records[5 * line + 3];
+      script_cycles[script_fill + line] = records[5 * line + 4];
+    end
+    script_fill += lines;
+    u_raster.load({path, ".in.hex"}, pixel_fill, words[31]);
+    u_receiver.load({path, ".out.hex"}, code_fill, codes);
+    pixel_fill += words[31];
+    code_fill += codes;
+    $display("case %s: %0d lines sent, %0d pages, LEN %0d", name, lines, words[16], case_length[id]);
+  endtask
+
+  // LREQ must rise no earlier than the lines that the dispatcher sends after CLK runs again allow
+  task automatic check_recovery(input int cycles, input string what);
+    real took;
+    if (cycles <= 0) return;
+    took = last_lreq_rise_ns - clk_restart_ns;
+    note($sformatf("LREQ rises %0.1f ns after CLK runs again %s, at least %0d cycles expected", took, what, cycles));
+    if (took < cycles * clk_ns)
+      complain($sformatf("LREQ rises %0.1f ns after CLK runs again %s, before the %0d cycles of the lines due",
+                         took, what, cycles));
+  endtask
+
+  // A controller that broke the LREQ rule waits until LREQ stays high and takes that as its permit
+  task automatic resync(input int cycles, input bit keep, input string what);
+    real since;
+    real high_since;
+    since = $realtime;
+    high_since = -1.0;
+    while ($realtime - since < RECOVERY_LIMIT_NS) begin
+      if (LREQ !== 1'b1) high_since = -1.0;
+      else if (high_since < 0.0) high_since = $realtime;
+      else if ($realtime - high_since >= RESYNC_NS) break;
+      #(10.0);
+    end
+    if (high_since < 0.0 || $realtime - high_since < RESYNC_NS) begin
+      complain($sformatf("LREQ does not stay high within %0.1f us %s", RECOVERY_LIMIT_NS / 1000.0, what));
+      return;
+    end
+
+    // LREQ stays low through a broken line and the lines that its marks add, and rises once after them
+    if (u_raster.rises_since_line != 1)
+      complain($sformatf("LREQ rises %0d times from the last line sent with a permit to the end of the lines sent without one %s",
+                         u_raster.rises_since_line, what));
+    check_recovery(cycles, what);
+    u_raster.take_permit(keep);
+  endtask
+
+  task automatic act(input int action, input string where);
+    case (action)
+      START_CLK: begin
+        u_clk.start(clk_ns, 0.5);
+        clk_restart_ns = $realtime;
+        note($sformatf("CLK runs again after %s", where));
+      end
+      STOP_PCLK: begin
+        u_pclk.stop();
+        note($sformatf("PCLK stops after %s", where));
+      end
+      START_PCLK: begin
+        u_pclk.start(PCLK_NS, 1.0);
+        note($sformatf("PCLK runs again after %s", where));
+      end
+      STOP_CLK_AT: begin
+        u_clk.stop();
+        note($sformatf("CLK stops after %s", where));
+      end
+
+      // Hold VCLK while CLK runs again, so that the FIFO empties behind a mark that the capture still holds
+      HOLD_VCLK: begin
+        u_vclk.stop();
+        u_clk.start(clk_ns, 0.5);
+        clk_restart_ns = $realtime;
+        note($sformatf("VCLK stops after %s and CLK runs again", where));
+        wait_lreq_low(1000.0, "as CLK runs again");
+        expect_lreq_low(6000.0, "while the capture holds a mark with VCLK stopped");
+        u_vclk.start(VCLK_NS, 1.0);
+        note("VCLK runs again");
+      end
+      default: begin
+        complain($sformatf("no action %0d", action));
+      end
+    endcase
+  endtask
+
+  // Send an overflow case's lines as its script says and check its pages and events
+  task automatic run_overflow(input int id);
+    int next;
+    int address;
+    int line;
+    int flags;
+    int action;
+    int pixel;
+    bit broke_rule;
+    string where;
+    next = overflow_next[id];
+    note($sformatf("page %0d: overflow case %s", page_count, case_name[id]));
+    program_case(id);
+    u_receiver.expect_page(case_codes[id], case_height[id], case_length[id], page_count);
+    page_count++;
+    if (next >= 0) begin
+      u_receiver.expect_page(case_codes[next], case_height[next], case_length[next], page_count);
+      page_count++;
+    end
+    broke_rule = 1'b0;
+    address = case_pixels[id];
+    for (int index = 0; index < overflow_lines[id]; index++) begin
+      line = overflow_script[id] + index;
+      flags = script_flags[line];
+      action = script_action[line];
+      pixel = script_pixel[line];
+      where = $sformatf("pixel %0d of line %0d", pixel, index);
+      if (flags & PROGRAM_NEXT) program_case(next);
+      if (flags & START_PCLK_FIRST) begin
+        #(1000.0);
+        act(START_PCLK, $sformatf("line %0d", index - 1));
+      end
+
+      // Hold the PCLK side in reset through a soft reset, with VID_PSYNC low for the next page start
+      if (flags & SOFT_RESET_HELD) begin
+        u_pclk.stop();
+        u_raster.psync = 1'b0;
+        note("PCLK stops, then a soft reset");
+        u_spi.write(SOFT_RESET, 8'ha5);
+        u_raster.note_reset();
+        expect_lreq_low(2000.0, "while the PCLK side is held in reset");
+      end
+
+      // Wait for LREQ as a controller that keeps the rule, or send the line at once after one idle cycle
+      if (flags & RESYNC) begin
+        resync(script_cycles[line], 1'b0, $sformatf("before line %0d", index));
+      end
+      else if (flags & PERMIT) begin
+        u_raster.wait_permit();
+        check_recovery(script_cycles[line], $sformatf("before line %0d", index));
+      end
+      else begin
+        broke_rule = 1'b1;
+        @(posedge VCLK);
+      end
+      if (flags & CLEAR_EVENTS) u_spi.write(INT_STATUS, 8'h3f);
+
+      // Stop CLK once the last line's outputs have left the planes, so that the input FIFO fills from empty
+      if (flags & STOP_CLK) begin
+        #(1000.0);
+        u_clk.stop();
+        note($sformatf("CLK stops before line %0d", index));
+        #(100.0);
+      end
+
+      // Stop PCLK once every output word claimed so far has left
+      if (flags & STOP_PCLK_FIRST) begin
+        #(1000.0);
+        act(STOP_PCLK, $sformatf("line %0d", index - 1));
+        #(100.0);
+      end
+      if (action != 0) begin
+        u_raster.action_pixel = pixel;
+        fork
+          begin
+            @(u_raster.action_reached);
+            act(action, where);
+          end
+        join_none
+      end
+      u_raster.drive_free(address, script_width[line], (flags & PSYNC_LEVEL) != 0, (flags & PSYNC_AFTER) != 0);
+      address += script_width[line];
+    end
+    if (broke_rule) resync(overflow_cycles[id], 1'b1, $sformatf("after case %s", case_name[id]));
+
+    // Check the pages, the events and the shadow set's load at each page start
+    u_receiver.wait_idle(100000.0, $sformatf("end of case %s", case_name[id]));
+    u_spi.expect_register(INT_STATUS, 8'(overflow_status[id]), 8'(overflow_mask[id]),
+                          $sformatf("INT_STATUS after case %s", case_name[id]));
+    u_spi.expect_register(COMMIT, 8'h00, 8'hff, $sformatf("COMMIT after case %s", case_name[id]));
+    u_spi.expect_register(STATUS, 8'h02, 8'h0f, $sformatf("STATUS after case %s", case_name[id]));
+    u_spi.write(INT_STATUS, 8'h3f);
+  endtask
+
+  // A plain page after a case, which must pass whatever the case left behind
+  task automatic run_plain_page(input int id, input string what);
+    note($sformatf("plain page after %s", what));
+    program_case(id);
+    run_page(id, -1, -1, NOTHING, 8'h00);
+    finish_pages();
+    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, $sformatf("INT_STATUS after %s", what));
+    u_spi.write(INT_STATUS, 8'h3f);
+  endtask
+
+  // Overflow recovery: every kind of drop, each followed by a plain page
+  task automatic test_overflow();
+    string names [$];
+    int ids [$];
+    int after;
+    names = '{"ovf_mid_line", "ovf_last_pixel", "ovf_end_word", "ovf_end_and_first", "ovf_two_broken",
+              "ovf_first_word", "ovf_page_first", "ovf_closing", "ovf_closing_starts", "ovf_closing_first",
+              "ovf_page_wait", "ovf_span", "ovf_span_lines", "ovf_queued_tail", "ovf_queued_tail_lag",
+              "ovf_pclk_mid_line", "ovf_pclk_two_broken", "ovf_pclk_page_wait", "ovf_saturated", "ovf_held_pclk",
+              "ovf_mark_held", "ovf_saturated_low", "ovf_saturated_page"};
+    load_case("ovf_after", after);
+    foreach (names[k]) begin
+      int id;
+      load_overflow(names[k], id);
+      ids.push_back(id);
+    end
+    start_clocks(PCLK_NS);
+    reset_chip();
+    write_register(INT_MASK, UNDERFLOW);
+    irq_quiet = 1'b1;
+    foreach (ids[k]) begin
+      run_overflow(ids[k]);
+      run_plain_page(after, case_name[ids[k]]);
+    end
+    irq_quiet = 1'b0;
+    note($sformatf("%0d expected lines of code 0 passed unseen", u_receiver.blank_lines));
+  endtask
+
+  // Send the first lines of a page with permits, expecting its first output lines, and wait for the next permit
+  task automatic start_page(input int id, input int lines, input int outputs);
+    note($sformatf("page %0d: case %s, cut after %0d lines", page_count, case_name[id], lines));
+    program_case(id);
+    u_receiver.expect_page(case_codes[id], outputs, case_length[id], page_count);
+    page_count++;
+    for (int line = 0; line < lines; line++)
+      u_raster.send_line(case_pixels[id] + line * case_width[id], case_width[id], 1'b0, 1'b1, 1'b1);
+    u_raster.wait_permit();
+  endtask
+
+  // The permit taken before CLK stopped is used once the line's first pixel leaves the FIFO
+  task automatic wait_lreq_low(input real limit_ns, input string what);
+    real since;
+    since = $realtime;
+    while (LREQ !== 1'b0 && $realtime - since < limit_ns) #(5.0);
+    if (LREQ !== 1'b0) complain($sformatf("LREQ does not fall within %0.1f us %s", limit_ns / 1000.0, what));
+  endtask
+
+  // LREQ stays low while a domain is held in reset
+  task automatic expect_lreq_low(input real span_ns, input string what);
+    real since;
+    since = $realtime;
+    while ($realtime - since < span_ns) begin
+      if (LREQ !== 1'b0) begin
+        complain($sformatf("LREQ is high %s", what));
+        return;
+      end
+      #(20.0);
+    end
+  endtask
+
+  // After a reset nothing of a lost stretch may remain: no event, no page and LREQ steady
+  task automatic expect_clean(input string what);
+    int falls;
+    wait_lreq(5000.0, what);
+    falls = lreq_falls;
+    #(4000.0);
+    if (lreq_falls != falls || LREQ !== 1'b1) complain($sformatf("LREQ falls with no line sent %s", what));
+    u_spi.expect_register(INT_STATUS, 8'h00, 8'h3f, $sformatf("INT_STATUS %s", what));
+    u_spi.expect_register(STATUS, 8'h02, 8'h0f, $sformatf("STATUS %s", what));
+  endtask
+
+  // Finish the cut page with its closing lines, which the chip discards, and run a plain page
+  task automatic end_cut_page(input int id, input int after, input string what);
+    for (int line = 0; line < 4; line++) u_raster.send_line(0, case_width[id], 1'b1, 1'b0, 1'b0);
+    run_plain_page(after, what);
+  endtask
+
+  // Resets during drops: each domain held in reset alone, and RST_N and the soft reset in mid-burst
+  task automatic test_overflow_reset();
+    int long_case;
+    int narrow;
+    int after;
+    int address;
+    real release_ns;
+    load_case("ovf_long", long_case);
+    load_case("narrow", narrow);
+    load_case("ovf_after", after);
+    start_clocks(PCLK_NS);
+    reset_chip();
+    address = case_pixels[long_case] + 5 * case_width[long_case];
+
+    // CLK held in reset by RST_N in a broken line
+    // CLK stops before line 5, so that its word 64 is dropped and every later word counts into the mark.
+    // RST_N falls while words are dropped and rises with CLK still stopped.
+    start_page(long_case, 5, 1);
+    #(1000.0);
+    u_clk.stop();
+    note("CLK stops before line 5");
+    fork
+      u_raster.drive_free(address, case_width[long_case], 1'b1, 1'b0);
+      begin
+        repeat (300) @(posedge VCLK);
+        note("RST_N falls in line 5 while its words are dropped, CLK stopped");
+        RST_N = 1'b0;
+        reset_taking_effect(PCLK_NS + 1.0);
+        #(200.0);
+        RST_N = 1'b1;
+        reset_shadow();
+      end
+    join
+
+    // Writes are ignored and reads return 0 while the register block is in reset
+    u_spi.write(LEN_LO, 8'h55);
+    u_spi.expect_register(ID, 8'h00, 8'hff, "read with CLK held in reset");
+
+    // A whole line with the dispatcher in reset is neither taken nor dropped, though it would start a page
+    fork
+      expect_lreq_low(3000.0, "while CLK is held in reset");
+      begin
+        repeat (8) @(posedge VCLK);
+        u_raster.force_line(200, 1'b1);
+        u_raster.psync = 1'b0;
+      end
+    join
+
+    // Start CLK with a frame and a line with PSYNC high already under way
+    repeat (8) @(posedge VCLK);
+    fork
+      u_raster.force_line(200, 1'b1);
+      begin
+        repeat (20) @(posedge VCLK);
+        release_ns = $realtime;
+        u_clk.start(clk_ns, 0.5);
+        note("CLK runs again, with a frame and a line under way");
+        write_register(INT_MASK, 8'h21);
+      end
+    join
+    expect_clean("after CLK was held in reset");
+    u_spi.expect_register(INT_MASK, 8'h21, 8'hff, "INT_MASK written as CLK runs again");
+    u_spi.expect_register(LEN_LO, 8'h00, 8'hff, "LEN_LO written while CLK was held in reset");
+    u_spi.expect_register(LEN_HI, 8'h28, 8'hff, "LEN_HI after RST_N");
+    write_register(INT_MASK, 8'h00);
+    end_cut_page(long_case, after, "CLK held in reset");
+
+    // VCLK held in reset by a soft reset in a broken line
+    // PCLK stops in line 5 so that the input FIFO fills, and VCLK stops while words are dropped.
+    start_page(long_case, 5, 2);
+    fork
+      u_raster.drive_free(address, case_width[long_case], 1'b1, 1'b0);
+      begin
+        repeat (100) @(posedge VCLK);
+        u_pclk.stop();
+        note("PCLK stops in line 5");
+        repeat (250) @(posedge VCLK);
+        u_vclk.stop();
+        note("VCLK stops in line 5 while its words are dropped");
+        u_spi.expect_register(INT_STATUS, OVERFLOW, OVERFLOW, "INT_STATUS as VCLK stops");
+        u_spi.write(SOFT_RESET, 8'ha5);
+        u_receiver.cut();
+        u_raster.note_reset();
+        #(500.0);
+        u_pclk.start(PCLK_NS, 1.0);
+        u_receiver.settle_after_edge();
+        expect_lreq_low(3000.0, "while VCLK is held in reset");
+        u_spi.write(INT_STATUS, 8'h3f);
+        u_spi.expect_register(INT_STATUS, 8'h00, 8'h3f, "INT_STATUS with VCLK held in reset");
+
+        // The rest of the line is under way as VCLK starts, with a word in its first cycle
+        note("VCLK runs again in line 5");
+        u_vclk.start(VCLK_NS, 1.0);
+      end
+    join
+    expect_clean("after VCLK was held in reset");
+    end_cut_page(long_case, after, "VCLK held in reset");
+
+    // PCLK held in reset by a soft reset in a broken line
+    start_page(long_case, 5, 2);
+    fork
+      u_raster.drive_free(address, case_width[long_case], 1'b1, 1'b0);
+      begin
+        repeat (100) @(posedge VCLK);
+        u_pclk.stop();
+        note("PCLK stops in line 5");
+        repeat (200) @(posedge VCLK);
+        note("soft reset in line 5 while its words are dropped");
+        u_spi.write(SOFT_RESET, 8'ha5);
+        u_receiver.cut();
+        u_raster.note_reset();
+      end
+    join
+    expect_lreq_low(3000.0, "while PCLK is held in reset");
+    u_spi.expect_register(INT_STATUS, OVERFLOW, OVERFLOW, "INT_STATUS with PCLK held in reset");
+    u_spi.write(INT_STATUS, 8'h3f);
+
+    // Codes are 0 from the first PCLK edge on
+    note("PCLK runs again");
+    u_pclk.start(PCLK_NS, 1.0);
+    u_receiver.settle_after_edge();
+    expect_clean("after PCLK was held in reset");
+    end_cut_page(long_case, after, "PCLK held in reset");
+
+    // VCLK held in reset by RST_N in a broken line
+    start_page(long_case, 5, 2);
+    fork
+      u_raster.drive_free(address, case_width[long_case], 1'b1, 1'b0);
+      begin
+        repeat (100) @(posedge VCLK);
+        u_pclk.stop();
+        repeat (250) @(posedge VCLK);
+        u_vclk.stop();
+        note("VCLK stops in line 5 while its words are dropped, then RST_N");
+        RST_N = 1'b0;
+        u_receiver.cut();
+        u_raster.note_reset();
+        #(200.0);
+        RST_N = 1'b1;
+        reset_shadow();
+        u_pclk.start(PCLK_NS, 1.0);
+        u_receiver.settle_after_edge();
+        expect_lreq_low(3000.0, "while VCLK is held in reset");
+        u_vclk.start(VCLK_NS, 1.0);
+      end
+    join
+    expect_clean("after VCLK was held in reset by RST_N");
+    end_cut_page(long_case, after, "VCLK held in reset by RST_N");
+
+    // RST_N and the soft reset in the flush of a line, about 200 ns after its last pixel
+    for (int round = 0; round < 2; round++) begin
+      start_page(after, 2, 0);
+      fork
+        u_raster.drive_free(case_pixels[after] + 2 * case_width[after], case_width[after], 1'b1, 1'b1);
+        begin
+          real start_ns;
+          wait (u_raster.sending);
+          start_ns = $realtime;
+          if (round == 0) begin
+            repeat (case_width[after]) @(posedge VCLK);
+            #(200.0);
+            note("RST_N in the flush of line 2");
+            RST_N = 1'b0;
+            reset_taking_effect(PCLK_NS + 1.0);
+            #(100.0);
+            RST_N = 1'b1;
+            reset_shadow();
+          end
+          else begin
+            #(case_width[after] * VCLK_NS + 200.0 - 31 * u_spi.HALF_NS - 40.0);
+            u_spi.write(SOFT_RESET, 8'ha5);
+            note($sformatf("soft reset in the flush of line 2, %0.1f ns after its last pixel is driven",
+                           $realtime + 15.0 - start_ns - case_width[after] * VCLK_NS));
+            reset_taking_effect(1000.0);
+          end
+        end
+      join
+      u_raster.psync = 1'b0;
+      if (round == 0) begin
+        expect_clean("after RST_N in a flush");
+      end
+      else begin
+        wait_lreq(5000.0, "after a soft reset in a flush");
+        u_spi.write(INT_STATUS, 8'h3f);
+        expect_clean("after a soft reset in a flush");
+      end
+      run_plain_page(after, "a reset in a flush");
+    end
+
+    // RST_N and the soft reset while a burst of lines sent without LREQ overflows the FIFO
+    // Lines alternate VID_PSYNC so that every stretch holds page starts: a pending page mark left by the
+    // reset would start a page.
+    for (int round = 0; round < 2; round++) begin
+      bit cut;
+      program_case(narrow);
+      u_raster.wait_permit();
+      if (round == 0) note("burst of lines without LREQ, cut by RST_N");
+      else note("burst of lines without LREQ, cut by the soft reset");
+      u_receiver.ignore();
+      cut = 1'b0;
+      fork
+        for (int line = 0; line < 80 && !cut; line++) begin
+          if (line > 0) @(posedge VCLK);
+          u_raster.drive_free(case_pixels[narrow] + (line % 16) * 8, 8, line % 3 != 1, line % 3 != 0);
+        end
+        begin
+          repeat (28 * 9 + 4) @(posedge VCLK);
+          if (round == 0) begin
+            RST_N = 1'b0;
+            cut = 1'b1;
+            reset_taking_effect(PCLK_NS + 1.0);
+            #(100.0);
+            RST_N = 1'b1;
+            reset_shadow();
+          end
+          else begin
+            u_spi.write(SOFT_RESET, 8'ha5);
+            cut = 1'b1;
+            reset_taking_effect(1000.0);
+          end
+        end
+      join
+
+      // A page needs VID_PSYNC low first after the reset
+      u_raster.psync = 1'b0;
+      if (round == 0) begin
+        expect_clean("after RST_N in a burst");
+      end
+      else begin
+        wait_lreq(5000.0, "after a soft reset in a burst");
+        u_spi.write(INT_STATUS, 8'h3f);
+        expect_clean("after a soft reset in a burst");
+      end
+      if (round == 0) run_plain_page(after, "RST_N in a burst");
+      else run_plain_page(after, "a soft reset in a burst");
+    end
+  endtask
+
+  // Pulse RST_N, released while SCK is low, and forget what the reset removes
+  task automatic pulse_reset(input real width_ns);
+    RST_N = 1'b0;
+    reset_taking_effect(PCLK_NS + 1.0);
+    #(width_ns);
+    if (SPI_SCK !== 1'b0) complain("bench: RST_N is released while SPI_SCK is high");
+    RST_N = 1'b1;
+    reset_shadow();
+  endtask
+
+  // Send a frame that RST_N meets, then check that it had no effect and that the next frame works.
+  // RST_N falls low_before_ns ahead of CS_N, or fall_ns after CS_N when low_before_ns is 0, and rises
+  // rise_ns after CS_N falls.
+  task automatic frame_met_by_reset(input logic [23:0] stream, input int edges, input real lead_ns,
+                                    input real low_before_ns, input real fall_ns, input real rise_ns,
+                                    input string what);
+    logic [7:0] unused;
+    note(what);
+    if (low_before_ns > 0.0) begin
+      RST_N = 1'b0;
+      reset_taking_effect(PCLK_NS + 1.0);
+      #(low_before_ns);
+    end
+    fork
+      u_spi.send_bits(stream, edges, lead_ns, 1'b0, 1'b1, what, unused);
+      begin
+        if (low_before_ns > 0.0) begin
+          #(rise_ns);
+        end
+        else begin
+          #(fall_ns);
+          RST_N = 1'b0;
+          reset_taking_effect(PCLK_NS + 1.0);
+          #(rise_ns - fall_ns);
+        end
+        if (SPI_SCK !== 1'b0) complain("bench: RST_N is released while SPI_SCK is high");
+        RST_N = 1'b1;
+        reset_shadow();
+      end
+    join
+    wait_lreq(3000.0, $sformatf("after a %s", what));
+
+    // Check every register that the frame's bits could form
+    u_spi.expect_register(LEN_LO, 8'h00, 8'hff, $sformatf("LEN_LO after a %s", what));
+    u_spi.expect_register(LEN_HI, 8'h28, 8'hff, $sformatf("LEN_HI after a %s", what));
+    u_spi.expect_register(CTRL, 8'h0f, 8'hff, $sformatf("CTRL after a %s", what));
+    u_spi.expect_register(INT_MASK, 8'h00, 8'hff, $sformatf("INT_MASK after a %s", what));
+    write_register(INT_MASK, 8'h15);
+    u_spi.expect_register(INT_MASK, 8'h15, 8'hff, $sformatf("INT_MASK written after a %s", what));
+  endtask
+
+  // Frames that RST_N meets have no effect, and the frame after CS_N has been high works
+  task automatic test_frames_in_reset();
+    real half;
+    half = u_spi.HALF_NS;
+    note("frames that RST_N meets");
+
+    // CS_N falls 100 ns into the reset, and RST_N rises after edge 1. Counted from edge 2, the dummy and
+    // data bits of these reads would make a write of LEN_LO, a write of LEN_HI and a read of CTRL.
+    frame_met_by_reset({1'b1, CTRL, 8'h3f, 8'h80}, 24, half, 100.0, 0.0, 60.0,
+                       "read of CTRL begun in reset, RST_N released after edge 1");
+    frame_met_by_reset({1'b1, CTRL, 8'h86, 8'h80}, 24, half, 100.0, 0.0, 60.0,
+                       "read of CTRL begun in reset with other dummy bits, RST_N released after edge 1");
+    frame_met_by_reset({1'b1, 7'h40, 8'h80, 8'h00}, 24, half, 100.0, 0.0, 60.0,
+                       "read of 0x40 begun in reset, RST_N released after edge 1");
+
+    // RST_N rises before edge 1 of a frame begun in reset
+    frame_met_by_reset({1'b0, INT_MASK, 8'h2a, 8'h00}, 16, half, 100.0, 0.0, 10.0,
+                       "write of INT_MASK begun in reset, RST_N released before edge 1");
+    frame_met_by_reset({1'b1, CTRL, 8'h00, 8'h00}, 24, half, 100.0, 0.0, 10.0,
+                       "read of CTRL begun in reset, RST_N released before edge 1");
+
+    // RST_N pulsed in frames under way: before edge 1 and over edges 6 and 7 of a write, and over edges 2
+    // and 3 of reads whose bits from edge 4 on would make a write of INT_MASK and of CTRL
+    frame_met_by_reset({1'b0, LEN_LO, 8'h5a, 8'h00}, 16, 300.0, 0.0, 50.0, 150.0,
+                       "write of LEN_LO with RST_N pulsed before edge 1");
+    frame_met_by_reset({1'b0, LEN_LO, 8'h5a, 8'h00}, 16, half, 0.0, 260.0, 360.0,
+                       "write of LEN_LO with RST_N pulsed over edges 6 and 7");
+    frame_met_by_reset({1'b1, ID, 8'hd5, 8'h60}, 24, half, 0.0, 35.0, 160.0,
+                       "read of ID with RST_N pulsed over edges 2 and 3");
+    frame_met_by_reset({1'b1, ID, 8'h21, 8'h20}, 24, half, 0.0, 35.0, 160.0,
+                       "read of ID with other dummy bits, RST_N pulsed over edges 2 and 3");
+    write_register(INT_MASK, 8'h00);
+  endtask
+
+  // RST_N pulsed while CLK is stopped, with frames before CLK runs again
+  task automatic test_reset_clock_stopped();
+    int writes [4];
+    real widths [4];
+    logic [7:0] values [4];
+    writes = '{1, 2, 3, 4};
+    widths = '{100.0, 400.0, 200.0, 300.0};
+    values = '{8'h2d, 8'h1b, 8'h09, 8'h36};
+
+    // A stopped CLK is not a reset: a write that completes while it is stopped is applied once it runs
+    note("write of INT_MASK with CLK stopped");
+    u_clk.stop();
+    #(100.0);
+    u_spi.write(INT_MASK, 8'h2d);
+    #(500.0);
+    u_clk.start(clk_ns, 0.5);
+    #(2000.0);
+    u_spi.expect_register(INT_MASK, 8'h2d, 8'hff,
+                          "INT_MASK 2 us after CLK runs again, written while CLK was stopped");
+    write_register(INT_MASK, 8'h00);
+
+    // A write still held for the stopped CLK when RST_N is pulsed is never taken
+    note("write of INT_MASK with CLK stopped, then RST_N");
+    u_clk.stop();
+    #(100.0);
+    u_spi.write(INT_MASK, 8'h2d);
+    #(200.0);
+    pulse_reset(200.0);
+    #(500.0);
+    u_clk.start(clk_ns, 0.5);
+    #(2000.0);
+    u_spi.expect_register(INT_MASK, 8'h00, 8'hff,
+                          "INT_MASK 2 us after CLK runs again, written with CLK stopped before RST_N");
+    wait_lreq(3000.0, "after RST_N with CLK stopped");
+
+    // Writes that complete while the stopped CLK holds the register block in reset are ignored
+    foreach (writes[k]) begin
+      note($sformatf("RST_N pulsed for %0.0f ns with CLK stopped, then a read of ID and %0d writes of INT_MASK",
+                     widths[k], writes[k]));
+      u_clk.stop();
+      #(100.0);
+      pulse_reset(widths[k]);
+      #(100.0);
+      u_spi.expect_register(ID, 8'h00, 8'hff, "ID read with CLK held in reset");
+      for (int index = 4 - writes[k]; index < 4; index++) u_spi.write(INT_MASK, values[index]);
+      #(500.0);
+      u_clk.start(clk_ns, 0.5);
+      #(2000.0);
+      u_spi.expect_register(INT_MASK, 8'h00, 8'hff,
+                            $sformatf("INT_MASK 2 us after CLK runs again, after %0d frames with CLK held in reset",
+                                      writes[k] + 1));
+      wait_lreq(3000.0, "after RST_N with CLK stopped");
+      write_register(INT_MASK, 8'h15);
+      u_spi.expect_register(INT_MASK, 8'h15, 8'hff, "INT_MASK written after CLK runs again");
+      write_register(INT_MASK, 8'h00);
+    end
+  endtask
+
+  // TEST_MODE pulsed while CLK is stopped, after a write that the stopped CLK holds
+  task automatic test_test_mode_clock_stopped();
+    real spans [2];
+    spans = '{1000.0, 3000.0};
+    foreach (spans[k]) begin
+      note($sformatf("write of INT_MASK with CLK stopped, then TEST_MODE for %0.0f ns", spans[k]));
+      u_clk.stop();
+      #(100.0);
+      u_spi.write(INT_MASK, 8'h0c);
+      #(200.0);
+      u_receiver.ignore();
+      SCAN_EN = 1'b0;
+      TEST_MODE = 1'b1;
+      #(spans[k]);
+      TEST_MODE = 1'b0;
+      u_raster.note_reset();
+      reset_shadow();
+      #(500.0);
+      if (LREQ !== 1'b0) complain("LREQ is high after test mode with CLK stopped");
+      u_receiver.settle();
+      u_clk.start(clk_ns, 0.5);
+      #(3000.0);
+      u_spi.expect_register(INT_MASK, 8'h00, 8'hff,
+                            "INT_MASK 3 us after CLK runs again, written with CLK stopped before TEST_MODE");
+      wait_lreq(3000.0, "after test mode with CLK stopped");
+      write_register(INT_MASK, 8'h14);
+      u_spi.expect_register(INT_MASK, 8'h14, 8'hff, "INT_MASK written after test mode");
+      write_register(INT_MASK, 8'h00);
+    end
+  endtask
+
+  // Overflow event: cleared while a drop mark waits behind a stopped PCLK, and set by a line dropped while
+  // CLK is stopped
+  task automatic test_overflow_event();
+    int edges;
+    int tables;
+    int widths [5];
+    string what;
+    load_case("edges", edges);
+    load_case("tables", tables);
+    widths = '{150, 151, 201, 202, 203};
+
+    // PCLK stops after line 3, so that line 4 fills the input FIFO behind the waiting dispatcher and its
+    // words from pixel REACH + 97 on are dropped. The capture then holds a mark until PCLK runs again.
+    note("overflow event with a drop mark held");
+    u_spi.write(INT_STATUS, 8'h3f);
+    write_register(INT_MASK, OVERFLOW);
+    start_page(edges, 4, 0);
+    u_receiver.ignore();
+    u_pclk.stop();
+    note("PCLK stops before line 4");
+    u_raster.drive_free(case_pixels[edges] + 4 * case_width[edges], case_width[edges], 1'b1, 1'b1);
+    #(3000.0);
+    u_spi.expect_register(INT_STATUS, OVERFLOW, OVERFLOW, "INT_STATUS after line 4 overflowed");
+    u_spi.write(INT_STATUS, OVERFLOW);
+    #(1000.0);
+    u_spi.expect_register(INT_STATUS, 8'h00, OVERFLOW,
+                          "INT_STATUS 1 us after a clear, with a drop mark held and no word dropped since");
+    if (IRQ !== 1'b0) complain("IRQ is high 1 us after a clear of the overflow event, with no word dropped since");
+    #(4000.0);
+    u_spi.expect_register(INT_STATUS, 8'h00, OVERFLOW,
+                          "INT_STATUS 5 us after a clear, with a drop mark held and no word dropped since");
+
+    // Send a line of one pixel against the rule, whose two words are dropped and set the event again
+    note("line of one pixel behind the held mark");
+    @(posedge VCLK);
+    u_raster.drive_free(case_pixels[edges] + 5 * case_width[edges], 1, 1'b1, 1'b1);
+    #(1000.0);
+    u_spi.expect_register(INT_STATUS, OVERFLOW, OVERFLOW, "INT_STATUS after words were dropped behind a clear");
+    if (IRQ !== 1'b1) complain("IRQ is low after words were dropped behind a clear of the overflow event");
+    u_spi.write(INT_STATUS, OVERFLOW);
+    #(1000.0);
+    u_spi.expect_register(INT_STATUS, 8'h00, OVERFLOW, "INT_STATUS after a second clear with a drop mark held");
+    if (IRQ !== 1'b0) complain("IRQ is high after a second clear of the overflow event, with no word dropped since");
+
+    // Line 4 is completed with white and the lost line start gives a white line once PCLK runs
+    u_pclk.start(PCLK_NS, 1.0);
+    note("PCLK runs again");
+    resync(0, 1'b1, "after the drops behind a held mark");
+    for (int line = 0; line < 4; line++) u_raster.send_line(0, case_width[edges], 1'b1, 1'b0, 1'b0);
+    wait_lreq(5000.0, "after the closing lines of the broken page");
+    #(GAP_NS);
+    u_receiver.settle();
+    u_spi.expect_register(INT_STATUS, 8'h00, OVERFLOW,
+                          "INT_STATUS after the broken page, with no word dropped since");
+    u_spi.write(INT_STATUS, 8'h3f);
+    program_case(tables);
+    run_page(tables, -1, -1, NOTHING, 8'h00);
+    finish_pages();
+    u_spi.expect_register(INT_STATUS, PAGE_START | PAGE_DONE, 8'h3f, "INT_STATUS after a page behind the broken one");
+
+    // CLK stops outside a page, and a permitted line of n pixels with PSYNC low arrives. The FIFO takes 64
+    // words and drops the other n - 63, an odd or an even number.
+    foreach (widths[k]) begin
+      u_spi.write(INT_STATUS, 8'h3f);
+      u_raster.wait_permit();
+      u_clk.stop();
+      note($sformatf("CLK stops, then a line of %0d pixels with PSYNC low", widths[k]));
+      #(100.0);
+      u_raster.drive_free(case_pixels[tables], widths[k], 1'b0, 1'b0);
+      #(200.0);
+      u_clk.start(clk_ns, 0.5);
+      #(3000.0);
+      what = $sformatf("with %0d words of a line of %0d pixels dropped while it was stopped", widths[k] - 63,
+                       widths[k]);
+      u_spi.expect_register(INT_STATUS, OVERFLOW, 8'h0f, {"INT_STATUS 3 us after CLK runs again, ", what});
+      if (IRQ !== 1'b1) complain({"IRQ is low 3 us after CLK runs again, ", what});
+      wait_lreq(5000.0, "after a line dropped with CLK stopped");
+      u_spi.write(INT_STATUS, OVERFLOW);
+      u_spi.expect_register(INT_STATUS, 8'h00, OVERFLOW, "INT_STATUS after a clear, with no word dropped since");
+    end
+    write_register(INT_MASK, 8'h00);
+  endtask
+
   initial begin
     // Assert RST_N by an edge, so that reset acts on a random start too, and forget any LREQ rise before it
     #(0.5);
     RST_N = 1'b0;
     u_raster.note_reset();
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
     if ($value$plusargs("period_ns=%f", clk_ns)) begin
       if (clk_ns < 1.0 || clk_ns > 100.0) begin
         $display("ERROR bench: +period_ns=%0f is no CLK period", clk_ns);
@@ -1104,7 +1977,8 @@
       end
     end
     reset_shadow();
-    $display("test %s, CLK %0.3f ns, VCLK %0.3f ns, PCLK %0.3f ns", test_name, clk_ns, VCLK_NS, PCLK_NS);
+    $display("test %s, CLK %0.3f ns, VCLK %0.3f ns, PCLK %0.3f ns, cases in %s", test_name, clk_ns, VCLK_NS,
+             PCLK_NS, case_folder);
 
     case (test_name)
       "workload": begin
@@ -1130,10 +2004,12 @@
       "spi": begin
         watchdog(300000.0);
         test_spi();
+        test_frames_in_reset();
       end
       "reset": begin
         watchdog(500000.0);
         test_reset();
+        test_reset_clock_stopped();
       end
       "soft_reset": begin
         watchdog(500000.0);
@@ -1142,10 +2018,20 @@
       "fifo": begin
         watchdog(1000000.0);
         test_fifo();
+        test_overflow_event();
       end
       "test_mode": begin
         watchdog(500000.0);
         test_test_mode();
+        test_test_mode_clock_stopped();
+      end
+      "overflow": begin
+        watchdog(4000000.0);
+        test_overflow();
+      end
+      "overflow_reset": begin
+        watchdog(2000000.0);
+        test_overflow_reset();
       end
       default: begin
         complain($sformatf("no test named %s", test_name));
diff -ruN a/tb/sezana_tb_raster.sv b/tb/sezana_tb_raster.sv
--- a/tb/sezana_tb_raster.sv
+++ b/tb/sezana_tb_raster.sv
@@ -34,6 +34,8 @@
   real line_last_ns = 0.0;
   real page_first_ns = 0.0;
   real page_last_ns = 0.0;
+  int  action_pixel = -1;
+  event action_reached;
 
   initial begin
     pixel = 4'h0;
@@ -138,6 +140,39 @@
     drive_line(address, width, noise, psync_level, psync_after);
   endtask
 
+  // Drive one line with no check on LREQ, and trigger action_reached once the chip has sampled pixel
+  // action_pixel, or its end word when that is the width
+  task automatic drive_free(input int address, input int width, input bit psync_level, input bit psync_after);
+    sending = 1'b1;
+    #(DRIVE_NS);
+    lsync = 1'b1;
+    psync = psync_level;
+    for (int x = 0; x < width; x++) begin
+      pixel = pixel_memory[address + x][3:0];
+      @(posedge vclk);
+      if (x == action_pixel) -> action_reached;
+      #(DRIVE_NS);
+    end
+    lsync = 1'b0;
+    psync = psync_after;
+    pixel = 4'h0;
+    if (action_pixel == width) begin
+      @(posedge vclk);
+      -> action_reached;
+      #(DRIVE_NS);
+    end
+    action_pixel = -1;
+    lines_sent++;
+    sending = 1'b0;
+  endtask
+
+  // Take LREQ as it stands as one fresh permit, after lines sent without one: for the line about to be
+  // driven, or kept for the next wait_permit
+  task automatic take_permit(input bit keep);
+    permit = keep;
+    rises_since_line = keep ? 1 : 0;
+  endtask
+
   // Send a line at once, without a permit, as a controller that ignores LREQ would
   task automatic force_line(input int width, input bit psync_level);
     sending = 1'b1;
diff -ruN a/tb/sezana_tb_receiver.sv b/tb/sezana_tb_receiver.sv
--- a/tb/sezana_tb_receiver.sv
+++ b/tb/sezana_tb_receiver.sv
@@ -26,11 +26,13 @@
   localparam int CUTTING = 2;
   localparam int GAPS = 3;
 
+  // A line is framed at its first code other than 0, and a line of code 0 leaves nothing to frame
   typedef struct {
     int address;
     int length;
     int page;
     int line;
+    int first;
   } line_t;
 
   logic [23:0] code_memory [0:CODE_WORDS-1];
@@ -48,6 +50,7 @@
   int    lines_queued = 0;
   int    words = 0;
   int    gaps = 0;
+  int    blank_lines = 0;
 
   logic [11:0] east_word = 12'h000;
   logic [11:0] north_word = 12'h000;
@@ -57,7 +60,7 @@
   int north_taken = 0;
 
   initial begin
-    current = '{0, 0, 0, 0};
+    current = '{0, 0, 0, 0, 0};
     for (int address = 0; address < CODE_WORDS; address++) code_memory[address] = UNWRITTEN;
   end
 
@@ -85,11 +88,25 @@
 
   // Expect the output lines of one page
   task automatic expect_page(input int address, input int height, input int length, input int page);
-    for (int line = 0; line < height; line++)
-      pending.push_back('{address + line * length, length, page, line});
+    int first;
+    for (int line = 0; line < height; line++) begin
+      first = -1;
+      for (int column = length - 1; column >= 0; column--)
+        if (code_memory[address + line * length + column] != 24'h000000) first = column;
+      pending.push_back('{address + line * length, length, page, line, first});
+    end
     lines_queued += height;
   endtask
 
+  // Count the expected lines of code 0 ahead of the next line as sent
+  task automatic pass_blank_lines();
+    while (!in_line && pending.size() != 0 && pending[0].first < 0) begin
+      void'(pending.pop_front());
+      lines_done++;
+      blank_lines++;
+    end
+  endtask
+
   // Start checking: codes are 0 until an expected line starts
   task automatic check();
     mode = CHECK;
@@ -109,6 +126,13 @@
     mode = CHECK;
   endtask
 
+  // Settle after the next PCLK edge, whose word was sent before a reset that came with PCLK stopped
+  task automatic settle_after_edge();
+    @(posedge pclk);
+    #(0.1);
+    settle();
+  endtask
+
   task automatic ignore();
     mode = IGNORE;
     armed = 1'b0;
@@ -133,7 +157,10 @@
   task automatic wait_idle(input real limit_ns, input string what);
     real since;
     since = $realtime;
-    while ((in_line || pending.size() != 0) && $realtime - since < limit_ns) #(100.0);
+    while ((in_line || pending.size() != 0) && $realtime - since < limit_ns) begin
+      #(100.0);
+      pass_blank_lines();
+    end
     if (in_line || pending.size() != 0)
       complain($sformatf("%s: %0d output lines still missing after %0.1f us", what,
                          pending.size() + (in_line ? 1 : 0), limit_ns / 1000.0));
@@ -173,6 +200,7 @@
     words++;
     if (!in_line) begin
       if (word == 24'h000000) return;
+      pass_blank_lines();
       if (pending.size() == 0) begin
         if (mode == CHECK || mode == GAPS)
           complain($sformatf("code %s between lines, with no line expected", planes(word)));
@@ -180,7 +208,7 @@
       end
       current = pending.pop_front();
       in_line = 1'b1;
-      position = 0;
+      position = current.first;
     end
     expected = code_memory[current.address + position];
 
diff -ruN a/tb/sezana_tb_spi.sv b/tb/sezana_tb_spi.sv
--- a/tb/sezana_tb_spi.sv
+++ b/tb/sezana_tb_spi.sv
@@ -34,30 +34,45 @@
   task automatic frame(input bit read, input logic [6:0] address, input logic [7:0] data,
                        input int edge_limit, output logic [7:0] read_data);
     logic [23:0] stream;
-    logic [7:0] received;
-    logic before_fall;
     int edges;
-    string label;
-
-    if (busy) complain("two frames at once in the bench");
-    busy = 1'b1;
-    frames++;
     edges = read ? 24 : 16;
     if (edge_limit < edges) edges = edge_limit;
-    label = $sformatf("%s of 0x%02h", read ? "read" : "write", address);
 
     // Fill the dummy and trailing bits with noise, which the chip must ignore
     stream = {read, address, read ? 8'($urandom) : data, 8'($urandom)};
+    send_bits(stream, edges, HALF_NS, read, 1'b0, $sformatf("%s of 0x%02h", read ? "read" : "write", address),
+              read_data);
+  endtask
+
+  // Send the bits of a frame with the first rising edge lead_ns after CS_N falls. MISO is taken as read
+  // data from edge 17 on when data_byte is set, and must be 0 everywhere else. A silent frame must keep
+  // MISO at 0 throughout, after its last edge too, and is reported once.
+  task automatic send_bits(input logic [23:0] stream, input int edges, input real lead_ns, input bit data_byte,
+                           input bit silent, input string label, output logic [7:0] read_data);
+    logic [7:0] received;
+    logic before_fall;
+    int loud;
+    string first_loud;
+
+    if (busy) complain("two frames at once in the bench");
+    busy = 1'b1;
+    frames++;
     received = 8'h00;
+    loud = 0;
+    first_loud = "";
 
     // Drive MOSI on falling edges and sample MISO just ahead of each rising edge
     spi_cs_n = 1'b0;
     spi_mosi = stream[23];
     before_fall = spi_miso;
-    #(HALF_NS);
+    #(lead_ns);
     for (int edge_number = 1; edge_number <= edges; edge_number++) begin
-      if (read && edge_number >= 17)
+      if (data_byte && edge_number >= 17)
         received = {received[6:0], spi_miso};
+      else if (silent && spi_miso !== 1'b0) begin
+        if (loud == 0) first_loud = $sformatf("before rising edge %0d", edge_number);
+        loud++;
+      end
       else if (spi_miso !== 1'b0)
         complain($sformatf("MISO is %b before rising edge %0d of a %s", spi_miso, edge_number, label));
 
@@ -67,6 +82,10 @@
       spi_sck = 1'b1;
       #(HALF_NS);
       before_fall = spi_miso;
+      if (silent && spi_miso !== 1'b0) begin
+        if (loud == 0) first_loud = $sformatf("after rising edge %0d", edge_number);
+        loud++;
+      end
       spi_sck = 1'b0;
       spi_mosi = (edge_number < 24) ? stream[23 - edge_number] : 1'b0;
       if (edge_number == edges) spi_cs_n = 1'b1;
@@ -77,6 +96,8 @@
       #(HALF_NS);
     end
     spi_mosi = 1'b0;
+    if (loud != 0)
+      complain($sformatf("MISO is not 0 in a %s: first %s, %0d samples in all", label, first_loud, loud));
 
     // Check that MISO is back at 0 between frames
     if (spi_miso !== 1'b0) complain($sformatf("MISO is %b after a %s", spi_miso, label));
