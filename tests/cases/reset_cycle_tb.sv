`timescale 1ns/1ps

module reset_cycle_tb;

  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] LAT_INDEX_ADDR = 12'h040;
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

  bit patched;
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

  // scenario in the first hclk cycle of a vclk reset alone
  // vrst_n reaches the vclk reset after two vclk edges and v_req at the third. The hclk side takes v_req
  // through a two-flop synchronizer, so the link hold rises at the second hclk edge after that third vclk
  // edge. STATUS is read back to back until the write's address phase ends at that edge.
  task automatic vrst_first_cycle(input int ready_first, input int response_first, input int ready_second,
                                  input int response_second);
    string name;
    logic [10:0] index;
    logic [31:0] status;
    logic [31:0] read_data;
    logic [31:0] status_before;
    bit error;
    bit hold_before;
    bit hold_first;
    bit pushed;
    bit placed;
    realtime third_edge;
    realtime write_edge;
    logic [1:0] ready;
    logic [1:0] response;

    name = "queue write in the first cycle of vrst_n";
    index = 11'h2A5;
    transfer(1'b1, LAT_INDEX_ADDR, 32'(index), read_data, error);
    check({name, " index write"}, error, 0);
    read_status(status);
    check({name, " queue free before"}, status[11:8], 8);
    check({name, " queue error before"}, status[3], 0);

    // status reads, then the write once an edge has taken v_req into the synchronizer
    third_edge = -1.0;
    placed = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = STATUS_ADDR;
    @(negedge hclk);
    vrst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge vclk);
        third_edge = $realtime;
      end
    join_none
    while (!placed) begin
      @(posedge hclk);
      if (third_edge >= 0.0) begin
        write_edge = $realtime;
        placed = 1'b1;
      end
      #0.1;
      if (placed) begin
        ahb_hwrite = 1'b1;
        ahb_haddr = LAT_DATA_HI_ADDR;
      end
      @(negedge hclk);
      status_before = ahb_hrdata;
      hold_before = dut.u_ahb_regs.link_hold;
    end
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0BAD_F00D;
    @(negedge hclk);
    ready[0] = ahb_hreadyout;
    response[0] = ahb_hresp;
    hold_first = dut.u_ahb_regs.link_hold;
    pushed = dut.u_ahb_regs.queue_push;
    @(negedge hclk);
    ready[1] = ahb_hreadyout;
    response[1] = ahb_hresp;
    $display("SCENARIO %s: link hold %b then %b, hreadyout %b then %b, hresp %b then %b, pushed %b", name,
             hold_before, hold_first, ready[0], ready[1], response[0], response[1], pushed);

    // placement: the cycle before is free of the link reset, as STATUS shows, and the write's is not
    check({name, " write clear of the third vclk edge"}, write_edge - third_edge >= 0.1, 1);
    check({name, " link reset in the cycle before"}, status_before[5], 0);
    check({name, " queue free in the cycle before"}, status_before[11:8], 8);
    check({name, " link hold in the cycle before"}, hold_before, 0);
    check({name, " link hold in the data phase"}, hold_first, 1);

    check({name, " hreadyout first"}, ready[0], ready_first);
    check({name, " hresp first"}, response[0], response_first);
    check({name, " hreadyout second"}, ready[1], ready_second);
    check({name, " hresp second"}, response[1], response_second);
    check({name, " queue push"}, pushed, 0);

    vrst_n = 1'b1;
    wait_link();
    read_status(status);
    check({name, " queue error after"}, status[3], 1);
    check({name, " queue free after"}, status[11:8], 8);
    transfer(1'b0, LAT_INDEX_ADDR, '0, read_data, error);
    check({name, " index after"}, read_data, index);
  endtask

  initial begin
    string variant;

    if (!$value$plusargs("variant=%s", variant) || !(variant inside {"released", "patched"}))
      $fatal(1, "give +variant=released or +variant=patched");
    patched = variant == "patched";
    $display("RESET CYCLE variant %s", variant);

    // vrst_n may rise at any time, hrst_n rises on an hclk edge
    repeat (8) @(posedge vclk);
    #0.2;
    vrst_n = 1'b1;
    release_hclk_reset();
    wait_link();

    // The released RTL refuses the queue write and reads no free entries,
    // because the link hold follows the port. In the second cycle hrst_n has
    // cleared the error's second half, so both variants end with OKAY there.
    reset_cycle("queue write", 1'b1, LAT_DATA_HI_ADDR, 32'h1234_5678, patched ? 1 : 0, patched ? 0 : 1, 0);
    reset_cycle("status read", 1'b0, STATUS_ADDR, '0, 1, 0, patched ? 8 : 0);
    reset_cycle("parameter write", 1'b1, GAIN_ADDR, 32'h0000_2000, 1, 0, 0);

    // with hrst_n high the link reset equals the link hold, so both variants refuse
    vrst_first_cycle(0, 1, 1, 1);

    $display("RESET CYCLE %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
