--- a/tb/hematite_acq_tb.sv
+++ b/tb/hematite_acq_tb.sv
@@ -12,6 +12,7 @@
 
   // REGISTER MAP
   localparam logic [13:0] ID = 14'h000;
+  localparam logic [7:0]  ID_VERSION = 8'd2;
   localparam logic [13:0] CTRL = 14'h004;
   localparam logic [13:0] COMMIT = 14'h008;
   localparam logic [13:0] GRID_SIZE = 14'h010;
@@ -48,6 +49,7 @@
   logic smp_rst_n = 1'b0;
   longint core_cycles = 0;
   longint axi_cycles = 0;
+  realtime axi_rise_time = 0.0;
 
   // axi_clk is made in the same process as core_clk so that both rising edges
   // fall in one time step, as the two domains are timed together.
@@ -59,8 +61,10 @@
       core_clk = 1'b1;
       axi_clk = ~axi_clk;
       core_cycles++;
-      if (axi_clk)
+      if (axi_clk) begin
         axi_cycles++;
+        axi_rise_time = $realtime;
+      end
       #(core_period / 2.0);
       core_clk = 1'b0;
     end
@@ -395,11 +399,17 @@
 
   task automatic axi_read(input logic [13:0] address, output logic [31:0] data,
                           output logic [1:0] response);
+    repeat (axi_random_delay > 0 ? random_next() % (axi_random_delay + 1) : 0) @(negedge axi_clk);
+    @(negedge axi_clk);
+    axi_read_now(address, data, response);
+  endtask
+
+  // a read whose address is driven at once, at a falling edge of axi_clk
+  task automatic axi_read_now(input logic [13:0] address, output logic [31:0] data,
+                              output logic [1:0] response);
     int timeout;
     data = 'x;
     response = 2'bxx;
-    repeat (axi_random_delay > 0 ? random_next() % (axi_random_delay + 1) : 0) @(negedge axi_clk);
-    @(negedge axi_clk);
     if (axi_abort)
       return;
     axil_arvalid = 1'b1;
@@ -469,6 +479,44 @@
                      what, address, data, response, expected, expected_response));
   endtask
 
