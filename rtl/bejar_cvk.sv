module bejar_cvk #(
  parameter int WEIGHT_BITS = cvk_pkg::WEIGHT_BITS
) (
  input  logic        vclk,
  input  logic        vrst_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic [35:0] pix_rgb,
  output logic        key_valid,
  output logic        key_sof,
  output logic        key_eol,
  output logic [11:0] key_alpha,
  output logic [35:0] key_fg,
  output logic [9:0]  key_shadow,
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // the chains are stitched in layout
  assign scan_out = 8'd0;

  // vclk reset
  logic rst;

  cvk_reset_sync u_reset_sync (
    .clk         (vclk),
    .rst_n_async (vrst_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  // register file
  logic             enable;
  logic             commit_req;
  logic             sample_arm;
  logic             h_req;
  logic             h_vack;
  logic             commit_ack;
  logic             v_req;
  logic             v_hack;
  logic             reload;
  logic             active;
  logic [8:0][13:0] coef;
  logic [2:0][13:0] offset;
  logic [11:0]      center_y;
  logic [11:0]      center_h;
  logic [11:0]      center_s;
  logic [7:0]       weight_y;
  logic [7:0]       weight_h;
  logic [7:0]       weight_s;
  logic [17:0]      inner;
  logic [17:0]      outer;
  logic [15:0]      gain;
  logic [11:0]      back_r;
  logic [11:0]      back_g;
  logic [11:0]      back_b;
  logic [19:0]      idle_cycles;
  logic [11:0]      sample_x0;
  logic [11:0]      sample_x1;
  logic [11:0]      sample_y0;
  logic [11:0]      sample_y1;
  logic             sample_armed;
  logic             sample_done;
  logic [24:0]      sample_count;
  logic [36:0]      sum_y;
  logic [36:0]      sum_s;
  logic [37:0]      sum_cb;
  logic [37:0]      sum_cr;
  logic             queue_push;
  logic             queue_write_clear;
  logic             queue_write_hold;
  logic [10:0]      queue_index;
  logic [63:0]      queue_data;
  logic [3:0]       queue_free;

  cvk_ahb_regs u_ahb_regs (
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .hsel         (ahb_hsel),
    .hwrite       (ahb_hwrite),
    .hready       (ahb_hready),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .enable       (enable),
    .commit_req   (commit_req),
    .sample_arm   (sample_arm),
    .h_req        (h_req),
    .h_vack       (h_vack),
    .commit_ack   (commit_ack),
    .v_req        (v_req),
    .v_hack       (v_hack),
    .reload       (reload),
    .active       (active),
    .sample_done  (sample_done),
    .coef         (coef),
    .offset       (offset),
    .center_y     (center_y),
    .center_h     (center_h),
    .center_s     (center_s),
    .weight_y     (weight_y),
    .weight_h     (weight_h),
    .weight_s     (weight_s),
    .inner        (inner),
    .outer        (outer),
    .gain         (gain),
    .back_r       (back_r),
    .back_g       (back_g),
    .back_b       (back_b),
    .idle_cycles  (idle_cycles),
    .sample_x0    (sample_x0),
    .sample_x1    (sample_x1),
    .sample_y0    (sample_y0),
    .sample_y1    (sample_y1),
    .sample_count (sample_count),
    .sum_y        (sum_y),
    .sum_s        (sum_s),
    .sum_cb       (sum_cb),
    .sum_cr       (sum_cr),
    .queue_push   (queue_push),
    .queue_clear  (queue_write_clear),
    .queue_hold   (queue_write_hold),
    .queue_index  (queue_index),
    .queue_data   (queue_data),
    .queue_free   (queue_free)
  );

  // clock control
  logic accept;
  logic tag_in;
  logic raw_accept;
  logic arm;
  logic queue_head;
  logic queue_read_clear;
  logic wr_valid;
  logic wr_pop;
  logic drained;
  logic conv_enable;
  logic lattice_enable;
  logic output_enable;
  logic load_all;

  cvk_clock_ctrl u_clock_ctrl (
    .clk            (vclk),
    .rst            (rst),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .accept         (accept),
    .tag_in         (tag_in),
    .raw_accept     (raw_accept),
    .enable         (enable),
    .commit_req     (commit_req),
    .sample_arm     (sample_arm),
    .h_req          (h_req),
    .h_vack         (h_vack),
    .commit_ack     (commit_ack),
    .v_req          (v_req),
    .v_hack         (v_hack),
    .reload         (reload),
    .active         (active),
    .idle_cycles    (idle_cycles),
    .arm            (arm),
    .sample_armed   (sample_armed),
    .sample_done    (sample_done),
    .queue_head     (queue_head),
    .queue_clear    (queue_read_clear),
    .wr_valid       (wr_valid),
    .drained        (drained),
    .conv_enable    (conv_enable),
    .lattice_enable (lattice_enable),
    .output_enable  (output_enable),
    .load_all       (load_all)
  );

  // clock gates
  logic conv_clk;
  logic lattice_clk;
  logic output_clk;

  cvk_clock_gate u_gate_conv (
    .clk         (vclk),
    .enable      (conv_enable),
    .test_enable (scan_en),
    .gclk        (conv_clk)
  );

  cvk_clock_gate u_gate_lat (
    .clk         (vclk),
    .enable      (lattice_enable),
    .test_enable (scan_en),
    .gclk        (lattice_clk)
  );

  cvk_clock_gate u_gate_out (
    .clk         (vclk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // lattice write queue
  logic [10:0] head_index;
  logic [63:0] head_data;

  cvk_lattice_queue u_queue (
    .hclk        (hclk),
    .write_clear (queue_write_clear),
    .write_hold  (queue_write_hold),
    .push        (queue_push),
    .push_index  (queue_index),
    .push_data   (queue_data),
    .free        (queue_free),
    .vclk        (vclk),
    .read_clear  (queue_read_clear),
    .pop         (wr_pop),
    .head_valid  (queue_head),
    .head_index  (head_index),
    .head_data   (head_data)
  );

  // stage 1
  logic [35:0] rgb1;
  logic        valid1;
  logic        sof1;
  logic        eol1;
  logic        tag1;
  logic        raw_valid1;
  logic        raw_sof1;
  logic        raw_eol1;

  cvk_pixel_in u_pixel_in (
    .clk        (conv_clk),
    .rst        (rst),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_rgb    (pix_rgb),
    .accept     (accept),
    .tag_in     (tag_in),
    .raw_accept (raw_accept),
    .rgb        (rgb1),
    .valid      (valid1),
    .sof        (sof1),
    .eol        (eol1),
    .tag        (tag1),
    .raw_valid  (raw_valid1),
    .raw_sof    (raw_sof1),
    .raw_eol    (raw_eol1)
  );

  // stages 2 to 5
  logic [11:0]        y5;
  logic signed [12:0] cb5;
  logic signed [12:0] cr5;
  logic               valid5;
  logic               sof5;
  logic               eol5;
  logic               tag5;
  logic               raw_valid5;
  logic               raw_sof5;
  logic               raw_eol5;

  cvk_matrix u_matrix (
    .clk          (conv_clk),
    .rst          (rst),
    .rgb          (rgb1),
    .valid_in     (valid1),
    .sof_in       (sof1),
    .eol_in       (eol1),
    .tag_in       (tag1),
    .raw_valid_in (raw_valid1),
    .raw_sof_in   (raw_sof1),
    .raw_eol_in   (raw_eol1),
    .coef         (coef),
    .offset       (offset),
    .load_all     (load_all),
    .y            (y5),
    .cb           (cb5),
    .cr           (cr5),
    .valid        (valid5),
    .sof          (sof5),
    .eol          (eol5),
    .tag          (tag5),
    .raw_valid    (raw_valid5),
    .raw_sof      (raw_sof5),
    .raw_eol      (raw_eol5)
  );

  // stages 6 to 14
  logic [11:0]        y14;
  logic [11:0]        hue14;
  logic [11:0]        sat14;
  logic signed [12:0] cb14;
  logic signed [12:0] cr14;
  logic               valid14;
  logic               sof14;
  logic               eol14;
  logic               tag14;
  logic               raw_valid14;
  logic               raw_sof14;
  logic               raw_eol14;

  cvk_cordic u_cordic (
    .clk          (conv_clk),
    .rst          (rst),
    .y_in         (y5),
    .cb_in        (cb5),
    .cr_in        (cr5),
    .valid_in     (valid5),
    .sof_in       (sof5),
    .eol_in       (eol5),
    .tag_in       (tag5),
    .raw_valid_in (raw_valid5),
    .raw_sof_in   (raw_sof5),
    .raw_eol_in   (raw_eol5),
    .y            (y14),
    .hue          (hue14),
    .sat          (sat14),
    .cb           (cb14),
    .cr           (cr14),
    .valid        (valid14),
    .sof          (sof14),
    .eol          (eol14),
    .tag          (tag14),
    .raw_valid    (raw_valid14),
    .raw_sof      (raw_sof14),
    .raw_eol      (raw_eol14)
  );

  // backing sampler
  cvk_sampler u_sampler (
    .clk       (conv_clk),
    .rst       (rst),
    .raw_valid (raw_valid14),
    .raw_sof   (raw_sof14),
    .raw_eol   (raw_eol14),
    .y         (y14),
    .sat       (sat14),
    .cb        (cb14),
    .cr        (cr14),
    .x0        (sample_x0),
    .x1        (sample_x1),
    .y0        (sample_y0),
    .y1        (sample_y1),
    .arm       (arm),
    .armed     (sample_armed),
    .done      (sample_done),
    .count     (sample_count),
    .sum_y     (sum_y),
    .sum_s     (sum_s),
    .sum_cb    (sum_cb),
    .sum_cr    (sum_cr)
  );

  // stages 15 and 16
  logic [7:0][7:0]        bank_addr;
  logic [7:0]             bank_ce;
  logic [7:0]             bank_we;
  logic [63:0]            bank_wdata;
  logic [7:0]             bank_half;
  logic [2:0]             parity16;
  logic [WEIGHT_BITS-1:0] frac_l16;
  logic [WEIGHT_BITS-1:0] frac_h16;
  logic [WEIGHT_BITS-1:0] frac_s16;
  logic                   valid16;
  logic                   sof16;
  logic                   eol16;
  logic                   tag16;

  cvk_lattice_index #(
    .WEIGHT_BITS (WEIGHT_BITS)
  ) u_lattice_index (
    .clk        (lattice_clk),
    .rst        (rst),
    .y          (y14),
    .hue        (hue14),
    .sat        (sat14),
    .valid_in   (valid14),
    .sof_in     (sof14),
    .eol_in     (eol14),
    .tag_in     (tag14),
    .wr_valid   (wr_valid),
    .wr_index   (head_index),
    .wr_data    (head_data),
    .drained    (drained),
    .wr_pop     (wr_pop),
    .bank_addr  (bank_addr),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_wdata (bank_wdata),
    .bank_half  (bank_half),
    .parity     (parity16),
    .frac_l     (frac_l16),
    .frac_h     (frac_h16),
    .frac_s     (frac_s16),
    .valid      (valid16),
    .sof        (sof16),
    .eol        (eol16),
    .tag        (tag16)
  );

  // stage 17
  logic [7:0][31:0]       bank_data;
  logic [2:0]             parity17;
  logic [WEIGHT_BITS-1:0] frac_l17;
  logic [WEIGHT_BITS-1:0] frac_h17;
  logic [WEIGHT_BITS-1:0] frac_s17;
  logic                   valid17;
  logic                   sof17;
  logic                   eol17;
  logic                   tag17;

  cvk_lattice #(
    .WEIGHT_BITS (WEIGHT_BITS)
  ) u_lattice (
    .clk        (lattice_clk),
    .bank_addr  (bank_addr),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_wdata (bank_wdata),
    .bank_half  (bank_half),
    .parity_in  (parity16),
    .frac_l_in  (frac_l16),
    .frac_h_in  (frac_h16),
    .frac_s_in  (frac_s16),
    .valid_in   (valid16),
    .sof_in     (sof16),
    .eol_in     (eol16),
    .tag_in     (tag16),
    .bank_data  (bank_data),
    .parity     (parity17),
    .frac_l     (frac_l17),
    .frac_h     (frac_h17),
    .frac_s     (frac_s17),
    .valid      (valid17),
    .sof        (sof17),
    .eol        (eol17),
    .tag        (tag17)
  );

  // stages 18 to 23
  logic [11:0] alpha23;
  logic [9:0]  spill23;
  logic [9:0]  shadow23;
  logic        valid23;
  logic        sof23;
  logic        eol23;
  logic        tag23;

  cvk_interp #(
    .WEIGHT_BITS (WEIGHT_BITS)
  ) u_interp (
    .clk       (lattice_clk),
    .rst       (rst),
    .bank_data (bank_data),
    .parity    (parity17),
    .frac_l    (frac_l17),
    .frac_h    (frac_h17),
    .frac_s    (frac_s17),
    .valid_in  (valid17),
    .sof_in    (sof17),
    .eol_in    (eol17),
    .tag_in    (tag17),
    .alpha     (alpha23),
    .spill     (spill23),
    .shadow    (shadow23),
    .valid     (valid23),
    .sof       (sof23),
    .eol       (eol23),
    .tag       (tag23)
  );

  // cluster distance, stage 14 to 23
  logic [11:0] soft_alpha23;

  cvk_cluster u_cluster (
    .clk        (output_clk),
    .rst        (rst),
    .y          (y14),
    .hue        (hue14),
    .sat        (sat14),
    .valid      (valid14),
    .tag        (tag14),
    .center_y   (center_y),
    .center_h   (center_h),
    .center_s   (center_s),
    .weight_y   (weight_y),
    .weight_h   (weight_h),
    .weight_s   (weight_s),
    .inner      (inner),
    .outer      (outer),
    .gain       (gain),
    .load_all   (load_all),
    .soft_alpha (soft_alpha23)
  );

  // foreground delay, stage 1 to 23
  logic [35:0] fg23;

  cvk_fg_delay u_fg_delay (
    .clk    (output_clk),
    .rgb_in (rgb1),
    .rgb    (fg23)
  );

  // stages 24 to 28
  cvk_output u_output (
    .clk        (output_clk),
    .rst        (rst),
    .alpha      (alpha23),
    .spill      (spill23),
    .shadow     (shadow23),
    .valid      (valid23),
    .sof        (sof23),
    .eol        (eol23),
    .tag        (tag23),
    .soft_alpha (soft_alpha23),
    .fg         (fg23),
    .back_r     (back_r),
    .back_g     (back_g),
    .back_b     (back_b),
    .load_all   (load_all),
    .key_valid  (key_valid),
    .key_sof    (key_sof),
    .key_eol    (key_eol),
    .key_alpha  (key_alpha),
    .key_fg     (key_fg),
    .key_shadow (key_shadow)
  );

endmodule
