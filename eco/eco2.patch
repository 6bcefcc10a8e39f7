diff --git a/rtl/event_queue.sv b/rtl/event_queue.sv
index c84ca9a..ead7fd5 100644
--- a/rtl/event_queue.sv
+++ b/rtl/event_queue.sv
@@ -28,7 +28,8 @@ module event_queue
   output logic        word_valid,
   input  logic        word_ready,
   output logic [63:0] word,
-  output logic        trailer_committed
+  output logic        trailer_committed,
+  output logic        queue_room_low
 );
 
   localparam int CODES_PER_WORD = 21;
@@ -304,6 +305,9 @@ module event_queue
     end
   end
 
+  // fewer than 32 free words, less room than one largest record
+  assign queue_room_low = (free_words[9:5] == 5'd0);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       head         <= '0;
diff --git a/rtl/kirkconnel_core.sv b/rtl/kirkconnel_core.sv
index 707b547..f93b7e2 100644
--- a/rtl/kirkconnel_core.sv
+++ b/rtl/kirkconnel_core.sv
@@ -61,6 +61,7 @@ module kirkconnel_core
   logic        fifo_overflow_toggle;
   logic        background_valid;
   logic        trailer_committed;
+  logic        queue_room_low;
   logic        frame_drop;
   logic [15:0] frame_cycles;
   logic [15:0] max_frame_cycles;
@@ -89,7 +90,8 @@ module kirkconnel_core
     .max_frame_cycles     (max_frame_cycles),
     .bist_done            (bist_done),
     .bist_pass            (bist_pass),
-    .max_frame_cycles_clear (max_frame_cycles_clear)
+    .max_frame_cycles_clear (max_frame_cycles_clear),
+    .queue_room_low       (queue_room_low)
   );
 
   // camera capture and pixel FIFO
@@ -398,7 +400,8 @@ module kirkconnel_core
     .word_valid        (word_valid),
     .word_ready        (word_ready),
     .word              (word),
-    .trailer_committed (trailer_committed)
+    .trailer_committed (trailer_committed),
+    .queue_room_low    (queue_room_low)
   );
 
   frame_timer u_frame_timer (
diff --git a/rtl/spi_regs.sv b/rtl/spi_regs.sv
index 65870f9..4a5e8db 100644
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -4,7 +4,8 @@
 // is a command byte {read, address[6:0]} and 16 data bits, MSB first. A write takes effect at the 24th
 // SCLK rising edge, so a transfer cut short by spi_cs_n writes nothing. After a reset we wait for
 // spi_cs_n high before we accept a transfer, so one already running when the reset ends is ignored.
-// From revision 1.1 on, a write of any value to DROP_COUNT or MAX_FRAME_CYCLES clears it.
+// From revision 1.1 on, a write of any value to DROP_COUNT or MAX_FRAME_CYCLES clears it. Revision 2.1
+// adds the sticky queue-high bit to STATUS and a bit that reads 1 to tell 2.1 from earlier parts.
 module spi_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -25,7 +26,8 @@ module spi_regs (
   input  logic [15:0] max_frame_cycles,
   input  logic        bist_done,
   input  logic [9:0]  bist_pass,
-  output logic        max_frame_cycles_clear
+  output logic        max_frame_cycles_clear,
+  input  logic        queue_room_low
 );
 
   // register addresses
@@ -159,6 +161,19 @@ module spi_regs (
     end
   end
 
+  // Sticky queue-high flag, write 1 to clear; a set wins over the clear
+  logic queue_high;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_high <= 1'b0;
+    end else if (queue_room_low) begin
+      queue_high <= 1'b1;
+    end else if (write_strobe && (command[6:0] == STATUS_ADDRESS) && write_value[4]) begin
+      queue_high <= 1'b0;
+    end
+  end
+
   // Counters. A drop in the cycle of a clear is counted after it, so the count reads 1.
   logic [15:0] frame_count;
   logic [15:0] drop_count;
@@ -189,7 +204,8 @@ module spi_regs (
       THRESHOLD_ADDRESS:        read_value = {8'd0, threshold};
       MIN_AREA_ADDRESS:         read_value = {1'b0, min_area};
       LINK_DISTANCE_ADDRESS:    read_value = {8'd0, link_distance};
-      STATUS_ADDRESS:           read_value = {12'd0, background_valid, &bist_pass, bist_done, fifo_overflow};
+      STATUS_ADDRESS:           read_value = {10'd0, 1'b1, queue_high, background_valid, &bist_pass, bist_done,
+                                                  fifo_overflow};
       FRAME_COUNT_ADDRESS:      read_value = frame_count;
       DROP_COUNT_ADDRESS:       read_value = drop_count;
       FRAME_CYCLES_ADDRESS:     read_value = frame_cycles;
diff --git a/rtl/tap.sv b/rtl/tap.sv
index 4874836..f98f18b 100644
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -37,8 +37,8 @@ module tap (
   localparam logic [3:0] BIST_STATUS = 4'h9;
   localparam logic [3:0] IR_CAPTURE  = 4'b0001;
 
-  // version 3 in revision 2.0 (version 1 in 1.0, 2 in 1.1)
-  localparam logic [31:0] IDCODE_VALUE = 32'h34B4_3001;
+  // version 4 in revision 2.1 (version 1 in 1.0, 2 in 1.1, 3 in 2.0)
+  localparam logic [31:0] IDCODE_VALUE = 32'h44B4_3001;
 
   // controller
   state_t state;
