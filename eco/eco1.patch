diff --git a/rtl/frame_timer.sv b/rtl/frame_timer.sv
index 799abfd..ada1a1b 100644
--- a/rtl/frame_timer.sv
+++ b/rtl/frame_timer.sv
@@ -2,12 +2,15 @@
 //
 // A free-running cycle counter time-stamps each frame handover into a FIFO, and each committed
 // trailer takes the oldest stamp and reports the cycles in between. An entry that has waited 65535
-// cycles is flagged so that its result saturates instead of wrapping.
+// cycles is flagged so that its result saturates instead of wrapping. From revision 1.1 on, a clear
+// from the register file sets the maximum to 0; a maximum update in the same cycle then takes the
+// new frame's cycles.
 module frame_timer (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        frame_handover,
   input  logic        trailer_committed,
+  input  logic        max_clear,
   output logic [15:0] frame_cycles,
   output logic [15:0] max_frame_cycles
 );
@@ -89,7 +92,9 @@ module frame_timer (
       if (pop) begin
         frame_cycles <= stamp_saturated[0] ? 16'hFFFF : now - stamp[0];
       end
-      if (update_max && (frame_cycles > max_frame_cycles)) begin
+      if (max_clear) begin
+        max_frame_cycles <= update_max ? frame_cycles : '0;
+      end else if (update_max && (frame_cycles > max_frame_cycles)) begin
         max_frame_cycles <= frame_cycles;
       end
     end
diff --git a/rtl/kirkconnel_core.sv b/rtl/kirkconnel_core.sv
index 2d81246..707b547 100644
--- a/rtl/kirkconnel_core.sv
+++ b/rtl/kirkconnel_core.sv
@@ -64,6 +64,7 @@ module kirkconnel_core
   logic        frame_drop;
   logic [15:0] frame_cycles;
   logic [15:0] max_frame_cycles;
+  logic        max_frame_cycles_clear;
   logic        bist_done;
   logic        bist_running;
   logic [9:0]  bist_pass;
@@ -87,7 +88,8 @@ module kirkconnel_core
     .frame_cycles         (frame_cycles),
     .max_frame_cycles     (max_frame_cycles),
     .bist_done            (bist_done),
-    .bist_pass            (bist_pass)
+    .bist_pass            (bist_pass),
+    .max_frame_cycles_clear (max_frame_cycles_clear)
   );
 
   // camera capture and pixel FIFO
@@ -404,6 +406,7 @@ module kirkconnel_core
     .rst_n             (pipe_rst_n),
     .frame_handover    (fe_done),
     .trailer_committed (trailer_committed),
+    .max_clear         (max_frame_cycles_clear),
     .frame_cycles      (frame_cycles),
     .max_frame_cycles  (max_frame_cycles)
   );
diff --git a/rtl/spi_regs.sv b/rtl/spi_regs.sv
index 59ae6c5..65870f9 100644
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -4,6 +4,7 @@
 // is a command byte {read, address[6:0]} and 16 data bits, MSB first. A write takes effect at the 24th
 // SCLK rising edge, so a transfer cut short by spi_cs_n writes nothing. After a reset we wait for
 // spi_cs_n high before we accept a transfer, so one already running when the reset ends is ignored.
+// From revision 1.1 on, a write of any value to DROP_COUNT or MAX_FRAME_CYCLES clears it.
 module spi_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -23,7 +24,8 @@ module spi_regs (
   input  logic [15:0] frame_cycles,
   input  logic [15:0] max_frame_cycles,
   input  logic        bist_done,
-  input  logic [9:0]  bist_pass
+  input  logic [9:0]  bist_pass,
+  output logic        max_frame_cycles_clear
 );
 
   // register addresses
@@ -87,6 +89,12 @@ module spi_regs (
   assign write_value  = {shift[14:0], mosi};
   assign write_strobe = sclk_rise && (bit_count == 5'd23) && !command[7];
 
+  // write-to-clear counters; MAX_FRAME_CYCLES is held in the frame timer
+  logic drop_count_clear;
+
+  assign drop_count_clear       = write_strobe && (command[6:0] == DROP_COUNT_ADDRESS);
+  assign max_frame_cycles_clear = write_strobe && (command[6:0] == MAX_FRAME_CYCLES_ADDRESS);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sclk_last <= 1'b0;
@@ -151,7 +159,7 @@ module spi_regs (
     end
   end
 
-  // counters
+  // Counters. A drop in the cycle of a clear is counted after it, so the count reads 1.
   logic [15:0] frame_count;
   logic [15:0] drop_count;
 
@@ -163,7 +171,9 @@ module spi_regs (
       if (trailer_committed) begin
         frame_count <= frame_count + 16'd1;
       end
-      if (frame_drop && (drop_count != 16'hFFFF)) begin
+      if (drop_count_clear) begin
+        drop_count <= {15'd0, frame_drop};
+      end else if (frame_drop && (drop_count != 16'hFFFF)) begin
         drop_count <= drop_count + 16'd1;
       end
     end
diff --git a/rtl/tap.sv b/rtl/tap.sv
index de57de5..27b4903 100644
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -37,7 +37,8 @@ module tap (
   localparam logic [3:0] BIST_STATUS = 4'h9;
   localparam logic [3:0] IR_CAPTURE  = 4'b0001;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h14B4_3001;
+  // version 2 from revision 1.1 on (version 1 in 1.0)
+  localparam logic [31:0] IDCODE_VALUE = 32'h24B4_3001;
 
   // controller
   state_t state;
