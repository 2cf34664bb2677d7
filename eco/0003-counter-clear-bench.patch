Counter clear, release 1.5: the testbench checks the clear at the ports.

The regs run wrote LINES_ACCEPTED during every conversion and expected no
effect, which release 1.5 turns into a clear, so it now expects 0 there and
after its counter writes. The backpressure run (wires64, rec_ready held low,
so every counter but OVERRUNS moves) clears each counter in mid-traffic,
sweeps clears across each counter's updates, writes the status registers that
do not clear, and after the case clears counters across two core resets and
across eight lines that drop with a late camera. Reads are predicted from
counts.hex (patch 0002) less the model's count at the counter's last clear.
The bench stays at the twelve runs that the sign-off command allows, so no
plusargs entry is added. tb/README.rst describes the checks and their limits.
The bench also takes +cases=DIR, so that the patched copy under build/
reads its own cases.

diff --git a/tb/README.rst b/tb/README.rst
index 15f58c5..aa8f202 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -66,8 +66,9 @@ Every run makes these checks:
 - Unknown values. After the first reset no X or Z is allowed on
   ``rec_valid`` and ``reg_ack``, on ``rec_data`` while ``rec_valid`` is high,
   or on ``reg_rdata`` while ``reg_ack`` is high.
-- End of run. The status registers match ``status.hex``, ``OVERRUNS`` is 0
-  and ``MAX_LINE_CYCLES`` is at most 2,048. The run prints
+- End of run. The status registers match ``status.hex``, less the model's
+  count at a counter's last clear where the run clears one, ``OVERRUNS`` is
+  0 and ``MAX_LINE_CYCLES`` is at most 2,048. Every run but backpressure prints
   ``FIGURE line_cycles`` with that register's value, and a note when it is
   over the specification's budget of 2,040. ``OVERRUNS`` is also read after
   every reset step and release trial.
@@ -79,7 +80,8 @@ Runs
 
 A run is chosen with ``+test=NAME``. ``+case=DIR`` replaces the case (a name
 under ``tests/cases`` or a path), and ``+seed=N`` sets the random choices, so
-that each run repeats exactly.
+that each run repeats exactly. ``+cases=DIR`` reads the cases from another
+folder, which the ECO's patched copy of the sources uses.
 
 .. list-table::
    :header-rows: 1
@@ -114,7 +116,8 @@ that each run repeats exactly.
        63 of 64-record lines, and low from the last line until three line
        times after the cameras stop, across the end of the tracker's work.
        Otherwise it drops in one cycle of eight. The scoreboard takes each
-       record once (R4, R5).
+       record once (R4, R5). The counters are cleared during the case and
+       after it, as described under `Counter clears`_.
    * - fastcam
      - workload
      - 5
@@ -185,8 +188,10 @@ that each run repeats exactly.
        that some fall in the cycle of the update. Each must read the value
        before or after it. Then an entry of a ray table is read and written
        with its own value while the line is converted, and ``LINES_ACCEPTED``
-       is written. After the case, writes to the counters have no effect and
-       a core reset clears them.
+       is written, which clears it, so it must read 0 before the next line
+       is accepted. After the case, a write clears each counter from
+       ``LINES_ACCEPTED`` to ``MAX_LINE_CYCLES`` and leaves ``LINE_NUMBER``
+       and ``ACTIVE_WIRES`` as they were, and a core reset clears them all.
    * - boundary
      - boundary
      - 11
@@ -216,9 +221,85 @@ that each run repeats exactly.
        a root select that passes no test clock (a mutant survivor of the
        NAND root selects).
 
-All twelve runs take about 28 s together in Verilator on one core, against
+All twelve runs take about 30 s together in Verilator on one core, against
 the 40 s that the sign-off command allows.
 
