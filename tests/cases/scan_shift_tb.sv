`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic vclk = 1'b0;
  logic hclk = 1'b0;
  logic vrst_n = 1'b1;
  logic hrst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // functional inputs held idle
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic [35:0] pix_rgb = '0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic ahb_hready = 1'b1;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire key_valid;
  wire key_sof;
  wire key_eol;
  wire [11:0] key_alpha;
  wire [35:0] key_fg;
  wire [9:0] key_shadow;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  bejar_cvk dut (.*);

  // both clocks in phase at the shift period
  always #(PERIOD / 2.0) vclk = ~vclk;
  always #(PERIOD / 2.0) hclk = ~hclk;

  int length [CHAINS];
  bit invert [CHAINS];
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // A maximal-length sequence, with each chain at its own phase, differs
  // from itself under any shift shorter than its period, so a missing,
  // doubled or misplaced stage shows as mismatches.
  function automatic bit next_bit(input int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 16'hB400 : 16'h0000);
    return out;
  endfunction

  initial begin : shift
    int cycles;
    int longest;
    int failed;
    logic expected;
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), value) || length[chain] < 1) begin
        $display("SCAN ERROR: no length or inversion for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      invert[chain] = value[0];
      lfsr[chain] = 16'h0001 + 16'(chain) * 16'h1357;
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Bit k enters at rising edge k and leaves a chain of L stages at edge
    // k + L - 1, where it is read at the falling edge after it.
    cycles = 2 * longest + 32;
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][k];
      end
      @(posedge vclk);
      @(negedge vclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k >= length[chain] - 1) begin
          expected = sent[chain][k - length[chain] + 1] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, k, scan_out[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d compared %0d mismatches %0d", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] <= longest)
        failed++;
    end
    $display("SCAN %s after %0d shift cycles", failed ? "FAIL" : "PASS", cycles);
    $finish;
  end

endmodule
