Layout revision 2, release 1.6: the testbench reads the new ID and reset value.

ID and the reset value of EDGE_THRESHOLD now come from the case's reset.hex
(patch 0005), so the model predicts every read of them. The resets run plays
its case with EDGE_THRESHOLD left at its reset value of 48, with the write of
64 from writes.hex in its second epoch, and fails if regs.hex writes the
register. Before each of its 18 reset steps EDGE_THRESHOLD takes a random
other value, and after the reset ID and EDGE_THRESHOLD are read: a core reset
alone or both resets must restore 48, and a camera reset alone must keep the
value. Before each core reset in mid-traffic (case lines 7, 23 and 31) the
threshold is written at pixel 300 of the line before, which no record
depends on, and after every case reset both registers are read again. The
regs run holds the complement of 48 in EDGE_THRESHOLD across the core reset
of its set-up. The bench stays at the twelve runs that the sign-off command
allows, so the checks joined the two runs that already make these resets.
tb/README.rst (Layout revision 2) describes them.

diff --git a/tb/README.rst b/tb/README.rst
index aa8f202..c8c9f50 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -173,7 +173,10 @@ folder, which the ECO's patched copy of the sources uses.
        reset of both at 64 ns. Before the case come 18 reset steps (see
        `Resets`_). The case's own resets follow, also at 64 ns, each with
        records waiting in the output FIFO and ``rec_ready`` rising at the
-       release. A register access meets every reset (R7, R8).
+       release. A register access meets every reset (R7, R8). The case
+       leaves ``EDGE_THRESHOLD`` at its reset value, and ``ID`` and
+       ``EDGE_THRESHOLD`` are read after every reset, as described under
+       `Layout revision 2`_.
    * - regs
      - crossing
      - 9
@@ -182,8 +185,9 @@ folder, which the ECO's patched copy of the sources uses.
        for its reset value (unlisted ones read 0), every read and write
        register takes all ones, zero and a random word, writes to read-only
        and unlisted addresses have no effect, and each ray table is written
-       and read back, also after a core reset. During the case a read of
-       ``LINE_NUMBER`` meets each group's opening and a read of
+       and read back, also after a core reset. ``EDGE_THRESHOLD`` holds the
+       complement of its reset value across that reset. During the case a
+       read of ``LINE_NUMBER`` meets each group's opening and a read of
        ``LINES_ACCEPTED`` each acceptance, stepped by 6 ns from line to line so
        that some fall in the cycle of the update. Each must read the value
        before or after it. Then an entry of a ray table is read and written
@@ -221,7 +225,7 @@ folder, which the ECO's patched copy of the sources uses.
        a root select that passes no test clock (a mutant survivor of the
        NAND root selects).
 
-All twelve runs take about 30 s together in Verilator on one core, against
+All twelve runs take about 36 s together in Verilator on one core, against
 the 40 s that the sign-off command allows.
 
 Counter clears
@@ -300,6 +304,42 @@ every event. It fails if any of these same-cycle cases was never reached.
 ``eco/new_logic_mutants.py`` plants the mutants of the clear logic and runs
 both.
 
+Layout revision 2
+-----------------
+
+Release 1.6 resets ``EDGE_THRESHOLD`` to 48, and ``ID`` reads 0x43475032.
+The bench takes both values from the case's ``reset.hex``, which the model
+writes, so every read of them is predicted by the model. The layout holds
+bits 6 to 4 of ``EDGE_THRESHOLD`` inverted, which no port shows, and the
+threshold unit run (``eco/cgp_threshold_tb.sv``) checks that stored pattern
+inside ``cgp_regs``.
+
+The runs make these checks:
+
+- resets, traffic. ``regs.hex`` of the ``resets`` case does not write
+  ``EDGE_THRESHOLD`` (the run fails if it does), so every epoch starts at
+  48. A faint cable in the case gives records at 48 and none at 64, and the
+  scoreboard compares them with the model. The write of 64 in ``writes.hex`` after line 11 must reach the
+  extractors, last through the camera reset at line 15, and be undone by the
+  reset of both at line 23, after which the records are those of 48 again.
+- resets, reset steps. Each of the 18 steps first writes ``EDGE_THRESHOLD``
+  with a random value other than 48. After a core reset alone or both resets,
+  ``ID`` and 48 must be read, and after a camera reset alone the written
+  value.
+- resets, case resets. At pixel 300 of the line before each core reset in
+  mid-traffic (lines 7, 23 and 31), ``EDGE_THRESHOLD`` is written with a
+  random other value and read back. Each extractor copied its threshold at
+  the first pixel of that line, and the line of the reset is lost, so no
+  record depends on the value. After every case reset ``ID`` and
+  ``EDGE_THRESHOLD`` are read: 48 after a core reset, and after a camera
+  reset alone the value before it.
+- regs. From random flop contents and a power-on reset of ``rst_core_n``
+  alone, ``ID`` and 48 are read with the other reset values. The register
+  takes all ones, zero and a random word, and the core reset of the set-up
+  must bring every bit back from the complement of 48.
+- backpressure and stop read ``ID`` after writes to it and from the idle
+  state.
+
 Resets
 ------
 
