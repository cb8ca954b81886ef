package macro_enables_pkg;

  localparam int MAX_REPORTS = 20;

  // macros by bank and half, half 0 for the lower or wide macro and 1 for the upper
  string   names [8][2];
  int      halves = 0;
  bit      seen [8][2];
  logic    ce [8][2];
  logic    we [8][2];
  bit      edge_open = 1'b0;
  bit      judging = 1'b0;

  // counts
  int      lookup_enables [8][2];
  int      write_enables [8][2];
  longint  edges = 0;
  longint  unjudged_edges = 0;
  longint  lookups = 0;
  longint  writes = 0;
  longint  stopped_edges = 0;
  longint  stopped_quiet_edges = 0;
  int      failures = 0;
  bit      reported = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("macro enables at %0.3f ns: %s", $realtime, message);
  endfunction

  // the bank is the only digit below u_lattice and the half is named lower or upper,
  // in the RTL hierarchy and in a netlist's flat escaped names alike
  function automatic void place(input string path, input int width_halves, output int bank, output int half);
    string below;
    int digits;
    int start;

    bank = -1;
    half = -1;
    start = -1;
    for (int i = 0; i + 9 <= path.len(); i++)
      if (path.substr(i, i + 8) == "u_lattice")
        start = i + 9;
    if (start < 0) begin
      fail($sformatf("no u_lattice in the macro path %s", path));
      return;
    end
    below = path.substr(start, path.len() - 1);

    digits = 0;
    for (int i = 0; i < below.len(); i++)
      if (below[i] >= "0" && below[i] <= "9") begin
        digits++;
        bank = below[i] - "0";
      end
    if (digits != 1 || bank > 7) begin
      fail($sformatf("no single bank digit in the macro path %s", path));
      bank = -1;
      return;
    end

    if (width_halves == 1) begin
      half = 0;
      return;
    end
    for (int i = 0; i + 5 <= below.len(); i++) begin
      if (below.substr(i, i + 4) == "lower")
        half = half < 0 ? 0 : 2;
      if (below.substr(i, i + 4) == "upper")
        half = half < 0 ? 1 : 2;
    end
    if (half < 0 || half > 1) begin
      fail($sformatf("not one of lower and upper in the macro path %s", path));
      half = -1;
    end
  endfunction

  function automatic void enroll(input string path, input int width_halves, output int bank, output int half);
    place(path, width_halves, bank, half);
    if (bank < 0 || half < 0)
      return;
    if (halves != 0 && halves != width_halves)
      fail($sformatf("macros of both widths, %s among them", path));
    halves = width_halves;
    if (names[bank][half] != "")
      fail($sformatf("%s and %s both taken as bank %0d half %0d", names[bank][half], path, bank, half));
    names[bank][half] = path;
  endfunction

  // a macro's pins at its clock edge; true for the first macro of the edge
  function automatic bit record(input int bank, input int half, input logic ce_in, input logic we_in);
    bit first;
    first = !edge_open;
    edge_open = 1'b1;
    if (bank >= 0 && half >= 0) begin
      seen[bank][half] = 1'b1;
      ce[bank][half] = ce_in;
      we[bank][half] = we_in;
    end
    return first;
  endfunction

  function automatic string pins(input int bank);
    if (halves == 2)
      return $sformatf("ce %b/%b we %b/%b (lower/upper)", ce[bank][0], ce[bank][1], we[bank][0], we[bank][1]);
    return $sformatf("ce %b we %b", ce[bank][0], we[bank][0]);
  endfunction

  // every bank at one edge
  // judged from the first edge with every enable known, because they are unknown until the first reset
  function automatic void judge_edge(input bit stopped);
    bit any_unknown;
    bit any_write;

    edge_open = 1'b0;
    edges++;
    any_unknown = 1'b0;
    for (int bank = 0; bank < 8; bank++)
      for (int half = 0; half < halves; half++)
        if (!seen[bank][half] || $isunknown(ce[bank][half]) || (ce[bank][half] === 1'b1 && $isunknown(we[bank][half])))
          any_unknown = 1'b1;
    if (!judging && !any_unknown)
      judging = 1'b1;
    if (!judging) begin
      unjudged_edges++;
      foreach (seen[bank, half])
        seen[bank][half] = 1'b0;
      return;
    end

    any_write = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      int enabled;
      int writing;
      enabled = 0;
      writing = 0;
      for (int half = 0; half < halves; half++) begin
        if (!seen[bank][half])
          fail($sformatf("bank %0d half %0d had no clock edge", bank, half));
        else if ($isunknown(ce[bank][half]) || (ce[bank][half] === 1'b1 && $isunknown(we[bank][half])))
          fail($sformatf("bank %0d unknown enable: %s", bank, pins(bank)));
        if (ce[bank][half] === 1'b1) begin
          enabled++;
          if (we[bank][half] === 1'b1)
            writing++;
        end
      end

      if (writing > 0) begin
        writes++;
        any_write = 1'b1;
        for (int half = 0; half < halves; half++)
          if (ce[bank][half] === 1'b1)
            write_enables[bank][half]++;
        if (writing != halves)
          fail($sformatf("bank %0d host write without every macro written: %s", bank, pins(bank)));
      end else if (enabled > 0) begin
        lookups++;
        for (int half = 0; half < halves; half++)
          if (ce[bank][half] === 1'b1)
            lookup_enables[bank][half]++;
        if (enabled != 1)
          fail($sformatf("bank %0d lookup with %0d macros enabled: %s", bank, enabled, pins(bank)));
        if (stopped)
          fail($sformatf("bank %0d lookup with the keyer stopped: %s", bank, pins(bank)));
      end
    end

    if (stopped) begin
      stopped_edges++;
      if (!any_write)
        stopped_quiet_edges++;
    end
    foreach (seen[bank, half])
      seen[bank][half] = 1'b0;
  endfunction

  function automatic void report(input bit stopped_known);
    longint lookup_total;
    longint write_total;
    int found;

    if (reported)
      return;
    reported = 1'b1;
    if (!stopped_known)
      fail("the stopped keyer is known only with +cleared_fields");

    found = 0;
    lookup_total = 0;
    write_total = 0;
    for (int bank = 0; bank < 8; bank++)
      for (int half = 0; half < halves; half++)
        if (names[bank][half] != "") begin
          found++;
          lookup_total += lookup_enables[bank][half];
          write_total += write_enables[bank][half];
          $display("macro bank %0d %s: %0d enables, %0d in lookups, %0d in writes (%s)", bank,
                   halves == 1 ? "wide" : half ? "upper" : "lower", lookup_enables[bank][half] + write_enables[bank][half],
                   lookup_enables[bank][half], write_enables[bank][half], names[bank][half]);
        end
    if (halves == 0 || found != 8 * halves)
      fail($sformatf("%0d macros found in eight banks", found));
    if (lookups == 0 || writes == 0 || stopped_edges == 0)
      fail($sformatf("the run reached %0d lookups, %0d writes and %0d edges with the keyer stopped", lookups, writes,
                     stopped_edges));
    if (failures > MAX_REPORTS)
      $display("%0d more macro enable failures not shown", failures - MAX_REPORTS);
    $display("MACRO ENABLES: %0d macros, %0d edges judged (%0d before the enables were known), %0d bank lookups, %0d bank writes, %0d macro enables (%0d in lookups, %0d in writes), %0d edges with the keyer stopped (%0d without a write), %0d failures",
             found, edges - unjudged_edges, unjudged_edges, lookups, writes, lookup_total + write_total, lookup_total,
             write_total, stopped_edges, stopped_quiet_edges, failures);
    $display("MACRO ENABLES %s", failures == 0 ? "PASS" : "FAIL");
  endfunction

endpackage

// counting models of the two lattice macros, to be compiled in place of
// the bench's models; they report to the package at every clock edge

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];
  int bank;
  int half;

  initial macro_enables_pkg::enroll($sformatf("%m"), 2, bank, half);

  // the edge is judged once every macro has reported, well inside the half period
  always @(posedge clk) begin
    if (macro_enables_pkg::record(bank, half, ce_in, we_in))
      fork
        begin
          #100ps;
          macro_enables_pkg::judge_edge(bejar_cvk_tb.stopped_edges > cvk_pkg::GATE_HOLD + 2);
        end
      join_none
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= 'x;
    end else begin
      rd_out <= 'x;
    end
  end

  final macro_enables_pkg::report(bejar_cvk_tb.cleared_fields);

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  int bank;
  int half;

  initial macro_enables_pkg::enroll($sformatf("%m"), 1, bank, half);

  always @(posedge clk) begin
    if (macro_enables_pkg::record(bank, half, ce_in, we_in))
      fork
        begin
          #100ps;
          macro_enables_pkg::judge_edge(bejar_cvk_tb.stopped_edges > cvk_pkg::GATE_HOLD + 2);
        end
      join_none
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= 'x;
    end else begin
      rd_out <= 'x;
    end
  end

  final macro_enables_pkg::report(bejar_cvk_tb.cleared_fields);

endmodule
