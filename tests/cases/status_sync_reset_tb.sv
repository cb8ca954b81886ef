`timescale 1ns/1ps

// hrst_n resets every hclk register synchronously (plan, section "Resets"),
// and that includes both flops of the hclk synchronizers of vclk status. No
// port shows a missed clear of the sample done synchronizer, because the link
// reset handshake refuses an arm for longer than the synchronizer takes to
// show vclk's level again. This directed bench therefore reaches inside the
// design and runs on RTL only.
module status_sync_reset_tb;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] COMMIT_ADDR = 12'h00C;
  localparam logic [11:0] SAMPLE_CTRL_ADDR = 12'h010;
  localparam logic [11:0] SAMPLE_X_ADDR = 12'h014;
  localparam logic [11:0] SAMPLE_Y_ADDR = 12'h018;
  localparam logic [31:0] SAMPLE_X = 32'h003F_0000;
  localparam logic [31:0] SAMPLE_Y = 32'h0003_0000;
  localparam int LINES = 4;
  localparam int COLUMNS = 20;
  localparam int LINE_GAP = 4;
  localparam int LINK_TIMEOUT = 100;
  localparam int LEVEL_TIMEOUT = 600;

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

  // free-running video
  // The frame gap changes from frame to frame, so that the sampler's done
  // rises at a different point of the hclk period in each trial.
  int slot;
  int frames;
  int frame_gap = 12;

  always @(posedge vclk) begin
    int line;
    int column;
    bit valid;
    #0.1;
    line = slot / (COLUMNS + LINE_GAP);
    column = slot % (COLUMNS + LINE_GAP);
    valid = line < LINES && column < COLUMNS;
    pix_valid = valid;
    pix_sof = valid && line == 0 && column == 0;
    pix_eol = valid && column == COLUMNS - 1;
    if (valid)
      pix_rgb = {12'(400 + 97 * line + 31 * column + 53 * frames), 12'(1900 - 41 * line + 17 * column),
                 12'(700 + 13 * line + 59 * column)};
    slot++;
    if (slot == LINES * (COLUMNS + LINE_GAP) + frame_gap) begin
      slot = 0;
      frames++;
      frame_gap = 12 + 5 * (frames % 7);
    end
  end

  // clear edges
  // An hclk rising edge is a clear edge when hrst_n has been low since the
  // falling edge before it. Both flops of each synchronizer must read 0 at
  // the next rising edge, and a check counts only when the synchronizer's
  // vclk source was 1 at the clear edge.
  localparam int SYNCS = 3;
  localparam int DONE = 0;
  localparam int RELOAD = 1;
  localparam int ACTIVE = 2;

  string sync_names[SYNCS] = '{"dut.u_ahb_regs.u_sync_sample_done", "dut.u_ahb_regs.u_sync_reload",
                               "dut.u_ahb_regs.u_sync_active"};
  int clear_edges;
  int checks[SYNCS];
  int live_checks[SYNCS];

  realtime hrst_change = 0.0;
  realtime last_fall = -1.0;
  bit clear_pending;
  logic [SYNCS-1:0] clear_sources;

  always @(hrst_n)
    hrst_change = $realtime;

  always @(negedge hclk)
    last_fall = $realtime;

  function automatic void judge(input int index, input logic first, input logic second);
    checks[index]++;
    if (clear_sources[index] === 1'b1)
      live_checks[index]++;
    if (first !== 1'b0 || second !== 1'b0)
      fail($sformatf("not cleared by hrst_n: %s reads sync_q1 %b sync_q2 %b at %.3f ns, one hclk edge after a clear with its source at %b",
                     sync_names[index], first, second, $realtime, clear_sources[index]));
  endfunction

  always @(posedge hclk) begin
    if (clear_pending) begin
      judge(DONE, dut.u_ahb_regs.u_sync_sample_done.sync_q1, dut.u_ahb_regs.u_sync_sample_done.sync_q2);
      judge(RELOAD, dut.u_ahb_regs.u_sync_reload.sync_q1, dut.u_ahb_regs.u_sync_reload.sync_q2);
      judge(ACTIVE, dut.u_ahb_regs.u_sync_active.sync_q1, dut.u_ahb_regs.u_sync_active.sync_q2);
    end
    clear_pending = hrst_n === 1'b0 && last_fall >= 0.0 && hrst_change <= last_fall;
    clear_sources[DONE] = dut.u_ahb_regs.u_sync_sample_done.d;
    clear_sources[RELOAD] = dut.u_ahb_regs.u_sync_reload.d;
    clear_sources[ACTIVE] = dut.u_ahb_regs.u_sync_active.d;
    if (clear_pending)
      clear_edges++;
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
      fail($sformatf("%s write refused at %.3f ns", name, $realtime));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    transfer(1'b0, address, '0, value, error);
  endtask

  task automatic wait_link;
    logic [31:0] status;
    int polls;
    do begin
      read_register(STATUS_ADDR, status);
      polls++;
    end while (status[5] && polls < LINK_TIMEOUT);
    if (status[5])
      fail($sformatf("link reset still set after %0d polls at %.3f ns", polls, $realtime));
  endtask

  task automatic commit;
    logic [31:0] status;
    int polls;
    write_register("COMMIT", COMMIT_ADDR, 32'h1);
    do begin
      read_register(STATUS_ADDR, status);
      polls++;
    end while ((status[1] || status[6]) && polls < LINK_TIMEOUT);
    if (status[1] || status[6])
      fail($sformatf("the commit did not complete: STATUS %h at %.3f ns", status, $realtime));
  endtask

  // vclk levels
  task automatic wait_done(input logic level, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < LEVEL_TIMEOUT && !seen; cycle++) begin
      @(posedge vclk);
      #0.05;
      seen = dut.u_sampler.done === level;
    end
  endtask

  task automatic wait_active(output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < LEVEL_TIMEOUT && !seen; cycle++) begin
      @(posedge vclk);
      #0.05;
      seen = dut.u_clock_ctrl.active === 1'b1;
    end
  endtask

  // hclk reset
  // hrst_n falls and rises on hclk falling edges, so every rising edge in
  // between is a clear edge. The first clear edge is kept for the trial's
  // report.
  realtime pulse_start;
  realtime first_clear;
  logic [SYNCS-1:0] first_sources;

  task automatic hclk_reset(input int cycles);
    @(negedge hclk);
    hrst_n = 1'b0;
    pulse_start = $realtime;
    @(posedge hclk);
    #0.01;
    first_clear = $realtime - 0.01;
    first_sources = clear_sources;
    @(negedge hclk);
    repeat (cycles - 1)
      @(negedge hclk);
    hrst_n = 1'b1;
    wait_link();
  endtask

  // trials
  int trials[SYNCS];
  int live_trials[SYNCS];

  task automatic tally(input int index, input string name, input realtime from, input string from_what);
    trials[index]++;
    if (first_sources[index] === 1'b1)
      live_trials[index]++;
    $display("TRIAL %s: first clear edge %.3f ns after %s, source %b", name, first_clear - from, from_what,
             first_sources[index]);
  endtask

  task automatic reload_trial(input string name, input int cycles);
    hclk_reset(cycles);
    tally(RELOAD, name, pulse_start, "hrst_n fell");
  endtask

  task automatic active_trial(input string name, input int cycles, input int delay);
    bit seen;
    realtime start;
    write_register("CTRL", CTRL_ADDR, 32'h1);
    wait_active(seen);
    if (!seen) begin
      fail($sformatf("the keyer did not start in %s", name));
      return;
    end
    start = $realtime;
    repeat (delay)
      @(posedge vclk);
    hclk_reset(cycles);
    tally(ACTIVE, name, start, "active rose");
  endtask

  task automatic done_trial(input string name, input int cycles);
    bit seen;
    realtime rise;
    write_register("SAMPLE_X", SAMPLE_X_ADDR, SAMPLE_X);
    write_register("SAMPLE_Y", SAMPLE_Y_ADDR, SAMPLE_Y);
    write_register("SAMPLE_CTRL", SAMPLE_CTRL_ADDR, 32'h1);

    // an earlier done may still be set until the arm reaches the sampler
    wait_done(1'b0, seen);
    if (seen)
      wait_done(1'b1, seen);
    if (!seen) begin
      fail($sformatf("the sampler's done did not rise in %s", name));
      return;
    end
    rise = $realtime - 0.05;
    hclk_reset(cycles);
    tally(DONE, name, rise, "done rose");
  endtask

  initial begin
    repeat (8) @(posedge vclk);
    #0.2;
    vrst_n = 1'b1;
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1'b1;
    wait_link();

    // reload before the first commit
    reload_trial("reload after the first vclk reset, one cycle", 1);
    reload_trial("reload after the first vclk reset, two cycles", 2);
    commit();

    // keyer running
    for (int trial = 0; trial < 6; trial++)
      active_trial($sformatf("keyer running, %0d vclk cycles after active, %0d cycles", 7 * trial, 1 + trial % 2),
                   1 + trial % 2, 7 * trial);

    // sampler done
    for (int trial = 0; trial < 8; trial++)
      done_trial($sformatf("sample %0d done, %0d cycles", trial, 1 + trial % 2), 1 + trial % 2);

    // reload after a later vclk reset
    @(negedge vclk);
    vrst_n = 1'b0;
    repeat (4) @(negedge vclk);
    vrst_n = 1'b1;
    wait_link();
    reload_trial("reload after a later vclk reset, one cycle", 1);
    reload_trial("reload after a later vclk reset, two cycles", 2);
    commit();
    active_trial("keyer running after the new commit, two cycles", 2, 3);

    $display("STATUS SYNC RESET: %0d clear edges; checks with the source at 1: u_sync_sample_done %0d, u_sync_reload %0d, u_sync_active %0d; trials with the source at 1 on the first clear edge: done %0d of %0d, reload %0d of %0d, active %0d of %0d; %0d failures",
             clear_edges, live_checks[DONE], live_checks[RELOAD], live_checks[ACTIVE], live_trials[DONE],
             trials[DONE], live_trials[RELOAD], trials[RELOAD], live_trials[ACTIVE], trials[ACTIVE], failures);
    for (int index = 0; index < SYNCS; index++)
      if (live_checks[index] == 0)
        fail($sformatf("%s was never checked with its source at 1", sync_names[index]));
    $display("STATUS SYNC RESET %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
