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
diff --git a/tb/kirkconnel_tb.sv b/tb/kirkconnel_tb.sv
index 395a6ff..88209e7 100644
--- a/tb/kirkconnel_tb.sv
+++ b/tb/kirkconnel_tb.sv
@@ -12,9 +12,14 @@ module kirkconnel_tb;
   localparam int FRAME_CYCLES_SLACK = 1000;
   localparam int TINY_FRAMES = 24;
   localparam int SATURATION_FRAMES = 510;
+  localparam string BIST_FILL_CASE = "stall";
   localparam real CAM_PERIOD_NS = 16.666;
   localparam real TCK_PERIOD_NS = 50.0;
-  localparam logic [31:0] IDCODE = 32'h34B43001;
+  localparam logic [31:0] IDCODE = 32'h44B43001;
+
+  // STATUS: bit 4 (queue_high) is sticky and cleared by writing 1; bit 5 reads 1 from revision 2.1 on
+  localparam logic [15:0] STATUS_QUEUE_HIGH = 16'h0010;
+  localparam logic [15:0] STATUS_REVISION = 16'h0020;
 
   localparam logic [6:0] REG_ID = 7'h00;
   localparam logic [6:0] REG_CTRL = 7'h01;
@@ -627,10 +632,12 @@ module kirkconnel_tb;
   int      quiet_launches;
   bit      bist_hold_active;
   realtime bist_start_time;
+  bit      queue_high_expected;
 
   always @(negedge rst_n) begin
     rst_fall_time = $realtime;
     host_reset_window = 1'b1;
+    queue_high_expected = 1'b0;
   end
 
   always @(posedge rst_n) begin
@@ -668,6 +675,8 @@ module kirkconnel_tb;
   int          transfers_after_ready_fall;
   int          most_transfers_after_ready_fall;
   bit          host_ready_random;
+  int          host_window_frame;
+  real         host_window_latency;
   bit          show_words;
   bit          show_latency;
   bit          latency_checks_on;
@@ -843,8 +852,15 @@ module kirkconnel_tb;
       if (frame < frames_since_reset && frame < MAX_FRAMES) begin
         latency = (start_time - last_pair_time[frame]) / core_period_ns;
         if (show_latency) begin
-          $display("INFO frame %0d: last pixel to trailer %0.0f core cycles at the pins", frame, latency);
+          $display("INFO frame %0d: last pixel to trailer %0.0f core cycles at the pins%s", frame, latency,
+                   (frame == host_window_frame) ? ", held for the host's window" : "");
         end
+      end
+
+      // A trailer that waited for the host's window says nothing of the chip's latency
+      if (frame == host_window_frame) begin
+        host_window_latency = latency;
+      end else if (frame < frames_since_reset && frame < MAX_FRAMES) begin
         latency_last = latency;
         latency_sum = latency_sum + latency;
         latency_count = latency_count + 1;
