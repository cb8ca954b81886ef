`timescale 1ns/1ps

module reset_cycle_tb;

  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] LAT_DATA_HI_ADDR = 12'h048;
  localparam logic [11:0] GAIN_ADDR = 12'h148;
  localparam int LINK_TIMEOUT = 100;

  logic vclk = 1'b0;
  logic hclk = 1'b0;
  logic vrst_n = 1'b0;
  logic hrst_n = 1'b0;

  // idle pixels, functional mode
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic [35:0] pix_rgb = '0;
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

  // the only slave on the bus
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  bejar_cvk dut (.*);

  always begin
    #0.455 vclk = 1'b1;
    #0.454 vclk = 1'b0;
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  bit fast;
  int failures;

  task automatic check(input string name, input int seen, input int expected);
    $display("CHECK %s: seen %0d expected %0d %s", name, seen, expected, seen == expected ? "ok" : "MISMATCH");
    if (seen != expected) begin
      $error("%s: seen %0d, expected %0d", name, seen, expected);
      failures++;
    end
  endtask

  // Inputs change 100 ps after the rising edge, as from fabric registers,
  // and outputs are looked at on the falling edge.
  task automatic address_phase(input bit write, input logic [11:0] address);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    address_phase(write, address);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(negedge hclk);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    while (!ahb_hreadyout)
      @(negedge hclk);
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    transfer(1'b0, STATUS_ADDR, '0, status, error);
  endtask

  task automatic wait_link;
    logic [31:0] status;
    int polls;
    do begin
      read_status(status);
      polls++;
    end while (status[5] && polls < LINK_TIMEOUT);
    check("link reset over", status[5], 0);
  endtask

  // hrst_n is held for three edges and released on a rising edge
  task automatic release_hclk_reset;
    repeat (3) @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
  endtask

  // scenario in the falling cycle of hrst_n
  // The transfer's address phase ends at the last edge with hrst_n high, so
  // its data phase is the cycle in which hrst_n falls.
  task automatic reset_cycle(input string name, input bit write, input logic [11:0] address,
                             input logic [31:0] data, input int ready_first, input int response_first,
                             input int free_seen);
    logic [31:0] status;
    logic [1:0][31:0] read_data;
    bit pushed;
    bit stored;
    logic [1:0] ready;
    logic [1:0] response;

    read_status(status);
    check({name, " queue free before"}, status[11:8], 8);

    address_phase(write, address);
    @(posedge hclk);
    #0.1;
    hrst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(negedge hclk);
    ready[0] = ahb_hreadyout;
    response[0] = ahb_hresp;
    read_data[0] = ahb_hrdata;

    // The strobes are probed inside, because the link reset that follows
    // empties the queue and restores the parameters whether or not the write
    // went through, so the ports can't show it.
    pushed = dut.u_ahb_regs.queue_push;
    stored = dut.u_ahb_regs.write_param;
    @(negedge hclk);
    ready[1] = ahb_hreadyout;
    response[1] = ahb_hresp;
    read_data[1] = ahb_hrdata;
    $display("SCENARIO %s: hreadyout %b then %b, hresp %b then %b, hrdata %h then %h", name,
             ready[0], ready[1], response[0], response[1], read_data[0], read_data[1]);

    check({name, " hreadyout first"}, ready[0], ready_first);
    check({name, " hresp first"}, response[0], response_first);
    check({name, " hreadyout second"}, ready[1], 1);
    check({name, " hresp second"}, response[1], 0);
    if (write) begin
      check({name, " queue push"}, pushed, 0);
      check({name, " parameter write"}, stored, 0);
    end else begin
      check({name, " queue free"}, read_data[0][11:8], free_seen);
    end

    release_hclk_reset();
    wait_link();
    read_status(status);
    check({name, " queue free after"}, status[11:8], 8);
  endtask

  initial begin
    string grade;

    if (!$value$plusargs("grade=%s", grade) || !(grade inside {"released", "fast"}))
      $fatal(1, "give +grade=released or +grade=fast");
    fast = grade == "fast";
    $display("RESET CYCLE grade %s", grade);

    // vrst_n may rise at any time, hrst_n rises on an hclk edge
    repeat (8) @(posedge vclk);
    #0.2;
    vrst_n = 1'b1;
    release_hclk_reset();
    wait_link();

    // The released RTL refuses the queue write and reads no free entries,
    // because the link hold follows the port. In the second cycle hrst_n has
    // cleared the error's second half, so both grades end with OKAY there.
    reset_cycle("queue write", 1'b1, LAT_DATA_HI_ADDR, 32'h1234_5678, fast ? 1 : 0, fast ? 0 : 1, 0);
    reset_cycle("status read", 1'b0, STATUS_ADDR, '0, 1, 0, fast ? 8 : 0);
    reset_cycle("parameter write", 1'b1, GAIN_ADDR, 32'h0000_2000, 1, 0, 0);

    $display("RESET CYCLE %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
