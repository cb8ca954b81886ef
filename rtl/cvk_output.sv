module cvk_output (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] alpha,
  input  logic [9:0]  spill,
  input  logic [9:0]  shadow,
  input  logic        valid,
  input  logic        sof,
  input  logic        eol,
  input  logic        tag,
  input  logic [11:0] soft_alpha,
  input  logic [35:0] fg,
  input  logic [11:0] back_r,
  input  logic [11:0] back_g,
  input  logic [11:0] back_b,
  input  logic        load_all,
  output logic        key_valid,
  output logic        key_sof,
  output logic        key_eol,
  output logic [11:0] key_alpha,
  output logic [35:0] key_fg,
  output logic [9:0]  key_shadow
);

  // backing color copy
  // The copy loads as the tagged pixel enters stage 24, whose registers
  // feed the spill products.
  logic [2:0][11:0] back_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_copy <= '0;
    end else if (load_all || (valid && tag)) begin
      back_copy <= {back_r, back_g, back_b};
    end
  end

  // stage 24, alpha product
  logic [23:0] alpha_term24;
  logic [9:0]  spill24;
  logic [9:0]  shadow24;
  logic [35:0] fg24;

  always_ff @(posedge clk) begin
    alpha_term24 <= 24'(alpha * soft_alpha) + 24'd2048;
    spill24      <= spill;
    shadow24     <= shadow;
    fg24         <= fg;
  end

  // stage 25, alpha over 4095 and spill products
  logic [11:0]      alpha25;
  logic [2:0][21:0] spill_term25;
  logic [9:0]       shadow25;
  logic [35:0]      fg25;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] alpha_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign alpha_sum = alpha_term24 + {12'd0, alpha_term24[23:12]};

  always_ff @(posedge clk) begin
    alpha25 <= alpha_sum[23:12];
    for (int channel = 0; channel < 3; channel++) begin
      spill_term25[channel] <= 22'(spill24 * back_copy[channel]) + 22'd512;
    end
    shadow25 <= shadow24;
    fg25     <= fg24;
  end

  // stage 26, spill over 1023
  logic [2:0][11:0] spill26;
  logic [11:0]      alpha26;
  logic [9:0]       shadow26;
  logic [35:0]      fg26;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][21:0] spill_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      spill_sum[channel] = spill_term25[channel] + {10'd0, spill_term25[channel][21:10]};
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      spill26[channel] <= spill_sum[channel][21:10];
    end
    alpha26  <= alpha25;
    shadow26 <= shadow25;
    fg26     <= fg25;
  end

  // stage 27, spill suppression
  logic [35:0] fg27;
  logic [11:0] alpha27;
  logic [9:0]  shadow27;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (fg26[12*channel +: 12] > spill26[channel]) begin
        fg27[12*channel +: 12] <= fg26[12*channel +: 12] - spill26[channel];
      end else begin
        fg27[12*channel +: 12] <= 12'd0;
      end
    end
    alpha27  <= alpha26;
    shadow27 <= shadow26;
  end

  // stage 28, key registers
  always_ff @(posedge clk) begin
    key_alpha  <= alpha27;
    key_fg     <= fg27;
    key_shadow <= shadow27;
  end

  // sideband
  logic [4:0] valid_chain;
  logic [4:0] sof_chain;
  logic [4:0] eol_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_chain <= '0;
      sof_chain   <= '0;
      eol_chain   <= '0;
    end else begin
      valid_chain <= {valid_chain[3:0], valid};
      sof_chain   <= {sof_chain[3:0], sof};
      eol_chain   <= {eol_chain[3:0], eol};
    end
  end

  assign key_valid = valid_chain[4];
  assign key_sof   = sof_chain[4];
  assign key_eol   = eol_chain[4];

endmodule
