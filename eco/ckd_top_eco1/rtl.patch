diff -ruN a/rtl/ckd_mark_arbiter.sv b/rtl/ckd_mark_arbiter.sv
--- a/rtl/ckd_mark_arbiter.sv	2026-12-21 11:08:45.783218608 +0000
+++ b/rtl/ckd_mark_arbiter.sv	2026-12-21 11:09:23.470646819 +0000
@@ -22,7 +22,10 @@
   output logic [MAP_INDEX_WIDTH-1:0] mrk_index,
   output logic [MAP_DATA_WIDTH-1:0]  mrk_wdata,
   input  logic                       mrk_rvalid,
-  input  logic [MAP_DATA_WIDTH-1:0]  mrk_rdata
+  input  logic [MAP_DATA_WIDTH-1:0]  mrk_rdata,
+
+  output logic [7:0]                 lost_count,
+  output logic [11:0]                lost_mark
 );
 
   localparam int DEPTH = 4;
@@ -55,6 +58,7 @@
   logic [31:0]                strobe_mask;
   logic [31:0]                merged;
   logic                       gated_clk;
+  logic                       lost;
 
   // output stage
   assign taken = mrk_valid & mrk_ready;
@@ -100,6 +104,23 @@
     end
   end
 
+  // lost marks
+  assign lost = mark_valid & ~push;
+
+  // plain registers on the free clock, because the layout ECO places them in
+  // the routed top and a new gated clock there would need a tree of its own
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lost_count <= 8'd0;
+      lost_mark <= 12'd0;
+    end else if (lost) begin
+      if (lost_count != 8'hFF) begin
+        lost_count <= lost_count + 8'd1;
+      end
+      lost_mark <= {mark_index, mark_device};
+    end
+  end
+
   // map access from the register file
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/ckd_registers.sv b/rtl/ckd_registers.sv
--- a/rtl/ckd_registers.sv	2026-12-21 11:08:45.783531725 +0000
+++ b/rtl/ckd_registers.sv	2026-12-21 11:09:14.120326893 +0000
@@ -27,7 +27,10 @@
   input  logic [15:0]                        error_word,
   input  logic [31:0]                        log_word,
   output logic                               log_pop,
-  input  logic [15:0]                        log_overflow
+  input  logic [15:0]                        log_overflow,
+
+  input  logic [CHANNELS-1:0][7:0]           lost_count,
+  input  logic [CHANNELS-1:0][11:0]          lost_mark
 );
 
   logic [2:0]  map_channel;
@@ -43,6 +46,10 @@
   logic        is_error;
   logic        is_log;
   logic        is_overflow;
+  logic        is_lost_count;
+  logic        is_lost_mark;
+  logic [2:0]  lost_channel;
+  logic [31:0] lost_rdata;
   logic        write_step;
   logic        map_finish;
   logic [31:0] register_rdata;
