`timescale 1ns/1ps

module commit_race_tb;

  import cvk_model_pkg::*;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] COMMIT_ADDR = 12'h00C;
  localparam logic [11:0] LAT_INDEX_ADDR = 12'h040;
  localparam logic [11:0] LAT_DATA_LO_ADDR = 12'h044;
  localparam logic [11:0] LAT_DATA_HI_ADDR = 12'h048;
  localparam logic [11:0] BACK_R_ADDR = 12'h14C;
  localparam int WEIGHT_BITS = cvk_pkg::WEIGHT_BITS;
  localparam int LATENCY = 28;
  localparam int OUTPUT_LOAD = 23;
  localparam int LINK_TIMEOUT = 100;
  localparam int POLL_TIMEOUT = 200;
  localparam int HAMMER_LIMIT = 300;
  localparam int SPILL = 576;
  localparam int LATE_BACK_R = 'hC08;
  localparam int REPORT_LIMIT = 3;

  localparam int OLD_SET = 0;
  localparam int NEW_SET = 1;
  localparam int LATE_SET = 2;

  localparam int CASE_IDLE = 0;
  localparam int CASE_IDLE_ZERO = 1;
  localparam int CASE_ENABLE = 2;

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

  longint vedge;

  always @(posedge vclk)
    vedge++;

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

  // parameter sets
  cvk_params_t sets[3];

  function automatic cvk_params_t make_set(input int kind, input int idle_cycles);
    cvk_params_t p;
    p = cvk_default_params();
    p.idle_cycles = idle_cycles;
    if (kind == OLD_SET) begin
      p.cy = 'h300;
      p.ch = 'h500;
      p.cs = 'h200;
      p.wy = 16;
      p.wh = 12;
      p.ws = 20;
      p.inner = 'h80;
      p.outer = 'h2400;
      p.gain = 'h800;
      p.br = 'h040;
      p.bg = 'h3A0;
      p.bb = 'h0F0;
    end else begin
      p.cy = 'h380;
      p.ch = 'h440;
      p.cs = 'h260;
      p.wy = 20;
      p.wh = 16;
      p.ws = 12;
      p.inner = 'h100;
      p.outer = 'h2800;
      p.gain = 'h600;
      p.br = kind == LATE_SET ? LATE_BACK_R : 'h201;
      p.bg = 'h0C0;
      p.bb = 'h155;
    end
    return p;
  endfunction

  function automatic string set_name(input int kind);
    case (kind)
      OLD_SET: return "the old set";
      NEW_SET: return "the committed set";
      default: return $sformatf("the committed set with the later BACK_R write 0x%03h", LATE_BACK_R);
    endcase
  endfunction

  // pixels
  logic [35:0] palette[$];

  initial begin
    palette = '{36'h688_2A0_1F0, 36'h300_900_250, 36'h7C0_7A0_780, 36'h150_B40_3C0, 36'hA20_310_540,
                36'h050_060_E00, 36'h688_5C0_4A0};
  end

  typedef struct {
    bit valid;
    bit sof;
    bit eol;
    logic [35:0] rgb;
    int frame;
  } slot_t;

  typedef struct {
    logic [35:0] rgb;
    bit sof;
    bit eol;
    int frame;
    int position;
  } sent_t;

  slot_t slots[$];
  sent_t sent[$];
  int frames;
  int frames_started;
  int frame_pixels[int];
  longint frame_sof_edge[int];
  bit frame_tagged[int];
  bit frame_landed[int];
  int position;

  function automatic int add_frame(input int pixels, input int offset);
    frames++;
    frame_pixels[frames] = pixels;
    for (int index = 0; index < pixels; index++)
      slots.push_back('{valid: 1'b1, sof: index == 0, eol: index == pixels - 1,
                        rgb: palette[(index + offset) % palette.size()], frame: frames});
    return frames;
  endfunction

  function automatic void add_gap(input int cycles);
    repeat (cycles)
      slots.push_back('{valid: 1'b0, sof: 1'b0, eol: 1'b0, rgb: '0, frame: 0});
  endfunction

  // A slot is driven 100 ps after a rising edge and sampled at the next.
  always @(posedge vclk) begin
    slot_t slot;
    #0.1;
    slot = '{valid: 1'b0, sof: 1'b0, eol: 1'b0, rgb: '0, frame: 0};
    if (slots.size() != 0)
      slot = slots.pop_front();
    pix_valid = slot.valid;
    pix_sof = slot.valid & slot.sof;
    pix_eol = slot.valid & slot.eol;
    if (slot.valid) begin
      pix_rgb = slot.rgb;
      if (slot.sof) begin
        position = 0;
        frame_sof_edge[slot.frame] = vedge + 1;
        frames_started = slot.frame;
      end
      sent.push_back('{rgb: slot.rgb, sof: slot.sof, eol: slot.eol, frame: slot.frame, position: position});
      position++;
    end
  end

  // whether a start of frame took the tagged load, and whether the
  // synchronized request arrived in its cycle
  bit request_before;

  always @(negedge vclk) begin
    if (pix_valid && pix_sof) begin
      frame_tagged[frames_started] = dut.u_clock_ctrl.tag_in === 1'b1;
      frame_landed[frames_started] = dut.u_clock_ctrl.commit_req_sync === 1'b1 && !request_before;
    end
    request_before = dut.u_clock_ctrl.commit_req_sync === 1'b1;
  end

  // keys
  typedef struct {
    logic [35:0] rgb;
    int frame;
    int position;
    logic [11:0] alpha;
    logic [35:0] fg;
    logic [9:0] shadow;
  } key_t;

  key_t keys[$];
  int keys_checked;

  always @(posedge vclk) begin
    sent_t pixel;
    if (key_valid === 1'b1) begin
      if (sent.size() == 0) begin
        fail($sformatf("key mismatch: %s, a key with no pixel behind it at vclk edge %0d", trial_name, vedge));
      end else begin
        pixel = sent.pop_front();
        if (key_sof !== pixel.sof || key_eol !== pixel.eol)
          fail($sformatf("key mismatch: %s, pixel %0d of a frame, key_sof %b key_eol %b, expected %b %b", trial_name,
                         pixel.position, key_sof, key_eol, pixel.sof, pixel.eol));
        keys.push_back('{rgb: pixel.rgb, frame: pixel.frame, position: pixel.position, alpha: key_alpha,
                         fg: key_fg, shadow: key_shadow});
      end
    end
  end

  function automatic logic [57:0] model_key(input int kind, input logic [35:0] rgb);
    int alpha, red, green, blue, shadow;
    cvk_key(sets[kind], WEIGHT_BITS, int'(rgb[35:24]), int'(rgb[23:12]), int'(rgb[11:0]), alpha, red, green, blue,
            shadow);
    return {12'(alpha), 12'(red), 12'(green), 12'(blue), 10'(shadow)};
  endfunction

  // Every key of a frame must come from one set that the frame may use.
  function automatic int check_frame(input string role, input int frame, input int allowed);
    int matching;
    int count;
    int chosen;
    int reference;
    int reported;
    logic [57:0] seen;
    logic [57:0] expected;

    matching = 3'b111;
    foreach (keys[index]) begin
      if (keys[index].frame == frame) begin
        count++;
        seen = {keys[index].alpha, keys[index].fg, keys[index].shadow};
        for (int kind = 0; kind < 3; kind++)
          if (seen !== model_key(kind, keys[index].rgb))
            matching &= ~(1 << kind);
      end
    end
    keys_checked += count;
    if (count != frame_pixels[frame])
      fail($sformatf("key mismatch: %s, %s gave %0d keys for %0d pixels", trial_name, role, count,
                     frame_pixels[frame]));

    chosen = -1;
    for (int kind = 0; kind < 3; kind++)
      if (chosen < 0 && (allowed & matching & (1 << kind)) != 0)
        chosen = kind;
    if (chosen >= 0 || count == 0)
      return chosen;

    reference = (allowed & (1 << NEW_SET)) != 0 ? NEW_SET : OLD_SET;
    foreach (keys[index]) begin
      if (keys[index].frame == frame) begin
        seen = {keys[index].alpha, keys[index].fg, keys[index].shadow};
        expected = model_key(reference, keys[index].rgb);
        if (seen !== expected && reported < REPORT_LIMIT) begin
          reported++;
          fail($sformatf("key mismatch: %s, %s pixel %0d rgb %h: key_fg %h alpha %0d shadow %0d, %s gives key_fg %h alpha %0d shadow %0d%s",
                         trial_name, role, keys[index].position, keys[index].rgb, seen[45:10], seen[57:46],
                         seen[9:0], set_name(reference), expected[45:10], expected[57:46], expected[9:0],
                         choose(seen === model_key(LATE_SET, keys[index].rgb), {", as ", set_name(LATE_SET), " does"}, "")));
        end
      end
    end
    if ((matching & (1 << LATE_SET)) != 0)
      fail($sformatf("key mismatch: %s, %s was keyed entirely with %s", trial_name, role, set_name(LATE_SET)));
    else if (reported == 0)
      fail($sformatf("key mismatch: %s, %s mixes parameter sets", trial_name, role));
    return -1;
  endfunction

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

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    transfer(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("write of %h to 0x%03h refused in %s", data, address, trial_name));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    transfer(1'b0, STATUS_ADDR, '0, status, error);
  endtask

  task automatic wait_status(input string what, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    int polls;
    do begin
      read_status(status);
      polls++;
    end while ((status & mask) != value && polls < POLL_TIMEOUT);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS still %h after %0d polls in %s", what, status, polls, trial_name));
  endtask

  // CTRL, then COMMIT in the next address phase
  task automatic write_enable_commit;
    bit error;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = CTRL_ADDR;
    @(posedge hclk);
    #0.1;
    ahb_haddr = COMMIT_ADDR;
    ahb_hwdata = 32'h1;
    @(negedge hclk);
    error = !ahb_hreadyout;
    while (!ahb_hreadyout)
      @(negedge hclk);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    error |= ahb_hresp;
    while (!ahb_hreadyout)
      @(negedge hclk);
    @(posedge hclk);
    if (error)
      fail($sformatf("CTRL and COMMIT written back to back, one refused in %s", trial_name));
  endtask

  // BACK_R writes in every address phase that the slave takes, until one
  // ends with OKAY
  task automatic hammer_back_r(output longint clear_edge, output longint okay_edge, output int refused);
    bit in_data;
    bit ready;
    bit response;
    bit done;
    longint data_edge;

    refused = 0;
    clear_edge = -1;
    okay_edge = -1;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = BACK_R_ADDR;
    ahb_hwdata = 32'(LATE_BACK_R);
    while (!done && refused < HAMMER_LIMIT) begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      @(posedge hclk);
      if (in_data && ready) begin
        if (response) begin
          refused++;
        end else begin
          done = 1'b1;
          clear_edge = data_edge;
          okay_edge = vedge;
        end
      end
      if (ready) begin
        in_data = 1'b1;
        data_edge = vedge;
      end
    end
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    while (!ahb_hreadyout)
      @(negedge hclk);
    if (!done)
      fail($sformatf("commit never acknowledged: %0d BACK_R writes refused in %s", refused, trial_name));
  endtask

  // parameter registers that differ from their reset values
  task automatic write_set(input cvk_params_t p);
    write_register(12'h130, 32'(p.cy));
    write_register(12'h134, 32'(p.ch));
    write_register(12'h138, 32'(p.cs));
    write_register(12'h13C, 32'((p.ws << 16) | (p.wh << 8) | p.wy));
    write_register(12'h140, 32'(p.inner));
    write_register(12'h144, 32'(p.outer));
    write_register(12'h148, 32'(p.gain));
    write_register(12'h14C, 32'(p.br));
    write_register(12'h150, 32'(p.bg));
    write_register(12'h154, 32'(p.bb));
    write_register(12'h158, 32'(p.idle_cycles));
  endtask

  task automatic commit_set(input cvk_params_t p);
    write_set(p);
    write_register(COMMIT_ADDR, 32'h1);
    wait_status("commit while stopped", 32'h42, 32'h0);
  endtask

  task automatic stop_keyer;
    write_register(CTRL_ADDR, 32'h0);
    wait_status("keyer stop", 32'h1, 32'h0);
  endtask

  task automatic wait_v(input int cycles);
    repeat (cycles) @(posedge vclk);
  endtask

  task automatic drain;
    while (slots.size() != 0)
      @(posedge vclk);
    wait_v(LATENCY + 8);
  endtask

  // lattice
  // Every node has the same spill, so each pixel's spill is exactly SPILL
  // while alpha and shadow still vary over the cell.
  function automatic logic [31:0] node_value(input int l, h, s);
    return cvk_pack_node(2000 + 90 * l + 37 * h + 11 * s, SPILL, (40 * l + 17 * h + 9 * s) % 1024);
  endfunction

  bit word_needed[int];

  function automatic void cover_pixel(input logic [35:0] rgb);
    int y, cb, cr, hue, sat;
    int li, hi, si;
    cvk_matrix(cvk_default_params(), int'(rgb[35:24]), int'(rgb[23:12]), int'(rgb[11:0]), y, cb, cr);
    cvk_cordic(cb, cr, hue, sat);
    li = (y * 15) >> 12;
    hi = hue >> 8;
    si = (sat * 15) >> 12;
    for (int dl = 0; dl < 2; dl++)
      for (int dh = 0; dh < 2; dh++)
        for (int ds = 0; ds < 2; ds++)
          word_needed[cvk_word_index(li + dl, (hi + dh) & 15, si + ds)] = 1'b1;
  endfunction

  task automatic load_lattice;
    logic [31:0] status;
    logic [63:0] data;
    int l, h, s_low, s_high;
    int free;
    int words;

    foreach (palette[index])
      cover_pixel(palette[index]);
    foreach (word_needed[index]) begin
      cvk_index_node(index, 0, l, h, s_low);
      cvk_index_node(index, 1, l, h, s_high);
      data = cvk_pack_word(node_value(l, h, s_low), node_value(l, h, s_high));
      cvk_lattice_write(index, data);
      while (free == 0) begin
        read_status(status);
        free = int'(status[11:8]);
      end
      write_register(LAT_INDEX_ADDR, 32'(index));
      write_register(LAT_DATA_LO_ADDR, data[31:0]);
      write_register(LAT_DATA_HI_ADDR, data[63:32]);
      free--;
      words++;
    end
    wait_status("lattice queue empty", 32'hF00, 32'h800);
    $display("lattice: %0d words, spill %0d at every node", words, SPILL);
  endtask

  // tallies, by case
  string case_name[3] = '{"IDLE_CYCLES 98", "IDLE_CYCLES 0", "ENABLE and COMMIT back to back"};
  int case_trials[3];
  int case_tagged[3];
  int case_at_once[3];
  int case_landed[3];
  int case_keys[3];
  int case_failures[3];
  longint case_ack_min[3] = '{-1, -1, -1};
  longint case_ack_max[3] = '{-1, -1, -1};

  // the frames around the commit and its acknowledge
  task automatic judge(input int case_index, input int frame_before, input int frame_first, input int allowed,
                       input int frame_after, input longint clear_edge, input int refused);
    longint sof_edge;
    longint ack_edges;
    int kind;

    sof_edge = frame_sof_edge[frame_first];
    ack_edges = clear_edge - sof_edge;
    if (frame_before > 0)
      void'(check_frame("the line", frame_before, 1 << OLD_SET));
    kind = check_frame("the first frame after the commit", frame_first, allowed);
    void'(check_frame("the next frame", frame_after, 1 << NEW_SET));

    // The output unit loads last, as the tagged pixel enters stage 24, 23
    // edges after the start of frame was sampled.
    if (frame_tagged[frame_first]) begin
      case_tagged[case_index]++;
      if (clear_edge >= 0 && clear_edge < sof_edge + OUTPUT_LOAD)
        fail($sformatf("early commit acknowledge: %s, COMMIT_PENDING had cleared by vclk edge %0d, %0d edges after the tagged start of frame, where the first BACK_R write to end with OKAY began its data phase; the output unit loads at edge %0d",
                       trial_name, clear_edge, ack_edges, sof_edge + OUTPUT_LOAD));
      if (case_ack_min[case_index] < 0 || ack_edges < case_ack_min[case_index])
        case_ack_min[case_index] = ack_edges;
      if (ack_edges > case_ack_max[case_index])
        case_ack_max[case_index] = ack_edges;
    end else if (kind == NEW_SET) begin
      case_at_once[case_index]++;
    end
    if (frame_landed[frame_first])
      case_landed[case_index]++;
    $display("TRIAL %s: start of frame at vclk edge %0d, %s%s, keyed with %s, %0d BACK_R writes refused, the first OKAY one's data phase %0d edges after the start of frame",
             trial_name, sof_edge, choose(frame_tagged[frame_first], "tagged", "untagged"),
             choose(frame_landed[frame_first], " in the cycle of the synchronized request", ""),
             choose(kind < 0, "no single set", set_name(kind < 0 ? 0 : kind)), refused, ack_edges);
  endtask

  // A line of 200 pixels, the new set and its commit written during it, then
  // exactly gap empty cycles and a frame of 60 pixels. BACK_R is written
  // from the commit on until a write ends with OKAY.
  task automatic idle_trial(input int case_index, input int idle_cycles, input int gap);
    int frame_line;
    int frame_next;
    int frame_after;
    int failures_before;
    longint line_end;
    longint commit_end;
    longint clear_edge;
    longint okay_edge;
    int refused;
    logic [31:0] status;

    failures_before = failures;
    trial_name = $sformatf("IDLE_CYCLES %0d, %0d empty cycles", idle_cycles, gap);
    case_trials[case_index]++;
    keys.delete();
    stop_keyer();
    sets[OLD_SET] = make_set(OLD_SET, idle_cycles);
    sets[NEW_SET] = make_set(NEW_SET, idle_cycles);
    sets[LATE_SET] = make_set(LATE_SET, idle_cycles);
    commit_set(sets[OLD_SET]);
    write_register(CTRL_ADDR, 32'h1);
    wait_v(8);

    frame_line = add_frame(200, 0);
    add_gap(gap);
    frame_next = add_frame(60, 3);
    while (frames_started < frame_line)
      @(posedge vclk);
    line_end = frame_sof_edge[frame_line] + 199;

    write_set(sets[NEW_SET]);
    write_register(COMMIT_ADDR, 32'h1);
    commit_end = vedge;
    read_status(status);
    if (!status[1])
      fail($sformatf("COMMIT_PENDING read 0 right after the commit in %s", trial_name));
    if (commit_end >= line_end)
      fail($sformatf("the commit was written after the line had ended in %s", trial_name));
    hammer_back_r(clear_edge, okay_edge, refused);

    drain();
    add_gap(40);
    frame_after = add_frame(30, 5);
    drain();
    judge(case_index, frame_line, frame_next, 1 << NEW_SET, frame_after, clear_edge, refused);
    case_keys[case_index] += keys.size();
    case_failures[case_index] += failures - failures_before;
  endtask

  // Stopped and idle, ENABLE and COMMIT written back to back, and the start
  // of frame sampled sof_after vclk edges after the hclk edge that ends the
  // commit's data phase.
  task automatic enable_trial(input int sof_after);
    int frame_first;
    int frame_after;
    int failures_before;
    longint commit_end;
    longint clear_edge;
    longint okay_edge;
    int refused;

    failures_before = failures;
    trial_name = $sformatf("ENABLE and COMMIT back to back, start of frame %0d vclk edges after the commit", sof_after);
    case_trials[CASE_ENABLE]++;
    keys.delete();
    stop_keyer();
    sets[OLD_SET] = make_set(OLD_SET, 40);
    sets[NEW_SET] = make_set(NEW_SET, 40);
    sets[LATE_SET] = make_set(LATE_SET, 40);
    commit_set(sets[OLD_SET]);
    wait_v(120);
    write_set(sets[NEW_SET]);

    // slots pushed at the edge are first driven after the next vclk edge
    write_enable_commit();
    commit_end = vedge;
    add_gap(sof_after - 2);
    frame_first = add_frame(40, 2);
    hammer_back_r(clear_edge, okay_edge, refused);
    drain();
    if (frame_sof_edge[frame_first] - commit_end != sof_after)
      fail($sformatf("start of frame sampled %0d edges after the commit, not %0d", frame_sof_edge[frame_first] - commit_end,
                     sof_after));

    add_gap(40);
    frame_after = add_frame(30, 4);
    drain();
    // A start of frame within 4 vclk cycles of the write may use either set.
    judge(CASE_ENABLE, 0, frame_first, sof_after <= 4 ? (1 << OLD_SET) | (1 << NEW_SET) : 1 << NEW_SET, frame_after, clear_edge, refused);
    case_keys[CASE_ENABLE] += keys.size();
    case_failures[CASE_ENABLE] += failures - failures_before;
  endtask

  task automatic wait_link;
    logic [31:0] status;
    int polls;
    do begin
      read_status(status);
      polls++;
    end while (status[5] && polls < LINK_TIMEOUT);
    if (status[5])
      fail($sformatf("link reset still set after %0d polls", polls));
  endtask

  initial begin
    repeat (8) @(posedge vclk);
    #0.2;
    vrst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
    trial_name = "setup";
    wait_link();
    load_lattice();

    for (int gap = 97; gap <= 99; gap++)
      idle_trial(CASE_IDLE, 98, gap);
    for (int gap = 31; gap <= 33; gap++)
      idle_trial(CASE_IDLE_ZERO, 0, gap);
    for (int sof_after = 2; sof_after <= 6; sof_after++)
      enable_trial(sof_after);

    if (case_landed[CASE_ENABLE] == 0)
      fail("no start of frame landed in the cycle of the synchronized commit request");
    if (case_tagged[CASE_IDLE] == 0 || case_tagged[CASE_IDLE_ZERO] == 0)
      fail("no start of frame took the tagged load at the idle time");

    $display("COMMIT RACE: %s: %0d trials, %0d tagged (acknowledge %0d to %0d edges after the start of frame), %0d loaded at once, %0d keys, %0d failures; %s: %0d trials, %0d tagged (%0d to %0d), %0d loaded at once, %0d keys, %0d failures; %s: %0d trials, %0d landed on the synchronized request, %0d tagged, %0d keys, %0d failures; %0d keys checked, %0d failures",
             case_name[0], case_trials[0], case_tagged[0], case_ack_min[0], case_ack_max[0], case_at_once[0],
             case_keys[0], case_failures[0],
             case_name[1], case_trials[1], case_tagged[1], case_ack_min[1], case_ack_max[1], case_at_once[1],
             case_keys[1], case_failures[1],
             case_name[2], case_trials[2], case_landed[2], case_tagged[2], case_keys[2], case_failures[2],
             keys_checked, failures);
    $display("COMMIT RACE %s", choose(failures == 0, "PASS", "FAIL"));
    $finish;
  end

endmodule
