Reset path change of release 1.2 (fast speed grade) and release 1.3 (the
ECO revisions): the register file masks the lattice queue's free count with
the registered link reset instead of the link hold, so that no path runs from
the hrst_n port to an AHB output through gates alone. Applied by make to a
copy of the released RTL (plan, section "Reset path ECO (release 1.3)").

--- a/rtl/cvk_ahb_regs.sv
+++ b/rtl/cvk_ahb_regs.sv
@@ -229,8 +229,17 @@
   logic refuse_sample;
   logic write_ok;
 
+  // Reset path change: the queue's count is masked here with the registered
+  // link reset, not with the link hold, which follows the hrst_n port. The
+  // AHB response and STATUS then depend on hrst_n through registers alone,
+  // so that hrst_n and the AHB outputs can each take 1.25 ns of the hclk
+  // period. The two differ only in the cycle in which hrst_n first falls:
+  // from the first hclk edge with hrst_n low, h_req and so link_reset are 1.
+  logic [3:0] queue_free_seen;
+
+  assign queue_free_seen = link_reset ? 4'd0 : queue_free;
   assign commit_pending = commit_req | commit_ack_sync;
-  assign queue_full     = queue_free == 4'd0;
+  assign queue_full     = queue_free_seen == 4'd0;
   assign refuse_param   = (data_param | data_commit) & (commit_pending | link_reset);
   assign refuse_queue   = data_push & (queue_full | link_reset);
   assign refuse_sample  = (data_arm & (link_reset | sample_arm)) | (data_rect & sample_arm);
@@ -434,7 +443,7 @@
   logic [63:0] sum_cr_word;
   logic [24:0] count_word;
 
-  assign status = {20'd0, queue_free, sample_arm, reload_sync, link_reset, param_error, queue_error,
+  assign status = {20'd0, queue_free_seen, sample_arm, reload_sync, link_reset, param_error, queue_error,
                    sample_done_flag, commit_pending, active_sync};
 
   assign count_word  = sample_done_flag ? sample_count : 25'd0;
--- a/rtl/cvk_lattice_queue.sv
+++ b/rtl/cvk_lattice_queue.sv
@@ -66,9 +66,12 @@
     );
   end
 
-  // While the link is held the pointers are cleared at different times, so
-  // the queue reads as full until both sides agree again.
-  assign free = write_hold ? 4'd0 : 4'd8 - (write_count - from_gray(read_gray_hclk));
+  // Reset path change: the count leaves the queue unmasked. While the link
+  // is held the pointers are cleared at different times, so the register
+  // file reads the queue as full until both sides agree again; it masks the
+  // count with the registered link reset, so that no path runs from the
+  // hrst_n port to the AHB response through this count.
+  assign free = 4'd8 - (write_count - from_gray(read_gray_hclk));
 
   // read pointer
   logic [3:0] read_count;
