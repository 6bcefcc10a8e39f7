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
diff --git a/tb/kirkconnel_tb.sv b/tb/kirkconnel_tb.sv
index 80d6e7a..d8c57f7 100644
--- a/tb/kirkconnel_tb.sv
+++ b/tb/kirkconnel_tb.sv
@@ -14,7 +14,7 @@ module kirkconnel_tb;
   localparam int SATURATION_FRAMES = 300;
   localparam real CAM_PERIOD_NS = 16.666;
   localparam real TCK_PERIOD_NS = 50.0;
-  localparam logic [31:0] IDCODE = 32'h14B43001;
+  localparam logic [31:0] IDCODE = 32'h24B43001;
 
   localparam logic [6:0] REG_ID = 7'h00;
   localparam logic [6:0] REG_CTRL = 7'h01;
@@ -123,10 +123,12 @@ module kirkconnel_tb;
 
   longint  core_cycle;
   realtime last_core_rise;
+  realtime core_period_seen;
   realtime last_tck_fall;
 
   always @(posedge core_clk) begin
     core_cycle = core_cycle + 1;
+    core_period_seen = $realtime - last_core_rise;
     last_core_rise = $realtime;
   end
 
@@ -545,6 +547,29 @@ module kirkconnel_tb;
     for (int pair = 0; pair < 2; pair++) begin
       camera_cycle(1'b1, 1'b1, 1'b1, 16'(next_random()));
     end
+    if (frames_since_reset < MAX_FRAMES) begin
+      last_pair_time[frames_since_reset] = $realtime + CAM_PERIOD_NS / 2.0;
+    end
+    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
+    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
+    frames_since_reset = frames_since_reset + 1;
+    camera_frame = -1;
+  endtask
+
+  // Lines of random pairs, two blank cycles after each
+  task automatic send_random_frame(input int lines, input int pairs);
+    camera_frame = MAX_FRAMES;
+    for (int line = 0; line < lines; line++) begin
+      for (int pair = 0; pair < pairs; pair++) begin
+        camera_cycle(1'b1, 1'b1, 1'b1, 16'(next_random()));
+      end
+      if (line < lines - 1) begin
+        repeat (2) camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
+      end
+    end
+    if (frames_since_reset < MAX_FRAMES) begin
+      last_pair_time[frames_since_reset] = $realtime + CAM_PERIOD_NS / 2.0;
+    end
     camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
     camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
     frames_since_reset = frames_since_reset + 1;
@@ -839,6 +864,7 @@ module kirkconnel_tb;
 
   // SPI master, mode 0; one transfer at a time when several processes share it
   realtime spi_deselect_time;
+  real     spi_gap_ns;
   bit      spi_busy;
 
   task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] write_data,
@@ -850,8 +876,8 @@ module kirkconnel_tb;
     spi_busy = 1'b1;
     command = {read, address, write_data};
     read_data = 16'h0000;
-    if ($realtime - spi_deselect_time < spi_half_ns) begin
-      #(spi_half_ns - ($realtime - spi_deselect_time));
+    if ($realtime - spi_deselect_time < spi_gap_ns) begin
+      #(spi_gap_ns - ($realtime - spi_deselect_time));
     end
     spi_cs_n = 1'b0;
     for (int i = 0; i < bits; i++) begin
@@ -882,6 +908,49 @@ module kirkconnel_tb;
     spi_transfer(1'b1, address, 16'h0000, 24, data);
   endtask
 
