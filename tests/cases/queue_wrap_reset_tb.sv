`timescale 1ns/1ps

module queue_wrap_reset_tb;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] COMMIT_ADDR = 12'h00C;
  localparam logic [11:0] LAT_INDEX_ADDR = 12'h040;
  localparam logic [11:0] LAT_DATA_LO_ADDR = 12'h044;
  localparam logic [11:0] LAT_DATA_HI_ADDR = 12'h048;
  localparam int LINK_TIMEOUT = 100;
  localparam int APPLY_TIMEOUT = 400;
  localparam int DELAYS = 24;

  logic vclk = 1'b0;
  logic hclk = 1'b0;
  logic vrst_n = 1'b0;
  logic hrst_n = 1'b0;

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

  int failures;

  function automatic void fail(input string message);
    $error("%s", message);
    failures++;
  endfunction

  // pushed entries
  // The low data word carries the entry's number and the high word its
  // complement, so every lattice write names the entry it came from.
  typedef struct {
    int trial;
    int epoch;
    int position;
    logic [10:0] index;
  } entry_t;

  entry_t entries[int];
  int expected[$];
  realtime applied_at[int];
  bit lost[int];
  int serial;
  int epoch;
  int trial;

  // vclk edges since the hclk edge that took hrst_n
  bit reset_taken;
  int request_edges;
  int arrival;

  always @(posedge hclk) begin
    if (!hrst_n)
      reset_taken <= 1'b1;
  end

  always @(posedge vclk) begin
    if (reset_taken)
      request_edges++;
  end

  // edge at which the request reached vclk, to confirm the late case
  always @(negedge vclk) begin
    if (reset_taken && arrival == 0 && dut.u_clock_ctrl.h_req_sync === 1'b1)
      arrival = request_edges;
  end

  // lattice writes at the lattice's pins, which every macro arrangement shares
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [7:0][7:0] bank_addr;
  logic [7:0][63:0] bank_wdata;

  assign bank_ce = dut.u_lattice.bank_ce;
  assign bank_we = dut.u_lattice.bank_we;
  assign bank_addr = dut.u_lattice.bank_addr;
  assign bank_wdata = {8{dut.u_lattice.bank_wdata}};

  int writes;
  int applied_after_reset;

  function automatic string describe(input int number);
    entry_t entry;
    entry = entries[number];
    return $sformatf("entry %0d (trial %0d, push %0d since the queue was cleared, lap %0d, slot %0d, %s)",
                     number, entry.trial, entry.position, entry.position / 8, entry.position % 8,
                     entry.epoch < epoch ? "pushed before the last hrst_n" : "pushed after the last hrst_n");
  endfunction

  function automatic void lattice_write(input int bank, input logic write, input logic [7:0] word,
                                        input logic [63:0] data);
    int number;
    string place;

    place = $sformatf("bank %0d word %02h at %0.3f ns, %0d vclk edges after hrst_n was taken",
                      bank, word, $realtime, reset_taken ? request_edges : -1);
    if (write !== 1'b1 || $isunknown({word, data})) begin
      fail($sformatf("unknown lattice write (we %b, data %h), %s", write, data, place));
      return;
    end
    number = int'(data[31:0]);
    if (!entries.exists(number) || data[63:32] != ~data[31:0] || {3'(bank), word} != entries[number].index) begin
      fail($sformatf("lattice write of a word never pushed there (data %h), %s", data, place));
      return;
    end
    writes++;
    if (applied_at.exists(number)) begin
      fail($sformatf("stale entry: %s applied twice, first at %0.3f ns, again at %s", describe(number),
                     applied_at[number], place));
    end else if (lost.exists(number)) begin
      fail($sformatf("stale entry: %s pending at hrst_n, applied after the link request reached vclk, %s",
                     describe(number), place));
    end else if (expected.size() == 0 || expected[0] != number) begin
      fail($sformatf("stale entry: %s applied out of order, %s; next in the queue: %s", describe(number), place,
                     expected.size() == 0 ? "none" : describe(expected[0])));
    end else begin
      void'(expected.pop_front());
      applied_at[number] = $realtime;
      if (entries[number].epoch < epoch)
        applied_after_reset++;
    end
  endfunction

  always @(posedge dut.u_lattice.mem_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_ce[bank] === 1'b1 && bank_we[bank] !== 1'b0)
        lattice_write(bank, bank_we[bank], bank_addr[bank], bank_wdata[bank]);
    end
  end

  // bus transfers
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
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

  task automatic write_register(input string name, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    transfer(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("%s write refused in trial %0d", name, trial));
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
    if (status[5])
      fail($sformatf("link reset still set after %0d polls in trial %0d", polls, trial));
  endtask

  // lattice pushes
  int position;
  logic [10:0] next_index;

  task automatic push_entries(input int count);
    logic [31:0] read_data;
    bit error;
    write_register("LAT_INDEX", LAT_INDEX_ADDR, 32'(next_index));
    repeat (count) begin
      serial++;
      write_register("LAT_DATA_LO", LAT_DATA_LO_ADDR, 32'(serial));
      transfer(1'b1, LAT_DATA_HI_ADDR, ~32'(serial), read_data, error);
      if (error) begin
        fail($sformatf("push of entry %0d refused in trial %0d", serial, trial));
      end else begin
        entries[serial] = '{trial: trial, epoch: epoch, position: position, index: next_index};
        expected.push_back(serial);
        position++;
        next_index++;
      end
    end
  endtask

  task automatic wait_applied(input string what);
    int cycles;
    while (expected.size() != 0 && cycles < APPLY_TIMEOUT) begin
      @(posedge vclk);
      cycles++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d %s entries not applied within %0d vclk cycles in trial %0d, next %s", expected.size(),
                     what, APPLY_TIMEOUT, trial, describe(expected[0])));
  endtask

  // one line, a pixel in every vclk cycle, until its end is asked for
  bit line_stop;
  bit line_done;

  task automatic stream_line;
    @(posedge vclk);
    #0.1;
    pix_valid = 1'b1;
    pix_sof = 1'b1;
    do begin
      @(posedge vclk);
      #0.1;
      pix_sof = 1'b0;
      pix_rgb = pix_rgb + 36'h0010_0300_5;
    end while (!line_stop);
    pix_eol = 1'b1;
    @(posedge vclk);
    #0.1;
    pix_valid = 1'b0;
    pix_eol = 1'b0;
    line_done = 1'b1;
  endtask

  // A two-flop synchronizer whose first flop goes metastable can settle to
  // the old level, so a crossing may arrive one destination edge late. A
  // simulation without delays resolves the link request and the queue's
  // write pointer at the same vclk edge, so the late case is made here by
  // holding the request's first flop low for the first vclk edge after the
  // hclk edge that takes hrst_n.
  task automatic late_request;
    wait (request_edges == 1);
    #0.01;
    force dut.u_clock_ctrl.u_sync_h_req.sync_q1 = 1'b0;
    #0.2;
    release dut.u_clock_ctrl.u_sync_h_req.sync_q1;
  endtask

  // tallies
  int pending_lost_trials;
  int pending_applied_trials;
  int empty_late_trials;

  task automatic run_trial(input int delay, input bit late);
    int wrap_pushes;
    int pending_pushes;
    int reset_length;
    int limit;
    int pending_at_reset;
    int applied_before;
    int lost_now;
    logic [31:0] status;

    wrap_pushes = 9 + trial % 5;
    pending_pushes = 1 + trial % 4;
    reset_length = trial % 3 == 2 ? 6 : 1 + trial % 3;

    // The vclk side pops until the request has crossed its two flops, at
    // the second vclk edge after the hclk edge that takes hrst_n, or the
    // third when late. An entry it has not popped by then is lost.
    limit = late ? 3 : 2;

    // the queue laps at least once, each entry applied in blanking
    next_index = 11'(trial * 131);
    push_entries(wrap_pushes);
    wait_applied("wrapping");

    // a line holds the next entries in the queue
    line_stop = 1'b0;
    line_done = 1'b0;
    fork
      stream_line();
    join_none
    repeat (4) @(posedge vclk);
    push_entries(pending_pushes);
    repeat (8) @(posedge vclk);
    if (expected.size() != pending_pushes)
      fail($sformatf("the line held %0d of %0d entries in trial %0d", expected.size(), pending_pushes, trial));
    line_stop = 1'b1;
    wait (line_done);
    repeat (delay) @(posedge vclk);

    // hrst_n alone
    @(posedge hclk);
    #0.1;
    reset_taken = 1'b0;
    request_edges = 0;
    arrival = 0;
    hrst_n = 1'b0;
    @(posedge hclk);
    epoch++;
    pending_at_reset = expected.size();
    applied_before = applied_after_reset;
    fork
      if (late)
        late_request();
      begin
        repeat (reset_length - 1) @(posedge hclk);
        #0.1;
        hrst_n = 1'b1;
      end
      begin
        wait (request_edges == limit + 1);
        lost_now = expected.size();
        foreach (expected[index])
          lost[expected[index]] = 1'b1;
        expected.delete();
      end
    join
    if (arrival != limit)
      fail($sformatf("the link request reached vclk at edge %0d after hrst_n, expected %0d, in trial %0d", arrival,
                     limit, trial));
    position = 0;
    wait_link();
    read_status(status);
    if (status[6])
      fail($sformatf("RELOAD set after hrst_n in trial %0d", trial));
    write_register("CTRL", CTRL_ADDR, 32'h1);

    $display("TRIAL %0d: delay %0d, request %s, hrst_n %0d edges, %0d pushes then %0d held, %0d pending at hrst_n, %0d applied after it, %0d lost",
             trial, delay, late ? "late" : "on time", reset_length, wrap_pushes, pending_pushes, pending_at_reset,
             applied_after_reset - applied_before, lost_now);
    if (pending_at_reset > 0 && lost_now > 0)
      pending_lost_trials++;
    if (applied_after_reset > applied_before)
      pending_applied_trials++;
    if (pending_at_reset == 0 && late && (wrap_pushes + pending_pushes) % 16 != 0)
      empty_late_trials++;
    trial++;
  endtask

  initial begin
    logic [31:0] status;
    int polls;

    repeat (8) @(posedge vclk);
    #0.2;
    vrst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
    wait_link();

    // first commit after the vclk reset, then the keyer on
    write_register("COMMIT", COMMIT_ADDR, 32'h1);
    do begin
      read_status(status);
      polls++;
    end while ((status[1] || status[6]) && polls < LINK_TIMEOUT);
    if (status[1] || status[6])
      fail("the first commit did not complete");
    write_register("CTRL", CTRL_ADDR, 32'h1);

    for (int delay = 0; delay < DELAYS; delay++) begin
      run_trial(delay, 1'b0);
      run_trial(delay, 1'b1);
    end

    // entries pushed after the last reset
    next_index = 11'h7F8;
    push_entries(12);
    wait_applied("final");
    repeat (40) @(posedge vclk);

    $display("QUEUE WRAP RESET: %0d trials, %0d pushes, %0d lattice writes; entries pending at hrst_n and lost in %0d trials, applied after it in %0d; wrapped queue empty at hrst_n with the request late in %0d; %0d failures",
             trial, serial, writes, pending_lost_trials, pending_applied_trials, empty_late_trials, failures);
    if (pending_lost_trials == 0 || pending_applied_trials == 0 || empty_late_trials == 0)
      fail("the trials did not reach every case");
    $display("QUEUE WRAP RESET %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
