`timescale 1ns/1ps

module lattice_m32_tb;

  localparam int W = cvk_pkg::WEIGHT_BITS;
  localparam int MAX_REPORTS = 20;

  localparam int IDLE = 0;
  localparam int WRITE = 1;
  localparam int LOOKUP = 2;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // shared stimulus
  logic [7:0][7:0] bank_addr = '0;
  logic [7:0]      bank_ce = '0;
  logic [7:0]      bank_we = '0;
  logic [63:0]     bank_wdata = '0;
  logic [7:0]      bank_half = '0;
  logic [2:0]      parity_in = '0;
  logic [W-1:0]    frac_l_in = '0;
  logic [W-1:0]    frac_h_in = '0;
  logic [W-1:0]    frac_s_in = '0;
  logic            valid_in = 1'b0;
  logic            sof_in = 1'b0;
  logic            eol_in = 1'b0;
  logic            tag_in = 1'b0;

  typedef struct packed {
    logic [2:0]   parity;
    logic [W-1:0] frac_l;
    logic [W-1:0] frac_h;
    logic [W-1:0] frac_s;
    logic         valid;
    logic         sof;
    logic         eol;
    logic         tag;
  } sideband_t;

  logic [7:0][31:0] narrow_data;
  logic [7:0][31:0] wide_data;
  sideband_t        narrow_out;
  sideband_t        wide_out;

  cvk_lattice narrow (
    .clk        (clk),
    .bank_addr  (bank_addr),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_wdata (bank_wdata),
    .bank_half  (bank_half),
    .parity_in  (parity_in),
    .frac_l_in  (frac_l_in),
    .frac_h_in  (frac_h_in),
    .frac_s_in  (frac_s_in),
    .valid_in   (valid_in),
    .sof_in     (sof_in),
    .eol_in     (eol_in),
    .tag_in     (tag_in),
    .bank_data  (narrow_data),
    .parity     (narrow_out.parity),
    .frac_l     (narrow_out.frac_l),
    .frac_h     (narrow_out.frac_h),
    .frac_s     (narrow_out.frac_s),
    .valid      (narrow_out.valid),
    .sof        (narrow_out.sof),
    .eol        (narrow_out.eol),
    .tag        (narrow_out.tag)
  );

  cvk_lattice_wide wide (
    .clk        (clk),
    .bank_addr  (bank_addr),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_wdata (bank_wdata),
    .bank_half  (bank_half),
    .parity_in  (parity_in),
    .frac_l_in  (frac_l_in),
    .frac_h_in  (frac_h_in),
    .frac_s_in  (frac_s_in),
    .valid_in   (valid_in),
    .sof_in     (sof_in),
    .eol_in     (eol_in),
    .tag_in     (tag_in),
    .bank_data  (wide_data),
    .parity     (wide_out.parity),
    .frac_l     (wide_out.frac_l),
    .frac_h     (wide_out.frac_h),
    .frac_s     (wide_out.frac_s),
    .valid      (wide_out.valid),
    .sof        (wide_out.sof),
    .eol        (wide_out.eol),
    .tag        (wide_out.tag)
  );

  // macro pins of the narrow lattice
  logic [7:0] lower_ce;
  logic [7:0] upper_ce;
  logic [7:0] lower_we;
  logic [7:0] upper_we;

  assign lower_ce = {narrow.u_bank7_lower.u_macro.ce_in, narrow.u_bank6_lower.u_macro.ce_in,
                     narrow.u_bank5_lower.u_macro.ce_in, narrow.u_bank4_lower.u_macro.ce_in,
                     narrow.u_bank3_lower.u_macro.ce_in, narrow.u_bank2_lower.u_macro.ce_in,
                     narrow.u_bank1_lower.u_macro.ce_in, narrow.u_bank0_lower.u_macro.ce_in};
  assign upper_ce = {narrow.u_bank7_upper.u_macro.ce_in, narrow.u_bank6_upper.u_macro.ce_in,
                     narrow.u_bank5_upper.u_macro.ce_in, narrow.u_bank4_upper.u_macro.ce_in,
                     narrow.u_bank3_upper.u_macro.ce_in, narrow.u_bank2_upper.u_macro.ce_in,
                     narrow.u_bank1_upper.u_macro.ce_in, narrow.u_bank0_upper.u_macro.ce_in};
  assign lower_we = {narrow.u_bank7_lower.u_macro.we_in, narrow.u_bank6_lower.u_macro.we_in,
                     narrow.u_bank5_lower.u_macro.we_in, narrow.u_bank4_lower.u_macro.we_in,
                     narrow.u_bank3_lower.u_macro.we_in, narrow.u_bank2_lower.u_macro.we_in,
                     narrow.u_bank1_lower.u_macro.we_in, narrow.u_bank0_lower.u_macro.we_in};
  assign upper_we = {narrow.u_bank7_upper.u_macro.we_in, narrow.u_bank6_upper.u_macro.we_in,
                     narrow.u_bank5_upper.u_macro.we_in, narrow.u_bank4_upper.u_macro.we_in,
                     narrow.u_bank3_upper.u_macro.we_in, narrow.u_bank2_upper.u_macro.we_in,
                     narrow.u_bank1_upper.u_macro.we_in, narrow.u_bank0_upper.u_macro.we_in};

  // reference content and counts
  logic [63:0] image [8][256];
  int operation [8];
  int failures = 0;
  int data_mismatches = 0;
  int enable_errors = 0;
  int reads_compared = 0;
  int bank_writes = 0;
  int bank_lookups = 0;
  int idle_edges = 0;
  int lower_write_enables [8];
  int upper_write_enables [8];
  int lower_lookup_enables [8];
  int upper_lookup_enables [8];
  int lower_idle_enables [8];
  int upper_idle_enables [8];

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("at %0.1f ns: %s", $realtime, message);
  endfunction

  // enables at the macro edge
  always @(negedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      case (operation[bank])
        WRITE: begin
          bank_writes++;
          if (lower_ce[bank] === 1'b1)
            lower_write_enables[bank]++;
          if (upper_ce[bank] === 1'b1)
            upper_write_enables[bank]++;
          if ({lower_ce[bank], upper_ce[bank], lower_we[bank], upper_we[bank]} !== 4'b1111) begin
            enable_errors++;
            fail($sformatf("enable mismatch: bank %0d write with ce %b/%b we %b/%b (lower/upper)", bank,
                           lower_ce[bank], upper_ce[bank], lower_we[bank], upper_we[bank]));
          end
        end
        LOOKUP: begin
          bank_lookups++;
          if (lower_ce[bank] === 1'b1)
            lower_lookup_enables[bank]++;
          if (upper_ce[bank] === 1'b1)
            upper_lookup_enables[bank]++;
          if ({lower_ce[bank], upper_ce[bank]} !== (bank_half[bank] ? 2'b01 : 2'b10)
              || (lower_ce[bank] === 1'b1 && lower_we[bank] !== 1'b0)
              || (upper_ce[bank] === 1'b1 && upper_we[bank] !== 1'b0)) begin
            enable_errors++;
            fail($sformatf("enable mismatch: bank %0d lookup of half %b with ce %b/%b we %b/%b (lower/upper)", bank,
                           bank_half[bank], lower_ce[bank], upper_ce[bank], lower_we[bank], upper_we[bank]));
          end
        end
        default: begin
          idle_edges++;
          if (lower_ce[bank] === 1'b1)
            lower_idle_enables[bank]++;
          if (upper_ce[bank] === 1'b1)
            upper_idle_enables[bank]++;
          if ({lower_ce[bank], upper_ce[bank]} !== 2'b00) begin
            enable_errors++;
            fail($sformatf("enable mismatch: bank %0d idle with ce %b/%b (lower/upper)", bank, lower_ce[bank],
                           upper_ce[bank]));
          end
        end
      endcase
    end
  end

  // one cycle of stimulus, driven after the rising edge; a read is compared at the next one
  logic [7:0][31:0] expected;
  bit read_pending = 1'b0;
  bit sideband_known = 1'b0;

  task automatic step(input int kind[8], input logic [7:0][7:0] address, input logic [7:0] half,
                      input logic [63:0] word);
    @(posedge clk);
    #1;
    if (read_pending) begin
      reads_compared++;
      for (int bank = 0; bank < 8; bank++)
        if (narrow_data[bank] !== wide_data[bank] || narrow_data[bank] !== expected[bank]) begin
          data_mismatches++;
          fail($sformatf("data mismatch: bank %0d address %0d: narrow %h, wide %h, written %h", bank, bank_addr[bank],
                         narrow_data[bank], wide_data[bank], expected[bank]));
        end
    end
    if (sideband_known && narrow_out !== wide_out)
      fail($sformatf("sideband mismatch: narrow %h, wide %h", narrow_out, wide_out));
    sideband_known = 1'b1;

    read_pending = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      operation[bank] = kind[bank];
      bank_ce[bank] = kind[bank] != IDLE;
      bank_we[bank] = kind[bank] == WRITE;
      if (kind[bank] == WRITE)
        image[bank][address[bank]] = word;
      if (kind[bank] == LOOKUP) begin
        read_pending = 1'b1;
        expected[bank] = half[bank] ? image[bank][address[bank]][63:32] : image[bank][address[bank]][31:0];
      end else begin
        expected[bank] = 'x;
      end
    end
    bank_addr = address;
    bank_half = half;
    bank_wdata = word;
    {parity_in, frac_l_in, frac_h_in, frac_s_in, valid_in, sof_in, eol_in, tag_in} = $urandom;
  endtask

  task automatic idle_steps(input int count);
    int kind[8];
    kind = '{default: IDLE};
    repeat (count)
      step(kind, {$urandom, $urandom}, 8'($urandom), {$urandom, $urandom});
  endtask

  initial begin : main
    int kind[8];
    logic [7:0][7:0] address;
    logic [7:0] half;

    void'($urandom(32'h6d33_3201));
    idle_steps(4);

    // every word of every bank, the half bit random to show that writes ignore it
    for (int bank = 0; bank < 8; bank++)
      for (int word = 0; word < 256; word++) begin
        kind = '{default: IDLE};
        kind[bank] = WRITE;
        address = {$urandom, $urandom};
        address[bank] = 8'(word);
        step(kind, address, 8'($urandom), {$urandom, $urandom});
        if ($urandom_range(9) == 0)
          idle_steps(1);
      end
    idle_steps(3);

    // every node through both halves, each bank at its own address
    for (int pass = 0; pass < 2; pass++)
      for (int word = 0; word < 256; word++) begin
        kind = '{default: LOOKUP};
        for (int bank = 0; bank < 8; bank++) begin
          address[bank] = 8'(word + 37 * bank);
          half[bank] = 1'(pass ^ bank);
        end
        step(kind, address, half, {$urandom, $urandom});
        if ($urandom_range(9) == 0)
          idle_steps(1);
      end
    idle_steps(3);

    for (int bank = 0; bank < 8; bank++) begin
      $display("bank %0d lower: %0d write enables, %0d lookup enables, %0d idle enables", bank, lower_write_enables[bank],
               lower_lookup_enables[bank], lower_idle_enables[bank]);
      $display("bank %0d upper: %0d write enables, %0d lookup enables, %0d idle enables", bank, upper_write_enables[bank],
               upper_lookup_enables[bank], upper_idle_enables[bank]);
    end
    if (bank_writes != 8 * 256 || bank_lookups != 8 * 512 || reads_compared != 512)
      fail($sformatf("coverage: %0d bank writes, %0d bank lookups, %0d reads compared", bank_writes, bank_lookups,
                     reads_compared));
    $display("LATTICE BENCH: %0d bank writes, %0d bank lookups, %0d idle bank edges, %0d reads compared, %0d data mismatches, %0d enable errors, %0d failures",
             bank_writes, bank_lookups, idle_edges, reads_compared, data_mismatches, enable_errors, failures);
    $display("LATTICE BENCH %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