+Counter clears
+--------------
+
+A write to any counter from ``LINES_ACCEPTED`` (0x21) to
+``MAX_LINE_CYCLES`` (0x27) clears it. The backpressure run checks this at
+the ports, and the counter clear unit run (``eco/cgp_clear_tb.sv``) checks
+the cycle of the clear against the cycle of each update inside ``cgp_regs``
+and ``cgp_phase``.
+
+For the backpressure run the model writes ``counts.hex``, the status after
+each line of the case. The bench keeps, for each counter, the model's count
+at its last clear, and every read must return the model's count less that
+base. In ``wires64`` every update of line n has settled 520 ``clk_cam``
+cycles into line n+1, and no update of line n+1 has come yet, so all nine
+status registers are read there on every line. We measured the updates of
+this case on the release 1.5 RTL:
+
+.. list-table::
+   :header-rows: 1
+
+   * - update
+     - ``clk_cam`` cycles into the line
+   * - ``LINES_ACCEPTED``
+     - 17 to 20 after the last pixel
+   * - ``POINTS_DROPPED``
+     - 1,365 to 1,404
+   * - ``TRACKER_FULL``
+     - 1,437 to the second cycle of the next line
+   * - ``RECORDS_DROPPED``
+     - 366 to 451, while ``rec_ready`` is held low
+   * - ``MAX_LINE_CYCLES`` (channel figures)
+     - 1,041 to 1,047
+
+The run makes these checks:
+
+- Lines 2 to 8 clear one counter each, from ``LINES_ACCEPTED`` to
+  ``MAX_LINE_CYCLES``, 760 cycles into the line, where no update is near.
+  The counter must read 0 at once, and the model's count since then on
+  every later line. ``RECORDS_DROPPED`` is compared with the records that
+  the scoreboard found missing once they are settled, and is cleared again
+  at line 43.
+- Line 9 writes ``ID``, ``LINE_NUMBER`` and ``ACTIVE_WIRES``, which must read
+  as before, and writes to ``LINE_NUMBER`` across a group opening and to
+  ``ACTIVE_WIRES`` across a tracker update follow on later lines. The next
+  reads show that no update was lost.
+- Sweeps put clears across the updates. A single clear is stepped by 3 ns
+  from sweep to sweep across an acceptance, and the other counters get a
+  train of clears, one every six or seven ``clk_core`` cycles, whose start
+  is stepped by 2.5 ns and whose end is stepped through the window above.
+  The count after a sweep must lie between 0 and the line's updates, and
+  becomes the base for the later reads. Each counter's sweeps must leave
+  updates counted at least once and clear some at least once.
+- After the case, every counter is cleared with the cameras stopped, and
+  ``MAX_LINE_CYCLES`` must then read 0. A clearing write is requested 0.5 ns
+  before a core reset and another 20 ns into one, each held through the
+  release. ``reg_ack`` must stay low during the reset, and the write must be
+  acknowledged after the fifth ``clk_core`` edge from the release (two edges
+  of the reset synchronizer, two of the request synchronizer and the
+  acknowledge register), which is the first access the block can make.
+- ``wires64`` drops no line, so eight lines with the pixels of its first line
+  follow the second reset. In every second line camera 3 starts 70
+  ``clk_cam`` cycles (93 core cycles) late and never joins the group, which
+  costs two drops. A train of clears of ``LINES_DROPPED`` runs across them,
+  and ``LINES_ACCEPTED`` and ``LINES_DROPPED`` are read after every line.
+
+The unit run drives the event inputs of ``cgp_regs`` and ``cgp_phase``
+directly, with each event one cycle before, in and after the cycle of a
+clearing write, for every counter and each ``OVERRUNS`` source, and both
+sources together. It also presents a line figure above and one below the
+maximum in the cycle of a clear of ``MAX_LINE_CYCLES``, clears each counter
+from 65,535, and makes reads and writes to ``ID``, ``EDGE_THRESHOLD``,
+``LINE_NUMBER``, ``ACTIVE_WIRES`` and two unlisted addresses in the cycle of
+every event. It fails if any of these same-cycle cases was never reached.
+``eco/new_logic_mutants.py`` plants the mutants of the clear logic and runs
+both.
+
 Resets
 ------
 
@@ -372,10 +453,25 @@ Limits of the bench
   ``rec_ready`` low across the stop at its end.
 - Register fields are taken to read 0 above their listed bits, and a signed
   field (``X_OFFSET``) as its 16 bits without sign extension.
-- Counter saturation at 65,535 is not tested. A read in the cycle of an
-  update cannot be told at the port from one a cycle earlier, so the regs run
-  accepts the value before or after the update, and the status at the end
-  shows that no update was lost.
+- Counter saturation at 65,535 is tested only in the counter clear unit run.
+  A read in the cycle of an update cannot be told at the port from one a
+  cycle earlier, so the regs run accepts the value before or after the
+  update, and the status at the end shows that no update was lost.
+- A clear in the cycle of an update cannot be told at the port from one a
+  cycle earlier either, so the backpressure run bounds the count after each
+  sweep, and only the unit run shows that the update of the clear's cycle
+  counts.
+  ``OVERRUNS`` never counts in any case, so at the ports it is only cleared
+  and read as 0.
+- The backpressure run places its reads and sweeps by the update times
+  above. A change of the pipeline that moves an update past 520 cycles into
+  the next line fails the run although it keeps the rule.
+- After a core reset every counter is 0 already, so the read-back of a clear
+  served just after the reset shows only that the write was made, not that
+  it cleared.
+- The model does not count cycles, so after a clear ``MAX_LINE_CYCLES`` is
+  only checked to grow, stay at most 2,048 and be above 0 once a line has
+  passed.
 - The writes of the boundary run are timed from the camera pins, since no
   port shows when the matcher starts a line. We measured the start at about
   43 core cycles after the last pixel and the end of a 12 by 12 candidate
