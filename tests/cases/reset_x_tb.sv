`timescale 1ns/1ps

module reset_x_tb;

  // the metal-only revision also clears the key's control fields while
  // key_valid is low (+cleared_fields)
  localparam int OUTPUTS = 7;
  int outputs = 3;
  localparam int RUN_CYCLES = 500;

  logic vclk = 1'b0;
  logic hclk = 1'b0;
  logic vrst_n = 1'b1;
  logic hrst_n = 1'b1;

  // idle inputs, functional mode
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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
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

  // vclk at 909 ps, hclk at 2.5 ns, unrelated in phase
  always begin
    #0.455 vclk = 1'b1;
    #0.454 vclk = 1'b0;
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  string names [OUTPUTS] = '{"key_valid", "ahb_hreadyout", "ahb_hresp", "key_alpha", "key_shadow", "key_sof", "key_eol"};
  bit armed [OUTPUTS];
  bit unknown_before [OUTPUTS];
  int checks [OUTPUTS];
  int unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic bit output_unknown(input int index);
    case (index)
      0: return $isunknown(key_valid);
      1: return $isunknown(ahb_hreadyout);
      2: return $isunknown(ahb_hresp);
      3: return $isunknown(key_alpha);
      4: return $isunknown(key_shadow);
      5: return $isunknown(key_sof);
      default: return $isunknown(key_eol);
    endcase
  endfunction

  initial begin
    if ($test$plusargs("cleared_fields"))
      outputs = OUTPUTS;
  end

  // Zero-delay outputs change only at clock edges, so a look 1 ps after
  // every edge of either clock sees each value that they take.
  always @(vclk or hclk) begin
    #0.001;
    for (int index = 0; index < outputs; index++) begin
      if (!armed[index]) begin
        if (output_unknown(index))
          unknown_before[index] = 1'b1;
      end else begin
        checks[index]++;
        if (output_unknown(index)) begin
          if (unknowns[index] == 0)
            first_unknown[index] = $realtime;
          unknowns[index]++;
        end
      end
    end
  end

  // each reset at its minimum length: hrst_n low at one rising edge of
  // hclk, vrst_n low for one vclk period, both from the same moment
  // The resets come a few cycles after the start, well within the pipeline
  // latency, so that idle inputs can't flush the unknowns out before the
  // look begins.
  initial begin : resets
    int failed;
    @(negedge hclk);
    hrst_n = 1'b0;
    vrst_n = 1'b0;
    fork
      begin
        #0.909;
        vrst_n = 1'b1;
      end
      begin
        // key_valid falls within three vclk edges of vrst_n falling
        repeat (3) @(posedge vclk);
        #0.0005;
        armed[0] = 1'b1;
        for (int index = 3; index < OUTPUTS; index++)
          armed[index] = 1'b1;
      end
      begin
        // every hclk register takes its reset value at the edge
        @(posedge hclk);
        #0.0005;
        armed[1] = 1'b1;
        armed[2] = 1'b1;
        @(negedge hclk);
        hrst_n = 1'b1;
      end
    join
    $display("RESET released at %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge vclk);
    #0.002;
    failed = 0;
    for (int index = 0; index < outputs; index++) begin
      $display("RESET OUTPUT %s unknown_before %0d checks %0d unknowns %0d first %0.3f", names[index],
               unknown_before[index], checks[index], unknowns[index], unknowns[index] ? first_unknown[index] : 0.0);
      if (unknowns[index] != 0 || checks[index] < RUN_CYCLES)
        failed++;
    end
    $display("RESET %s after %0d vclk cycles", failed ? "FAIL" : "PASS", RUN_CYCLES);
    $finish;
  end

endmodule
