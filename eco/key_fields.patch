Cleared key fields, release 1.5 (the metal-only revision bejar_cvk_lp_b1 of
the base bejar_cvk_lp_b0): key_alpha, key_shadow, key_sof and key_eol leave
through an AND with key_valid after their registers, so that they are 0 in
every vclk cycle in which key_valid is 0. No register is added. Applied by
make after the reset path patch and the clock gate patch, to a copy of the
derivative's top (plan, section "Metal-only revision (release 1.5)").

--- a/rtl/bejar_cvk.sv
+++ b/rtl/bejar_cvk.sv
@@ -527,6 +527,15 @@
   );
 
   // stages 24 to 28
+  // The key's control fields leave through an AND with key_valid after
+  // their registers, so that they are 0 in every vclk cycle in which
+  // key_valid is 0 (revision B1; interface specification, section
+  // "Pixels and keys").
+  logic        key_sof_q;
+  logic        key_eol_q;
+  logic [11:0] key_alpha_q;
+  logic [9:0]  key_shadow_q;
+
   cvk_output u_output (
     .clk        (output_clk),
     .rst        (rst),
@@ -544,11 +553,16 @@
     .back_b     (back_b),
     .load_all   (load_all),
     .key_valid  (key_valid),
-    .key_sof    (key_sof),
-    .key_eol    (key_eol),
-    .key_alpha  (key_alpha),
+    .key_sof    (key_sof_q),
+    .key_eol    (key_eol_q),
+    .key_alpha  (key_alpha_q),
     .key_fg     (key_fg),
-    .key_shadow (key_shadow)
+    .key_shadow (key_shadow_q)
   );
 
+  assign key_sof    = key_sof_q & key_valid;
+  assign key_eol    = key_eol_q & key_valid;
+  assign key_alpha  = key_alpha_q & {12{key_valid}};
+  assign key_shadow = key_shadow_q & {10{key_valid}};
+
 endmodule
