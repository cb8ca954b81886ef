// Stand-ins for the kit cells that the RTL instantiates, for the
// structural cone check of scripts/port_cone.tcl alone. The macro's read
// data leave a register, as the macro's do, and every input reaches that
// register; the clock gate passes its enables to the gated clock. These are
// conservative for a search of combinational paths, and the reset bypass
// is its AND-OR function.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  always_ff @(posedge clk) begin
    rd_out <= {64{^{addr_in, we_in, wd_in, ce_in}}};
  end
endmodule

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule

module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
