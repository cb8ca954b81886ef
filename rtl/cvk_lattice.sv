module cvk_lattice #(
  parameter int WEIGHT_BITS = cvk_pkg::WEIGHT_BITS
) (
  input  logic                   clk,
  input  logic [7:0][7:0]        bank_addr,
  input  logic [7:0]             bank_ce,
  input  logic [7:0]             bank_we,
  input  logic [63:0]            bank_wdata,
  input  logic [7:0]             bank_half,
  input  logic [2:0]             parity_in,
  input  logic [WEIGHT_BITS-1:0] frac_l_in,
  input  logic [WEIGHT_BITS-1:0] frac_h_in,
  input  logic [WEIGHT_BITS-1:0] frac_s_in,
  input  logic                   valid_in,
  input  logic                   sof_in,
  input  logic                   eol_in,
  input  logic                   tag_in,
  output logic [7:0][31:0]       bank_data,
  output logic [2:0]             parity,
  output logic [WEIGHT_BITS-1:0] frac_l,
  output logic [WEIGHT_BITS-1:0] frac_h,
  output logic [WEIGHT_BITS-1:0] frac_s,
  output logic                   valid,
  output logic                   sof,
  output logic                   eol,
  output logic                   tag
);

  logic             mem_clk;
  logic [7:0][63:0] read_word;

  // macros sample the address on the falling edge, half a cycle after the address register
  assign mem_clk = ~clk;

  // banks
  cvk_sram_256x64 u_bank0 (
    .clk   (mem_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (read_word[0])
  );

  cvk_sram_256x64 u_bank1 (
    .clk   (mem_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (read_word[1])
  );

  cvk_sram_256x64 u_bank2 (
    .clk   (mem_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata),
    .rdata (read_word[2])
  );

  cvk_sram_256x64 u_bank3 (
    .clk   (mem_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata),
    .rdata (read_word[3])
  );

  cvk_sram_256x64 u_bank4 (
    .clk   (mem_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata),
    .rdata (read_word[4])
  );

  cvk_sram_256x64 u_bank5 (
    .clk   (mem_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata),
    .rdata (read_word[5])
  );

  cvk_sram_256x64 u_bank6 (
    .clk   (mem_clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata),
    .rdata (read_word[6])
  );

  cvk_sram_256x64 u_bank7 (
    .clk   (mem_clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata),
    .rdata (read_word[7])
  );

  // half-word select and read register
  // the select reads bank_half straight from the address stage, which holds until this edge
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_half[bank]) begin
        bank_data[bank] <= read_word[bank][63:32];
      end else begin
        bank_data[bank] <= read_word[bank][31:0];
      end
    end
  end

  // lookup sideband
  // no reset, because the address stage has one and every reset lasts several edges
  always_ff @(posedge clk) begin
    parity <= parity_in;
    frac_l <= frac_l_in;
    frac_h <= frac_h_in;
    frac_s <= frac_s_in;
    valid  <= valid_in;
    sof    <= sof_in;
    eol    <= eol_in;
    tag    <= tag_in;
  end

endmodule