@@ -336,6 +376,10 @@ is at the minimum length of 64 ns wherever the table does not say otherwise.
    * - each reset alone and both together
      - resets, six reset steps of each kind; regs, power-on reset of
        ``rst_core_n`` alone; resets, power-on reset of both
+   * - ``ID`` and ``EDGE_THRESHOLD`` after each reset
+     - resets, every reset step and every case reset, from a written
+       threshold before each core reset; regs, power-on reset of
+       ``rst_core_n`` alone and the core reset of its set-up
    * - from a random start state
      - resets and regs, random flop and memory contents; resets, random camera
        inputs before its power-on reset
@@ -472,6 +516,9 @@ Limits of the bench
 - The model does not count cycles, so after a clear ``MAX_LINE_CYCLES`` is
   only checked to grow, stay at most 2,048 and be above 0 once a line has
   passed.
+- The stored pattern of ``EDGE_THRESHOLD`` (0x040 after reset, where the
+  register reads 48) is not visible at the ports, and the bench unloads no
+  scan chain. Only the threshold unit run checks the pattern, on the RTL.
 - The writes of the boundary run are timed from the camera pins, since no
   port shows when the matcher starts a line. We measured the start at about
   43 core cycles after the last pixel and the end of a 12 by 12 candidate
diff --git a/tb/godetia_cgp_tb.sv b/tb/godetia_cgp_tb.sv
index fa9593b..b7b09fb 100644
--- a/tb/godetia_cgp_tb.sv
+++ b/tb/godetia_cgp_tb.sv
@@ -38,7 +38,11 @@ module godetia_cgp_tb;
   localparam logic [7:0] REG_OVERRUNS        = 8'h26;
   localparam logic [7:0] REG_MAX_LINE_CYCLES = 8'h27;
   localparam logic [7:0] REG_ACTIVE_WIRES    = 8'h28;
-  localparam logic [31:0] ID_VALUE = 32'h43475031;
+
+  // ID and the reset value of EDGE_THRESHOLD, as the case's reset.hex gives them
+  logic [31:0] id_value = 32'h0;
+  logic [31:0] threshold_reset = 32'h0;
+  logic [31:0] threshold_now = 32'h0;     // EDGE_THRESHOLD as the last reset or write left it
 
   function automatic bit register_listed(logic [7:0] address);
     return address <= REG_RAY_DATA || (address >= REG_LINE_NUMBER && address <= REG_ACTIVE_WIRES);
@@ -61,8 +65,8 @@ module godetia_cgp_tb;
 
   function automatic logic [31:0] register_reset(logic [7:0] address);
     case (address)
-      8'h00: return ID_VALUE;
-      8'h01: return 32'd64;
+      8'h00: return id_value;
+      8'h01: return threshold_reset;
       8'h02: return 32'd85;
       8'h03: return 32'h0589E;
       8'h04: return 32'h18000;
@@ -166,6 +170,7 @@ module godetia_cgp_tb;
   bit acceptance_sweep = 1'b0;
   bit test_clock = 1'b0;                // test_mode high, scan_clk carries both clocks
   bit clear_tests = 1'b0;
+  bit reset_threshold = 1'b0;             // the case must leave EDGE_THRESHOLD at its reset value
 
   // RESULTS
 
@@ -203,6 +208,7 @@ module godetia_cgp_tb;
   logic [31:0] status_words [0:MAX_STATUS_WORDS-1];
   logic [31:0] write_words [0:4*MAX_WRITES];
   logic [31:0] count_words [0:MAX_LINES*6-1];
+  logic [31:0] reset_words [0:3];
 
   // Model count of each status address (0x20 + index) at its last clear
   logic [31:0] clear_base [9] = '{default: 32'h0};
@@ -389,7 +395,8 @@ module godetia_cgp_tb;
         case_dir = {case_name, "/"};
     if (!file_exists({case_dir, "scene.hex"}) || !file_exists({case_dir, "lines.hex"}) ||
         !file_exists({case_dir, "pixels.hex"}) || !file_exists({case_dir, "expected.hex"}) ||
-        !file_exists({case_dir, "regs.hex"}) || !file_exists({case_dir, "status.hex"})) begin
+        !file_exists({case_dir, "regs.hex"}) || !file_exists({case_dir, "status.hex"}) ||
+        !file_exists({case_dir, "reset.hex"})) begin
       fail($sformatf("case folder %s is missing or incomplete", case_dir));
       finish_run();
     end
