Clock gates of the host-written hclk registers, release 1.4 (the derivative
bejar_cvk_lp): one gate for each queue entry, each parameter register
address, each sampler rectangle word and each lattice staging word. A gate's
enable is the load enable that the register had before, with its own
synchronous reset term. Applied by make after the reset path patch, to a copy
of the patched units and of the top (plan, section "Idle power recovery
(release 1.4)").

--- a/rtl/bejar_cvk.sv
+++ b/rtl/bejar_cvk.sv
@@ -93,6 +93,7 @@
   cvk_ahb_regs u_ahb_regs (
     .hclk         (hclk),
     .hrst_n       (hrst_n),
+    .scan_en      (scan_en),
     .hsel         (ahb_hsel),
     .hwrite       (ahb_hwrite),
     .hready       (ahb_hready),
@@ -225,6 +226,7 @@
 
   cvk_lattice_queue u_queue (
     .hclk        (hclk),
+    .scan_en     (scan_en),
     .write_clear (queue_write_clear),
     .write_hold  (queue_write_hold),
     .push        (queue_push),
--- a/rtl/cvk_ahb_regs.sv
+++ b/rtl/cvk_ahb_regs.sv
@@ -1,6 +1,7 @@
 module cvk_ahb_regs (
   input  logic             hclk,
   input  logic             hrst_n,
+  input  logic             scan_en,
   input  logic             hsel,
   input  logic             hwrite,
   input  logic             hready,
@@ -334,21 +335,81 @@
     end
   end
 
+  // clock gates of the host-written registers
+  // A gate opens on exactly the edges on which the register's load enable
+  // was true: its write, or its own synchronous reset. The enables are
+  // formed from the data phase registers, never from the hwrite port, which
+  // already belongs to the next transfer.
+  logic rect_x_enable;
+  logic rect_y_enable;
+  logic index_enable;
+  logic data_lo_enable;
+  logic data_hi_enable;
+  logic rect_x_clk;
+  logic rect_y_clk;
+  logic index_clk;
+  logic data_lo_clk;
+  logic data_hi_clk;
+
+  assign rect_x_enable  = !hrst_n | (write_ok & data_rect & (data_word == SAMPLE_X));
+  assign rect_y_enable  = !hrst_n | (write_ok & data_rect & (data_word != SAMPLE_X));
+  assign index_enable   = !hrst_n | queue_push | (write_ok & (data_word == LAT_INDEX));
+  assign data_lo_enable = !hrst_n | (!queue_push & write_ok & (data_word == LAT_DATA_LO));
+  assign data_hi_enable = !hrst_n | queue_push;
+
+  cvk_clock_gate u_gate_rect_x (
+    .clk         (hclk),
+    .enable      (rect_x_enable),
+    .test_enable (scan_en),
+    .gclk        (rect_x_clk)
+  );
+
+  cvk_clock_gate u_gate_rect_y (
+    .clk         (hclk),
+    .enable      (rect_y_enable),
+    .test_enable (scan_en),
+    .gclk        (rect_y_clk)
+  );
+
+  cvk_clock_gate u_gate_index (
+    .clk         (hclk),
+    .enable      (index_enable),
+    .test_enable (scan_en),
+    .gclk        (index_clk)
+  );
+
+  cvk_clock_gate u_gate_data_lo (
+    .clk         (hclk),
+    .enable      (data_lo_enable),
+    .test_enable (scan_en),
+    .gclk        (data_lo_clk)
+  );
+
+  cvk_clock_gate u_gate_data_hi (
+    .clk         (hclk),
+    .enable      (data_hi_enable),
+    .test_enable (scan_en),
+    .gclk        (data_hi_clk)
+  );
+
   // sample rectangle
-  always_ff @(posedge hclk) begin
+  always_ff @(posedge rect_x_clk) begin
     if (!hrst_n) begin
       sample_x0 <= 12'd0;
       sample_x1 <= 12'd0;
+    end else begin
+      sample_x0 <= hwdata[11:0];
+      sample_x1 <= hwdata[27:16];
+    end
+  end
+
+  always_ff @(posedge rect_y_clk) begin
+    if (!hrst_n) begin
       sample_y0 <= 12'd0;
       sample_y1 <= 12'd0;
-    end else if (write_ok && data_rect) begin
-      if (data_word == SAMPLE_X) begin
-        sample_x0 <= hwdata[11:0];
-        sample_x1 <= hwdata[27:16];
-      end else begin
-        sample_y0 <= hwdata[11:0];
-        sample_y1 <= hwdata[27:16];
-      end
+    end else begin
+      sample_y0 <= hwdata[11:0];
+      sample_y1 <= hwdata[27:16];
     end
   end
 
@@ -357,21 +418,32 @@
   logic [31:0] lat_data_lo;
   logic [31:0] lat_data_hi;
 
-  always_ff @(posedge hclk) begin
+  always_ff @(posedge index_clk) begin
     if (!hrst_n) begin
-      lat_index   <= 11'd0;
-      lat_data_lo <= 32'd0;
-      lat_data_hi <= 32'd0;
+      lat_index <= 11'd0;
     end else if (queue_push) begin
-      lat_index   <= lat_index + 11'd1;
-      lat_data_hi <= hwdata;
-    end else if (write_ok && data_word == LAT_INDEX) begin
+      lat_index <= lat_index + 11'd1;
+    end else begin
       lat_index <= hwdata[10:0];
-    end else if (write_ok && data_word == LAT_DATA_LO) begin
+    end
+  end
+
+  always_ff @(posedge data_lo_clk) begin
+    if (!hrst_n) begin
+      lat_data_lo <= 32'd0;
+    end else begin
       lat_data_lo <= hwdata;
     end
   end
 
+  always_ff @(posedge data_hi_clk) begin
+    if (!hrst_n) begin
+      lat_data_hi <= 32'd0;
+    end else begin
+      lat_data_hi <= hwdata;
+    end
+  end
+
   assign queue_index = lat_index;
   assign queue_data  = {hwdata, lat_data_lo};
 
@@ -385,55 +457,96 @@
   assign queue_hold  = link_hold;
 
   // parameters, kept through hrst_n until the link reset is acknowledged
-  always_ff @(posedge hclk) begin
+  // One gate for each register address, opened by its write or by the
+  // delayed reset term link_release.
+  localparam int PARAM_WORDS = 23;
+
+  logic [PARAM_WORDS-1:0] param_enable;
+  logic [PARAM_WORDS-1:0] param_clk;
+
+  for (genvar index = 0; index < PARAM_WORDS; index++) begin : g_param_gate
+    assign param_enable[index] = link_release | (write_param & (data_word == M00 + 10'(index)));
+
+    cvk_clock_gate u_gate (
+      .clk         (hclk),
+      .enable      (param_enable[index]),
+      .test_enable (scan_en),
+      .gclk        (param_clk[index])
+    );
+  end
+
+  for (genvar index = 0; index < 9; index++) begin : coef_word
+    logic [13:0] value;
+
+    always_ff @(posedge param_clk[index]) begin
+      value <= link_release ? COEF_RESET[index] : hwdata[13:0];
+    end
+
+    assign coef[index] = value;
+  end
+
+  for (genvar index = 0; index < 3; index++) begin : offset_word
+    logic [13:0] value;
+
+    always_ff @(posedge param_clk[9+index]) begin
+      value <= link_release ? 14'd0 : hwdata[13:0];
+    end
+
+    assign offset[index] = value;
+  end
+
+  always_ff @(posedge param_clk[5'(CENTER_Y - M00)]) begin
+    center_y <= link_release ? 12'd0 : hwdata[11:0];
+  end
+
+  always_ff @(posedge param_clk[5'(CENTER_H - M00)]) begin
+    center_h <= link_release ? 12'd0 : hwdata[11:0];
+  end
+
+  always_ff @(posedge param_clk[5'(CENTER_S - M00)]) begin
+    center_s <= link_release ? 12'd0 : hwdata[11:0];
+  end
+
+  always_ff @(posedge param_clk[5'(WEIGHTS - M00)]) begin
     if (link_release) begin
-      coef        <= COEF_RESET;
-      offset      <= '0;
-      center_y    <= 12'd0;
-      center_h    <= 12'd0;
-      center_s    <= 12'd0;
-      weight_y    <= 8'h10;
-      weight_h    <= 8'h10;
-      weight_s    <= 8'h10;
-      inner       <= 18'd0;
-      outer       <= 18'h3FFFF;
-      gain        <= 16'd4096;
-      back_r      <= 12'd0;
-      back_g      <= 12'd0;
-      back_b      <= 12'd0;
-      idle_cycles <= 20'hFFFFF;
-    end else if (write_param) begin
-      for (int index = 0; index < 9; index++) begin
-        if (data_word == M00 + 10'(index)) begin
-          coef[index] <= hwdata[13:0];
-        end
-      end
-      for (int index = 0; index < 3; index++) begin
-        if (data_word == OFF0 + 10'(index)) begin
-          offset[index] <= hwdata[13:0];
-        end
-      end
-      case (data_word)
-        CENTER_Y: center_y <= hwdata[11:0];
-        CENTER_H: center_h <= hwdata[11:0];
-        CENTER_S: center_s <= hwdata[11:0];
-        WEIGHTS: begin
-          weight_y <= hwdata[7:0];
-          weight_h <= hwdata[15:8];
-          weight_s <= hwdata[23:16];
-        end
-        INNER: inner <= hwdata[17:0];
-        OUTER: outer <= hwdata[17:0];
-        GAIN: gain <= hwdata[15:0];
-        BACK_R: back_r <= hwdata[11:0];
-        BACK_G: back_g <= hwdata[11:0];
-        BACK_B: back_b <= hwdata[11:0];
-        IDLE_CYCLES: idle_cycles <= hwdata[19:0];
-        default: ;
-      endcase
+      weight_y <= 8'h10;
+      weight_h <= 8'h10;
+      weight_s <= 8'h10;
+    end else begin
+      weight_y <= hwdata[7:0];
+      weight_h <= hwdata[15:8];
+      weight_s <= hwdata[23:16];
     end
   end
 
+  always_ff @(posedge param_clk[5'(INNER - M00)]) begin
+    inner <= link_release ? 18'd0 : hwdata[17:0];
+  end
+
+  always_ff @(posedge param_clk[5'(OUTER - M00)]) begin
+    outer <= link_release ? 18'h3FFFF : hwdata[17:0];
+  end
+
+  always_ff @(posedge param_clk[5'(GAIN - M00)]) begin
+    gain <= link_release ? 16'd4096 : hwdata[15:0];
+  end
+
+  always_ff @(posedge param_clk[5'(BACK_R - M00)]) begin
+    back_r <= link_release ? 12'd0 : hwdata[11:0];
+  end
+
+  always_ff @(posedge param_clk[5'(BACK_G - M00)]) begin
+    back_g <= link_release ? 12'd0 : hwdata[11:0];
+  end
+
+  always_ff @(posedge param_clk[5'(BACK_B - M00)]) begin
+    back_b <= link_release ? 12'd0 : hwdata[11:0];
+  end
+
+  always_ff @(posedge param_clk[5'(IDLE_CYCLES - M00)]) begin
+    idle_cycles <= link_release ? 20'hFFFFF : hwdata[19:0];
+  end
+
   // read data
   // Sampler results read 0 until SAMPLE_DONE, so they are only taken while held.
   logic [31:0] status;
--- a/rtl/cvk_lattice_queue.sv
+++ b/rtl/cvk_lattice_queue.sv
@@ -1,5 +1,6 @@
 module cvk_lattice_queue (
   input  logic        hclk,
+  input  logic        scan_en,
   input  logic        write_clear,
   input  logic        write_hold,
   input  logic        push,
@@ -45,12 +46,31 @@
   end
 
   // entries, held behind the write pointer
+  // Each entry has a clock gate that opens only on the push that writes it,
+  // so an idle queue takes no hclk edges.
   logic [7:0][74:0] entry;
+  logic [7:0]       entry_enable;
+  logic [7:0]       entry_clk;
 
-  always_ff @(posedge hclk) begin
-    if (push) begin
-      entry[write_count[2:0]] <= {push_index, push_data};
+  for (genvar index = 0; index < 8; index++) begin : g_entry_gate
+    assign entry_enable[index] = push & (write_count[2:0] == 3'(index));
+
+    cvk_clock_gate u_gate (
+      .clk         (hclk),
+      .enable      (entry_enable[index]),
+      .test_enable (scan_en),
+      .gclk        (entry_clk[index])
+    );
+  end
+
+  for (genvar index = 0; index < 8; index++) begin : entry_word
+    logic [74:0] value;
+
+    always_ff @(posedge entry_clk[index]) begin
+      value <= {push_index, push_data};
     end
+
+    assign entry[index] = value;
   end
 
   // read pointer into hclk
