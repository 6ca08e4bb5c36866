diff -ruN a/tb/ckd_tb.sv b/tb/ckd_tb.sv
--- a/tb/ckd_tb.sv
+++ b/tb/ckd_tb.sv
@@ -332,6 +332,8 @@
   localparam logic [11:0] ADDRESS_ERROR_COUNT = 12'h200;
   localparam logic [11:0] ADDRESS_LOG_DATA = 12'h300;
   localparam logic [11:0] ADDRESS_LOG_OVERFLOW = 12'h304;
+  localparam logic [11:0] ADDRESS_LOST_COUNT = 12'h040;
+  localparam logic [11:0] ADDRESS_LOST_MARK = 12'h060;
   localparam logic [31:0] ID_VALUE = 32'h434B_0001;
   localparam logic [31:0] RANK_MASK = 32'h0FF0_0FF0;
   localparam int APB_TIMEOUT = 200;
@@ -341,6 +343,9 @@
   localparam int APB_SETTLE = 40;
 
   // bench state
+  localparam string TEST_NAMES [11] = '{"workload", "retry", "core_reset", "apb_reset", "framing", "marks", "test_mode", "write_hazard", "random", "leak", "saturation"};
+  bit bench_set_up = 0;
+  bit known_test = 0;
   real core_period = 1.25;
   real pclk_period = 10.0;
   string test_name = "";
@@ -560,8 +565,12 @@
   int apb_start_cycle;
   int apb_end_cycle;
   realtime apb_free_at = -1.0;
