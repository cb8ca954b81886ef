Lattice in sixteen 32-bit macros (the derivative bejar_cvk_m32 of the
revision C0): each bank of cvk_lattice is held in two fakeram7_256x32
macros, the lower one with the nodes whose half bit is 0 (bits 31:0 of
the host word) and the upper one with the nodes whose half bit is 1
(bits 63:32). A host word write enables both macros of its bank, a lookup
only the macro that holds the node, and the half-word select becomes a
select between the two macros' outputs. The ports of cvk_lattice are
unchanged. Applied by make after the other patches, to a copy of the
released unit (plan, section "Lattice in 32-bit macros, derivative
bejar_cvk_m32 (release 1.7)").

--- a/rtl/cvk_lattice.sv
+++ b/rtl/cvk_lattice.sv
@@ -27,92 +27,173 @@
 );
 
   logic             mem_clk;
-  logic [7:0][63:0] read_word;
+  logic [7:0]       lower_ce;
+  logic [7:0]       upper_ce;
+  logic [7:0][31:0] lower_word;
+  logic [7:0][31:0] upper_word;
 
   // macros sample the address on the falling edge, half a cycle after the address register
   assign mem_clk = ~clk;
 
-  // banks
-  cvk_sram_256x64 u_bank0 (
+  // macro enables
+  // a host write takes both macros of its bank, a lookup only the one holding the node's half;
+  // gates on the registered ce, we and half bit, so they settle with the address before the falling edge
+  assign lower_ce = bank_ce & (bank_we | ~bank_half);
+  assign upper_ce = bank_ce & (bank_we | bank_half);
+
+  // banks, each a lower macro (bits 31:0) and an upper macro (bits 63:32)
+  cvk_sram_256x32 u_bank0_lower (
+    .clk   (mem_clk),
+    .ce    (lower_ce[0]),
+    .we    (bank_we[0]),
+    .addr  (bank_addr[0]),
+    .wdata (bank_wdata[31:0]),
+    .rdata (lower_word[0])
+  );
+
+  cvk_sram_256x32 u_bank0_upper (
     .clk   (mem_clk),
-    .ce    (bank_ce[0]),
+    .ce    (upper_ce[0]),
     .we    (bank_we[0]),
     .addr  (bank_addr[0]),
-    .wdata (bank_wdata),
-    .rdata (read_word[0])
+    .wdata (bank_wdata[63:32]),
+    .rdata (upper_word[0])
+  );
+
+  cvk_sram_256x32 u_bank1_lower (
+    .clk   (mem_clk),
+    .ce    (lower_ce[1]),
+    .we    (bank_we[1]),
+    .addr  (bank_addr[1]),
+    .wdata (bank_wdata[31:0]),
+    .rdata (lower_word[1])
   );
 
-  cvk_sram_256x64 u_bank1 (
+  cvk_sram_256x32 u_bank1_upper (
     .clk   (mem_clk),
-    .ce    (bank_ce[1]),
+    .ce    (upper_ce[1]),
     .we    (bank_we[1]),
     .addr  (bank_addr[1]),
-    .wdata (bank_wdata),
-    .rdata (read_word[1])
+    .wdata (bank_wdata[63:32]),
+    .rdata (upper_word[1])
   );
 
-  cvk_sram_256x64 u_bank2 (
+  cvk_sram_256x32 u_bank2_lower (
     .clk   (mem_clk),
-    .ce    (bank_ce[2]),
+    .ce    (lower_ce[2]),
     .we    (bank_we[2]),
     .addr  (bank_addr[2]),
-    .wdata (bank_wdata),
-    .rdata (read_word[2])
+    .wdata (bank_wdata[31:0]),
+    .rdata (lower_word[2])
+  );
+
+  cvk_sram_256x32 u_bank2_upper (
+    .clk   (mem_clk),
+    .ce    (upper_ce[2]),
+    .we    (bank_we[2]),
+    .addr  (bank_addr[2]),
+    .wdata (bank_wdata[63:32]),
+    .rdata (upper_word[2])
+  );
+
+  cvk_sram_256x32 u_bank3_lower (
+    .clk   (mem_clk),
+    .ce    (lower_ce[3]),
+    .we    (bank_we[3]),
+    .addr  (bank_addr[3]),
+    .wdata (bank_wdata[31:0]),
+    .rdata (lower_word[3])
   );
 
-  cvk_sram_256x64 u_bank3 (
+  cvk_sram_256x32 u_bank3_upper (
     .clk   (mem_clk),
-    .ce    (bank_ce[3]),
+    .ce    (upper_ce[3]),
     .we    (bank_we[3]),
     .addr  (bank_addr[3]),
-    .wdata (bank_wdata),
-    .rdata (read_word[3])
+    .wdata (bank_wdata[63:32]),
+    .rdata (upper_word[3])
   );
 
-  cvk_sram_256x64 u_bank4 (
+  cvk_sram_256x32 u_bank4_lower (
     .clk   (mem_clk),
-    .ce    (bank_ce[4]),
+    .ce    (lower_ce[4]),
     .we    (bank_we[4]),
     .addr  (bank_addr[4]),
-    .wdata (bank_wdata),
-    .rdata (read_word[4])
+    .wdata (bank_wdata[31:0]),
+    .rdata (lower_word[4])
   );
 
-  cvk_sram_256x64 u_bank5 (
+  cvk_sram_256x32 u_bank4_upper (
     .clk   (mem_clk),
-    .ce    (bank_ce[5]),
+    .ce    (upper_ce[4]),
+    .we    (bank_we[4]),
+    .addr  (bank_addr[4]),
+    .wdata (bank_wdata[63:32]),
+    .rdata (upper_word[4])
+  );
+
+  cvk_sram_256x32 u_bank5_lower (
+    .clk   (mem_clk),
+    .ce    (lower_ce[5]),
+    .we    (bank_we[5]),
+    .addr  (bank_addr[5]),
+    .wdata (bank_wdata[31:0]),
+    .rdata (lower_word[5])
+  );
+
+  cvk_sram_256x32 u_bank5_upper (
+    .clk   (mem_clk),
+    .ce    (upper_ce[5]),
     .we    (bank_we[5]),
     .addr  (bank_addr[5]),
-    .wdata (bank_wdata),
-    .rdata (read_word[5])
+    .wdata (bank_wdata[63:32]),
+    .rdata (upper_word[5])
   );
 
-  cvk_sram_256x64 u_bank6 (
+  cvk_sram_256x32 u_bank6_lower (
     .clk   (mem_clk),
-    .ce    (bank_ce[6]),
+    .ce    (lower_ce[6]),
     .we    (bank_we[6]),
     .addr  (bank_addr[6]),
-    .wdata (bank_wdata),
-    .rdata (read_word[6])
+    .wdata (bank_wdata[31:0]),
+    .rdata (lower_word[6])
+  );
+
+  cvk_sram_256x32 u_bank6_upper (
+    .clk   (mem_clk),
+    .ce    (upper_ce[6]),
+    .we    (bank_we[6]),
+    .addr  (bank_addr[6]),
+    .wdata (bank_wdata[63:32]),
+    .rdata (upper_word[6])
+  );
+
+  cvk_sram_256x32 u_bank7_lower (
+    .clk   (mem_clk),
+    .ce    (lower_ce[7]),
+    .we    (bank_we[7]),
+    .addr  (bank_addr[7]),
+    .wdata (bank_wdata[31:0]),
+    .rdata (lower_word[7])
   );
 
-  cvk_sram_256x64 u_bank7 (
+  cvk_sram_256x32 u_bank7_upper (
     .clk   (mem_clk),
-    .ce    (bank_ce[7]),
+    .ce    (upper_ce[7]),
     .we    (bank_we[7]),
     .addr  (bank_addr[7]),
-    .wdata (bank_wdata),
-    .rdata (read_word[7])
+    .wdata (bank_wdata[63:32]),
+    .rdata (upper_word[7])
   );
 
-  // half-word select and read register
+  // macro select and read register
   // the select reads bank_half straight from the address stage, which holds until this edge
   always_ff @(posedge clk) begin
     for (int bank = 0; bank < 8; bank++) begin
       if (bank_half[bank]) begin
-        bank_data[bank] <= read_word[bank][63:32];
+        bank_data[bank] <= upper_word[bank];
       end else begin
-        bank_data[bank] <= read_word[bank][31:0];
+        bank_data[bank] <= lower_word[bank];
       end
     end
   end