+  // A transfer whose sampled edge falls mid-way through core cycle key_cycle: for a read the falling edge after
+  // the command byte, for a write the rising edge of the 24th bit. Both edges pass the same synchronizer, so
+  // a write and a read placed in the same cycle act in the same core cycle.
+  task automatic spi_transfer_at(input logic read, input logic [6:0] address, input logic [15:0] write_data,
+                                 input longint key_cycle, output logic [15:0] read_data);
+    realtime key_time;
+    realtime start_time;
+
+    @(negedge core_clk);
+    key_time = last_core_rise + real'(key_cycle - core_cycle) * core_period_seen + core_period_seen / 2.0;
+    start_time = key_time - (read ? 16.0 : 47.0) * spi_half_ns;
+    if (spi_busy || start_time < $realtime || start_time - spi_deselect_time < spi_half_ns) begin
+      report_error($sformatf("SPI transfer to 0x%02h for core cycle %0d cannot start in time", address,
+                             key_cycle));
+    end
+    if (start_time > $realtime) begin
+      #(start_time - $realtime);
+    end
+    spi_transfer(read, address, write_data, 24, read_data);
+  endtask
+
+  // A write right after the transfer before it, with spi_cs_n high for the four core cycles that must be enough
+  task automatic spi_write_next(input logic [6:0] address, input logic [15:0] data);
+    spi_gap_ns = 4.0 * core_period_seen;
+    spi_write(address, data);
+    spi_gap_ns = spi_half_ns;
+  endtask
+
+  // A write whose spi_cs_n falls three core cycles after rst_n rises, the earliest transfer that must be taken
+  task automatic pulse_reset_and_write(input int low_cycles, input logic [6:0] address, input logic [15:0] data);
+    @(posedge core_clk);
+    #(core_period_ns * 0.3);
+    rst_n = 1'b0;
+    repeat (low_cycles) @(posedge core_clk);
+    #(core_period_ns * 0.6);
+    rst_n = 1'b1;
+    #(3.0 * core_period_seen);
+    if (spi_busy || $realtime - spi_deselect_time < spi_gap_ns) begin
+      report_error("SPI busy three cycles after rst_n rose");
+    end
+    spi_write(address, data);
+  endtask
+
   task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
     logic [15:0] data;
     spi_read(address, data);
@@ -1397,6 +1466,7 @@ module kirkconnel_tb;
     realtime     done_capture;
     realtime     previous_capture;
     logic        unused;
+    logic [15:0] max_frame_cycles;
     longint      upper;
     longint      lower;
     longint      received;
