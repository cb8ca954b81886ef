module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  always @(posedge clk) begin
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

endmodule