@@ -430,6 +437,19 @@ module godetia_cgp_tb;
       finish_run();
     end
 
+    // Reads after a core reset
+    $readmemh({case_dir, "reset.hex"}, reset_words);
+    if (reset_words[0] != {24'h0, REG_ID} || reset_words[2] != {24'h0, REG_EDGE_THRESHOLD}) begin
+      fail($sformatf("case %s: reset.hex does not give ID and EDGE_THRESHOLD", case_dir));
+      finish_run();
+    end
+    id_value = reset_words[1];
+    threshold_reset = reset_words[3];
+    if (reset_threshold)
+      for (int i = 0; i < register_count; i += 2)
+        if (register_words[i] == {24'h0, REG_EDGE_THRESHOLD})
+          fail($sformatf("case %s writes EDGE_THRESHOLD, which this run needs at its reset value", case_dir));
+
     // Line timeline
     line_start_cycle[0] = 16;
     for (int line = 0; line < line_count; line++)
@@ -996,6 +1016,36 @@ module godetia_cgp_tb;
       fail($sformatf("line %0d: rec_valid is %b as the core reset ends", line, rec_valid));
   endtask
 
+  // RESET VALUES
+  // EDGE_THRESHOLD is written with a value other than its reset value before a reset. A core reset, alone or
+  // with the camera reset, must restore it, and a camera reset alone must leave it.
+
+  function automatic logic [31:0] other_threshold();
+    logic [31:0] value;
+    value = next_random() & 32'h3FF;
+    return value == threshold_reset ? value ^ 32'h1 : value;
+  endfunction
+
+  task automatic reset_reads(bit core, logic [31:0] written, string what);
+    register_expect(REG_ID, id_value, what);
+    register_expect(REG_EDGE_THRESHOLD, core ? threshold_reset : written, what);
+  endtask
+
+  // Written at pixel 300 of the line before a core reset in mid-traffic. Each extractor copied its threshold
+  // at the first pixel of that line, and the line of the reset is lost, so no record depends on the value.
+  task automatic threshold_before_line(int line);
+    logic [31:0] written;
+    written = other_threshold();
+    if (line == 0 || cam_cycle > case_cycle(line - 1) + 300) begin
+      fail($sformatf("reset plan: line %0d leaves no time to write EDGE_THRESHOLD before its reset", line));
+      return;
+    end
+    wait (cam_cycle >= case_cycle(line - 1) + 300);
+    register_write(REG_EDGE_THRESHOLD, written);
+    threshold_now = written;
+    register_expect(REG_EDGE_THRESHOLD, written, $sformatf("line %0d, EDGE_THRESHOLD before the core reset", line - 1));
+  endtask
+
   task automatic case_reset(int line, int index);
     bit core;
     bit camera;
@@ -1009,6 +1059,8 @@ module godetia_cgp_tb;
     core = reset_kind(line) % 2 == 1;
     camera = reset_kind(line) >= 2;
     early = 1'b0;
+    if (core)
+      threshold_before_line(line);
     if (record_holds)
       record_hold_begin(line);
 
@@ -1045,10 +1097,12 @@ module godetia_cgp_tb;
 
     record_hold_end(core, line, queued);
     if (minimum_resets)
-      first_access(core && index % 4 == 3 ? REG_LINE_NUMBER : REG_ID, core && index % 4 == 3 ? 32'h0 : ID_VALUE,
+      first_access(core && index % 4 == 3 ? REG_LINE_NUMBER : REG_ID, core && index % 4 == 3 ? 32'h0 : id_value,
                    early);
+    reset_reads(core, threshold_now, $sformatf("line %0d, after the %s reset", line, kind_name));
     if (core) begin
       apply_registers(1'b1);
+      threshold_now = configured(REG_EDGE_THRESHOLD);
       epoch_start_line = line + 1;
     end
   endtask
@@ -1082,6 +1136,8 @@ module godetia_cgp_tb;
       $display("[%0.3f ns] line %0d: register %h written with %h while the matcher works on the line",
                $realtime, line, address, data);
       register_write(address, data);
+      if (address == REG_EDGE_THRESHOLD)
+        threshold_now = data & register_mask(REG_EDGE_THRESHOLD);
     end
     writes_finished = 1'b1;
   endtask
@@ -1239,12 +1295,15 @@ module godetia_cgp_tb;
     logic [31:0] dropped;
     logic [31:0] accepted_before;
     logic [31:0] dropped_before;
+    logic [31:0] threshold;
     core_steps = 0;
     camera_steps = 0;
     for (int step = 0; step < 18; step++) begin
       core = step % 3 != 1;
       camera = step % 3 != 0;
       read_line_counters(number, accepted_before, dropped_before);
+      threshold = other_threshold();
+      register_write(REG_EDGE_THRESHOLD, threshold);
 
       // Request that meets the reset
       if (core) begin
@@ -1273,6 +1332,7 @@ module godetia_cgp_tb;
       rst_core_n = 1'b1;
       rst_cam_n = 1'b1;
       first_access(address, expected, early);
+      reset_reads(core, threshold, $sformatf("reset step %0d", step));
 
       // Next line
       wait (cam_cycle >= start + 1100);
@@ -1498,7 +1558,7 @@ module godetia_cgp_tb;
     wait (cam_cycle >= target);
     $display("[%0.3f ns] register access with the cameras stopped since line %0d", $realtime, line - 2);
     register_read(REG_ID, data);
-    if (data !== ID_VALUE)
+    if (data !== id_value)
       fail($sformatf("access from idle: ID reads %h", data));
     register_read(REG_LINES_ACCEPTED, data);
     $display("[%0.3f ns] LINES_ACCEPTED reads %0d while idle", $realtime, data);
@@ -1843,7 +1903,7 @@ module godetia_cgp_tb;
     quick_access(1'b1, REG_ID, next_random(), ignored);
     quick_access(1'b1, REG_LINE_NUMBER, next_random(), ignored);
     quick_access(1'b1, REG_ACTIVE_WIRES, next_random(), ignored);
-    quick_expect(REG_ID, ID_VALUE, $sformatf("line %0d, ID written", line));
+    quick_expect(REG_ID, id_value, $sformatf("line %0d, ID written", line));
     quick_expect(REG_LINE_NUMBER, model_count(line, REG_LINE_NUMBER), $sformatf("line %0d, LINE_NUMBER written", line));
     quick_expect(REG_ACTIVE_WIRES, model_count(line - 1, REG_ACTIVE_WIRES),
                  $sformatf("line %0d, ACTIVE_WIRES written", line));
@@ -2075,7 +2135,7 @@ module godetia_cgp_tb;
                    a == 8 ? model_count(line_count - 1, REG_ACTIVE_WIRES) : 32'h0, "idle, after a write");
     end
     quick_access(1'b1, REG_ID, next_random(), ignored);
-    quick_expect(REG_ID, ID_VALUE, "idle, ID after a write");
+    quick_expect(REG_ID, id_value, "idle, ID after a write");
 
     clear_across_reset(REG_MAX_LINE_CYCLES, 1'b1);
     clear_across_reset(REG_LINES_ACCEPTED, 1'b0);
@@ -2117,7 +2177,7 @@ module godetia_cgp_tb;
 
     // Read-only and unlisted addresses
     register_write(REG_ID, next_random());
-    register_expect(REG_ID, ID_VALUE, "ID after a write");
+    register_expect(REG_ID, id_value, "ID after a write");
     for (int a = REG_LINE_NUMBER; a <= REG_ACTIVE_WIRES; a++) begin
       address = a;
       register_write(address, next_random());
@@ -2146,7 +2206,10 @@ module godetia_cgp_tb;
         register_expect(REG_RAY_DATA, ray_pattern[camera][e], $sformatf("ray table %0d entry %0d", camera, ray_entry[e]));
       end
 
-    // Core reset restores the configuration and keeps the tables
+    // Core reset restores the configuration and keeps the tables. EDGE_THRESHOLD holds the complement of its
+    // reset value, so that every bit must return.
+    register_write(REG_EDGE_THRESHOLD, ~threshold_reset);
+    register_expect(REG_EDGE_THRESHOLD, ~threshold_reset & register_mask(REG_EDGE_THRESHOLD), "before core reset");
     pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
     for (int a = REG_ID; a <= REG_RAY_ADDR; a++) begin
       address = a;
@@ -2289,6 +2352,7 @@ module godetia_cgp_tb;
         minimum_resets = 1'b1;
         random_start = 1'b1;
         record_holds = 1'b1;
+        reset_threshold = 1'b1;
       end
       "regs": begin
         case_name = "crossing";
@@ -2384,6 +2448,7 @@ module godetia_cgp_tb;
     end
 
     // Traffic
+    threshold_now = configured(REG_EDGE_THRESHOLD);
     @(negedge clk_cam);
     case_base = cam_cycle;
     traffic_on = 1'b1;