@@ -882,6 +898,99 @@ module kirkconnel_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // queue_high against the event queue's own free-word count. Only a build with the queue probe (RTL)
+  // sees the count; there every STATUS read is judged against the flag that the count gives. Elsewhere,
+  // as in the netlist runs, bit 4 is judged at the pins alone.
+`ifdef QUEUE_PROBE
+  localparam bit QUEUE_PROBE_ON = 1'b1;
+  logic [9:0] queue_free_words;
+
+  queue_probe u_queue_probe (
+    .free_words (queue_free_words)
+  );
+`else
+  localparam bit QUEUE_PROBE_ON = 1'b0;
+  logic [9:0] queue_free_words = 10'd512;
+`endif
+
+  localparam int QUEUE_HIGH_FREE_WORDS = 32;
+
+  // core_clk edges with fewer than 32 free words, kept as runs of consecutive edges
+  realtime queue_low_first [$];
+  realtime queue_low_last [$];
+  bit      queue_low_now;
+  int      queue_fewest_free;
+  int      queue_reads_judged;
+  realtime queue_clear_start;
+  realtime queue_clear_end;
+
+  always @(posedge core_clk) begin
+    if (QUEUE_PROBE_ON && rst_n === 1'b1) begin
+      if (int'(queue_free_words) < queue_fewest_free) begin
+        queue_fewest_free = int'(queue_free_words);
+      end
+      if (int'(queue_free_words) < QUEUE_HIGH_FREE_WORDS) begin
+        if (queue_low_now) begin
+          queue_low_last[$] = $realtime;
+        end else begin
+          queue_low_first.push_back($realtime);
+          queue_low_last.push_back($realtime);
+        end
+        queue_low_now = 1'b1;
+      end else begin
+        queue_low_now = 1'b0;
+      end
+    end
+  end
+
+  always @(negedge rst_n) begin
+    queue_clear_start = $realtime;
+  end
+
+  always @(posedge rst_n) begin
+    queue_clear_end = $realtime;
+  end
+
+  function automatic bit queue_low_between(input realtime from_time, input realtime to_time);
+    foreach (queue_low_first[i]) begin
+      if (queue_low_first[i] <= to_time && queue_low_last[i] >= from_time) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A read takes STATUS within half an SCLK period of the falling edge after its command byte, which is
+  // when spi_miso must carry bit 15. A write acts within half a period and the four core cycles of
+  // spi_cs_n high after its last rising edge. The flag must read 1 after an edge with fewer than 32 free
+  // words that surely follows the last clear, and 0 when no edge since the clear began had fewer.
+  task automatic queue_high_transfer(input logic read, input logic [15:0] write_data, input logic [15:0] read_data,
+                                     input realtime command_fall_time, input realtime last_rise_time);
+    bit must_set;
+    bit must_clear;
+    if (!read) begin
+      if (write_data[4]) begin
+        queue_clear_start = last_rise_time;
+        queue_clear_end = last_rise_time + spi_half_ns + 4.0 * core_period_ns;
+      end
+      return;
+    end
+    must_set = queue_low_between(queue_clear_end, command_fall_time);
+    must_clear = !queue_low_between(queue_clear_start, command_fall_time + spi_half_ns);
+    if (must_set && read_data[4] !== 1'b1) begin
+      report_error($sformatf("STATUS 0x%04h: queue_high 0 after an edge with fewer than %0d free words", read_data,
+                             QUEUE_HIGH_FREE_WORDS));
+    end
+    if (must_clear && read_data[4] !== 1'b0) begin
+      report_error($sformatf("STATUS 0x%04h: queue_high 1, but every edge since its clear had %0d free words or more",
+                             read_data, QUEUE_HIGH_FREE_WORDS));
+    end
+    if (must_set || must_clear) begin
+      queue_reads_judged = queue_reads_judged + 1;
+    end
+  endtask
+
   // SPI master, mode 0; one transfer at a time when several processes share it
   realtime spi_deselect_time;
   real     spi_gap_ns;
@@ -890,6 +999,8 @@ module kirkconnel_tb;
   task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] write_data,
                               input int bits, output logic [15:0] read_data);
     logic [23:0] command;
+    realtime     command_fall_time;
+    realtime     last_rise_time;
     while (spi_busy) begin
       @(posedge core_clk);
     end
@@ -909,14 +1020,21 @@ module kirkconnel_tb;
         report_error($sformatf("spi_miso high outside a read's data phase (bit %0d, address 0x%02h)", i, address));
       end
       spi_sclk = 1'b1;
+      last_rise_time = $realtime;
       #(spi_half_ns);
       spi_sclk = 1'b0;
+      if (i == 7) begin
+        command_fall_time = $realtime;
+      end
     end
     #(spi_half_ns);
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
     spi_deselect_time = $realtime;
     spi_busy = 1'b0;
+    if (QUEUE_PROBE_ON && address == REG_STATUS && bits >= 24) begin
+      queue_high_transfer(read, write_data, read_data, command_fall_time, last_rise_time);
+    end
   endtask
 
   task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
@@ -956,8 +1074,9 @@ module kirkconnel_tb;
     spi_gap_ns = spi_half_ns;
   endtask
 
-  // A write whose spi_cs_n falls three core cycles after rst_n rises, the earliest transfer that must be taken
-  task automatic pulse_reset_and_write(input int low_cycles, input logic [6:0] address, input logic [15:0] data);
+  // A transfer whose spi_cs_n falls three core cycles after rst_n rises, the earliest transfer that must be taken
+  task automatic pulse_reset_and_transfer(input int low_cycles, input logic read, input logic [6:0] address,
+                                          input logic [15:0] data, output logic [15:0] read_data);
     @(posedge core_clk);
     #(core_period_ns * 0.3);
     rst_n = 1'b0;
@@ -968,7 +1087,12 @@ module kirkconnel_tb;
     if (spi_busy || $realtime - spi_deselect_time < spi_gap_ns) begin
       report_error("SPI busy three cycles after rst_n rose");
     end
-    spi_write(address, data);
+    spi_transfer(read, address, data, 24, read_data);
+  endtask
+
+  task automatic pulse_reset_and_write(input int low_cycles, input logic [6:0] address, input logic [15:0] data);
+    logic [15:0] unused;
+    pulse_reset_and_transfer(low_cycles, 1'b0, address, data, unused);
   endtask
 
   task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
@@ -979,6 +1103,16 @@ module kirkconnel_tb;
     end
   endtask
 
+  // STATUS bit 4 as expected and bit 5 set, whatever the other bits hold
+  task automatic expect_queue_high(input bit expected, input string what);
+    logic [15:0] status;
+    spi_read(REG_STATUS, status);
+    if (status[4] !== expected || status[5] !== 1'b1) begin
+      report_error($sformatf("%s: STATUS 0x%04h, queue_high must be %0d and the revision bit 1", what, status,
+                             expected));
+    end
+  endtask
+
   // With late_link_distance set, LINK_DISTANCE starts at 0 (see run_case)
   bit late_link_distance;
 
@@ -1006,9 +1140,10 @@ module kirkconnel_tb;
     spi_expect(REG_FRAME_COUNT, 16'(frames), {what, " FRAME_COUNT"});
     spi_expect(REG_DROP_COUNT, 16'(drops), {what, " DROP_COUNT"});
     spi_read(REG_STATUS, status);
-    if (status[0] !== 1'b0 || status[3] !== (frames > 0 ? 1'b1 : 1'b0)) begin
-      report_error($sformatf("%s STATUS 0x%04h: fifo_overflow must be 0, background_valid %0d", what, status,
-                             frames > 0));
+    if (status[0] !== 1'b0 || status[3] !== (frames > 0 ? 1'b1 : 1'b0) || status[4] !== queue_high_expected
+        || status[5] !== 1'b1) begin
+      report_error($sformatf("%s STATUS 0x%04h: fifo_overflow must be 0, background_valid %0d, queue_high %0d %s",
+                             what, status, frames > 0, queue_high_expected, "and the revision bit 1"));
     end
     spi_read(REG_FRAME_CYCLES, frame_cycles);
     spi_read(REG_MAX_FRAME_CYCLES, max_frame_cycles);
@@ -1384,6 +1519,8 @@ module kirkconnel_tb;
     latency_sum = 0.0;
     latency_count = 0;
     host_compare_on = 1'b1;
+    host_window_frame = -1;
+    host_window_latency = 0.0;
     tap_state = TEST_LOGIC_RESET;
     camera_style(2, 4, 8, 0);
 
@@ -1454,6 +1591,9 @@ module kirkconnel_tb;
 
   // ---------------------------------------------------------------------------------------------
   // workload
+  localparam int HOST_WINDOW_FRAME = 5;
+  localparam int HOST_WINDOW_CYCLES = 3000;
+
   bit workload_sent;
 
   task automatic run_workload();
@@ -1461,6 +1601,7 @@ module kirkconnel_tb;
     logic [15:0] frame_cycles;
     logic [15:0] drop_count;
     logic [15:0] worst_cycles;
+    longint      window_cycle;
 
     load_case("workload");
     set_watchdog(case_cycles() * 1.5 + 500000.0);
@@ -1480,7 +1621,8 @@ module kirkconnel_tb;
         check_tap();
       end
 
-      // FRAME_CYCLES of every frame, read while the next frame comes in; frames start 30,000 cycles apart
+      // FRAME_CYCLES of every frame, read while the next frame comes in; frames start 30,000 cycles apart.
+      // The trailer of the host's window frame waits for the window, so that frame is held to the upper bound.
       begin
         for (int k = 0; k < case_frames && !workload_sent; k++) begin
           wait (last_trailer_number >= k || workload_sent);
@@ -1490,14 +1632,51 @@ module kirkconnel_tb;
             if (frame_cycles > worst_cycles) begin
               worst_cycles = frame_cycles;
             end
-            if (real'(frame_cycles) > latency_last
-                || real'(frame_cycles) < latency_last - real'(FRAME_CYCLES_SLACK)) begin
+            if (k == host_window_frame) begin
+              if (real'(frame_cycles) > host_window_latency) begin
+                report_error($sformatf("frame %0d: FRAME_CYCLES %0d against %0.0f cycles at the pins", k,
+                                       frame_cycles, host_window_latency));
+              end
+            end else if (real'(frame_cycles) > latency_last
+                         || real'(frame_cycles) < latency_last - real'(FRAME_CYCLES_SLACK)) begin
               report_error($sformatf("frame %0d: FRAME_CYCLES %0d against %0.0f cycles at the pins", k, frame_cycles,
                                      latency_last));
             end
           end
         end
       end
+
+      // Host flow control must never set queue_high. The host pauses at random through the cell frames.
+      // For the first comb frame it takes words only in the first 25 us (3,000 cycles) of each 250 us frame
+      // slot, so that frame's 309 words all wait in the queue for the window at the start of the next slot,
+      // where the host must take them all.
+      begin
+        wait (camera_frame == 1);
+        host_ready_random = 1'b1;
+        wait (camera_frame == HOST_WINDOW_FRAME);
+        host_window_frame = HOST_WINDOW_FRAME;
+        window_cycle = last_frame_start_cycle + frame_period;
+        while (core_cycle < window_cycle - frame_period + HOST_WINDOW_CYCLES) begin
+          @(posedge core_clk);
+        end
+        host_ready_random = 1'b0;
+        set_host_ready(1'b0);
+        while (core_cycle < window_cycle - 400) begin
+          @(posedge core_clk);
+        end
+        expect_queue_high(1'b0, $sformatf("host paused, %0d words of frames up to %0d not yet taken",
+                                          frame_last_word[HOST_WINDOW_FRAME] - words_received, HOST_WINDOW_FRAME));
+        while (core_cycle < window_cycle) begin
+          @(posedge core_clk);
+        end
+        set_host_ready(1'b1);
+        repeat (HOST_WINDOW_CYCLES) @(posedge core_clk);
+        $display("INFO host window from core cycle %0d: %0d words taken after %0d cycles", window_cycle,
+                 words_received, HOST_WINDOW_CYCLES);
+        if (last_trailer_number < HOST_WINDOW_FRAME) begin
+          report_error($sformatf("frame %0d not all taken in the host's window", HOST_WINDOW_FRAME));
+        end
+      end
     join
     $display("FIGURE dense_end_ns %0d", longint'($realtime) + 1);
 
@@ -1511,6 +1690,10 @@ module kirkconnel_tb;
                latency_sum / latency_count, latency_max, latency_count);
     end
     $display("INFO FRAME_CYCLES of the last frame %0d", frame_cycles);
+    if (QUEUE_PROBE_ON) begin
+      $display("INFO at most %0d words in the event queue, with frame %0d held for the host's window",
+               QUEUE_WORDS - queue_fewest_free, HOST_WINDOW_FRAME);
+    end
     $display("FIGURE trace_cycles %0d", max_frame_cycles);
     $display("FIGURE dropped_frames %0d", drop_count);
   endtask
@@ -1555,17 +1738,38 @@ module kirkconnel_tb;
     longint      upper;
     longint      lower;
     longint      received;
+    longint      limit;
+    logic [15:0] flags;
+    int          fill_frame;
+    int          words;
     int          k;
 
     load_case(case_argument);
-    set_watchdog(case_cycles() * 3.0 + 400000.0);
     if (case_frames < 3) begin
       report_error("bist needs a case of at least three frames");
       finish_run();
     end
 
-    // Start in the middle of frame 2, while the records of frames 0 and 1 still wait for a stalled host
-    k = 2;
+    // The frames before the BIST come from the stall case, whose frames from 1 on fill the event queue
+    // for a stalled host, so that queue_high is set when the BIST starts
+    load_case(BIST_FILL_CASE);
+    set_watchdog(case_cycles() * 3.0 + 400000.0);
+    fill_frame = -1;
+    words = frame_word_count(1);
+    for (int f = 2; f < case_frames && fill_frame < 0; f++) begin
+      words = words + frame_word_count(f);
+      if (words > QUEUE_WORDS + 16) begin
+        fill_frame = f;
+      end
+    end
+    if (fill_frame < 0 || fill_frame + 2 >= case_frames) begin
+      report_error({"case ", BIST_FILL_CASE, " does not fill the event queue with two frames after it"});
+      finish_run();
+    end
+
+    // Start in the middle of the frame after the fill, while the records of the frames before it wait for
+    // a stalled host
+    k = fill_frame + 1;
     camera_style(1, 2, 6, 0);
     program_case_settings();
     expect_case(0, 0);
@@ -1583,6 +1787,15 @@ module kirkconnel_tb;
             end
           end
         join
+        send_case_frames(2, fill_frame);
+        limit = core_cycle + 20000;
+        flags = '0;
+        while (flags[4] !== 1'b1 && core_cycle < limit) begin
+          spi_read(REG_STATUS, flags);
+        end
+        if (flags[4] !== 1'b1) begin
+          report_error($sformatf("queue_high not set with frame %0d waiting for room in the queue", fill_frame));
+        end
         send_frame(k);
         camera_style(1, 2, 6, 0);
         send_frame(k + 1 < case_frames ? k + 1 : 0);
@@ -1605,7 +1818,7 @@ module kirkconnel_tb;
         tap_ir(IR_BIST_STATUS);
         tap_bist_status(status);
         check_equal(status[1:0], 2'b10, "BIST_STATUS running, not done");
-        spi_expect(REG_STATUS, 16'h0000, "STATUS while BIST runs");
+        spi_expect(REG_STATUS, STATUS_REVISION | STATUS_QUEUE_HIGH, "STATUS while BIST runs");
       end
     join
     received = words_received;
@@ -1631,7 +1844,14 @@ module kirkconnel_tb;
     tap_bist_status(status);
     check_equal(status, 12'hFFD, "BIST_STATUS at the end (done, ten pass bits)");
     spi_expect(REG_BIST_RESULT, 16'h83FF, "BIST_RESULT");
-    spi_expect(REG_STATUS, 16'h0006, "STATUS after BIST");
+    spi_expect(REG_STATUS, STATUS_REVISION | STATUS_QUEUE_HIGH | 16'h0006, "STATUS after BIST");
+
+    // The data path stays in reset, so nothing sets queue_high again: writes of 0 to it and of 1 to the
+    // other bits leave it set, and a 1 clears it
+    spi_write(REG_STATUS, ~STATUS_QUEUE_HIGH);
+    spi_expect(REG_STATUS, STATUS_REVISION | STATUS_QUEUE_HIGH | 16'h0006, "STATUS after writing 1 to all other bits");
+    spi_write(REG_STATUS, STATUS_QUEUE_HIGH);
+    spi_expect(REG_STATUS, STATUS_REVISION | 16'h0006, "STATUS after writing 1 to queue_high");
     spi_expect(REG_MAX_FRAME_CYCLES, 16'h0000, "MAX_FRAME_CYCLES after the BIST's data-path reset");
     $display("INFO BIST done first seen through the TAP at %0d core cycles, not yet at %0d", upper, lower);
     $display("FIGURE bist_cycles %0d", upper);
@@ -1646,7 +1866,7 @@ module kirkconnel_tb;
     tap_bist_status(status);
     check_equal(status, 12'h000, "BIST_STATUS after rst_n");
     spi_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT after rst_n");
-    spi_expect(REG_STATUS, 16'h0000, "STATUS after rst_n");
+    spi_expect(REG_STATUS, STATUS_REVISION, "STATUS after rst_n");
 
     // Normal frames again, the first only loads the background; the words before the BIST matched the model
     expected_queue.delete();
@@ -1956,7 +2176,7 @@ module kirkconnel_tb;
     spi_expect(REG_THRESHOLD, 16'h0014, "THRESHOLD reset value");
     spi_expect(REG_MIN_AREA, 16'h0010, "MIN_AREA reset value");
     spi_expect(REG_LINK_DISTANCE, 16'h0010, "LINK_DISTANCE reset value");
-    spi_expect(REG_STATUS, 16'h0000, "STATUS reset value");
+    spi_expect(REG_STATUS, STATUS_REVISION, "STATUS reset value");
     spi_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT reset value");
     spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT reset value");
     spi_expect(REG_FRAME_CYCLES, 16'h0000, "FRAME_CYCLES reset value");
@@ -1977,7 +2197,7 @@ module kirkconnel_tb;
     spi_expect(REG_FRAME_CYCLES, 16'h0000, "FRAME_CYCLES after a write");
     spi_expect(REG_MAX_FRAME_CYCLES, 16'h0000, "MAX_FRAME_CYCLES after a write");
     spi_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT after a write");
-    spi_expect(REG_STATUS, 16'h0000, "STATUS after writing ones");
+    spi_expect(REG_STATUS, STATUS_REVISION, "STATUS after writing ones");
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -2078,7 +2298,7 @@ module kirkconnel_tb;
     join
     wait_for_expected(200000, 400, "threshold change");
     check_counters(k + 2, 0, "threshold change");
-    spi_expect(REG_STATUS, 16'h0008, "STATUS with the background loaded");
+    spi_expect(REG_STATUS, STATUS_REVISION | 16'h0008, "STATUS with the background loaded");
 
     // Frames are ignored while enable is 0
     spi_write(REG_CTRL, 16'h0000);
@@ -2188,7 +2408,7 @@ module kirkconnel_tb;
     register_snapshot[2] = threshold;
     register_snapshot[3] = 16'(case_min_area);
     register_snapshot[4] = 16'(case_link_distance);
-    register_snapshot[5] = 16'h0008;
+    register_snapshot[5] = STATUS_REVISION | 16'h0008;
     register_snapshot[10] = 16'h0000;
     for (int i = first_counter; i <= 9; i++) begin
       spi_read(7'(i), register_snapshot[i]);
@@ -2199,11 +2419,15 @@ module kirkconnel_tb;
     end
   endtask
 
+  // STATUS bit 4 may be set by the queue filling while these reads go on, so it is left to the
+  // queue_high checks here
   task automatic check_registers(input string what);
     logic [15:0] data;
+    logic [15:0] mask;
     for (int i = 0; i <= 10; i++) begin
       spi_read(7'(i), data);
-      if (data !== register_snapshot[i]) begin
+      mask = i == 5 ? ~STATUS_QUEUE_HIGH : 16'hFFFF;
+      if ((data & mask) !== (register_snapshot[i] & mask)) begin
         report_error($sformatf("%s: %s read 0x%04h, expected 0x%04h", what, register_name(i), data,
                                register_snapshot[i]));
       end
@@ -2508,6 +2732,8 @@ module kirkconnel_tb;
     longint      release_cycle;
     logic [15:0] frame_cycles;
     logic [15:0] frames_counted;
+    logic [15:0] status;
+    int          partial_words;
 
     load_case(case_argument);
     set_watchdog(case_cycles() * 1.5 + 300000.0);
@@ -2524,7 +2750,7 @@ module kirkconnel_tb;
         words_before = words_before + frame_word_count(k);
       end
     end
-    if (held_frame < 0 || words_before > QUEUE_WORDS || held_frame + 2 >= case_frames) begin
+    if (held_frame < 0 || words_before > QUEUE_WORDS - QUEUE_HIGH_FREE_WORDS || held_frame + 2 >= case_frames) begin
       report_error({"case ", case_argument, " does not fill the event queue in one frame with two more after it"});
       finish_run();
     end
@@ -2548,8 +2774,28 @@ module kirkconnel_tb;
     send_case_frames(0, 1);
     host_ready_random = 1'b0;
     set_host_ready(1'b0);
-    send_frame(2);
-    send_case_frames(3, held_frame + 1);
+    fork
+      begin
+        send_frame(2);
+        send_case_frames(3, held_frame + 1);
+      end
+
+      // While the held frame comes in, the queue holds the words of the frames before it at most
+      begin
+        wait (camera_frame == held_frame);
+        expect_queue_high(1'b0, $sformatf("%0d words or fewer queued", words_before));
+      end
+
+      // where the probe shows the count, STATUS is read across the point where it falls below 32
+      if (QUEUE_PROBE_ON) begin
+        wait (camera_frame == held_frame);
+        release_cycle = core_cycle + 40000;
+        while (queue_low_first.size() == 0 && core_cycle < release_cycle) begin
+          spi_read(REG_STATUS, status);
+        end
+        repeat (2) spi_read(REG_STATUS, status);
+      end
+    join
     release_cycle = core_cycle + 66000;
     for (int i = 0; i < SATURATION_FRAMES; i++) begin
       send_tiny_frame();
@@ -2558,6 +2804,14 @@ module kirkconnel_tb;
     // DROP_COUNT holds the whole burst; its clear by a write is checked while the chip waits
     spi_expect(REG_DROP_COUNT, 16'(SATURATION_FRAMES), "DROP_COUNT after the burst");
     check_counter_writes(held_frame, SATURATION_FRAMES, 16'(case_threshold));
+    // the held frame waits for room, so a clear in this stall finds the queue below 32 free words
+    while (core_cycle < release_cycle - 1200) begin
+      @(posedge core_clk);
+    end
+    expect_queue_high(1'b1, "after a long stall");
+    spi_write(REG_STATUS, STATUS_QUEUE_HIGH);
+    expect_queue_high(1'b1, "clear while the stall holds the queue full");
+    queue_high_expected = 1'b1;
     while (core_cycle < release_cycle) begin
       @(posedge core_clk);
     end
@@ -2594,6 +2848,22 @@ module kirkconnel_tb;
     spi_expect(REG_FRAME_CYCLES, 16'hFFFF, "FRAME_CYCLES of the second frame held over 65,535 cycles");
     spi_expect(REG_MAX_FRAME_CYCLES, 16'hFFFF, "MAX_FRAME_CYCLES after the stall");
 
+    // Where the probe shows the count, the host takes single words until the queue holds still at 31 free
+    // words, and then at 32: a clear must leave the flag set at 31 and clear it at 32
+    if (QUEUE_PROBE_ON) begin
+      for (int count = QUEUE_HIGH_FREE_WORDS - 1; count <= QUEUE_HIGH_FREE_WORDS; count++) begin
+        queue_hold_at(count);
+        spi_write(REG_STATUS, STATUS_QUEUE_HIGH);
+        spi_read(REG_STATUS, status);
+        $display("INFO queue held at %0d free words: STATUS 0x%04h after a clear", queue_free_words, status);
+        if (status[4] !== (count < QUEUE_HIGH_FREE_WORDS) || int'(queue_free_words) != count) begin
+          report_error($sformatf("STATUS 0x%04h after a clear with the queue held at %0d free words (now %0d)",
+                                 status, count, queue_free_words));
+        end
+      end
+      queue_high_expected = 1'b0;
+    end
+
     host_ready_random = 1'b1;
     wait_for_expected(100000, 0, "host_stall, frames after the stall");
     host_ready_random = 1'b0;
@@ -2607,6 +2877,52 @@ module kirkconnel_tb;
     check_counters(case_frames, 0, "host_stall");
     check_equal(trailers_received, case_frames, "host_stall trailers");
     check_equal(trailer_drops_total, 255, "host_stall drops reported in trailers");
+
+    // queue_high stays set with the queue empty, through writes of 0, of bit 5 and through camera_reset
+    spi_write(REG_STATUS, 16'h0000);
+    expect_queue_high(queue_high_expected, "after a write of 0");
+    spi_write(REG_STATUS, STATUS_REVISION);
+    expect_queue_high(queue_high_expected, "after a write of bit 5");
+    spi_write(REG_CTRL, 16'h0003);
+    spi_write(REG_CTRL, 16'h0001);
+    expect_queue_high(queue_high_expected, "after camera_reset");
+
+    // rst_n in the middle of a host word clears it; STATUS is read as early as a transfer must be taken
+    host_compare_on = 1'b0;
+    partial_words = partial_words_dropped;
+    fork
+      send_tiny_frame();
+      begin
+        wait_host_transfers(1, 4000);
+        pulse_reset_and_transfer(8, 1'b1, REG_STATUS, 16'h0000, status);
+      end
+    join
+    if (partial_words_dropped == partial_words) begin
+      report_error("rst_n did not fall inside a host word");
+    end
+    check_equal(status, STATUS_REVISION, "STATUS read first after rst_n in mid-traffic");
+  endtask
+
+  // Single host words, each let through by two cycles of host_ready, until the probe's count holds still at
+  // count free words
+  task automatic queue_hold_at(input int count);
+    int steady;
+    steady = 0;
+    while (steady < 200 && int'(queue_free_words) <= count) begin
+      if (int'(queue_free_words) < count) begin
+        set_host_ready(1'b1);
+        @(posedge core_clk);
+        set_host_ready(1'b0);
+        repeat (30) @(posedge core_clk);
+        steady = 0;
+      end else begin
+        @(posedge core_clk);
+        steady = steady + 1;
+      end
+    end
+    if (int'(queue_free_words) != count) begin
+      report_error($sformatf("queue not held at %0d free words: %0d", count, queue_free_words));
+    end
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -2686,6 +3002,14 @@ module kirkconnel_tb;
     watchdog_ns = 200000.0 * core_period_ns;
     $display("INFO test %s, case %s, core_clk period %0.3f ns, frame period %0d cycles, seed %0d", test_name,
              case_argument, core_period_ns, frame_period, seed);
+    queue_fewest_free = QUEUE_WORDS;
+    queue_reads_judged = 0;
+    queue_low_now = 1'b0;
+    if (QUEUE_PROBE_ON) begin
+      $display("INFO queue probe on: STATUS reads are judged against the event queue's free-word count");
+    end else begin
+      $display("INFO no queue probe in this build: STATUS bit 4 is judged at the pins only");
+    end
 
     power_on();
 
@@ -2702,6 +3026,10 @@ module kirkconnel_tb;
     if (partial_words_dropped > 0) begin
       $display("INFO %0d partial host words dropped at resets", partial_words_dropped);
     end
+    if (QUEUE_PROBE_ON) begin
+      $display("INFO queue probe: %0d STATUS reads judged, fewest free words %0d", queue_reads_judged,
+               queue_fewest_free);
+    end
     $display("INFO %0d host words received, %0d core cycles", words_received, core_cycle);
     finish_run();
   end
