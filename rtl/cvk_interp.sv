module cvk_interp #(
  parameter int WEIGHT_BITS = cvk_pkg::WEIGHT_BITS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [7:0][31:0]       bank_data,
  input  logic [2:0]             parity,
  input  logic [WEIGHT_BITS-1:0] frac_l,
  input  logic [WEIGHT_BITS-1:0] frac_h,
  input  logic [WEIGHT_BITS-1:0] frac_s,
  input  logic                   valid_in,
  input  logic                   sof_in,
  input  logic                   eol_in,
  input  logic                   tag_in,
  output logic [11:0]            alpha,
  output logic [9:0]             spill,
  output logic [9:0]             shadow,
  output logic                   valid,
  output logic                   sof,
  output logic                   eol,
  output logic                   tag
);

  localparam int W = WEIGHT_BITS;
  localparam int SUM_BITS = W + 15;
  localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'(1) << (W - 1);
  localparam logic [W:0] ONE = (W + 1)'(1) << W;

  // Pairs are blended in bank order. Where the base corner is odd on an axis,
  // the upper bank holds the lower corner, and blend(a, b, f) equals
  // blend(b, a, 2^W - f) exactly, so the weight is swapped instead of the data.
  function automatic logic [W:0] upper_weight(input logic base_odd, input logic [W-1:0] frac);
    logic [W:0] weight;
    if (base_odd) begin
      weight = ONE - {1'b0, frac};
    end else begin
      weight = {1'b0, frac};
    end
    return weight;
  endfunction

  // one blend, rounded
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [11:0] blend(input logic [11:0] lower, input logic [11:0] upper, input logic [W:0] weight);
    logic signed [SUM_BITS-1:0] base;
    logic signed [SUM_BITS-1:0] difference;
    logic signed [SUM_BITS-1:0] scale;
    logic signed [SUM_BITS-1:0] total;
    base = signed'({3'b000, lower, {W{1'b0}}});
    difference = signed'({{(W + 3){1'b0}}, upper}) - signed'({{(W + 3){1'b0}}, lower});
    scale = signed'({{14{1'b0}}, weight});
    total = base + difference * scale + HALF;
    return total[W+11:W];
  endfunction

  // node fields: alpha [11:0], spill [21:12], shadow [31:22]
  function automatic logic [31:0] blend_node(input logic [31:0] lower, input logic [31:0] upper, input logic [W:0] weight);
    logic [11:0] alpha_value;
    logic [11:0] spill_value;
    logic [11:0] shadow_value;
    alpha_value = blend(lower[11:0], upper[11:0], weight);
    spill_value = blend({2'b00, lower[21:12]}, {2'b00, upper[21:12]}, weight);
    shadow_value = blend({2'b00, lower[31:22]}, {2'b00, upper[31:22]}, weight);
    return {shadow_value[9:0], spill_value[9:0], alpha_value};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [W:0]       weight_s;
  logic [3:0][31:0] node18;
  logic [W:0]       weight_h18;
  logic [W:0]       weight_l18;
  logic [1:0][31:0] node19;
  logic [W:0]       weight_l19;
  logic [31:0]      node20;
  logic [31:0]      node21;
  logic [31:0]      node22;
  logic [31:0]      node23;

  assign weight_s = upper_weight(parity[0], frac_s);

  // level 1, along saturation
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      node18[pair] <= blend_node(bank_data[2*pair], bank_data[2*pair+1], weight_s);
    end
    weight_h18 <= upper_weight(parity[1], frac_h);
    weight_l18 <= upper_weight(parity[2], frac_l);
  end

  // level 2, along hue
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      node19[pair] <= blend_node(node18[2*pair], node18[2*pair+1], weight_h18);
    end
    weight_l19 <= weight_l18;
  end

  // level 3, along luma
  always_ff @(posedge clk) begin
    node20 <= blend_node(node19[0], node19[1], weight_l19);
  end

  // balance to stage 23
  always_ff @(posedge clk) begin
    node21 <= node20;
    node22 <= node21;
    node23 <= node22;
  end

  assign alpha  = node23[11:0];
  assign spill  = node23[21:12];
  assign shadow = node23[31:22];

  // sideband
  logic [5:0] valid_chain;
  logic [5:0] sof_chain;
  logic [5:0] eol_chain;
  logic [5:0] tag_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_chain <= '0;
      sof_chain   <= '0;
      eol_chain   <= '0;
      tag_chain   <= '0;
    end else begin
      valid_chain <= {valid_chain[4:0], valid_in};
      sof_chain   <= {sof_chain[4:0], sof_in};
      eol_chain   <= {eol_chain[4:0], eol_in};
      tag_chain   <= {tag_chain[4:0], tag_in};
    end
  end

  assign valid = valid_chain[5];
  assign sof   = sof_chain[5];
  assign eol   = eol_chain[5];
  assign tag   = tag_chain[5];

endmodule
