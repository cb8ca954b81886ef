Handshake mends of release 1.8, for the standard grade's current levels (the
fast grade bejar_cvk_fast and the ECO revisions bejar_cvk_eco2 and
bejar_cvk_compact_eco). cvk_clock_ctrl takes no idle load in a cycle that
accepts a start of frame, which then takes the tagged load alone.
cvk_sampler holds its done only while it sees the arm. cvk_ahb_regs passes
the arm to vclk (new port arm_request, from done_low_seen) only once it has
seen vclk's done low, and takes a done only while that request is out. No
register is added. Applied by make after the reset path patch, to copies of
the patched units, of cvk_clock_ctrl, cvk_sampler and of the top (plan,
section "Handshake mends (release 1.8)").

--- a/rtl/bejar_cvk.sv
+++ b/rtl/bejar_cvk.sv
@@ -105,7 +105,7 @@
     .hrdata       (ahb_hrdata),
     .enable       (enable),
     .commit_req   (commit_req),
-    .sample_arm   (sample_arm),
+    .arm_request  (sample_arm),
     .h_req        (h_req),
     .h_vack       (h_vack),
     .commit_ack   (commit_ack),
--- a/rtl/cvk_ahb_regs.sv
+++ b/rtl/cvk_ahb_regs.sv
@@ -16,7 +16,7 @@
   output logic [31:0]      hrdata,
   output logic             enable,
   output logic             commit_req,
-  output logic             sample_arm,
+  output logic             arm_request,
   output logic             h_req,
   output logic             h_vack,
   input  logic             commit_ack,
@@ -227,6 +227,7 @@
   logic refuse_param;
   logic refuse_queue;
   logic refuse_sample;
+  logic sample_arm;
   logic write_ok;
 
   // Reset path change: the queue's count is masked here with the registered
@@ -308,10 +309,15 @@
   end
 
   // sampler arm and done
-  // Done is taken only once the vclk side has shown it low after the arm.
+  // vclk holds its done only while it sees the arm, so the arm is passed on
+  // once hclk has seen that done low, and a done seen while the arm is out
+  // is this arm's. Each wait is on a level that stays until the other side
+  // acts, so either clock may stop at any point.
   logic sample_done_flag;
   logic done_low_seen;
 
+  assign arm_request = done_low_seen;
+
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
       sample_arm       <= 1'b0;
@@ -320,9 +326,10 @@
     end else if (write_arm) begin
       sample_arm       <= 1'b1;
       sample_done_flag <= 1'b0;
-      done_low_seen    <= 1'b0;
+      done_low_seen    <= !sample_done_sync;
     end else if (link_reset) begin
-      sample_arm <= 1'b0;
+      sample_arm    <= 1'b0;
+      done_low_seen <= 1'b0;
     end else if (sample_arm) begin
       if (!sample_done_sync) begin
         done_low_seen <= 1'b1;
@@ -330,6 +337,7 @@
       if (done_low_seen && sample_done_sync) begin
         sample_done_flag <= 1'b1;
         sample_arm       <= 1'b0;
+        done_low_seen    <= 1'b0;
       end
     end
   end
--- a/rtl/cvk_clock_ctrl.sv
+++ b/rtl/cvk_clock_ctrl.sv
@@ -187,7 +187,9 @@
 
   assign waiting   = commit_req_sync & !commit_ack & !loading & !copy_open & !load_all & !link_hold;
   assign stop_copy = waiting & (state == STOPPED) & quiet;
-  assign run_copy  = waiting & (state != STOPPED) & quiet & idle;
+  // A start of frame accepted in the cycle in which the idle time runs out
+  // takes the tagged load, never both.
+  assign run_copy  = waiting & (state != STOPPED) & quiet & idle & !(accept & pix_sof);
   assign load_done = (loading & (load_count == LOAD_LAST)) | load_all;
 
   // A copy while stopped opens the gates first and loads a full cycle later.
--- a/rtl/cvk_sampler.sv
+++ b/rtl/cvk_sampler.sv
@@ -67,7 +67,8 @@
   assign last_line = raw_eol && (line == y1);
 
   // frame select
-  // Done follows the last pixel by two cycles, once its carry is in.
+  // Done follows the last pixel by two cycles, once its carry is in, and
+  // holds only while the arm does, so the host sees it fall between arms.
   logic add;
   logic finish;
   logic finish_carry;
@@ -85,9 +86,9 @@
       add          <= 1'b0;
       finish       <= 1'b0;
       finish_carry <= finish;
+      done         <= arm & !start & (done | finish_carry);
       if (start) begin
         state <= WAIT_SOF;
-        done  <= 1'b0;
       end else if (!arm) begin
         state <= IDLE;
       end else if (raw_valid) begin
@@ -112,9 +113,6 @@
           default: ;
         endcase
       end
-      if (finish_carry) begin
-        done <= 1'b1;
-      end
     end
   end
 
@@ -193,7 +191,7 @@
   end
 
   assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) start |-> !add && !finish && !finish_carry);
-  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) finish_carry |=> done);
+  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) finish_carry && arm |=> done);
   assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) done |-> !carry_y && !carry_s && !carry_cb && !carry_cr);
 `endif
 