diff --git a/tb/godetia_cgp_tb.sv b/tb/godetia_cgp_tb.sv
index a13d0f8..fa9593b 100644
--- a/tb/godetia_cgp_tb.sv
+++ b/tb/godetia_cgp_tb.sv
@@ -32,6 +32,8 @@ module godetia_cgp_tb;
   localparam logic [7:0] REG_LINE_NUMBER     = 8'h20;
   localparam logic [7:0] REG_LINES_ACCEPTED  = 8'h21;
   localparam logic [7:0] REG_LINES_DROPPED   = 8'h22;
+  localparam logic [7:0] REG_POINTS_DROPPED  = 8'h23;
+  localparam logic [7:0] REG_TRACKER_FULL    = 8'h24;
   localparam logic [7:0] REG_RECORDS_DROPPED = 8'h25;
   localparam logic [7:0] REG_OVERRUNS        = 8'h26;
   localparam logic [7:0] REG_MAX_LINE_CYCLES = 8'h27;
@@ -139,6 +141,7 @@ module godetia_cgp_tb;
   string test_name = "workload";
   string case_name = "";
   string case_dir = "";
+  string cases_root = "tests/cases/";     // +cases=DIR for a patched copy of the cases
   int unsigned seed = 1;
   real core_period_ns = 12.0;
   real cam_period_ns = 16.0;
@@ -162,6 +165,7 @@ module godetia_cgp_tb;
   bit final_camera_reset = 1'b0;
   bit acceptance_sweep = 1'b0;
   bit test_clock = 1'b0;                // test_mode high, scan_clk carries both clocks
+  bit clear_tests = 1'b0;
 
   // RESULTS
 
@@ -198,6 +202,11 @@ module godetia_cgp_tb;
   logic [31:0] register_words [0:MAX_REGISTER_WORDS-1];
   logic [31:0] status_words [0:MAX_STATUS_WORDS-1];
   logic [31:0] write_words [0:4*MAX_WRITES];
+  logic [31:0] count_words [0:MAX_LINES*6-1];
+
+  // Model count of each status address (0x20 + index) at its last clear
+  logic [31:0] clear_base [9] = '{default: 32'h0};
+  int records_base = 0;
 
   int line_count = 0;
   int expected_count = 0;
@@ -287,6 +296,21 @@ module godetia_cgp_tb;
     return 1'b1;
   endfunction
 
+  // Status after each line as counts.hex gives it: LINE_NUMBER, LINES_ACCEPTED to TRACKER_FULL, ACTIVE_WIRES
+  function automatic logic [31:0] model_count(int line, logic [7:0] address);
+    int slot;
+    if (line < 0)
+      return 32'h0;
+    slot = address == REG_ACTIVE_WIRES ? 5 : int'(address - REG_LINE_NUMBER);
+    return count_words[line*6 + slot];
+  endfunction
+
+  function automatic logic [31:0] count_base(logic [7:0] address);
+    if (address >= REG_LINES_ACCEPTED && address <= REG_TRACKER_FULL)
+      return clear_base[address - REG_LINE_NUMBER];
+    return 32'h0;
+  endfunction
+
   // A camera that comes back after a stopped line may resume in the middle of its own line. It then sends the
   // tail of that line without line_start, which must be ignored as pixels beyond the 1,024th of its last line.
   // After a short line the tail starts at a pixel no later than that line's count, so that its pixels would
@@ -359,7 +383,7 @@ module godetia_cgp_tb;
     longint previous_end;
     logic [9:0] ray_address;
 
-    case_dir = {"tests/cases/", case_name, "/"};
+    case_dir = {cases_root, case_name, "/"};
     for (int i = 0; i < case_name.len(); i++)
       if (case_name[i] == "/")
         case_dir = {case_name, "/"};
@@ -399,6 +423,12 @@ module godetia_cgp_tb;
         if (write_words[1 + 4*i] >= line_count)
           fail($sformatf("case: settings write %0d after line %0d, past the last line", i, write_words[1 + 4*i]));
     end
+    if (file_exists({case_dir, "counts.hex"}))
+      $readmemh({case_dir, "counts.hex"}, count_words);
+    else if (counter_sweeps || clear_tests) begin
+      fail($sformatf("case %s has no counts.hex, which the counter clears need", case_dir));
+      finish_run();
+    end
 
     // Line timeline
     line_start_cycle[0] = 16;
@@ -1331,7 +1361,9 @@ module godetia_cgp_tb;
                        entry[9:8], entry[7:0], data, ray_table[entry]));
       register_write(REG_RAY_DATA, ray_table[entry]);
       register_write(REG_LINES_ACCEPTED, next_random());
