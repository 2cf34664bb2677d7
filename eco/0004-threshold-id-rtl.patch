Layout revision 2, release 1.6: EDGE_THRESHOLD resets to 48, and ID reads 0x43475032.

The change is made in metal on spare cells, which can't change a flop's type
or reset level. Bit 6 of EDGE_THRESHOLD resets to 1 and bits 5 and 4 to 0 in
the layout, and the new reset value needs the opposite levels. These three
bits are therefore stored inverted: the register's flops keep their reset
levels, the write data and every reader pass through an inverter, and a scan
unload after reset shows the stored pattern (0x040) while the register reads
48. The last byte of ID gives the layout revision.

--- a/rtl/cgp_regs.sv	2026-12-26 11:52:13.823215901 +0000
+++ b/rtl/cgp_regs.sv	2026-12-26 11:52:14.000135907 +0000
@@ -79,7 +79,12 @@
   localparam logic [7:0] ADDR_MAX_LINE_CYCLES = 8'h27;
   localparam logic [7:0] ADDR_ACTIVE_WIRES    = 8'h28;
 
-  localparam logic [31:0] ID_VALUE = 32'h43475031;
+  localparam logic [31:0] ID_VALUE = 32'h43475032;     // last byte: layout revision
+
+  // Bits 6 to 4 of EDGE_THRESHOLD are stored inverted. The reset value 48 then keeps the flops and reset
+  // levels that the layout holds for the old value 64, since a metal-only change can't swap a flop.
+  localparam logic [9:0] EDGE_THRESHOLD_RESET    = 10'd48;
+  localparam logic [9:0] EDGE_THRESHOLD_INVERTED = 10'h070;
 
   // SETTINGS AND ACCESS STATE
   logic [9:0]  edge_threshold_q;
@@ -163,7 +168,7 @@
 
   always_ff @(posedge bank_clk or negedge rst_n) begin
     if (!rst_n) begin
-      edge_threshold_q <= 10'd64;
+      edge_threshold_q <= EDGE_THRESHOLD_RESET ^ EDGE_THRESHOLD_INVERTED;
       line_window_q    <= 8'd85;
       disp_min_q       <= 20'h0589E;
       disp_max_q       <= 20'h18000;
@@ -184,7 +189,7 @@
     end else begin
       if (access & reg_write) begin
         case (reg_addr)
-          ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0];
+          ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0] ^ EDGE_THRESHOLD_INVERTED;
           ADDR_LINE_WINDOW:    line_window_q    <= reg_wdata[7:0];
           ADDR_DISP_MIN:       disp_min_q       <= reg_wdata[19:0];
           ADDR_DISP_MAX:       disp_max_q       <= reg_wdata[19:0];
@@ -283,7 +288,7 @@
     read_value = 32'd0;
     case (reg_addr)
       ADDR_ID:              read_value = ID_VALUE;
-      ADDR_EDGE_THRESHOLD:  read_value[9:0]  = edge_threshold_q;
+      ADDR_EDGE_THRESHOLD:  read_value[9:0]  = edge_threshold_q ^ EDGE_THRESHOLD_INVERTED;
       ADDR_LINE_WINDOW:     read_value[7:0]  = line_window_q;
       ADDR_DISP_MIN:        read_value[19:0] = disp_min_q;
       ADDR_DISP_MAX:        read_value[19:0] = disp_max_q;
@@ -315,7 +320,7 @@
   // OUTPUTS
   assign reg_ack        = ack_q;
   assign reg_rdata      = rdata_q;
-  assign edge_threshold = edge_threshold_q;
+  assign edge_threshold = edge_threshold_q ^ EDGE_THRESHOLD_INVERTED;
   assign line_window    = line_window_q;
   assign disp_min       = disp_min_q;
   assign disp_max       = disp_max_q;