@@ -59,6 +66,9 @@
   assign is_error = aligned & (access_addr[11:7] == 5'b00100);
   assign is_log = aligned & (access_addr[11:2] == 10'h0C0);
   assign is_overflow = aligned & (access_addr[11:2] == 10'h0C1);
+  assign is_lost_count = aligned & (access_addr[11:5] == 7'h02);
+  assign is_lost_mark = aligned & (access_addr[11:5] == 7'h03);
+  assign lost_channel = access_addr[4:2];
 
   // the read words of the counters and the log are registered in their units
   assign read_load = access_valid;
@@ -145,6 +155,19 @@
     if (is_overflow) begin
       register_rdata[15:0] = log_overflow;
     end
+    register_rdata = register_rdata | lost_rdata;
+  end
+
+  // lost marks, from release 1.1
+  always_comb begin
+    lost_rdata = 32'd0;
+    if (is_lost_count) begin
+      lost_rdata[7:0] = lost_count[lost_channel];
+    end
+    if (is_lost_mark) begin
+      lost_rdata[15:8] = lost_mark[lost_channel][11:4];
+      lost_rdata[3:0] = lost_mark[lost_channel][3:0];
+    end
   end
 
   ckd_clock_gate u_rdata_gate (
diff -ruN a/rtl/ckd_reset_bypass.sv b/rtl/ckd_reset_bypass.sv
--- a/rtl/ckd_reset_bypass.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ckd_reset_bypass.sv	2026-12-21 11:09:14.119897408 +0000
@@ -0,0 +1,25 @@
+module ckd_reset_bypass (
+  input  logic test_mode,
+  input  logic rst_in_n,
+  input  logic rst_sync_n,
+  output logic rst_out_n
+);
+
+  logic test_mode_n;
+
+  // kit cells rather than a mux, whose consensus term keeps an arc from the raw
+  // reset that case analysis on test_mode cannot block
+  INVx1_ASAP7_75t_R u_test_mode_inv (
+    .A (test_mode),
+    .Y (test_mode_n)
+  );
+
+  AO22x1_ASAP7_75t_R u_bypass (
+    .A1 (test_mode),
+    .A2 (rst_in_n),
+    .B1 (test_mode_n),
+    .B2 (rst_sync_n),
+    .Y  (rst_out_n)
+  );
+
+endmodule
diff -ruN a/rtl/ckd_reset_sync.sv b/rtl/ckd_reset_sync.sv
--- a/rtl/ckd_reset_sync.sv	2026-12-21 11:08:45.783680214 +0000
+++ b/rtl/ckd_reset_sync.sv	2026-12-21 11:09:07.160408606 +0000
@@ -16,6 +16,11 @@
   end
 
   // test mode hands the reset straight to the logic
-  assign rst_out_n = test_mode ? rst_in_n : stage2;
+  ckd_reset_bypass u_bypass (
+    .test_mode  (test_mode),
+    .rst_in_n   (rst_in_n),
+    .rst_sync_n (stage2),
+    .rst_out_n  (rst_out_n)
+  );
 
 endmodule
diff -ruN a/rtl/ckd_top.f b/rtl/ckd_top.f
--- a/rtl/ckd_top.f	2026-12-21 11:08:45.784064414 +0000
+++ b/rtl/ckd_top.f	2026-12-21 11:09:07.160145873 +0000
@@ -1,4 +1,5 @@
 -f rtl/ckd_part.f
+rtl/ckd_reset_bypass.sv
 rtl/ckd_reset_sync.sv
 rtl/ckd_apb.sv
 rtl/ckd_cdc.sv
diff -ruN a/rtl/ckd_top.sv b/rtl/ckd_top.sv
--- a/rtl/ckd_top.sv	2026-12-21 11:08:45.784122473 +0000
+++ b/rtl/ckd_top.sv	2026-12-21 11:09:20.849033117 +0000
@@ -320,6 +320,8 @@
   logic [31:0]                             log_word;
   logic                                    log_pop;
   logic [15:0]                             log_overflow;
+  logic [CHANNELS-1:0][7:0]                lost_count;
+  logic [CHANNELS-1:0][11:0]               lost_mark;
 
   // resets
   ckd_reset_sync u_core_reset_sync (
@@ -873,7 +875,9 @@
     .error_word    (error_word),
     .log_word      (log_word),
     .log_pop       (log_pop),
-    .log_overflow  (log_overflow)
+    .log_overflow  (log_overflow),
+    .lost_count    (lost_count),
+    .lost_mark     (lost_mark)
   );
 
   ckd_rank_counters u_rank_counters (
@@ -936,7 +940,9 @@
       .mrk_index   (mrk_index[ch]),
       .mrk_wdata   (mrk_wdata[ch]),
       .mrk_rvalid  (mrk_rvalid[ch]),
-      .mrk_rdata   (mrk_rdata[ch])
+      .mrk_rdata   (mrk_rdata[ch]),
+      .lost_count  (lost_count[ch]),
+      .lost_mark   (lost_mark[ch])
     );
   end
 
diff -ruN a/sim/AO22x1_ASAP7_75t_R.sv b/sim/AO22x1_ASAP7_75t_R.sv
--- a/sim/AO22x1_ASAP7_75t_R.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/sim/AO22x1_ASAP7_75t_R.sv	2026-12-21 11:09:06.961192619 +0000
@@ -0,0 +1,11 @@
+module AO22x1_ASAP7_75t_R (
+  output logic Y,
+  input  logic A1,
+  input  logic A2,
+  input  logic B1,
+  input  logic B2
+);
+
+  assign Y = (A1 & A2) | (B1 & B2);
+
+endmodule
diff -ruN a/sim/INVx1_ASAP7_75t_R.sv b/sim/INVx1_ASAP7_75t_R.sv
--- a/sim/INVx1_ASAP7_75t_R.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/sim/INVx1_ASAP7_75t_R.sv	2026-12-21 11:09:06.958801566 +0000
@@ -0,0 +1,8 @@
+module INVx1_ASAP7_75t_R (
+  output logic Y,
+  input  logic A
+);
+
+  assign Y = ~A;
+
+endmodule
diff -ruN a/sim/models.f b/sim/models.f
--- a/sim/models.f	2026-12-21 11:08:45.784549604 +0000
+++ b/sim/models.f	2026-12-21 11:09:06.961192619 +0000
@@ -1,3 +1,5 @@
 sim/fakeram7_64x28.sv
 sim/fakeram7_256x32.sv
 sim/ICGx1_ASAP7_75t_R.sv
+sim/INVx1_ASAP7_75t_R.sv
+sim/AO22x1_ASAP7_75t_R.sv
