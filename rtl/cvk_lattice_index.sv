module cvk_lattice_index #(
  parameter int WEIGHT_BITS = cvk_pkg::WEIGHT_BITS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [11:0]            y,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            hue,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]            sat,
  input  logic                   valid_in,
  input  logic                   sof_in,
  input  logic                   eol_in,
  input  logic                   tag_in,
  input  logic                   wr_valid,
  input  logic [10:0]            wr_index,
  input  logic [63:0]            wr_data,
  input  logic                   drained,
  output logic                   wr_pop,
  output logic [7:0][7:0]        bank_addr,
  output logic [7:0]             bank_ce,
  output logic [7:0]             bank_we,
  output logic [63:0]            bank_wdata,
  output logic [7:0]             bank_half,
  output logic [2:0]             parity,
  output logic [WEIGHT_BITS-1:0] frac_l,
  output logic [WEIGHT_BITS-1:0] frac_h,
  output logic [WEIGHT_BITS-1:0] frac_s,
  output logic                   valid,
  output logic                   sof,
  output logic                   eol,
  output logic                   tag
);

  localparam int W = WEIGHT_BITS;

  // scale luma and saturation by 15/16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] luma_scaled;
  logic [15:0] sat_scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  assign luma_scaled = {y, 4'b0000} - {4'b0000, y};
  assign sat_scaled  = {sat, 4'b0000} - {4'b0000, sat};

  // stage 15, base node and fractions
  logic [3:0]   node_l15;
  logic [3:0]   node_h15;
  logic [3:0]   node_s15;
  logic [W-1:0] frac_l15;
  logic [W-1:0] frac_h15;
  logic [W-1:0] frac_s15;
  logic         valid15;
  logic         sof15;
  logic         eol15;
  logic         tag15;

  always_ff @(posedge clk) begin
    node_l15 <= luma_scaled[15:12];
    node_h15 <= hue[11:8];
    node_s15 <= sat_scaled[15:12];
    frac_l15 <= luma_scaled[11 -: W];
    frac_h15 <= hue[7 -: W];
    frac_s15 <= sat_scaled[11 -: W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid15 <= 1'b0;
      sof15   <= 1'b0;
      eol15   <= 1'b0;
      tag15   <= 1'b0;
    end else begin
      valid15 <= valid_in;
      sof15   <= sof_in;
      eol15   <= eol_in;
      tag15   <= tag_in;
    end
  end

  // corner address in each bank
  // bank {l0, h0, s0} holds the corner whose coordinates have those low bits
  logic [7:0][7:0] read_addr;
  logic [7:0]      read_half;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       step_l;
      logic       step_h;
      logic       step_s;
      logic [2:0] word_l;
      logic [2:0] word_h;
      logic [2:0] word_s;
      step_l = node_l15[0] & !bank[2];
      step_h = node_h15[0] & !bank[1];
      step_s = node_s15[0] & !bank[0];
      word_l = node_l15[3:1] + {2'b00, step_l};
      word_h = node_h15[3:1] + {2'b00, step_h};
      word_s = node_s15[3:1] + {2'b00, step_s};
      read_addr[bank] = {word_l, word_h, word_s[2:1]};
      read_half[bank] = word_s[0];
    end
  end

  // lattice writes
  // A line ends at the lookup stage when its eol pixel enters stage 16.
  // Writes wait for that, so every pixel of a line reads one lattice.
  logic blanking;
  logic write_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      blanking <= 1'b1;
    end else if (valid15) begin
      blanking <= eol15;
    end
  end

  assign write_take = wr_valid & ~rst & ~valid15 & (blanking | drained);
  assign wr_pop     = write_take;

  // stage 16, address register
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (valid15) begin
        bank_addr[bank] <= read_addr[bank];
      end else begin
        bank_addr[bank] <= wr_index[7:0];
      end
    end
    bank_half  <= read_half;
    bank_wdata <= wr_data;
    parity     <= {node_l15[0], node_h15[0], node_s15[0]};
    frac_l     <= frac_l15;
    frac_h     <= frac_h15;
    frac_s     <= frac_s15;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
      valid   <= 1'b0;
      sof     <= 1'b0;
      eol     <= 1'b0;
      tag     <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_we[bank] <= write_take & (wr_index[10:8] == 3'(bank));
        bank_ce[bank] <= valid15 | (write_take & (wr_index[10:8] == 3'(bank)));
      end
      valid <= valid15;
      sof   <= sof15;
      eol   <= eol15;
      tag   <= tag15;
    end
  end

`ifndef SYNTHESIS
  // The rules judge no state before the first reset has set it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // reads and writes never share a cycle at the macros
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0 || $isunknown({valid, bank_we})) !(valid && (bank_we != '0)));
`endif

endmodule