-      counter_read(REG_LINES_ACCEPTED, accepted, $sformatf("line %0d, LINES_ACCEPTED written", line));
+      clear_base[1] = model_count(line, REG_LINES_ACCEPTED);
+      accepted = 32'h0;
+      register_expect(REG_LINES_ACCEPTED, accepted, $sformatf("line %0d, LINES_ACCEPTED cleared", line));
     end
     sweeps_finished = 1'b1;
   endtask
@@ -1660,6 +1692,396 @@ module godetia_cgp_tb;
     repeat (256) @(posedge clk_core);
   endtask
 
+  // COUNTER CLEARS
+  // A read expects the model's count after the line less the count at the counter's last clear. In wires64
+  // every count of line n has settled by pixel 500 of line n+1, before any count of line n+1, so the reads and
+  // the plain clears are placed there. The sweeps follow the updates that we measured in this case: each
+  // acceptance 17 to 20 clk_cam cycles after the line's last pixel, dropped points 1,365 to 1,404 cycles into
+  // the line, a full tracker from 1,437 into the next line's first two cycles, and the channels' cycle figures
+  // 1,041 to 1,047 cycles in. Records are dropped 360 to 460 cycles into a line while rec_ready is held low.
+  localparam int QUIET_OFFSET = 520;
+  localparam int CLEAR_OFFSET = 760;
+  localparam int RECORD_CLEAR_LINE = 43;
+
+  bit clears_finished = 1'b0;
+  int sweep_line [9] = '{default: -1};     // line of a sweep whose outcome is still to be read
+  int sweep_count [9] = '{default: 0};
+  int sweep_kept [9] = '{default: 0};      // sweeps that left some of the line's updates counted
+  int sweep_cleared [9] = '{default: 0};   // sweeps that cleared at least one of them
+  int records_before_sweep = 0;
+  int records_checks = 0;                  // reads of RECORDS_DROPPED against the scoreboard
+  logic [31:0] max_floor = 32'h0;          // MAX_LINE_CYCLES only grows between clears
+  bit max_line_seen = 1'b0;
+  bit records_known = 1'b1;
+
+  // Raised at once, so that the access is made on the second or third clk_core edge after the call.
+  task automatic quick_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
+    host_acquire();
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = data;
+    reg_req = 1'b1;
+    host_cycle(write, address, data, read_data);
+    host_release();
+  endtask
+
+  task automatic quick_expect(logic [7:0] address, logic [31:0] value, string what);
+    logic [31:0] data;
+    quick_access(1'b0, address, 32'h0, data);
+    if (data !== value)
+      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
+  endtask
+
+  task automatic at_offset(int line, int offset, real extra_ns);
+    if (cam_cycle > case_cycle(line) + offset)
+      fail($sformatf("clear plan: line %0d is %0d clk_cam cycles past offset %0d", line,
+                     cam_cycle - case_cycle(line) - offset, offset));
+    wait (cam_cycle >= case_cycle(line) + offset);
+    #(extra_ns);
+  endtask
+
+  // Writes back to back, one every six or seven clk_core cycles, until end_ns.
+  task automatic write_train(logic [7:0] address, real end_ns);
+    logic [31:0] ignored;
+    while ($realtime < end_ns)
+      quick_access(1'b1, address, next_random(), ignored);
+  endtask
+
+  function automatic bit records_settled();
+    return stall_left == 0 && stall_cooldown < LINE_CORE_CYCLES && cam_cycle < case_base + stop_begin_cycle;
+  endfunction
+
+  // Every status register at the quiet point of a line. The outcome of a sweep on the line before is bounded
+  // by that line's updates, and becomes the base for what follows.
+  task automatic quiet_checks(int line);
+    logic [31:0] data;
+    logic [31:0] updates;
+    logic [7:0] address;
+    string what;
+    at_offset(line, QUIET_OFFSET, 0.0);
+    what = $sformatf("line %0d after the clears", line);
+    for (int a = 0; a < 9; a++) begin
+      address = REG_LINE_NUMBER + a;
+      quick_access(1'b0, address, 32'h0, data);
+      if (address == REG_LINE_NUMBER || address == REG_ACTIVE_WIRES) begin
+        if (data !== model_count(address == REG_LINE_NUMBER ? line : line - 1, address))
+          fail($sformatf("%s: register %h reads %h, expected %h", what, address, data,
+                         model_count(address == REG_LINE_NUMBER ? line : line - 1, address)));
+      end else if (address == REG_OVERRUNS) begin
+        if (data !== 32'h0)
+          fail($sformatf("%s: OVERRUNS reads %h", what, data));
+      end else if (address == REG_MAX_LINE_CYCLES) begin
+        if (data > LINE_CYCLES_LIMIT || (sweep_line[a] < 0 && data < max_floor) || (max_line_seen && data == 0))
+          fail($sformatf("%s: MAX_LINE_CYCLES reads %0d, at least %0d before", what, data, max_floor));
+        if (sweep_line[a] >= 0) begin
+          sweep_count[a]++;
+          if (data != 0)
+            sweep_kept[a]++;
+          if (data < max_floor)
+            sweep_cleared[a]++;
+        end
+        sweep_line[a] = -1;
+        max_floor = data;
+        max_line_seen = 1'b1;
+      end else if (address == REG_RECORDS_DROPPED) begin
+        if (sweep_line[a] >= 0) begin
+          sweep_count[a]++;
+          if (data != 0)
+            sweep_kept[a]++;
+          if (data < records_before_sweep)
+            sweep_cleared[a]++;
+          sweep_line[a] = -1;
+        end else if (records_known && records_settled()) begin
+          records_checks++;
+          if (data !== records_dropped - records_base)
+            fail($sformatf("%s: RECORDS_DROPPED reads %0d, but %0d records are missing since its last clear", what,
+                           data, records_dropped - records_base));
+        end
+      end else if (sweep_line[a] >= 0) begin
+        updates = model_count(line - 1, address) - model_count(sweep_line[a] - 1, address);
+        if (data > updates)
+          fail($sformatf("%s: register %h reads %0d after a clear swept across %0d updates", what, address, data,
+                         updates));
+        sweep_count[a]++;
+        if (data != 0)
+          sweep_kept[a]++;
+        if (data < updates)
+          sweep_cleared[a]++;
+        clear_base[a] = model_count(line - 1, address) - data;
+        sweep_line[a] = -1;
+      end else if (data !== model_count(line - 1, address) - clear_base[a]) begin
+        fail($sformatf("%s: register %h reads %0d, expected %0d (model %0d less %0d at its last clear)", what,
+                       address, data, model_count(line - 1, address) - clear_base[a], model_count(line - 1, address),
+                       clear_base[a]));
+      end
+    end
+  endtask
+
+  // A clear with no update near, read back at once
+  task automatic quiet_clear(int line, logic [7:0] address);
+    logic [31:0] data;
+    at_offset(line, CLEAR_OFFSET, 0.0);
+    if (address == REG_RECORDS_DROPPED && !records_settled())
+      fail($sformatf("clear plan: records dropped are not settled at line %0d", line));
+    quick_access(1'b1, address, next_random(), data);
+    quick_expect(address, 32'h0, $sformatf("line %0d, cleared with no update near", line));
+    if (address == REG_RECORDS_DROPPED) begin
+      records_base = records_dropped;
+      records_known = 1'b1;
+    end else if (address == REG_MAX_LINE_CYCLES) begin
+      max_floor = 32'h0;
+      max_line_seen = 1'b0;
+    end else if (address != REG_OVERRUNS) begin
+      clear_base[address - REG_LINE_NUMBER] = model_count(line - 1, address);
+    end
+  endtask
+
+  // Writes to the status registers that do not clear, each read back at once
+  task automatic status_writes(int line);
+    logic [31:0] ignored;
+    at_offset(line, CLEAR_OFFSET, 0.0);
+    quick_access(1'b1, REG_ID, next_random(), ignored);
+    quick_access(1'b1, REG_LINE_NUMBER, next_random(), ignored);
+    quick_access(1'b1, REG_ACTIVE_WIRES, next_random(), ignored);
+    quick_expect(REG_ID, ID_VALUE, $sformatf("line %0d, ID written", line));
+    quick_expect(REG_LINE_NUMBER, model_count(line, REG_LINE_NUMBER), $sformatf("line %0d, LINE_NUMBER written", line));
+    quick_expect(REG_ACTIVE_WIRES, model_count(line - 1, REG_ACTIVE_WIRES),
+                 $sformatf("line %0d, ACTIVE_WIRES written", line));
+  endtask
+
+  // A train of clears from first_offset, its start stepped by 2.5 ns and its end by 23 clk_cam cycles from one
+  // sweep to the next, so that the last clear lands in every cycle of the update window over the run.
+  task automatic sweep(int line, logic [7:0] address, int first_offset, int span);
+    int step;
+    step = sweep_count[address - REG_LINE_NUMBER] + (sweep_line[address - REG_LINE_NUMBER] >= 0);
+    at_offset(line, first_offset, 2.5 * (step % 5));
+    if (address == REG_RECORDS_DROPPED)
+      quick_access(1'b0, address, 32'h0, records_before_sweep);
+    write_train(address, $realtime + cam_period_ns * (8 + (step * 23) % span));
+    sweep_line[address - REG_LINE_NUMBER] = line;
+    if (address == REG_RECORDS_DROPPED)
+      records_known = 1'b0;
+  endtask
+
+  // One clear stepped by 3 ns from line to line across the acceptance
+  task automatic accept_clear(int line);
+    logic [31:0] ignored;
+    int step;
+    step = sweep_count[1];
+    wait (cam_cycle >= line_end(line));
+    #(228.0 + 3.0 * (step % 20));
+    quick_access(1'b1, REG_LINES_ACCEPTED, next_random(), ignored);
+    sweep_line[1] = line;
+  endtask
+
+  function automatic bit updates_in(int line, logic [7:0] address);
+    return model_count(line, address) != model_count(line - 1, address);
+  endfunction
+
+  task automatic clear_run();
+    for (int line = 1; line < line_count; line++) begin
+      // Records are dropped before the quiet point, so their sweep comes first. The read before its train
+      // holds the drops of earlier lines, which the train must clear.
+      if (stall_left > 0 && line >= 30 && line < RECORD_CLEAR_LINE && sweep_count[5] < 2 && updates_in(line, REG_LINES_ACCEPTED))
+        sweep(line, REG_RECORDS_DROPPED, 340, 60);
+      quiet_checks(line);
+      if (line == line_count - 1)
+        break;
+
+      // Plain clears of each counter, then the writes that do not clear
+      if (line >= 2 && line <= 8) begin
+        quiet_clear(line, REG_LINES_ACCEPTED + 8'(line - 2));
+        continue;
+      end
+      if (line == 9) begin
+        status_writes(line);
+        continue;
+      end
+      if (line == RECORD_CLEAR_LINE)
+        quiet_clear(line, REG_RECORDS_DROPPED);
+      if (line == RECORD_CLEAR_LINE - 1)
+        quiet_clear(line, REG_MAX_LINE_CYCLES);
+
+      // Sweeps across this line's updates
+      if (updates_in(line, REG_POINTS_DROPPED))
+        sweep(line, REG_POINTS_DROPPED, 1340, 60);
+      if (updates_in(line, REG_TRACKER_FULL))
+        sweep(line, REG_TRACKER_FULL, 1410, 120);
+      if (updates_in(line, REG_POINTS_DROPPED) || updates_in(line, REG_TRACKER_FULL) || line == RECORD_CLEAR_LINE)
+        continue;
+      case (line % 4)
+        0, 2: accept_clear(line);
+        1: sweep(line, REG_MAX_LINE_CYCLES, 1000, 50);
+        3: begin
+          // Writes that do not clear, across an update of their own register
+          if (line % 8 == 3) begin
+            at_offset(line, 1500, 2.5 * (line % 5));
+            write_train(REG_LINE_NUMBER, $realtime + cam_period_ns * 60);
+          end else begin
+            at_offset(line, 1380, 2.5 * (line % 5));
+            write_train(REG_ACTIVE_WIRES, $realtime + cam_period_ns * 140);
+          end
+        end
+      endcase
+    end
+
+    $display("RECORDS_DROPPED read against the scoreboard on %0d lines, %0d records missing by then", records_checks,
+             records_dropped);
+    if (records_checks == 0 || records_dropped == 0)
+      fail("RECORDS_DROPPED was never read against dropped records during the case");
+
+    // Each sweep must have landed on both sides of its updates
+    for (int a = 1; a < 8; a++)
+      if (a != REG_LINES_DROPPED - REG_LINE_NUMBER && a != REG_OVERRUNS - REG_LINE_NUMBER) begin
+        $display("sweeps of register %h: %0d, %0d leaving updates counted, %0d clearing some", REG_LINE_NUMBER + a,
+                 sweep_count[a], sweep_kept[a], sweep_cleared[a]);
+        if (sweep_kept[a] == 0 || sweep_cleared[a] == 0)
+          fail($sformatf("the clears of register %h never fell on both sides of its updates", REG_LINE_NUMBER + a));
+      end
+    clears_finished = 1'b1;
+  endtask
+
+  // CLEARS ACROSS A CORE RESET
+  // The request is raised 0.5 ns before the reset asserts, or 20 ns into it, and held through the release.
+  // reg_ack must stay low during the reset, and the write is then served as a new access. Inside the block the
+  // reset ends on the second clk_core edge after the pin rises, and the request synchronizer and the acknowledge
+  // register add three more, so reg_ack must be high after the fifth edge.
+  task automatic clear_across_reset(logic [7:0] address, bit before_reset);
+    logic [31:0] ignored;
+    int edges;
+    bit timed_out;
+    host_acquire();
+    #(clear_of_core_edge(1.0));
+    reg_write = 1'b1;
+    reg_addr = address;
+    reg_wdata = next_random();
+    if (before_reset) begin
+      reg_req = 1'b1;
+      #0.5;
+    end
+    rst_core_n = 1'b0;
+    if (!before_reset) begin
+      #20.0;
+      reg_req = 1'b1;
+    end
+    edges = 0;
+    repeat (6) begin
+      @(posedge clk_core);
+      edges++;
+      if (edges >= 2 && reg_ack !== 1'b0)
+        fail($sformatf("reg_ack is %b during the core reset with a clear of %h requested", reg_ack, address));
+    end
+    #(clear_of_core_edge(1.0));
+    rst_core_n = 1'b1;
+    edges = 0;
+    while (reg_ack !== 1'b1 && edges < 40) begin
+      @(posedge clk_core);
+      #0.1;
+      edges++;
+    end
+    $display("[%0.3f ns] clear of %h requested %s the core reset: served on clk_core edge %0d after the release",
+             $realtime, address, before_reset ? "before" : "during", edges);
+    if (edges > 5)
+      fail($sformatf("clear of %h held through a core reset: reg_ack rose %0d clk_core edges after the release",
+                     address, edges));
+    host_cycle(1'b1, address, 32'h0, ignored);
+    host_release();
+    quick_expect(address, 32'h0, "counter cleared just after a core reset");
+  endtask
+
+  // LINES_DROPPED AFTER THE CASE
+  // wires64 drops no line, so after a core reset we play eight lines with the pixels of its first line. In
+  // every second line camera 3 starts 70 clk_cam cycles (93 core cycles) late and never joins the group, which
+  // costs two drops: the first group's window ends about 66 cycles into the line and the late camera's own
+  // group about 140 cycles in.
+  task automatic drop_clears();
+    longint start;
+    logic [31:0] accepted;
+    logic [31:0] dropped;
+    logic [31:0] data;
+    logic [31:0] ignored;
+    int expected_accepted;
+    int expected_dropped;
+    int dropped_base;
+    int sweeps;
+    int kept;
+    int cleared;
+    bit swept;
+    real end_ns;
+    apply_registers(1'b1);
+    traffic_on = 1'b0;
+    loose_records = 1'b1;
+    expected_accepted = 0;
+    expected_dropped = 0;
+    dropped_base = 0;
+    sweeps = 0;
+    kept = 0;
+    cleared = 0;
+    start = cam_cycle + 32;
+    for (int line = 0; line < 8; line++) begin
+      swept = 1'b0;
+      extra_delay = '{0, 0, 0, line % 2 == 1 ? 70 : 0};
+      extra_start = start + line * 1536;
+      extra_on = 1'b1;
+      if (line % 2 == 1) begin
+        wait (cam_cycle >= extra_start + 40);
+        #(2.5 * (line % 5));
+        end_ns = $realtime + cam_period_ns * (10 + 37 * (line / 2));
+        write_train(REG_LINES_DROPPED, end_ns);
+        swept = 1'b1;
+        expected_dropped += 2;
+      end else begin
+        expected_accepted++;
+      end
+      wait (cam_cycle >= extra_start + 1024 + 200);
+      quick_access(1'b0, REG_LINES_ACCEPTED, 32'h0, accepted);
+      quick_access(1'b0, REG_LINES_DROPPED, 32'h0, dropped);
+      if (accepted !== expected_accepted)
+        fail($sformatf("extra line %0d: LINES_ACCEPTED %0d, expected %0d", line, accepted, expected_accepted));
+      if (swept) begin
+        sweeps++;
+        if (dropped > 2)
+          fail($sformatf("extra line %0d: LINES_DROPPED %0d after a clear swept across two drops", line, dropped));
+        if (dropped != 0)
+          kept++;
+        if (dropped < 2)
+          cleared++;
+        dropped_base = expected_dropped - dropped;
+      end else if (dropped !== expected_dropped - dropped_base) begin
+        fail($sformatf("extra line %0d: LINES_DROPPED %0d, expected %0d", line, dropped, expected_dropped - dropped_base));
+      end
+      if (line == 4) begin
+        quick_access(1'b1, REG_LINES_DROPPED, next_random(), ignored);
+        quick_expect(REG_LINES_DROPPED, 32'h0, "LINES_DROPPED cleared between the extra lines");
+        dropped_base = expected_dropped;
+      end
+    end
+    wait (cam_cycle >= start + 8 * 1536);
+    extra_on = 1'b0;
+    $display("sweeps of register 22: %0d, %0d leaving updates counted, %0d clearing some", sweeps, kept, cleared);
+    if (kept == 0 || cleared == 0)
+      fail("the clears of register 22 never fell on both sides of its updates");
+    quick_expect(REG_OVERRUNS, 32'h0, "OVERRUNS after the extra lines");
+  endtask
+
+  task automatic clears_after_case();
+    logic [31:0] ignored;
+
+    // Idle: every counter clears, and the other status registers keep their value
+    for (int a = 0; a < 9; a++) begin
+      quick_access(1'b1, REG_LINE_NUMBER + 8'(a), next_random(), ignored);
+      quick_expect(REG_LINE_NUMBER + 8'(a),
+                   a == 0 ? model_count(line_count - 1, REG_LINE_NUMBER) :
+                   a == 8 ? model_count(line_count - 1, REG_ACTIVE_WIRES) : 32'h0, "idle, after a write");
+    end
+    quick_access(1'b1, REG_ID, next_random(), ignored);
+    quick_expect(REG_ID, ID_VALUE, "idle, ID after a write");
+
+    clear_across_reset(REG_MAX_LINE_CYCLES, 1'b1);
+    clear_across_reset(REG_LINES_ACCEPTED, 1'b0);
+    drop_clears();
+  endtask
+
   // REGISTER PORT TEST
 
   task automatic register_tests();
@@ -1745,7 +2167,10 @@ module godetia_cgp_tb;
       address = REG_LINE_NUMBER + a;
       register_read(address, saved[a]);
       register_write(address, ~saved[a]);
-      register_expect(address, saved[a], "counter after a write");
+      if (address == REG_LINE_NUMBER || address == REG_ACTIVE_WIRES)
+        register_expect(address, saved[a], "status register after a write");
+      else
+        register_expect(address, 32'h0, "counter after a write");
     end
     pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
     for (int a = 0; a < 9; a++) begin
@@ -1762,7 +2187,8 @@ module godetia_cgp_tb;
 
     // Status against the model
     for (int i = 0; i < status_count; i += 2)
-      register_expect(status_words[i][7:0], status_words[i + 1], "status after the run");
+      register_expect(status_words[i][7:0], status_words[i + 1] - count_base(status_words[i][7:0]),
+                      "status after the run");
 
     // Records
     if (epoch != epoch_count - 1)
@@ -1774,13 +2200,17 @@ module godetia_cgp_tb;
       records_dropped += remaining;
     end
     register_read(REG_RECORDS_DROPPED, data);
-    if (data != records_dropped)
-      fail($sformatf("RECORDS_DROPPED reads %0d, but %0d records are missing in the last epoch", data, records_dropped));
+    if (data != records_dropped - records_base)
+      fail($sformatf("RECORDS_DROPPED reads %0d, but %0d records are missing in the last epoch since its last clear",
+                     data, records_dropped - records_base));
 
     // Line budget
     register_expect(REG_OVERRUNS, 32'h0, "OVERRUNS");
     register_read(REG_MAX_LINE_CYCLES, data);
-    $display("FIGURE line_cycles %0d", data);
+    if (clear_tests)
+      $display("MAX_LINE_CYCLES since its last clear %0d", data);
+    else
+      $display("FIGURE line_cycles %0d", data);
     if (data > LINE_CYCLES_LIMIT)
       fail($sformatf("MAX_LINE_CYCLES %0d is over %0d", data, LINE_CYCLES_LIMIT));
     else if (data > LINE_CYCLES_BUDGET)
@@ -1829,6 +2259,7 @@ module godetia_cgp_tb;
       "backpressure": begin
         case_name = "wires64";
         back_pressure = 1'b1;
+        clear_tests = 1'b1;
       end
       "fastcam": begin
         case_name = "workload";
@@ -1888,6 +2319,8 @@ module godetia_cgp_tb;
       end
     endcase
     void'($value$plusargs("case=%s", case_name));
+    if ($value$plusargs("cases=%s", cases_root))
+      cases_root = {cases_root, "/"};
     $display("test %s, case %s, seed %0d, clk_core %0.3f ns, clk_cam %0.3f ns from %0.3f ns",
              test_name, case_name, seed, core_period_ns, cam_period_ns, cam_phase_ns);
     load_case();
@@ -1986,6 +2419,10 @@ module godetia_cgp_tb;
       fork
         last_line_camera_reset();
       join_none
+    if (clear_tests)
+      fork
+        clear_run();
+      join_none
     traffic_end = case_cycle(line_count);
     wait (cam_cycle >= traffic_end);
     wait (resets_finished);
@@ -1993,6 +2430,7 @@ module godetia_cgp_tb;
     wait (sweeps_finished || !(counter_sweeps || threshold_pulses || window_pulses));
     wait (restarts_finished || !staggered_restarts);
     wait (drop_checks_finished || !drop_limit_wanted);
+    wait (clears_finished || !clear_tests);
     drain();
 
     // Idle window
@@ -2008,6 +2446,8 @@ module godetia_cgp_tb;
     final_checks();
     if (register_tests_wanted)
       counter_tests();
+    if (clear_tests)
+      clears_after_case();
     finish_run();
   end
 