+  // ID
+  int lanes = 0;                   // from the first ID read of the run
+
+  task automatic check_id_word(input logic [31:0] id, input string what);
+    if (id[31:16] != 16'h4841 || id[15:8] != ID_VERSION || id[7:0] < 3 || id[7:0] > 6 ||
+        (lanes != 0 && id[7:0] != 8'(lanes)))
+      fail($sformatf("%s: ID %08h, expected 4841_%02h and %s lanes", what, id, ID_VERSION,
+                     lanes != 0 ? $sformatf("%0d", lanes) : "3 to 6"));
+    else if (lanes == 0)
+      lanes = int'(id[7:0]);
+  endtask
+
+  task automatic check_id(input string what);
+    logic [31:0] id;
+    read_ok(ID, id);
+    check_id_word(id, what);
+  endtask
+
+  // A read presented to the first rising edge of axi_clk after the call, which
+  // is made at the edge where a reset ended. The address is driven at once when
+  // the call falls on a falling edge of axi_clk, else at the next one.
+  task automatic read_first_cycle(input logic [13:0] address, output logic [31:0] data, input string what);
+    logic [1:0] response;
+    if (!axi_clk && $realtime - axi_rise_time > core_period + 0.01)
+      fail({what, ": asked for while axi_clk is low, too late for the first axi cycle"});
+    if (axi_clk)
+      @(negedge axi_clk);
+    axi_read_now(address, data, response);
+    if (response != OKAY)
+      fail($sformatf("%s: read %04h answered %0d", what, address, response));
+  endtask
+
+  task automatic check_id_first_cycle(input string what);
+    logic [31:0] id;
+    read_first_cycle(ID, id, what);
+    check_id_word(id, what);
+  endtask
+
   task automatic apply_setup(input int block);
     int index;
     int current;
@@ -724,6 +772,14 @@
     repeat (2) @(posedge smp_clk);
   endtask
 
+  // whether axi_clk will be high at time t, at least SAMPLE_DELAY from either edge
+  function automatic bit axi_high_at(input realtime t);
+    real phase;
+    phase = t - axi_rise_time;
+    phase = phase - 2.0 * core_period * $floor(phase / (2.0 * core_period));
+    return phase > SAMPLE_DELAY && phase < core_period - SAMPLE_DELAY;
+  endfunction
+
   task automatic wait_us(input real us);
     #(us * 1000.0);
   endtask
@@ -870,8 +926,7 @@
     int first;
     power_up();
     read_ok(ID, id);
-    if (id[31:8] != 24'h484101 || id[7:0] < 3 || id[7:0] > 6)
-      fail($sformatf("ID %08h", id));
+    check_id_word(id, "ID after power-up");
     $display("FIGURE lanes %0d", id[7:0]);
     apply_setup(0);
     start_capture(4'hF);
@@ -989,6 +1044,7 @@
     previous = last_matched[0];
     core_reset_assert();
     expect_read(STATUS, 32'h200, 32'h200, "core in reset");
+    check_id("ID during a core reset");
     expect_response(record_address(0, 15), SLVERR, 0, "record read during core reset");
     expect_response(TRACK, SLVERR, 0, "tracker read during core reset");
     repeat (10) @(posedge core_clk);
@@ -1030,6 +1086,12 @@
         check_grid(last_matched[c], matched[c], $sformatf("channel %0d after core reset", c));
     end
     expect_read(IRQ_STATUS, 32'h3, 32'h1FF, "grid done events after core reset");
+
+    // a core reset with nothing running, and ID in the first cycle after it
+    core_reset_assert();
+    repeat (4) @(posedge core_clk);
+    core_reset_release();
+    check_id_first_cycle("ID in the first cycle after a core reset");
   endtask
 
   task automatic test_smp_reset();
@@ -1067,17 +1129,29 @@
     wait_stream_event(1);
     wait_us(5.0);
     smp_reset_assert();
-    repeat (20) @(posedge smp_clk);
+    fork
+      repeat (20) @(posedge smp_clk);
+      check_id("ID during an smp reset");
+    join
     stream_hold = 1'b1;
     stream_skip_to = 2;
 
-    // a word in the first cycle after the reset, which the writer must not count
-    @(negedge smp_clk);
+    // A word in the first cycle after the reset, which the writer must not
+    // count, and an ID read in the first axi cycle after it. The pin rises at
+    // a falling edge of smp_clk chosen so that the reset ends while axi_clk is
+    // high, because a read driven at the next falling edge of axi_clk then
+    // meets the first axi cycle.
+    do
+      @(negedge smp_clk);
+    while (!axi_high_at($realtime + 1.5 * smp_period));
     smp_rst_n = 1'b1;
     repeat (2) @(posedge smp_clk);
     inject_word = {2'd0, 32'h0123_0456};
     stream_inject = 1'b1;
-    wait_us(3.0);
+    fork
+      check_id_first_cycle("ID in the first axi cycle after an smp reset");
+      wait_us(3.0);
+    join
 
     // the output register keeps its record, the skid entry is emptied
     if (!pred_valid || pred_data !== port_record)
@@ -1108,6 +1182,9 @@
     check_all_seen();
     for (int c = 0; c <= 2; c += 2)
       check_grid(last_window(c), count[c] + 3, $sformatf("channel %0d after smp reset", c));
+
+    // emptying the skid entry at the restart is not a drop
+    expect_read(DROP, 0, '1, "drop count after an smp reset");
   endtask
 
   task automatic test_axi_reset();
@@ -1127,7 +1204,7 @@
         axi_reset_release();
       end
     join
-    expect_read(ID, 32'h4841_0100, 32'hFFFF_FF00, "first read after axi reset");
+    check_id_first_cycle("ID in the first cycle after an axi reset");
     wait_us(4.0);
 
     apply_setup(0);
@@ -1183,7 +1260,7 @@
         axi_reset_release();
       end
     join
-    expect_read(ID, 32'h4841_0100, 32'hFFFF_FF00, "first read after the second axi reset");
+    check_id_first_cycle("ID in the first cycle after the second axi reset");
     wait_us(4.0);
     for (int i = 0; i < 3; i++)
       expect_read(record_address(3, record_mem[w_offset[last_window(3)] + i][31:25] * 4 +
@@ -1251,6 +1328,12 @@
 
   task automatic test_backpressure();
     realtime low_start;
+    logic [31:0] data;
+    logic [31:0] status;
+    bit stalled;
+    int drop_value;
+    int drop_steps;
+    int drop_events;
     power_up();
     apply_setup(0);
     start_capture(4'hF);
@@ -1263,16 +1346,50 @@
       wait_matched(c, 3, 100.0);
     expect_read(DROP, 0, '1, "drop count with random ready");
 
-    // ready low for 2 ms while eight grids end
+    // Ready is low for 2 ms while eight grids end. DROP is polled throughout
+    // and must count up by one at a time, each step raising the drop event,
+    // which is cleared again. IRQ_STATUS is read before DROP, so an event is
+    // never seen ahead of its count. Drops come a grid apart, far longer than
+    // one round of reads.
     @(posedge core_clk);
     ready_mode = 2;
     low_start = $realtime;
-    release_stream(1);
-    wait (stream_paused == 2);
-    if ($realtime - low_start < 2.0e6)
-      #(2.0e6 - ($realtime - low_start));
+    stalled = 1'b0;
+    drop_value = 0;
+    drop_steps = 0;
+    drop_events = 0;
+    fork
+      begin
+        release_stream(1);
+        wait (stream_paused == 2);
+        stalled = 1'b1;
+      end
+      while (!stalled || $realtime - low_start < 2.0e6 || drop_steps > drop_events) begin
+        read_ok(IRQ_STATUS, status);
+        read_ok(DROP, data);
+        if (data[15:0] != 16'(drop_value)) begin
+          if (data != 32'(drop_value + 1))
+            fail($sformatf("DROP went from %0d to %0d between two reads", drop_value, data));
+          drop_value = int'(data[15:0]);
+          drop_steps++;
+        end
+        if (status[4]) begin
+          if (drop_steps == drop_events)
+            fail($sformatf("drop event with DROP still at %0d", drop_value));
+          drop_events = drop_steps;
+          write_ok(IRQ_STATUS, 32'h10);
+        end
+        if ($realtime - low_start > 2.5e6) begin
+          fail($sformatf("DROP %0d after %0d steps, with only %0d drop events", drop_value, drop_steps,
+                         drop_events));
+          break;
+        end
+      end
+    join
     expect_read(DROP, 6, '1, "drop count after ready was low");
-    expect_read(IRQ_STATUS, 32'h10, 32'h10, "prediction dropped event");
+    if (drop_steps != 6)
+      fail($sformatf("DROP counted in %0d steps, expected 6", drop_steps));
+    expect_read(IRQ_STATUS, 0, 32'h10, "drop event after its last step was cleared");
     ready_mode = 1;
     wait_us(5.0);
     if (predictions != 14)
@@ -1293,6 +1410,18 @@
       expect_read(TRACK + 14'(8 * w_entry_address[k] + 4), {1'b1, 4'd15, w_entry[k][58:32]}, '1,
                   "TRACK_HI after 16 updates");
     end
+
+    // A core reset returns DROP to 0 and raises no event.
+    expect_read(DROP, 6, '1, "drop count after the stall");
+    write_ok(IRQ_STATUS, 32'h1FF);
+    core_reset_assert();
+    expect_read(DROP, 0, '1, "drop count during a core reset");
+    repeat (4) @(posedge core_clk);
+    core_reset_release();
+    read_first_cycle(DROP, data, "DROP in the first cycle after a core reset");
+    if (data !== 0)
+      fail($sformatf("DROP %08h in the first cycle after a core reset", data));
+    expect_read(IRQ_STATUS, 0, 32'h1F, "grid-done and drop events after a core reset");
   endtask
 
   function automatic bit listed_offset(int offset);
@@ -1440,7 +1569,7 @@
     write_ok(GRID_SIZE, 0);
 
     // reset values
-    expect_read(ID, 32'h4841_0100, 32'hFFFF_FF00, "ID");
+    check_id("ID");
     expect_read(CTRL, 0, '1, "CTRL");
     expect_read(COMMIT, 0, '1, "COMMIT");
     for (int a = 'h10; a <= 'h28; a += 4)
@@ -1493,7 +1622,7 @@
     write_ok(14'hFFC, '1);
     expect_read(14'hFFC, 0, '1, "unlisted offset");
     write_ok(ID, 0);
-    expect_read(ID, 32'h4841_0100, 32'hFFFF_FF00, "ID after a write");
+    check_id("ID after a write");
     write_ok(DONE, '1);
     expect_read(DONE, 0, '1, "DONE after a write");
     axi_write(TRACK, '1, 4'hF, response);
