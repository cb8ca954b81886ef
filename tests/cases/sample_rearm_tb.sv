`timescale 1ns/1ps

module sample_rearm_tb;

  import cvk_model_pkg::*;

  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] COMMIT_ADDR = 12'h00C;
  localparam logic [11:0] SAMPLE_CTRL_ADDR = 12'h010;
  localparam logic [11:0] SAMPLE_X_ADDR = 12'h014;
  localparam logic [11:0] SAMPLE_Y_ADDR = 12'h018;
  localparam logic [11:0] SAMPLE_COUNT_ADDR = 12'h01C;
  localparam logic [31:0] SAMPLE_X = 32'h0040_0000;
  localparam logic [31:0] SAMPLE_Y = 32'h0003_0000;
  localparam int X0 = 0;
  localparam int X1 = 64;
  localparam int Y0 = 0;
  localparam int Y1 = 3;
  localparam int LINES = 4;
  localparam int COLUMNS = 20;
  localparam int LINK_TIMEOUT = 100;
  localparam int DONE_BOUND = 40;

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

  // clocks that can be stopped
  // A held clock makes no rising edge until it is released, and then rises
  // at once. hclk_edges counts the rising edges hclk may still make, -1
  // without a limit.
  bit vclk_hold;
  int hclk_edges = -1;

  always begin
    #0.455;
    if (vclk_hold)
      wait (!vclk_hold);
    vclk = 1'b1;
    #0.454;
    vclk = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #1.25;
      if (!hclk) begin
        if (hclk_edges == 0)
          wait (hclk_edges != 0);
        if (hclk_edges > 0)
          hclk_edges--;
      end
      hclk = ~hclk;
    end
  end

  longint vedge;
  longint hedge;

  always @(posedge vclk)
    vedge++;

  always @(posedge hclk)
    hedge++;

  int failures;
  string trial_name;

  function automatic void fail(input string message);
    $error("%s", message);
    failures++;
  endfunction

  // string-typed, so that both texts keep their own length
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  // frames
  typedef struct {
    bit valid;
    bit sof;
    bit eol;
    bit window_end;
    logic [35:0] rgb;
  } slot_t;

  slot_t slots[$];
  longint window_end_edge;

  typedef struct packed {
    longint count;
    longint sum_y;
    longint sum_s;
    longint sum_cb;
    longint sum_cr;
  } results_t;

  function automatic logic [35:0] pixel(input int scene, input int line, input int column);
    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
    red = 12'(300 + 411 * scene + 85 * line + 47 * column);
    green = 12'(2048 - 209 * scene + 49 * line + 25 * column);
    blue = 12'(256 + 291 * scene + 19 * line + 65 * column);
    return {red, green, blue};
  endfunction

  // each frame holds the same lines, so either frame gives the same results
  function automatic results_t add_frames(input int scene, input int idle, input int count);
    results_t results;
    int y, cb, cr, hue, sat;
    logic [35:0] rgb;

    window_end_edge = -1;
    repeat (idle)
      slots.push_back('{valid: 1'b0, sof: 1'b0, eol: 1'b0, window_end: 1'b0, rgb: '0});
    for (int frame = 0; frame < count; frame++) begin
      for (int line = 0; line < LINES; line++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          rgb = pixel(scene, line, column);
          slots.push_back('{valid: 1'b1, sof: line == 0 && column == 0, eol: column == COLUMNS - 1,
                            window_end: frame == 0 && line == Y1 && column == COLUMNS - 1, rgb: rgb});
          if (frame == 0 && column >= X0 && column <= X1 && line >= Y0 && line <= Y1) begin
            cvk_matrix(cvk_default_params(), int'(rgb[35:24]), int'(rgb[23:12]), int'(rgb[11:0]), y, cb, cr);
            cvk_cordic(cb, cr, hue, sat);
            results.count++;
            results.sum_y += y;
            results.sum_s += sat;
            results.sum_cb += cb;
            results.sum_cr += cr;
          end
        end
        repeat (4)
          slots.push_back('{valid: 1'b0, sof: 1'b0, eol: 1'b0, window_end: 1'b0, rgb: '0});
      end
      repeat (12)
        slots.push_back('{valid: 1'b0, sof: 1'b0, eol: 1'b0, window_end: 1'b0, rgb: '0});
    end
    return results;
  endfunction

  always @(posedge vclk) begin
    slot_t slot;
    #0.1;
    slot = '{valid: 1'b0, sof: 1'b0, eol: 1'b0, window_end: 1'b0, rgb: '0};
    if (slots.size() != 0)
      slot = slots.pop_front();
    pix_valid = slot.valid;
    pix_sof = slot.valid & slot.sof;
    pix_eol = slot.valid & slot.eol;
    if (slot.valid)
      pix_rgb = slot.rgb;
    if (slot.window_end)
      window_end_edge = vedge + 1;
  end

  task automatic wait_v(input int cycles);
    repeat (cycles) @(posedge vclk);
  endtask

  task automatic drain;
    while (slots.size() != 0)
      @(posedge vclk);
    wait_v(40);
  endtask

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
      fail($sformatf("%s write refused in %s", name, trial_name));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    transfer(1'b0, address, '0, value, error);
  endtask

  // SAMPLE_ARMED and SAMPLE_DONE are never read set together
  function automatic void check_status(input logic [31:0] status);
    if (status[7] && status[2])
      fail($sformatf("armed and done together: STATUS %h in %s", status, trial_name));
  endfunction

  task automatic expect_armed(input string when);
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] count;
    read_register(STATUS_ADDR, status);
    read_register(SAMPLE_CTRL_ADDR, control);
    read_register(SAMPLE_COUNT_ADDR, count);
    check_status(status);
    if (!status[7] || status[2] || control[1:0] != 2'b01 || count != 0)
      fail($sformatf("not armed %s: STATUS %h, SAMPLE_CTRL %h, SAMPLE_COUNT %h in %s", when, status, control, count,
                     trial_name));
  endtask

  // STATUS read in every hclk cycle until SAMPLE_DONE or the limit. With
  // stop_vclk set, vclk is held from the hclk edge at which the read data
  // first shows SAMPLE_DONE, before vclk can see the arm fall.
  bit stop_vclk;
  bit status_data_phase;
  bit arm_at_stop;

  always @(ahb_hrdata or status_data_phase or stop_vclk) begin
    if (stop_vclk && status_data_phase && ahb_hrdata[2] === 1'b1) begin
      vclk_hold = 1'b1;
      stop_vclk = 1'b0;
      arm_at_stop = dut.u_clock_ctrl.arm === 1'b1;
    end
  end

  task automatic poll_done(input int limit, output logic [31:0] status, output longint done_hedge,
                           output longint done_vedge, input bit rearm = 1'b0);
    int cycles;
    bit seen;

    done_hedge = -1;
    done_vedge = -1;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = STATUS_ADDR;
    @(posedge hclk);
    status_data_phase = 1'b1;
    while (!seen && cycles < limit) begin
      @(negedge hclk);
      status = ahb_hrdata;
      cycles++;
      check_status(status);
      if (status[2]) begin
        seen = 1'b1;
        done_hedge = hedge;
        done_vedge = vedge;
      end else if (!status[7]) begin
        fail($sformatf("arm lost: STATUS %h without SAMPLE_DONE in %s", status, trial_name));
      end
      @(posedge hclk);
    end
    #0.1;
    status_data_phase = 1'b0;
    if (seen && rearm) begin
      // the arm's address phase in the cycle after the read that showed the done
      ahb_hwrite = 1'b1;
      ahb_haddr = SAMPLE_CTRL_ADDR;
      @(posedge hclk);
      #0.1;
      ahb_hwdata = 32'h1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    if (seen && rearm && (ahb_hresp || !ahb_hreadyout))
      fail($sformatf("SAMPLE_CTRL write refused in %s", trial_name));
  endtask

  task automatic check_results(input results_t expected);
    logic [31:0] words[9];
    results_t seen;
    for (int index = 0; index < 9; index++)
      read_register(SAMPLE_COUNT_ADDR + 12'(4 * index), words[index]);
    seen.count = longint'(words[0]);
    seen.sum_y = longint'({words[2], words[1]});
    seen.sum_s = longint'({words[4], words[3]});
    seen.sum_cb = longint'({words[6], words[5]});
    seen.sum_cr = longint'({words[8], words[7]});
    if (seen != expected)
      fail($sformatf("result mismatch: %s read count %0d, sums Y %0d S %0d Cb %0d Cr %0d; the sampled frames give %0d, %0d %0d %0d %0d",
                     trial_name, seen.count, seen.sum_y, seen.sum_s, seen.sum_cb, seen.sum_cr, expected.count,
                     expected.sum_y, expected.sum_s, expected.sum_cb, expected.sum_cr));
  endtask

  task automatic wait_link;
    logic [31:0] status;
    int polls;
    do begin
      read_register(STATUS_ADDR, status);
      polls++;
    end while (status[5] && polls < LINK_TIMEOUT);
    if (status[5])
      fail($sformatf("link reset still set after %0d polls in %s", polls, trial_name));
  endtask

  task automatic hclk_reset;
    @(posedge hclk);
    #0.1;
    hrst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
    wait_link();
    write_register("SAMPLE_X", SAMPLE_X_ADDR, SAMPLE_X);
    write_register("SAMPLE_Y", SAMPLE_Y_ADDR, SAMPLE_Y);
  endtask

  // tallies
  int trials;
  int trials_failed;
  int recoveries;
  int failures_before;
  longint done_after_min = -1;
  longint done_after_max = -1;
  string failed_trials;

  // A trial that leaves the arm stuck is cleared by an hclk reset, so that
  // the next trial starts from a known state.
  task automatic begin_trial(input string name);
    logic [31:0] status;
    trial_name = name;
    trials++;
    failures_before = failures;
    read_register(STATUS_ADDR, status);
    if (status[7]) begin
      recoveries++;
      hclk_reset();
    end
  endtask

  task automatic end_trial(input longint done_after);
    if (done_after >= 0) begin
      if (done_after_min < 0 || done_after < done_after_min)
        done_after_min = done_after;
      if (done_after > done_after_max)
        done_after_max = done_after;
    end
    if (failures != failures_before) begin
      trials_failed++;
      failed_trials = {failed_trials, choose(failed_trials == "", "", "; "), trial_name};
    end
  endtask

  // the done within the bound, with the results of the sampled frames
  task automatic finish_sample(input results_t expected, input longint from_hedge, input string from_what,
                               output longint done_after);
    logic [31:0] status;
    logic [31:0] control;
    longint done_hedge;
    longint done_vedge;

    done_after = -1;
    poll_done(DONE_BOUND, status, done_hedge, done_vedge);
    if (done_hedge < 0) begin
      fail($sformatf("done missing: %s, STATUS %h for %0d hclk cycles of polling", trial_name, status, DONE_BOUND));
      return;
    end
    done_after = done_hedge - from_hedge;
    read_register(SAMPLE_CTRL_ADDR, control);
    if (status[7] || control[1:0] != 2'b10)
      fail($sformatf("done not clean: STATUS %h, SAMPLE_CTRL %h in %s", status, control, trial_name));
    check_results(expected);
    $display("TRIAL %s: SAMPLE_DONE read 1 %0d hclk cycles after %s, %0d pixels sampled", trial_name, done_after,
             from_what, expected.count);
  endtask

  // arm, frames and done with both clocks running
  task automatic running_trial(input string name, input int scene);
    results_t expected;
    longint done_after;
    begin_trial(name);
    write_register("SAMPLE_CTRL", SAMPLE_CTRL_ADDR, 32'h1);
    expect_armed("after the arm");
    expected = add_frames(scene, 10, 2);
    drain();
    finish_sample(expected, hedge, "the frames", done_after);
    end_trial(-1);
  endtask

  // hclk stops at the rising edge that ends the arm's data phase, or one
  // edge later, and runs again once vclk has sampled two frames
  task automatic hclk_stop_trial(input string name, input int scene, input int edges_after, input bit reset_first);
    results_t expected;
    longint restart_hedge;
    longint done_after;
    logic [31:0] read_data;
    bit error;

    begin_trial(name);
    if (reset_first) begin
      // a sample completed in vclk before the reset
      write_register("SAMPLE_CTRL", SAMPLE_CTRL_ADDR, 32'h1);
      void'(add_frames(scene + 10, 10, 1));
      while (slots.size() != 0)
        @(posedge vclk);
      wait_v(8);
      hclk_reset();
    end
    transfer(1'b1, SAMPLE_CTRL_ADDR, 32'h1, read_data, error);
    hclk_edges = edges_after;
    if (error)
      fail($sformatf("SAMPLE_CTRL write refused in %s", trial_name));
    expected = add_frames(scene, 10, 2);
    drain();
    restart_hedge = hedge;
    hclk_edges = -1;
    finish_sample(expected, restart_hedge, "hclk ran again", done_after);
    end_trial(done_after);
  endtask

  // The arm follows the done as fast as a master can write it, and hclk
  // stops at the end of its data phase. hclk may still hold the old done
  // then, so the sample can wait for a frame after hclk runs again.
  int quick_during;
  int quick_after;

  task automatic quick_rearm_trial(input string name, input int scene, input int idle);
    results_t expected;
    logic [31:0] status;
    longint done_hedge;
    longint done_vedge;
    longint restart_hedge;
    longint done_after;

    begin_trial(name);
    write_register("SAMPLE_CTRL", SAMPLE_CTRL_ADDR, 32'h1);
    void'(add_frames(scene + 10, idle, 1));
    poll_done(DONE_BOUND + 60, status, done_hedge, done_vedge, 1'b1);
    if (done_hedge < 0) begin
      fail($sformatf("done missing: %s, STATUS %h before the arm", trial_name, status));
      end_trial(-1);
      return;
    end
    hclk_edges = 1;
    expected = add_frames(scene, 10, 2);
    drain();
    restart_hedge = hedge;
    hclk_edges = -1;
    void'(add_frames(scene, 0, 2));
    poll_done(DONE_BOUND + 90, status, done_hedge, done_vedge);
    done_after = -1;
    if (done_hedge < 0) begin
      fail($sformatf("done missing: %s, STATUS %h after hclk ran again with frames going on", trial_name, status));
    end else begin
      done_after = done_hedge - restart_hedge;
      check_results(expected);
      if (done_after > DONE_BOUND)
        quick_after++;
      else
        quick_during++;
      $display("TRIAL %s: SAMPLE_DONE read 1 %0d hclk cycles after hclk ran again, %s", trial_name, done_after,
               choose(done_after > DONE_BOUND, "from a frame sampled after the restart",
                      "from the frames sampled while hclk was stopped"));
    end
    drain();
    end_trial(-1);
  endtask

  // The done is taken and vclk is held at that hclk edge, the arm written
  // again at once, then vclk runs new frames. The done must follow a new
  // sample of those frames.
  task automatic vclk_stop_trial(input string name, input int scene);
    results_t expected;
    logic [31:0] status;
    longint done_hedge;
    longint done_vedge;
    longint done_after;

    begin_trial(name);
    write_register("SAMPLE_CTRL", SAMPLE_CTRL_ADDR, 32'h1);
    void'(add_frames(scene + 10, 10, 1));
    arm_at_stop = 1'b0;
    stop_vclk = 1'b1;
    poll_done(DONE_BOUND + 60, status, done_hedge, done_vedge);
    stop_vclk = 1'b0;
    if (done_hedge < 0 || !vclk_hold) begin
      fail($sformatf("done missing: %s, STATUS %h before vclk was stopped", trial_name, status));
      vclk_hold = 1'b0;
      end_trial(-1);
      return;
    end
    if (!arm_at_stop)
      fail($sformatf("vclk was stopped after it had seen the arm fall in %s", trial_name));

    write_register("SAMPLE_CTRL", SAMPLE_CTRL_ADDR, 32'h1);
    expect_armed("after the arm with vclk stopped");
    repeat (20) @(posedge hclk);
    expect_armed("20 hclk cycles later");

    vclk_hold = 1'b0;
    expected = add_frames(scene, 30, 2);
    poll_done(DONE_BOUND + 120, status, done_hedge, done_vedge);
    done_after = -1;
    if (done_hedge < 0) begin
      fail($sformatf("done missing: %s, STATUS %h after vclk ran again", trial_name, status));
    end else begin
      if (window_end_edge < 0)
        fail($sformatf("stale done: %s, SAMPLE_DONE read 1 at vclk edge %0d, before the new frames reached the window's last pixel",
                       trial_name, done_vedge));
      else if (done_vedge <= window_end_edge)
        fail($sformatf("stale done: %s, SAMPLE_DONE read 1 at vclk edge %0d, before the window's last pixel at edge %0d",
                       trial_name, done_vedge, window_end_edge));
      else
        done_after = done_vedge - window_end_edge;
      check_results(expected);
    end
    drain();
    end_trial(-1);
    if (done_after >= 0)
      $display("TRIAL %s: SAMPLE_DONE read 1 %0d vclk edges after the window's last pixel of the new frames",
               trial_name, done_after);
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
    trial_name = "setup";
    wait_link();
    write_register("COMMIT", COMMIT_ADDR, 32'h1);
    do begin
      read_register(STATUS_ADDR, status);
      polls++;
    end while ((status[1] || status[6]) && polls < LINK_TIMEOUT);
    if (status[1] || status[6])
      fail("the first commit did not complete");
    write_register("SAMPLE_X", SAMPLE_X_ADDR, SAMPLE_X);
    write_register("SAMPLE_Y", SAMPLE_Y_ADDR, SAMPLE_Y);

    running_trial("first sample", 0);
    running_trial("second arm", 1);
    hclk_stop_trial("hclk stopped at the arm's last edge", 2, 1, 1'b0);
    hclk_stop_trial("hclk stopped one edge later", 3, 2, 1'b0);
    hclk_stop_trial("arm after an hclk reset, hclk stopped", 4, 1, 1'b1);
    for (int idle = 10; idle < 16; idle++)
      quick_rearm_trial($sformatf("arm at once after the done, hclk stopped, %0d idle cycles", idle), 6 + idle % 2,
                        idle);
    vclk_stop_trial("vclk stopped at the done, arm written again", 5);

    $display("SAMPLE REARM: %0d trials, %0d failed%s; %s; arm at once after the done: sampled while hclk was stopped %0d, after it ran again %0d; %0d hclk resets to clear a stuck arm; %0d failures",
             trials, trials_failed, choose(failed_trials == "", "", {" (", failed_trials, ")"}),
             choose(done_after_min < 0, "no done after hclk ran again",
                    $sformatf("done %0d to %0d hclk cycles after hclk ran again", done_after_min, done_after_max)),
             quick_during, quick_after, recoveries, failures);
    $display("SAMPLE REARM %s", choose(failures == 0, "PASS", "FAIL"));
    $finish;
  end

endmodule
