module cvk_model_selftest;

  import cvk_model_pkg::*;

  int failures = 0;

  task automatic expect_value(input string label, input int got, input int expected, input int tolerance = 0);
    if (got < expected - tolerance || got > expected + tolerance) begin
      failures++;
      $display("mismatch in %s: got %0d, expected %0d", label, got, expected);
    end
  endtask

  // hue is compared around the circle
  task automatic expect_hue(input string label, input int got, input int expected, input int tolerance);
    int difference;
    difference = (got - expected) & 4095;
    if (difference > tolerance && difference < 4096 - tolerance) begin
      failures++;
      $display("mismatch in %s: hue %0d, expected %0d", label, got, expected);
    end
  endtask

  task automatic check_defaults();
    cvk_params_t p;
    int bt709 [3][3] = '{'{871, 2929, 296}, '{-469, -1579, 2048}, '{2048, -1860, -188}};

    p = cvk_default_params();
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++)
        expect_value("default M", p.m[row][column], bt709[row][column]);
      expect_value("default OFF", p.off[row], 0);
    end
    expect_value("default WH", p.wh, 16);
    expect_value("default OUTER", p.outer, 262143);
    expect_value("default GAIN", p.gain, 4096);
    expect_value("default IDLE_CYCLES", p.idle_cycles, 1048575);
  endtask

  task automatic check_matrix();
    cvk_params_t p;
    int y, cb, cr;

    p = cvk_default_params();
    cvk_matrix(p, 4095, 4095, 4095, y, cb, cr);
    expect_value("white Y", y, 4095);
    expect_value("white Cb", cb, 0);
    expect_value("white Cr", cr, 0);

    cvk_matrix(p, 0, 0, 0, y, cb, cr);
    expect_value("black Y", y, 0);
    expect_value("black Cb", cb, 0);
    expect_value("black Cr", cr, 0);

    // negative sums round toward minus infinity
    cvk_matrix(p, 4095, 0, 0, y, cb, cr);
    expect_value("red Y", y, 871);
    expect_value("red Cb", cb, -469);
    expect_value("red Cr", cr, 2048);

    cvk_matrix(p, 0, 4095, 0, y, cb, cr);
    expect_value("green Y", y, 2928);
    expect_value("green Cb", cb, -1579);
    expect_value("green Cr", cr, -1860);

    cvk_matrix(p, 0, 0, 4095, y, cb, cr);
    expect_value("blue Y", y, 296);
    expect_value("blue Cb", cb, 2048);
    expect_value("blue Cr", cr, -188);

    // offsets
    p.off = '{100, -5, -100};
    cvk_matrix(p, 0, 0, 0, y, cb, cr);
    expect_value("offset Y", y, 100);
    expect_value("offset Cb", cb, -5);
    expect_value("offset Cr", cr, -100);
    p.off[0] = -100;
    cvk_matrix(p, 0, 0, 0, y, cb, cr);
    expect_value("negative offset Y", y, 0);

    // clamps
    p = cvk_default_params();
    p.m[1] = '{8191, 8191, 8191};
    p.m[2] = '{-8192, -8192, -8192};
    cvk_matrix(p, 4095, 4095, 4095, y, cb, cr);
    expect_value("clamped Cb", cb, 4095);
    expect_value("clamped Cr", cr, -4096);

    // coefficients keep 14 bits as in the register
    p = cvk_default_params();
    p.m[0][0] = 871 + 16384;
    cvk_matrix(p, 4095, 0, 0, y, cb, cr);
    expect_value("truncated M00", y, 871);
  endtask

  task automatic check_cordic();
    int hue, sat;
    int lengths [3] = '{1000, 2000, 4095};

    foreach (lengths[n]) begin
      cvk_cordic(lengths[n], 0, hue, sat);
      expect_hue("+Cb hue", hue, 0, 1);
      expect_value("+Cb sat", sat, lengths[n], 2);
      cvk_cordic(0, lengths[n], hue, sat);
      expect_hue("+Cr hue", hue, 1024, 1);
      expect_value("+Cr sat", sat, lengths[n], 2);
      cvk_cordic(-lengths[n], 0, hue, sat);
      expect_hue("-Cb hue", hue, 2048, 1);
      expect_value("-Cb sat", sat, lengths[n], 2);
      cvk_cordic(0, -lengths[n], hue, sat);
      expect_hue("-Cr hue", hue, 3072, 1);
      expect_value("-Cr sat", sat, lengths[n], 2);
    end

    cvk_cordic(-4096, 0, hue, sat);
    expect_hue("-4096 hue", hue, 2048, 1);
    expect_value("-4096 sat", sat, 4095);

    // diagonals, length 1414.2
    cvk_cordic(1000, 1000, hue, sat);
    expect_hue("diagonal 1 hue", hue, 512, 1);
    expect_value("diagonal 1 sat", sat, 1414, 2);
    cvk_cordic(-1000, 1000, hue, sat);
    expect_hue("diagonal 2 hue", hue, 1536, 1);
    expect_value("diagonal 2 sat", sat, 1414, 2);
    cvk_cordic(-1000, -1000, hue, sat);
    expect_hue("diagonal 3 hue", hue, 2560, 1);
    expect_value("diagonal 3 sat", sat, 1414, 2);
    cvk_cordic(1000, -1000, hue, sat);
    expect_hue("diagonal 4 hue", hue, 3584, 1);
    expect_value("diagonal 4 sat", sat, 1414, 2);

    // magnitude above 4095 saturates
    cvk_cordic(-4096, -4096, hue, sat);
    expect_value("corner sat", sat, 4095);
    cvk_cordic(3000, 3000, hue, sat);
    expect_value("beyond full scale sat", sat, 4095);

    cvk_cordic(0, 0, hue, sat);
    expect_value("zero sat", sat, 0);
  endtask

  task automatic check_blend();
    for (int w = 5; w <= 8; w++) begin
      expect_value("blend f 0", cvk_blend(300, 2000, 0, w), 300);
      expect_value("blend f 0 falling", cvk_blend(2000, 300, 0, w), 2000);
      expect_value("blend half rising", cvk_blend(0, 4095, 1 << (w - 1), w), 2048);
      expect_value("blend half falling", cvk_blend(4095, 0, 1 << (w - 1), w), 2048);
      expect_value("blend top rising", cvk_blend(100, 101, (1 << w) - 1, w), 101);
      expect_value("blend top falling", cvk_blend(101, 100, (1 << w) - 1, w), 100);
      expect_value("blend equal", cvk_blend(777, 777, (1 << w) - 1, w), 777);
    end
  endtask

  task automatic check_combine();
    expect_value("alpha 4095 x 4095", cvk_alpha_product(4095, 4095), 4095);
    expect_value("alpha 0 x 4095", cvk_alpha_product(0, 4095), 0);
    expect_value("alpha 4095 x 0", cvk_alpha_product(4095, 0), 0);
    expect_value("alpha 4095 x 2048", cvk_alpha_product(4095, 2048), 2048);
    expect_value("spill 1023 of 4095", cvk_spill_amount(1023, 4095), 4095);
    expect_value("spill 0 of 4095", cvk_spill_amount(0, 4095), 0);
    expect_value("spill 1023 of 0", cvk_spill_amount(1023, 0), 0);
    expect_value("spill 512 of 2046", cvk_spill_amount(512, 2046), 1024);
    expect_value("suppress full", cvk_suppress(4095, 1023, 4095), 0);
    expect_value("suppress below 0", cvk_suppress(100, 1023, 4095), 0);
  endtask

  task automatic check_layout();
    logic [31:0] low, high;
    int bank_seen;
    int index, l, h, s;

    expect_value("pack alpha", cvk_pack_node(1, 0, 0), 1);
    expect_value("pack spill", cvk_pack_node(0, 1, 0), 1 << 12);
    expect_value("pack shadow", cvk_pack_node(0, 0, 1), 1 << 22);
    expect_value("pack full", cvk_pack_node(4095, 1023, 1023), -1);

    // node (3, 5, 6) is bank 6, word 0b001_010_01, high half
    low = cvk_pack_node(11, 22, 33);
    high = cvk_pack_node(44, 55, 66);
    cvk_lattice_write(6 * 256 + 41, cvk_pack_word(low, high));
    expect_value("node 3 5 6", cvk_node(3, 5, 6), high);
    expect_value("node 3 5 4", cvk_node(3, 5, 4), low);
    expect_value("index 3 5 6", cvk_word_index(3, 5, 6), 1577);

    for (int li = 0; li < 15; li++)
      for (int hi = 0; hi < 16; hi++)
        for (int si = 0; si < 15; si++) begin
          bank_seen = 0;
          for (int corner = 0; corner < 8; corner++) begin
            index = cvk_word_index(li + corner[2], (hi + corner[1]) & 15, si + corner[0]);
            bank_seen |= 1 << (index >> 8);
          end
          if (bank_seen != 255) begin
            failures++;
            $display("corners of %0d %0d %0d share a bank", li, hi, si);
          end
        end

    for (int half = 0; half < 2; half++)
      for (int word = 0; word < 2048; word++) begin
        cvk_index_node(word, half, l, h, s);
        if (cvk_word_index(l, h, s) != word || s[1] != half[0]) begin
          failures++;
          $display("index %0d half %0d does not map back", word, half);
        end
      end
  endtask

  // alpha follows luma, spill follows hue, shadow follows saturation
  task automatic load_ramp_lattice();
    int l, h, s;
    logic [31:0] nodes [2];
    for (int index = 0; index < 2048; index++) begin
      for (int half = 0; half < 2; half++) begin
        cvk_index_node(index, half, l, h, s);
        nodes[half] = cvk_pack_node(l * 256, h * 64, s * 64);
      end
      cvk_lattice_write(index, cvk_pack_word(nodes[0], nodes[1]));
    end
  endtask

  task automatic load_uniform_lattice(input int alpha, spill, shadow);
    logic [31:0] node;
    node = cvk_pack_node(alpha, spill, shadow);
    for (int index = 0; index < 2048; index++)
      cvk_lattice_write(index, cvk_pack_word(node, node));
  endtask

  task automatic check_lookup();
    int la, sp, sh;

    load_ramp_lattice();

    // hue index 15 blends toward node 0
    cvk_lattice_lookup(0, 15 * 256 + 128, 0, 6, la, sp, sh);
    expect_value("wrap luma field", la, 0);
    expect_value("wrap hue field", sp, 480);
    expect_value("wrap sat field", sh, 0);
    cvk_lattice_lookup(0, 15 * 256, 0, 6, la, sp, sh);
    expect_value("hue node 15", sp, 960);
    cvk_lattice_lookup(0, 128, 0, 6, la, sp, sh);
    expect_value("hue between 0 and 1", sp, 32);

    // luma and saturation at full scale stay below node 15
    cvk_lattice_lookup(4095, 0, 4095, 6, la, sp, sh);
    expect_value("top luma", la, 3836);
    expect_value("top saturation", sh, 959);
    expect_value("top hue field", sp, 0);
  endtask

  task automatic check_soft_alpha();
    cvk_params_t p;

    p = cvk_default_params();
    expect_value("soft alpha d 100", cvk_soft_alpha(p, 100, 0, 0), 100);
    expect_value("soft alpha centroid", cvk_soft_alpha(p, 0, 0, 0), 0);

    p.wy = 0;
    p.ws = 0;
    p.ch = 100;
    expect_value("hue distance wrap", cvk_soft_alpha(p, 0, 4000, 0), 196);
    expect_value("hue distance half turn", cvk_soft_alpha(p, 0, 2148, 0), 2048);

    p = cvk_default_params();
    p.inner = 50;
    expect_value("above inner", cvk_soft_alpha(p, 100, 0, 0), 50);
    expect_value("at inner", cvk_soft_alpha(p, 50, 0, 0), 0);
    p.outer = 100;
    expect_value("at outer", cvk_soft_alpha(p, 100, 0, 0), 4095);
    p.inner = 0;
    p.outer = 'h3FFFF;
    p.gain = 2048;
    expect_value("half gain", cvk_soft_alpha(p, 101, 0, 0), 51);
    p.gain = 65535;
    expect_value("ramp clamp", cvk_soft_alpha(p, 1000, 0, 0), 4095);

    // 255 * 10238 / 16 = 163168.1
    p = cvk_default_params();
    p.wy = 255;
    p.wh = 255;
    p.ws = 255;
    p.inner = 163167;
    expect_value("widest distance", cvk_soft_alpha(p, 4095, 2048, 4095), 1);
  endtask

  task automatic check_key();
    cvk_params_t p;
    int alpha, fr, fg, fb, shadow;
    int y, cb, cr, hue, sat;

    p = cvk_default_params();
    p.br = 4095;
    p.bg = 4095;
    p.bb = 4095;
    p.outer = 1;

    load_uniform_lattice(4095, 1023, 777);
    cvk_key(p, 6, 4095, 4095, 4095, alpha, fr, fg, fb, shadow);
    expect_value("key alpha full", alpha, 4095);
    expect_value("key R full spill", fr, 0);
    expect_value("key G full spill", fg, 0);
    expect_value("key B full spill", fb, 0);
    expect_value("key shadow", shadow, 777);

    load_uniform_lattice(0, 0, 0);
    cvk_key(p, 6, 4095, 2000, 10, alpha, fr, fg, fb, shadow);
    expect_value("key alpha zero lattice", alpha, 0);
    expect_value("key R no spill", fr, 4095);
    expect_value("key G no spill", fg, 2000);
    expect_value("key B no spill", fb, 10);

    load_uniform_lattice(4095, 512, 0);
    p.br = 2046;
    cvk_key(p, 6, 4095, 4095, 4095, alpha, fr, fg, fb, shadow);
    expect_value("key R half spill", fr, 3071);

    // a pixel on the centroid gets soft alpha 0
    cvk_matrix(p, 4095, 4095, 4095, y, cb, cr);
    cvk_cordic(cb, cr, hue, sat);
    p.cy = y;
    p.ch = hue;
    p.cs = sat;
    cvk_key(p, 6, 4095, 4095, 4095, alpha, fr, fg, fb, shadow);
    expect_value("key alpha on centroid", alpha, 0);
  endtask

  initial begin
    check_defaults();
    check_matrix();
    check_cordic();
    check_blend();
    check_combine();
    check_layout();
    check_lookup();
    check_soft_alpha();
    check_key();

    if (failures == 0)
      $display("MODEL PASS");
    else
      $error("MODEL FAIL, %0d checks failed", failures);
    $finish;
  end

endmodule
