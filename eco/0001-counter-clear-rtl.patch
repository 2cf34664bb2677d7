Counter clear, release 1.5: a register write clears a status counter.

A write to any address from LINES_ACCEPTED (0x21) to MAX_LINE_CYCLES (0x27)
clears that counter, whatever the data, so that the driver can read each
interval's counts without a core reset. An increment in the cycle of the
clear counts after it, so no event is lost. The clock gate of the counters
opens for the clear. MAX_LINE_CYCLES lives in the line-phase controller, so
the register block sends it a clear strobe, and a line figure presented in
the cycle of the clear is kept.

diff --git a/rtl/cgp_phase.sv b/rtl/cgp_phase.sv
index 8145f4c..00dab72 100644
--- a/rtl/cgp_phase.sv
+++ b/rtl/cgp_phase.sv
@@ -33,6 +33,7 @@ module cgp_phase (
   input  logic [5:0]  cycles_valid,      // channels 0 to 3, matcher, tracker
   input  logic [5:0][15:0] cycles,
   output logic [15:0] max_line_cycles,
+  input  logic        max_line_cycles_clear, // a register write to MAX_LINE_CYCLES
 
   // STATUS
   output logic [15:0] line_number,
@@ -317,7 +318,9 @@ module cgp_phase (
     candidate_q <= candidate;
   end
 
-  assign maximum_enable = (candidate_valid_q & (candidate_q > max_line_cycles_q)) | ~rst_n;
+  // A register write clears the maximum. A line figure presented in the cycle of the clear counts after it,
+  // so the maximum then holds that figure, whether or not it passed the old maximum.
+  assign maximum_enable = (candidate_valid_q & (candidate_q > max_line_cycles_q)) | max_line_cycles_clear | ~rst_n;
 
   cgp_clock_gate u_maximum_gate (
     .clk     (clk),
@@ -330,7 +333,7 @@ module cgp_phase (
     if (!rst_n) begin
       max_line_cycles_q <= 16'd0;
     end else begin
-      max_line_cycles_q <= candidate_q;
+      max_line_cycles_q <= (max_line_cycles_clear & ~candidate_valid_q) ? 16'd0 : candidate_q;
     end
   end
 
diff --git a/rtl/cgp_regs.sv b/rtl/cgp_regs.sv
index d1e68e3..fe3faaa 100644
--- a/rtl/cgp_regs.sv
+++ b/rtl/cgp_regs.sv
@@ -46,7 +46,8 @@ module cgp_regs (
   input  logic        records_dropped,
   input  logic [1:0]  overrun,           // matcher, tracker
   input  logic [15:0] max_line_cycles,
-  input  logic [6:0]  active_wires
+  input  logic [6:0]  active_wires,
+  output logic        max_line_cycles_clear  // a write to MAX_LINE_CYCLES, to cgp_phase
 );
 
   // ADDRESS MAP
@@ -234,9 +235,25 @@ module cgp_regs (
   assign increment[4] = {1'b0, records_dropped};
   assign increment[5] = {1'b0, overrun[0]} + {1'b0, overrun[1]};
 
+  // A write to a counter's address clears it, whatever the data. An increment in the cycle of the clear counts
+  // after it, so the counter then holds that cycle's increment (up to 2 for OVERRUNS) and no event is lost.
+  logic       clear_write;
+  logic [5:0] count_clear;
+
+  assign clear_write = access & reg_write;
+
+  always_comb begin
+    for (int i = 0; i < 6; i++) begin
+      count_clear[i] = clear_write & (reg_addr == ADDR_LINES_ACCEPTED + 8'(i));
+    end
+  end
+
+  assign max_line_cycles_clear = clear_write & (reg_addr == ADDR_MAX_LINE_CYCLES);
+
   cgp_clock_gate u_gate_counters (
     .clk     (clk),
-    .enable  (clear_q | line_accepted | line_dropped | points_dropped | tracker_full | records_dropped | (|overrun)),
+    .enable  (clear_q | line_accepted | line_dropped | points_dropped | tracker_full | records_dropped | (|overrun) |
+              (|count_clear)),
     .scan_en (scan_en),
     .gclk    (count_clk)
   );
@@ -252,7 +269,11 @@ module cgp_regs (
       count_q <= '0;
     end else begin
       for (int i = 0; i < 6; i++) begin
-        count_q[i] <= count_sum[i][16] ? 16'hFFFF : count_sum[i][15:0];
+        if (count_clear[i]) begin
+          count_q[i] <= {14'd0, increment[i]};
+        end else begin
+          count_q[i] <= count_sum[i][16] ? 16'hFFFF : count_sum[i][15:0];
+        end
       end
     end
   end
diff --git a/rtl/godetia_cgp.sv b/rtl/godetia_cgp.sv
index 751ba80..e5b7f18 100644
--- a/rtl/godetia_cgp.sv
+++ b/rtl/godetia_cgp.sv
@@ -418,6 +418,7 @@ module godetia_cgp #(
   logic        line_accepted;
   logic        line_dropped;
   logic [15:0] max_line_cycles;
+  logic        max_line_cycles_clear;
 
   cgp_regs u_regs (
     .clk             (core_clk),
@@ -458,7 +459,8 @@ module godetia_cgp #(
     .records_dropped (records_dropped),
     .overrun         (overrun),
     .max_line_cycles (max_line_cycles),
-    .active_wires    (active_wires)
+    .active_wires    (active_wires),
+    .max_line_cycles_clear (max_line_cycles_clear)
   );
 
   // LINE-PHASE CONTROLLER
@@ -484,6 +486,7 @@ module godetia_cgp #(
     .cycles_valid    (cycles_valid),
     .cycles          (cycles),
     .max_line_cycles (max_line_cycles),
+    .max_line_cycles_clear (max_line_cycles_clear),
     .line_number     (line_number),
     .line_accepted   (line_accepted),
     .line_dropped    (line_dropped)
