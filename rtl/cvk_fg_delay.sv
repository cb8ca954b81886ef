module cvk_fg_delay (
  input  logic        clk,
  input  logic [35:0] rgb_in,
  output logic [35:0] rgb
);

  // stages 2 to 23
  logic [21:0][35:0] delay_line;

  always_ff @(posedge clk) begin
    delay_line <= {delay_line[20:0], rgb_in};
  end

  assign rgb = delay_line[21];

endmodule