@@ -1440,7 +1510,16 @@ module kirkconnel_tb;
       begin
         send_case_frames(0, 1);
         set_host_ready(1'b0);
-        repeat (2000) @(posedge core_clk);
+        fork
+          repeat (2000) @(posedge core_clk);
+          begin
+            repeat (1500) @(posedge core_clk);
+            spi_read(REG_MAX_FRAME_CYCLES, max_frame_cycles);
+            if (max_frame_cycles == 16'h0000) begin
+              report_error("MAX_FRAME_CYCLES 0 before the BIST, so its clear by the BIST cannot be seen");
+            end
+          end
+        join
         send_frame(k);
         camera_style(1, 2, 6, 0);
         send_frame(k + 1 < case_frames ? k + 1 : 0);
@@ -1485,6 +1564,7 @@ module kirkconnel_tb;
     check_equal(status, 12'hFFD, "BIST_STATUS at the end (done, ten pass bits)");
     spi_expect(REG_BIST_RESULT, 16'h83FF, "BIST_RESULT");
     spi_expect(REG_STATUS, 16'h0006, "STATUS after BIST");
+    spi_expect(REG_MAX_FRAME_CYCLES, 16'h0000, "MAX_FRAME_CYCLES after the BIST's data-path reset");
     $display("INFO BIST done first seen through the TAP at %0d core cycles, not yet at %0d", upper, lower);
     $display("FIGURE bist_cycles %0d", upper);
 
@@ -1492,8 +1572,9 @@ module kirkconnel_tb;
     send_tiny_burst(4, 500);
     repeat (1000) @(posedge core_clk);
 
-    // rst_n clears the results but leaves the TAP alone (IR still BIST_STATUS)
-    pulse_reset(8);
+    // rst_n clears the results but leaves the TAP alone (IR still BIST_STATUS); MAX_FRAME_CYCLES is written as
+    // early as a transfer must be taken
+    pulse_reset_and_write(8, REG_MAX_FRAME_CYCLES, 16'(next_random()));
     tap_bist_status(status);
     check_equal(status, 12'h000, "BIST_STATUS after rst_n");
     spi_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT after rst_n");
@@ -1550,10 +1631,12 @@ module kirkconnel_tb;
     send_case_frames(1, last);
   endtask
 
-  task automatic finish_probe_case(input bit taken, input int first_drops, input int last, input string what);
+  // counted_drops is what DROP_COUNT must hold, which a clear can make less than the drops in the trailers
+  task automatic finish_probe_case(input bit taken, input int first_drops, input int counted_drops,
+                                   input int extra_frames, input int last, input string what);
     wait_for_expected(400000, 1000, what);
-    check_counters(last + 1 + (taken ? 1 : 0), first_drops, what);
-    check_equal(trailers_received, last + 1 + (taken ? 1 : 0), {what, " trailers"});
+    check_counters(last + 1 + extra_frames + (taken ? 1 : 0), counted_drops, what);
+    check_equal(trailers_received, last + 1 + extra_frames + (taken ? 1 : 0), {what, " trailers"});
     check_equal(trailer_drops_total, first_drops, {what, " drops in trailers"});
   endtask
 
@@ -1652,15 +1735,24 @@ module kirkconnel_tb;
     spi_write(REG_CTRL, 16'h0003);
     send_tiny_burst(4, 1000);
     spi_write(REG_CTRL, 16'h0001);
-    finish_probe_case(taken, 0, 2, "after rst_n, with camera_reset between frames");
+
+    // MAX_FRAME_CYCLES cleared by the next transfer after camera_reset ends; a tiny frame then sets it again
+    spi_write_next(REG_MAX_FRAME_CYCLES, 16'(next_random()));
+    spi_expect(REG_MAX_FRAME_CYCLES, 16'h0000, "MAX_FRAME_CYCLES cleared right after camera_reset");
+    expected_queue.push_back({2'b11, 16'(3 + (taken ? 1 : 0)), 4'd0, 1'b0, 8'd0, 33'd0});
+    send_tiny_frame();
+    finish_probe_case(taken, 0, 0, 1, 2, "after rst_n, with camera_reset between frames");
+    spi_read(REG_FRAME_CYCLES, data);
+    spi_expect(REG_MAX_FRAME_CYCLES, data, "MAX_FRAME_CYCLES with one trailer after its clear");
     spi_expect(REG_THRESHOLD, 16'(case_threshold), "THRESHOLD kept through camera_reset");
     tap_ir(IR_BIST_STATUS);
     tap_bist_status(status);
     check_equal(status, 12'h000, "BIST_STATUS: no BIST started by the cut shift");
 
-    // rst_n clears camera_reset
+    // rst_n clears camera_reset; DROP_COUNT is written as early as a transfer must be taken, and it still
+    // counts the drop below
     spi_write(REG_CTRL, 16'h0003);
-    pulse_reset(8);
+    pulse_reset_and_write(8, REG_DROP_COUNT, 16'(next_random()));
     spi_expect(REG_CTRL, 16'h0001, "CTRL after rst_n");
 
     // camera_reset in the middle of the first frame: that frame is dropped and counted, frames sent during
@@ -1679,9 +1771,15 @@ module kirkconnel_tb;
     if (trailers_received != 0) begin
       report_error("records came from frames sent during camera_reset");
     end
+    spi_expect(REG_DROP_COUNT, 16'h0001, "DROP_COUNT with the frame cut by camera_reset");
     spi_write(REG_CTRL, 16'h0001);
-    probe_then_case(1, 1, 2, "after camera_reset", taken);
-    finish_probe_case(taken, 1, 2, "after camera_reset");
+
+    // DROP_COUNT cleared by the next transfer after camera_reset ends, while frames come in at once
+    fork
+      spi_write_next(REG_DROP_COUNT, 16'(next_random()));
+      probe_then_case(1, 1, 2, "after camera_reset", taken);
+    join
+    finish_probe_case(taken, 1, 0, 0, 2, "after camera_reset");
 
     run_test_mode_reset();
   endtask
@@ -1691,7 +1789,8 @@ module kirkconnel_tb;
   // capture mode (scan_en 0) meanwhile, where host_data[7:0] carries scan data, so the host pins are not
   // watched until test_mode is 0 again. A tiny frame first moves the FIFO pointers off zero.
   task automatic run_test_mode_reset();
-    pulse_reset(8);
+    pulse_reset_and_write(8, REG_THRESHOLD, 16'h0042);
+    spi_expect(REG_THRESHOLD, 16'h0042, "THRESHOLD written three cycles after rst_n rose");
     repeat (20) @(posedge core_clk);
     host_compare_on = 1'b0;
     received_words.delete();
@@ -1749,6 +1848,8 @@ module kirkconnel_tb;
     logic [15:0] status;
     logic [15:0] pattern;
     int          k;
+    int          frame_count;
+    int          drops;
 
     set_watchdog(2000000.0);
 
@@ -1776,7 +1877,7 @@ module kirkconnel_tb;
     spi_write(7'h0B, 16'hFFFF);
     spi_expect(7'h0B, 16'h0000, "unused address 0x0B");
 
-    // Read-only registers ignore writes
+    // Read-only registers ignore writes, and the two counters that a write clears stay 0
     spi_write(REG_ID, 16'h0000);
     spi_write(REG_FRAME_COUNT, 16'h1234);
     spi_write(REG_DROP_COUNT, 16'h00FF);
@@ -1886,6 +1987,13 @@ module kirkconnel_tb;
     spi_expect(REG_DROP_COUNT, 16'(trailer_drops_total), "DROP_COUNT after the drop test");
     spi_expect(REG_FRAME_COUNT, 16'(k + 2 + trailers_received), "FRAME_COUNT after the drop test");
 
+    // counters cleared by a write
+    frame_count = k + 2 + trailers_received;
+    clear_in_traffic(frame_count, drops);
+    check_counter_writes(frame_count, drops);
+    check_clear_timing();
+    check_counter_writes_after();
+
     // FIFO overflow flag, write one to clear. The overflow can take the frame's end marker, so of the two
     // tiny frames that follow, the first may be lost inside the cut frame; the second must give a trailer.
     host_compare_on = 1'b0;
@@ -1916,6 +2024,314 @@ module kirkconnel_tb;
     repeat (200) @(posedge core_clk);
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // Counters cleared by a write
+
+  logic [15:0] register_snapshot [0:10];
+
+  function automatic string register_name(input int address);
+    case (address)
+      0:       return "ID";
+      1:       return "CTRL";
+      2:       return "THRESHOLD";
+      3:       return "MIN_AREA";
+      4:       return "LINK_DISTANCE";
+      5:       return "STATUS";
+      6:       return "FRAME_COUNT";
+      7:       return "DROP_COUNT";
+      8:       return "FRAME_CYCLES";
+      9:       return "MAX_FRAME_CYCLES";
+      default: return "BIST_RESULT";
+    endcase
+  endfunction
+
+  // Settings as the drop test leaves them; counters from first_counter on are read
+  task automatic snapshot_registers(input int first_counter);
+    register_snapshot[0] = 16'h4B43;
+    register_snapshot[1] = 16'h0001;
+    register_snapshot[2] = 16'h00FF;
+    register_snapshot[3] = 16'(case_min_area);
+    register_snapshot[4] = 16'(case_link_distance);
+    register_snapshot[5] = 16'h0008;
+    register_snapshot[10] = 16'h0000;
+    for (int i = first_counter; i <= 9; i++) begin
+      spi_read(7'(i), register_snapshot[i]);
+    end
+    if (register_snapshot[7] == 16'h0000 || register_snapshot[9] == 16'h0000) begin
+      report_error($sformatf("DROP_COUNT %0d and MAX_FRAME_CYCLES %0d must be above 0 to show a clear",
+                             register_snapshot[7], register_snapshot[9]));
+    end
+  endtask
+
+  task automatic check_registers(input string what);
+    logic [15:0] data;
+    for (int i = 0; i <= 10; i++) begin
+      spi_read(7'(i), data);
+      if (data !== register_snapshot[i]) begin
+        report_error($sformatf("%s: %s read 0x%04h, expected 0x%04h", what, register_name(i), data,
+                               register_snapshot[i]));
+      end
+    end
+  endtask
+
+  // Both counters cleared during a frame, with drops in the bursts of tiny frames just before and after it.
+  // No frame starts and no trailer is queued within hundreds of cycles of the clears, so the frames from
+  // clear_frame on are exactly those after them, and the latency check covers exactly their trailers.
+  task automatic clear_in_traffic(inout int frame_count, output int drops_after);
+    logic [15:0] max_before;
+    logic [63:0] word;
+    int          drops_before;
+    int          clear_frame;
+    bit          clear_frame_seen;
+
+    drops_before = trailer_drops_total;
+    host_compare_on = 1'b0;
+    received_words.delete();
+    clear_host_counts();
+    spi_read(REG_MAX_FRAME_CYCLES, max_before);
+
+    repeat (4) send_tiny_frame();
+    repeat (100) @(posedge core_clk);
+    clear_frame = 0;
+    fork
+      send_random_frame(4, 128);
+      begin
+        wait (camera_frame == MAX_FRAMES);
+        clear_frame = frames_since_reset + 1;
+        latency_max = 0.0;
+        spi_write(REG_DROP_COUNT, 16'(next_random()));
+        spi_write(REG_MAX_FRAME_CYCLES, 16'(next_random()));
+      end
+    join
+    send_tiny_burst(4, 200);
+    repeat (300) @(posedge core_clk);
+
+    drops_after = 0;
+    clear_frame_seen = 1'b0;
+    foreach (received_words[i]) begin
+      word = received_words[i];
+      if (word[63] && word[62]) begin
+        for (int frame = int'(word[61:46]) - int'(word[40:33]); frame < int'(word[61:46]); frame++) begin
+          if (frame >= clear_frame) begin
+            drops_after = drops_after + 1;
+          end
+        end
+        if (int'(word[61:46]) == clear_frame - 1) begin
+          clear_frame_seen = 1'b1;
+        end
+      end
+    end
+    $display("INFO clear in mid-traffic: %0d drops before the clears and %0d after, MAX_FRAME_CYCLES %0d before",
+             drops_before + trailer_drops_total - drops_after, drops_after, max_before);
+    if (!clear_frame_seen) begin
+      report_error($sformatf("clear in mid-traffic: no trailer of frame %0d, in which the clears fall",
+                             clear_frame - 1));
+    end
+    if (drops_after == 0 || trailer_drops_total == drops_after) begin
+      report_error("clear in mid-traffic: drops are needed just before and after the clears");
+    end
+
+    latency_checks_on = 1'b1;
+    frame_count = frame_count + trailers_received;
+    check_counters(frame_count, drops_after, "clear in mid-traffic");
+    latency_checks_on = 1'b0;
+    if (real'(max_before) <= latency_max) begin
+      report_error($sformatf("clear in mid-traffic: MAX_FRAME_CYCLES %0d before the clears, not above the %0.0f %s",
+                             max_before, latency_max, "cycles at the pins after them"));
+    end
+  endtask
+
+  // A write of any value clears DROP_COUNT; cut writes and writes to neighbouring addresses clear nothing.
+  // MAX_FRAME_CYCLES keeps its value for the check of its own clear later.
+  task automatic check_counter_writes(input int frame_count, input int drops);
+    logic [15:0] unused;
+    logic [6:0]  neighbours [0:3];
+
+    register_snapshot[6] = 16'(frame_count);
+    register_snapshot[7] = 16'(drops);
+    snapshot_registers(8);
+    neighbours = '{7'h06, 7'h08, 7'h47, 7'h49};
+    spi_transfer(1'b0, REG_DROP_COUNT, 16'hFFFF, 23, unused);
+    spi_transfer(1'b0, REG_MAX_FRAME_CYCLES, 16'hFFFF, 23, unused);
+    foreach (neighbours[i]) begin
+      spi_write(neighbours[i], 16'(next_random()));
+    end
+    spi_expect(REG_DROP_COUNT, register_snapshot[7], "DROP_COUNT after cut writes and writes next to it");
+    spi_expect(REG_MAX_FRAME_CYCLES, register_snapshot[9], "MAX_FRAME_CYCLES after cut writes and writes next to it");
+
+    spi_write(REG_DROP_COUNT, 16'hFFFF);
+    register_snapshot[7] = 16'h0000;
+    check_registers("after a write to DROP_COUNT");
+  endtask
+
+  // A write of any value clears MAX_FRAME_CYCLES and leaves DROP_COUNT and the rest alone
+  task automatic check_counter_writes_after();
+    snapshot_registers(6);
+    spi_write(REG_MAX_FRAME_CYCLES, 16'h0000);
+    register_snapshot[9] = 16'h0000;
+    check_registers("after a write to MAX_FRAME_CYCLES");
+  endtask
+
+  // Timed repeats. Each starts from an idle chip with one tiny frame, and three tiny frames follow back to
+  // back at burst_offset, the third of which finds both mask buffers owned and is dropped. THRESHOLD is 255, so
+  // every frame is empty and every repeat runs cycle for cycle like the others. The burst's trailers carry a
+  // larger FRAME_CYCLES than the single frame's, so MAX_FRAME_CYCLES holds more than the single frame brings.
+  localparam longint SEARCH_REPEAT_CYCLES = 700;
+  localparam longint SEARCH_BURST_OFFSET = 350;
+  localparam longint CLEAR_REPEAT_CYCLES = 1260;
+  localparam longint CLEAR_BURST_OFFSET = 640;
+  localparam longint SEARCH_CYCLES = 32;
+
+  longint repeat_start;
+  int     drops_counted;
+
+  // Key edges of up to four transfers, as offsets from the repeat start; a negative offset leaves one out
+  task automatic timed_repeat(input longint repeat_cycles, input longint burst_offset,
+                              input logic [6:0] first_write, input longint first_write_offset,
+                              input logic [6:0] first_read, input longint first_read_offset,
+                              input logic [6:0] second_write, input longint second_write_offset,
+                              input logic [6:0] second_read, input longint second_read_offset,
+                              output logic [15:0] first_value, output logic [15:0] second_value);
+    logic [15:0] unused;
+    first_value = 16'h0000;
+    second_value = 16'h0000;
+    fork
+      begin
+        camera_start_at(repeat_start);
+        send_tiny_frame();
+        camera_start_at(repeat_start + burst_offset);
+        repeat (3) send_tiny_frame();
+      end
+      begin
+        if (first_write_offset >= 0) begin
+          spi_transfer_at(1'b0, first_write, 16'(next_random()), repeat_start + first_write_offset, unused);
+        end
+        if (first_read_offset >= 0) begin
+          spi_transfer_at(1'b1, first_read, 16'h0000, repeat_start + first_read_offset, first_value);
+        end
+        if (second_write_offset >= 0) begin
+          spi_transfer_at(1'b0, second_write, 16'(next_random()), repeat_start + second_write_offset, unused);
+        end
+        if (second_read_offset >= 0) begin
+          spi_transfer_at(1'b1, second_read, 16'h0000, repeat_start + second_read_offset, second_value);
+        end
+      end
+    join
+    repeat_start = repeat_start + repeat_cycles;
+  endtask
+
+  // Search repeat with a FRAME_CYCLES and a DROP_COUNT read
+  task automatic sample_repeat(input longint cycles_offset, input longint drop_offset, output logic [15:0] cycles,
+                               output bit dropped);
+    logic [15:0] drops;
+    timed_repeat(SEARCH_REPEAT_CYCLES, SEARCH_BURST_OFFSET, REG_ID, -1, REG_FRAME_CYCLES, cycles_offset, REG_ID, -1,
+                 REG_DROP_COUNT, SEARCH_BURST_OFFSET + drop_offset, cycles, drops);
+    dropped = (drops == 16'(drops_counted + 1));
+    if (drops != 16'(drops_counted) && !dropped) begin
+      report_error($sformatf("DROP_COUNT %0d in a repeat that starts with %0d drops and adds one", drops,
+                             drops_counted));
+    end
+    drops_counted = drops_counted + 1;
+  endtask
+
+  // First read offsets that see the single frame's FRAME_CYCLES and the burst's drop, found by halving a
+  // window over repeats. The drop's offset counts from the burst start.
+  longint single_update_offset;
+  longint drop_update_offset;
+  logic [15:0] burst_cycles;
+  logic [15:0] single_cycles;
+
+  task automatic locate_updates();
+    longint      cycles_low;
+    longint      cycles_high;
+    longint      drop_low;
+    longint      drop_high;
+    logic [15:0] cycles;
+    bit          dropped;
+
+    cycles_low = SEARCH_CYCLES / 2 - 2;
+    cycles_high = cycles_low + SEARCH_CYCLES;
+    drop_low = SEARCH_CYCLES / 4;
+    drop_high = drop_low + SEARCH_CYCLES;
+
+    // window ends; the high end goes first, so that the low end reads a burst's FRAME_CYCLES
+    sample_repeat(cycles_high, drop_high, single_cycles, dropped);
+    if (!dropped) begin
+      report_error($sformatf("the drop is not seen yet at offset %0d of the burst", drop_high));
+    end
+    sample_repeat(cycles_low, drop_low, burst_cycles, dropped);
+    if (dropped) begin
+      report_error($sformatf("the drop is seen already at offset %0d of the burst", drop_low));
+    end
+    if (single_cycles >= burst_cycles || single_cycles == 16'h0000) begin
+      report_error($sformatf("FRAME_CYCLES %0d of the single frame must be above 0 and below the burst's %0d",
+                             single_cycles, burst_cycles));
+    end
+
+    // halving
+    while (cycles_high - cycles_low > 1 || drop_high - drop_low > 1) begin
+      sample_repeat((cycles_low + cycles_high) / 2, (drop_low + drop_high) / 2, cycles, dropped);
+      if (cycles === single_cycles) begin
+        cycles_high = (cycles_low + cycles_high) / 2;
+      end else if (cycles === burst_cycles) begin
+        cycles_low = (cycles_low + cycles_high) / 2;
+      end else begin
+        report_error($sformatf("FRAME_CYCLES %0d, neither the burst's %0d nor the single frame's %0d", cycles,
+                               burst_cycles, single_cycles));
+      end
+      if (dropped) begin
+        drop_high = (drop_low + drop_high) / 2;
+      end else begin
+        drop_low = (drop_low + drop_high) / 2;
+      end
+    end
+    single_update_offset = cycles_high;
+    drop_update_offset = drop_high;
+    $display("INFO FRAME_CYCLES of the single frame (%0d) first read at offset %0d, the burst's (%0d) at %0d",
+             single_cycles, cycles_high, burst_cycles, cycles_low);
+    $display("INFO the burst's drop first read at offset %0d of the burst, not yet at %0d", drop_high, drop_low);
+  endtask
+
+  // Clears in the core cycle of an update and one cycle either side. MAX_FRAME_CYCLES takes a new
+  // FRAME_CYCLES in the first cycle in which a read returns it, which is single_update_offset. The drop is
+  // counted in the cycle before the first read that sees it.
+  task automatic check_clear_timing();
+    logic [15:0] max_frame_cycles;
+    logic [15:0] drops;
+    longint      max_clear;
+    longint      drop_clear;
+    string       place;
+    int          steps [0:2];
+    int          step;
+
+    @(negedge core_clk);
+    repeat_start = core_cycle + 120;
+    drops_counted = 0;
+    locate_updates();
+
+    // The same-cycle clear goes last, so that DROP_COUNT holds a drop from the repeat before when it meets
+    // the next one, and a lost clear would read 2
+    steps = '{1, -1, 0};
+    @(negedge core_clk);
+    repeat_start = core_cycle + 300;
+    foreach (steps[i]) begin
+      step = steps[i];
+      place = (step == 0) ? "in the cycle of" : (step < 0) ? "one cycle before" : "one cycle after";
+      max_clear = single_update_offset + step;
+      drop_clear = drop_update_offset - 1 + step;
+      timed_repeat(CLEAR_REPEAT_CYCLES, CLEAR_BURST_OFFSET, REG_MAX_FRAME_CYCLES, max_clear, REG_MAX_FRAME_CYCLES,
+                   single_update_offset + 120, REG_DROP_COUNT, CLEAR_BURST_OFFSET + drop_clear, REG_DROP_COUNT,
+                   CLEAR_BURST_OFFSET + drop_update_offset + 120, max_frame_cycles, drops);
+      $display("INFO clear at offset %0d, %s the maximum update: MAX_FRAME_CYCLES %0d", max_clear, place,
+               max_frame_cycles);
+      $display("INFO clear at offset %0d of the burst, %s the drop: DROP_COUNT %0d", drop_clear, place, drops);
+      check_equal(max_frame_cycles, (step > 0) ? 0 : single_cycles,
+                  $sformatf("MAX_FRAME_CYCLES after a clear %s its update", place));
+      check_equal(drops, (step > 0) ? 0 : 1, $sformatf("DROP_COUNT after a clear %s a drop", place));
+    end
+    repeat (100) @(posedge core_clk);
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // host_stall
   initial begin
@@ -2075,6 +2491,8 @@ module kirkconnel_tb;
     show_latency = (test_name == "workload");
     random_state = 32'h9E3779B9 ^ unsigned'(seed);
     spi_half_ns = (6.0 * core_period_ns > 50.0) ? 6.0 * core_period_ns : 50.0;
+    spi_gap_ns = spi_half_ns;
+    core_period_seen = core_period_ns;
     watchdog_ns = 200000.0 * core_period_ns;
     $display("INFO test %s, case %s, core_clk period %0.3f ns, frame period %0d cycles, seed %0d", test_name,
              case_argument, core_period_ns, frame_period, seed);