+  logic [31:0] map_select = '0;
+  bit apb_crossed = 0;
+  int apb_arrival = -1;
 
   task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+    bit delayed = $realtime == apb_free_at && apb_crossed && presetn === 1'b1;
     if ($realtime != apb_free_at || presetn !== 1'b1)
       @(negedge pclk);
     while (presetn !== 1'b1)
@@ -580,6 +589,17 @@
       apb_pwdata = data;
     apb_pstrb = write ? strobe : 4'h0;
     apb_pprot = 3'(apb_random.below(8));
+    apb_arrival = -1;
+    fork
+      begin
+        automatic bit map_access = address == ADDRESS_MAP_DATA && stepping && all_running();
+        automatic map_access_t kind = !write ? MAP_ACCESS_READ : strobe == 4'hF ? MAP_ACCESS_WRITE :
+                                      MAP_ACCESS_PARTIAL;
+        automatic int channel = int'(map_select[10:8]);
+        automatic bit after_crossing = delayed;
+        watch_arrival(after_crossing, map_access, kind, channel);
+      end
+    join_none
     @(negedge pclk);
     apb_penable = 1'b1;
     forever begin
@@ -609,13 +629,33 @@
       apb_penable = 1'b0;
       apb_free_at = -1.0;
       apb_end_cycle = core_cycle;
+      apb_crossed = 0;
       return;
     end
+    apb_crossed = address != ADDRESS_ID && address != ADDRESS_STATUS && !apb_error;
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_free_at = $realtime;
     apb_end_cycle = core_cycle;
+    if (write && address == ADDRESS_MAP_SELECT && !apb_error)
+      for (int lane = 0; lane < 4; lane++)
+        if (strobe[lane])
+          map_select[8*lane +: 8] = data[8*lane +: 8];
+  endtask
+
+  // An access reaches the core in its cycle A, which begins at the fourth clk_core
+  // edge after the pclk edge that ends its setup phase, or one pclk cycle later
+  // right behind an access that crossed.
+  task automatic watch_arrival(bit after_crossing, bit map_access, map_access_t kind, int channel);
+    @(posedge pclk);
+    if (after_crossing)
+      @(posedge pclk);
+    repeat (4)
+      @(posedge clk_core);
+    apb_arrival = core_cycle + 1;
+    if (map_access)
+      top.schedule_access(channel, apb_arrival, kind);
   endtask
 
   task automatic apb_read(logic [11:0] address, output logic [31:0] data);
@@ -834,7 +874,37 @@
     return 0;
   endfunction
 
+  // a read returns the word as it stood before its cycle A
+  function automatic logic [31:0] lost_word_expected(ckd_mark_queue queue, bit mark_word);
+    return mark_word ? queue.mark_at(apb_arrival - 1) : queue.count_at(apb_arrival - 1);
+  endfunction
+
+  task automatic check_lost(int channel_low = 0, int channel_high = CHANNELS - 1, string what = "");
+    for (int channel = channel_low; channel <= channel_high; channel++) begin
+      ckd_mark_queue queue = top.queues[channel];
+      logic [31:0] count;
+      logic [31:0] mark;
+      logic [31:0] count_expected;
+      logic [31:0] mark_expected;
+      int total;
+      apb_read(ADDRESS_LOST_COUNT + 12'(4 * channel), count);
+      count_expected = lost_word_expected(queue, 0);
+      total = queue.total_at(apb_arrival - 1);
+      apb_read(ADDRESS_LOST_MARK + 12'(4 * channel), mark);
+      mark_expected = lost_word_expected(queue, 1);
+      $display("lost marks: channel %0d model %0d LOST_COUNT %0d LOST_MARK 0x%0h%s", channel, total,
+               count, mark, what == "" ? "" : {" (", what, ")"});
+      if (count !== count_expected)
+        fail($sformatf("LOST_COUNT channel %0d reads %h, the model has %h (%0d marks lost)%s", channel, count,
+                       count_expected, total, what == "" ? "" : {", ", what}));
+      if (mark !== mark_expected)
+        fail($sformatf("LOST_MARK channel %0d reads %h, the model has %h%s", channel, mark, mark_expected,
+                       what == "" ? "" : {", ", what}));
+    end
+  endtask
+
   task automatic check_reports(int channel_low = 0, int channel_high = CHANNELS - 1);
+    check_lost(channel_low, channel_high);
     check_error_counts(channel_low, channel_high);
     check_rank_counts(channel_low, channel_high);
     check_log();
@@ -1097,6 +1167,35 @@
     scenario_end("taken requests at the table depth");
   endtask
 
+  // Re-issued reads look up their entries every cycle from base + 31 to 40 and hold
+  // the partition's map port, while corrected reads mark every other cycle from
+  // base + 30. Alone, such marks never meet a full queue. A core reset first frees
+  // the pairs that earlier devices hold.
+  task automatic scenario_lookups_hold_marks();
+    int base;
+    core_reset_pulse(4);
+    wait_clear();
+    cycles(APB_SETTLE);
+    scenario_start();
+    write_threshold(1);
+    base = core_cycle + 10;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      for (int index = 0; index < 10; index++) begin
+        ckd_read read = scenario_read(channel, base, index % 2, index, 12 + index, 5, PLAN_UNCORRECTABLE);
+        read.reissue_at = base + 30 + index;
+      end
+      for (int index = 0; index < 8; index++)
+        void'(scenario_read(channel, base, index % 2, 10 + index, 22 + 2 * index, 10 + index, PLAN_DEVICE,
+                            PLAN_CLEAN, (channel + index) % DEVICES));
+    end
+    scenario_end("lookups hold the map port");
+    check_lost(0, CHANNELS - 1, "lookups hold the map port");
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (top.queues[channel].lost_total == 0)
+        fail($sformatf("bench: no mark lost on channel %0d while lookups hold the map port", channel));
+    write_threshold(4);
+  endtask
+
   // run 2: retries
   task automatic test_retry();
     start_bench();
@@ -1175,6 +1274,7 @@
     scenario_read_ahead();
     scenario_table_busy();
     scenario_many_taken();
+    scenario_lookups_hold_marks();
     check_reports();
   endtask
 
@@ -1273,6 +1373,7 @@
     if (channels[6].first_take != channels[6].clear_end)
       fail("channel 6: first read after the clear not taken in the first ready cycle");
     cycles(60);
+    marks_across_core_reset();
 
     for (int channel = 0; channel < CHANNELS; channel++)
       traffic(channel, 50);
@@ -1281,6 +1382,65 @@
     check_reports();
   endtask
 
+  // A core reset in mid-traffic with full mark queues: the marks still queued are
+  // dropped, neither counted as lost nor written after the clear.
+  task automatic marks_across_core_reset();
+    int queued [CHANNELS][$];
+    int start;
+    scenario_start();
+    write_threshold(1);
+    for (int channel = 0; channel < 4; channel++) begin
+      channels[channel].full_rate = 1;
+      channels[channel].max_pending = 4;
+      failing_ranks(channel);
+    end
+    cycles(50);
+    check_lost(0, 3, "under traffic before a core reset");
+    cycles(apb_random.below(4));
+    for (int channel = 0; channel < 4; channel++) begin
+      ckd_mark_queue queue = top.queues[channel];
+      if (queue.held() < MARK_QUEUE_DEPTH - 1)
+        fail($sformatf("bench: %0d marks queued on channel %0d at the core reset", queue.held(), channel));
+      if (queue.stage == STAGE_MARK)
+        queued[channel].push_back(queue.stage_mark.index);
+      foreach (queue.waiting[index])
+        queued[channel].push_back(queue.waiting[index].index);
+    end
+    core_reset_assert();
+    stop_traffic();
+    cycles(8);
+
+    // an access in the first cycle after rst_core_n rises ends at once
+    @(negedge pclk);
+    #1.0;
+    core_reset_release_async();
+    start = core_cycle;
+    apb_access(0, ADDRESS_LOST_COUNT, '0, 4'h0);
+    if (!apb_error || apb_waits > 3)
+      fail($sformatf("read of LOST_COUNT in the first cycle after rst_core_n rose: pslverr %0b after %0d wait states",
+                     apb_error, apb_waits));
+    while (1) begin
+      apb_access(0, ADDRESS_STATUS, '0, 4'h0);
+      if (apb_rdata[0] === 1'b1 || core_cycle > start + 2 * CLEAR_CYCLES + 2000)
+        break;
+    end
+    check_lost(0, CHANNELS - 1, "first access after the clear");
+    wait_clear();
+    for (int channel = 0; channel < 4; channel++)
+      foreach (queued[channel][index])
+        map_expect(channel, queued[channel][index], 32'd0, "entry of a mark queued at the core reset");
+
+    write_threshold(1);
+    for (int channel = 0; channel < 4; channel++) begin
+      channels[channel].full_rate = 1;
+      channels[channel].max_pending = 4;
+    end
+    cycles(60);
+    drain();
+    check_lost(0, CHANNELS - 1, "after the core reset");
+    write_threshold(4);
+  endtask
+
   // core-domain access with its outcome and times
   typedef struct {
     int start;
@@ -1333,6 +1493,30 @@
     end
   endtask
 
+  // presetn alone with full mark queues keeps the lost words and the queues
+  task automatic marks_across_presetn();
+    int fails = 0;
+    write_threshold(1);
+    for (int channel = 2; channel < CHANNELS; channel += 3) begin
+      channels[channel].full_rate = 1;
+      channels[channel].max_pending = 4;
+    end
+    cycles(40);
+    for (int pulse = 0; pulse < 2; pulse++) begin
+      for (int channel = 2; channel < CHANNELS; channel += 3)
+        if (top.queues[channel].held() < MARK_QUEUE_DEPTH - 1)
+          fail($sformatf("bench: %0d marks queued on channel %0d at presetn", top.queues[channel].held(), channel));
+      fork
+        apb_sequence(2, fails);
+        pulse_presetn(pclk_period * (2 + pulse), 2 + pulse);
+      join
+    end
+    cycles(20);
+    drain();
+    check_lost(0, CHANNELS - 1, "across presetn");
+    write_threshold(4);
+  endtask
+
   task automatic pulse_presetn(real delay, int length);
     #(delay);
     presetn = 1'b0;
@@ -1419,6 +1603,7 @@
     end
     drain();
     check_reports();
+    marks_across_presetn();
 
     // log pops across presetn: no entry twice, at most the interrupted one lost
     for (int index = 0; index < 10; index++)
@@ -1782,7 +1967,14 @@
       index[channel] = {channel[0], 2'(channel / 2), 5'(24 + channel)};
       value[channel] = apb_random.word();
     end
-    cycles(100);
+    cycles(60);
+    drain();
+    check_lost(0, CHANNELS - 1, "full queues");
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      channels[channel].full_rate = 1;
+      channels[channel].max_pending = 4;
+    end
+    cycles(40);
 
     // A report every cycle marks faster than the map port takes marks, so each
     // access meets a full mark queue and must still end, after the marks ahead of it.
@@ -1796,6 +1988,34 @@
     end
     drain();
     check_error_counts();
+    check_lost(0, CHANNELS - 1, "APB map accesses behind full queues");
+    lost_in_access_cycles();
+    lost_decode();
+  endtask
+
+  task automatic lost_in_access_cycles();
+    int hits = 0;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      $display("lost marks in the cycle of an APB map access: channel %0d %0d", channel, top.access_lost[channel]);
+      hits += top.access_lost[channel];
+    end
+    if (hits == 0)
+      fail("bench: no mark lost in the cycle of an APB map access");
+  endtask
+
+  // The lost words are read only. Addresses one bit away from them, or not word
+  // aligned, are not listed and read 0 while the lost words are not.
+  task automatic lost_decode();
+    logic [11:0] unlisted [14] = '{12'h03C, 12'h080, 12'h0C0, 12'h0E0, 12'h440, 12'h460, 12'h840, 12'h860,
+                                   12'h041, 12'h042, 12'h061, 12'h063, 12'h07E, 12'h05D};
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      apb_write(ADDRESS_LOST_COUNT + 12'(4 * channel), 32'hFFFF_FFFF);
+      apb_write(ADDRESS_LOST_MARK + 12'(4 * channel), 32'h0000_0000);
+    end
+    foreach (unlisted[index])
+      apb_expect(unlisted[index], 32'd0, 32'hFFFF_FFFF, $sformatf("unlisted address %h beside the lost words",
+                                                                  unlisted[index]));
+    check_lost(0, CHANNELS - 1, "after writes of the lost words");
   endtask
 
   // run 7: scan shift with clocks running and both resets, then test mode alone
@@ -1889,6 +2109,123 @@
       map_write(channel, held_index[channel], ~held_value[channel]);
     for (int channel = 0; channel < CHANNELS; channel++)
       map_expect(channel, held_index[channel], ~held_value[channel], "entry after a write out of test mode");
+    resets_in_test_mode();
+  endtask
+
+  // presetn falls just before the pclk edge that raises apb_pready at the end of a
+  // read of CONTROL. Every access starts at the same phase of both clocks, so the
+  // read's wait states repeat. Out of test mode the reset is still in its
+  // synchronizer at that edge and the read ends.
+  task automatic presetn_at_read_end(bit read_ends);
+    logic [31:0] data;
+    int waits;
+    apb_read(ADDRESS_CONTROL, data);
+    waits = apb_waits;
+    if (waits < 2)
+      fail($sformatf("bench: a read of CONTROL ended after %0d wait states", waits));
+    if ($realtime != apb_free_at)
+      @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = ADDRESS_CONTROL;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    repeat (waits - 1)
+      @(negedge pclk);
+    presetn = 1'b0;
+    @(posedge pclk);
+    #1.0;
+    if (read_ends && apb_pready !== 1'b1)
+      fail("apb_pready low at the pclk edge after presetn fell, before its synchronizer");
+    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
+      if (!read_ends && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
+        fail($sformatf("apb_pready %b apb_pslverr %b after pclk edge %0d with presetn low in test mode",
+                       apb_pready, apb_pslverr, edge_count));
+      @(posedge pclk);
+      #1.0;
+    end
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    #2.0;
+    presetn = 1'b1;
+    apb_free_at = -1.0;
+  endtask
+
+  // With test_mode high each reset reaches the logic without its synchronizer, so
+  // the core's readies fall by the second edge after rst_core_n, the clear ends two
+  // or three cycles sooner, and the APB slave holds apb_pready low from the first
+  // pclk edge after presetn.
+  task automatic resets_in_test_mode();
+    int normal_length = channels[0].clear_length;
+    logic [31:0] data;
+    scenario_start();
+    write_threshold(1);
+    for (int channel = 1; channel < CHANNELS; channel += 3) begin
+      channels[channel].full_rate = 1;
+      channels[channel].max_pending = 4;
+    end
+    cycles(120);
+    drain();
+    check_lost(0, CHANNELS - 1, "before resets in test mode");
+    if (top.queues[1].lost_total == 0 || top.queues[4].lost_total == 0)
+      fail("bench: no mark lost before the resets in test mode");
+    presetn_at_read_end(1);
+    write_threshold(9);
+    write_control(0);
+    write_leak(5);
+    apb_write(ADDRESS_MAP_SELECT, 32'h0000_05A5);
+    cycles(30);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (rdi_ready[channel] !== 1'b1)
+        fail($sformatf("channel %0d: rdi_ready low before the core reset in test mode", channel));
+
+    test_mode = 1'b1;
+    cycles(4);
+    core_reset_assert();
+    cycles(2);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (rdi_ready[channel] !== 1'b0)
+        fail($sformatf("channel %0d: rdi_ready still high two cycles after rst_core_n fell in test mode", channel));
+    cycles(6);
+    core_reset_release();
+    wait_clear();
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (channels[channel].clear_length < normal_length - 3 || channels[channel].clear_length > normal_length - 2)
+        fail($sformatf("channel %0d: clear of %0d cycles after rst_core_n in test mode, %0d out of it", channel,
+                       channels[channel].clear_length, normal_length));
+    cycles(APB_SETTLE);
+    apb_expect(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a core reset in test mode");
+    apb_expect(ADDRESS_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after a core reset in test mode");
+    apb_expect(ADDRESS_THRESHOLD, 32'd4, 32'hFFFF_FFFF, "THRESHOLD after a core reset in test mode");
+    apb_expect(ADDRESS_LEAK, 32'd0, 32'hFFFF_FFFF, "LEAK_INTERVAL after a core reset in test mode");
+    apb_expect(ADDRESS_MAP_SELECT, 32'd0, 32'hFFFF_FFFF, "MAP_SELECT after a core reset in test mode");
+    apb_expect(ADDRESS_LOG_DATA, 32'd0, 32'hFFFF_FFFF, "LOG_DATA after a core reset in test mode");
+    apb_expect(ADDRESS_LOG_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "LOG_OVERFLOW after a core reset in test mode");
+    check_lost(0, CHANNELS - 1, "after a core reset in test mode");
+    check_error_counts(1, 1);
+    check_error_counts(4, 4);
+    for (int channel = 1; channel < CHANNELS; channel += 3)
+      for (int sub = 0; sub < 2; sub++)
+        for (int rank = 0; rank < 4; rank++) begin
+          apb_read(ADDRESS_RANK_COUNT + 12'(4 * (8 * channel + 4 * sub + rank)), data);
+          if (data !== 32'd0)
+            fail($sformatf("RANK_COUNT channel %0d sub %0d rank %0d reads %h after a core reset in test mode",
+                           channel, sub, rank, data));
+        end
+
+    // presetn alone in test mode: the read of CONTROL does not end, and the core
+    // registers keep their values
+    write_threshold(6);
+    presetn_at_read_end(0);
+    apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after presetn in test mode");
+    apb_expect(ADDRESS_THRESHOLD, 32'd6, 32'hFFFF_FFFF, "THRESHOLD after presetn in test mode");
+    check_lost(0, CHANNELS - 1, "after presetn in test mode");
+    cycles(8);
+    test_mode = 1'b0;
+    cycles(8);
+    apb_expect(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after test mode");
   endtask
 
   // run 8: a write waits for the final verdict of every older read of its line
@@ -2140,6 +2477,37 @@
                        marked_sub[channel], marked_sub[0]));
     end
     check_reports();
+    marks_on_leak_steps();
+  endtask
+
+  // With LEAK_INTERVAL 1 every cycle is a leak step, so every lost mark meets one
+  task automatic marks_on_leak_steps();
+    logic [31:0] data;
+    int hits = 0;
+    write_threshold(1);
+    write_leak(1);
+    top.leak_step_interval = 1;
+    for (int channel = 3; channel < CHANNELS; channel += 3) begin
+      channels[channel].full_rate = 1;
+      channels[channel].max_pending = 4;
+      failing_ranks(channel);
+    end
+    cycles(80);
+    drain();
+    check_lost(0, CHANNELS - 1, "lost on leak steps");
+    for (int channel = 3; channel < CHANNELS; channel += 3) begin
+      $display("lost marks on leak steps: channel %0d %0d", channel, top.leak_lost[channel]);
+      hits += top.leak_lost[channel];
+      for (int sub = 0; sub < 2; sub++)
+        for (int rank = 0; rank < 4; rank++) begin
+          apb_read(ADDRESS_RANK_COUNT + 12'(4 * (8 * channel + 4 * sub + rank)), data);
+          if ((data & RANK_MASK) != 0)
+            fail($sformatf("RANK_COUNT channel %0d sub %0d rank %0d reads %h with THRESHOLD 1 and leak steps",
+                           channel, sub, rank, data));
+        end
+    end
+    if (hits == 0)
+      fail("bench: no mark lost on a leak step");
   endtask
 
   // back-to-back bursts on both subchannels of every channel, with no read in flight
@@ -2226,53 +2594,115 @@
       channels[channel] = new(channel, 64'(seed) * 64'h9E37_79B9 + 64'(channel), top);
     quiet_inputs();
 
-    case (test_name)
-      "workload": begin
-        watchdog_cycles = 12000;
-        test_workload();
-      end
-      "retry": begin
-        watchdog_cycles = 20000;
-        test_retry();
-      end
-      "core_reset": begin
-        watchdog_cycles = 20000;
-        test_core_reset();
-      end
-      "apb_reset": begin
-        watchdog_cycles = 30000;
-        test_apb_reset();
-      end
-      "framing": begin
-        watchdog_cycles = 20000;
-        test_framing();
-      end
-      "marks": begin
-        watchdog_cycles = 45000;
-        test_marks();
-      end
-      "test_mode": begin
-        watchdog_cycles = 15000;
-        test_test_mode();
-      end
-      "write_hazard": begin
-        watchdog_cycles = 12000;
-        test_write_hazard();
-      end
-      "random": begin
-        watchdog_cycles = 20000;
-        test_random();
-      end
-      "leak": begin
-        watchdog_cycles = 12000;
-        test_leak();
-      end
-      "saturation": begin
-        watchdog_cycles = 90000;
-        test_saturation();
-      end
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    finish_bench();
+    known_test = 0;
+    foreach (TEST_NAMES[index])
+      if (test_name == TEST_NAMES[index])
+        known_test = 1;
+    if (!known_test) begin
+      fail($sformatf("unknown test %s", test_name));
+      finish_bench();
+    end
+    bench_set_up = 1;
+  end
+
+  // each test runs in a process of its own, so that the simulator's compiled code for the bench is split among
+  // the tests and not held in one function
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "workload") begin
+      watchdog_cycles = 12000;
+      test_workload();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "retry") begin
+      watchdog_cycles = 20000;
+      test_retry();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "core_reset") begin
+      watchdog_cycles = 20000;
+      test_core_reset();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "apb_reset") begin
+      watchdog_cycles = 30000;
+      test_apb_reset();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "framing") begin
+      watchdog_cycles = 20000;
+      test_framing();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "marks") begin
+      watchdog_cycles = 45000;
+      test_marks();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "test_mode") begin
+      watchdog_cycles = 25000;
+      test_test_mode();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "write_hazard") begin
+      watchdog_cycles = 12000;
+      test_write_hazard();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "random") begin
+      watchdog_cycles = 20000;
+      test_random();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "leak") begin
+      watchdog_cycles = 12000;
+      test_leak();
+      finish_bench();
+    end
+  end
+
+  initial begin
+    wait (bench_set_up);
+    if (test_name == "saturation") begin
+      watchdog_cycles = 90000;
+      test_saturation();
+      finish_bench();
+    end
   end
 endmodule
diff -ruN a/tb/ckd_tb_pkg.sv b/tb/ckd_tb_pkg.sv
--- a/tb/ckd_tb_pkg.sv
+++ b/tb/ckd_tb_pkg.sv
@@ -82,10 +82,17 @@
     int early;
     int late;
     bit optional;
+    int mark;
   } map_write_t;
 
   typedef struct {
     int cycle;
+    mark_t mark;
+    int serial;
+  } mark_offer_t;
+
+  typedef struct {
+    int cycle;
     logic [HALF_WIDTH-1:0] data;
     bit boundary;
     bit second;
@@ -273,9 +280,17 @@
     logic [31:0] map_base [CHANNELS][MAP_ENTRIES];
     map_write_t map_writes [CHANNELS][MAP_ENTRIES][$];
 
-    // The mark queue holds four marks and its drain rate is not stated, so a mark
-    // that follows four others of its channel within 16 cycles may be lost.
-    int recent_marks [CHANNELS][$];
+    // a mark's map write stays optional until the queue takes it or loses it
+    ckd_mark_queue queues [CHANNELS];
+    mark_offer_t offers [CHANNELS][$];
+    int queued_serials [CHANNELS][$];
+    int mark_serial;
+    bit access_valid [CHANNELS];
+    int access_cycle [CHANNELS];
+    map_access_t access_kind [CHANNELS];
+    int access_lost [CHANNELS];
+    int leak_lost [CHANNELS];
+    int leak_step_interval;
 
     // a THRESHOLD write whose cycle in the core is not known
     ckd_event corrected_history [CHANNELS][$];
@@ -310,8 +325,20 @@
       end
       foreach (corrected_history[channel])
         corrected_history[channel].delete();
-      foreach (recent_marks[channel])
-        recent_marks[channel].delete();
+      mark_serial = 0;
+      leak_step_interval = 0;
+      foreach (offers[channel]) begin
+        if (queues[channel] == null)
+          queues[channel] = new();
+        queues[channel].core_reset(bench_cycle);
+        offers[channel].delete();
+        queued_serials[channel].delete();
+        access_valid[channel] = 0;
+        access_cycle[channel] = -1;
+        access_kind[channel] = MAP_ACCESS_WRITE;
+        access_lost[channel] = 0;
+        leak_lost[channel] = 0;
+      end
     endfunction
 
     // one report on a counter; returns the pair that reached THRESHOLD, else -1
@@ -340,12 +367,14 @@
       return -1;
     endfunction
 
-    function void map_write(int channel, int index, logic [31:0] value, int early, int late, bit optional = 0);
+    function void map_write(int channel, int index, logic [31:0] value, int early, int late, bit optional = 0,
+                            int mark = -1);
       map_write_t write;
       write.value = value;
       write.early = early;
       write.late = late;
       write.optional = optional;
+      write.mark = mark;
       map_writes[channel][index].push_back(write);
 
       // fold writes that every later lookup sees
@@ -416,15 +445,89 @@
           pair_count[channel][report_event.sub][report_event.rank][index] = counts[index];
         end
         if (pair >= 0) begin
-          while (recent_marks[channel].size() > 0 && recent_marks[channel][0] < report_event.cycle_low - 16)
-            void'(recent_marks[channel].pop_front());
+          mark_offer_t offer;
           marks++;
-          map_write(channel, {report_event.sub, report_event.rank, report_event.row},
-                    {26'd0, 2'b01, report_event.device}, report_event.cycle_low,
-                    report_event.cycle_high + MARK_LATENCY, recent_marks[channel].size() >= 4);
-          recent_marks[channel].push_back(report_event.cycle_low);
+          offer.cycle = report_event.cycle_low + 2;
+          offer.mark.index = {report_event.sub, report_event.rank, report_event.row};
+          offer.mark.device = report_event.device;
+          offer.serial = mark_serial++;
+          offers[channel].push_back(offer);
+          map_write(channel, offer.mark.index, {26'd0, 2'b01, report_event.device}, report_event.cycle_low,
+                    report_event.cycle_high + MARK_LATENCY, 1, offer.serial);
+        end
+      end
+    endfunction
+
+    // APB access of MAP_DATA at the channel's arbiter
+    function void schedule_access(int channel, int cycle, map_access_t kind);
+      if (access_valid[channel] && access_cycle[channel] >= bench_cycle)
+        fail($sformatf("bench: two APB map accesses of channel %0d at the arbiter at once", channel));
+      access_valid[channel] = 1;
+      access_cycle[channel] = cycle;
+      access_kind[channel] = kind;
+    endfunction
+
+    // one cycle of a channel's mark queue
+    function void mark_cycle(int channel, int cycle, bit lookup, bit ready);
+      bit offer = 0;
+      bit access = 0;
+      mark_offer_t arriving;
+      bit lost;
+      ckd_mark_queue queue = queues[channel];
+      int taken_before;
+      int lost_before;
+      while (offers[channel].size() > 0 && offers[channel][0].cycle < cycle) begin
+        fail($sformatf("bench: mark of channel %0d offered at cycle %0d left behind", channel,
+                       offers[channel][0].cycle));
+        void'(offers[channel].pop_front());
+      end
+      if (offers[channel].size() > 0 && offers[channel][0].cycle == cycle) begin
+        arriving = offers[channel].pop_front();
+        offer = 1;
+        if (offers[channel].size() > 0 && offers[channel][0].cycle == cycle)
+          fail($sformatf("bench: two marks of channel %0d offered in cycle %0d", channel, cycle));
+      end
+      if (access_valid[channel] && access_cycle[channel] == cycle) begin
+        access = 1;
+        access_valid[channel] = 0;
+      end
+      taken_before = queue.taken_marks;
+      // a lost mark is read from the model's total, not from step's return value, which the simulator returned
+      // as 0 for marks that the model had lost
+      lost_before = queue.lost_total;
+      void'(queue.step(cycle, offer, arriving.mark, access, access_kind[channel], lookup, ready));
+      lost = queue.lost_total != lost_before;
+      if (offer) begin
+        if (lost) begin
+          resolve_mark(channel, arriving.mark.index, arriving.serial, -1);
+          if (access)
+            access_lost[channel]++;
+          if (leak_step_interval == 1)
+            leak_lost[channel]++;
+        end else begin
+          queued_serials[channel].push_back(arriving.serial);
         end
       end
+      if (queue.taken_marks != taken_before) begin
+        int serial = queued_serials[channel].pop_front();
+        resolve_mark(channel, queue.taken_mark.index, serial, cycle);
+      end
+    endfunction
+
+    // a lost mark leaves the map as it is; a taken one is written after its take
+    function void resolve_mark(int channel, int index, int serial, int taken);
+      foreach (map_writes[channel][index][write])
+        if (map_writes[channel][index][write].mark == serial) begin
+          if (taken < 0) begin
+            map_writes[channel][index].delete(write);
+          end else begin
+            map_writes[channel][index][write].optional = 0;
+            map_writes[channel][index][write].late = taken;
+            map_writes[channel][index][write].mark = -1;
+          end
+          return;
+        end
+      fail($sformatf("bench: no map write for mark %0d of channel %0d", serial, channel));
     endfunction
 
     // RANK_COUNT word of the model
@@ -513,6 +616,7 @@
     int presented = 0;
     int failed = 0;
     int reissued = 0;
+    int reissue_taken = -10;
 
     // what the bench drove this cycle
     bit present_valid;
@@ -938,6 +1042,7 @@
       bit events_at [2];
       bit reads_at [2];
       bit checking;
+      bit lookup = reissue_taken == cycle - 1;
 
       // reset phases
       if (phase == PHASE_GRACE && cycle >= grace_end) begin
@@ -1017,6 +1122,8 @@
       // throughput window
       if (cycle >= window_low && cycle < window_high && out.ret_cor_valid === 1)
         window_verdicts++;
+
+      top.mark_cycle(id, cycle, lookup, phase == PHASE_RUN);
     endfunction
 
     function void check_unknown(channel_out_t out);
@@ -1366,6 +1473,7 @@
         read.burst_at = first.reissue_burst_at;
         plan = first.plan_retry;
         reissued++;
+        reissue_taken = cycle;
         reads_retried++;
       end else begin
         read = present_read;
