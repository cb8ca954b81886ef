module cvk_matrix (
  input  logic               clk,
  input  logic               rst,
  input  logic [35:0]        rgb,
  input  logic               valid_in,
  input  logic               sof_in,
  input  logic               eol_in,
  input  logic               tag_in,
  input  logic               raw_valid_in,
  input  logic               raw_sof_in,
  input  logic               raw_eol_in,
  input  logic [8:0][13:0]   coef,
  input  logic [2:0][13:0]   offset,
  input  logic               load_all,
  output logic [11:0]        y,
  output logic signed [12:0] cb,
  output logic signed [12:0] cr,
  output logic               valid,
  output logic               sof,
  output logic               eol,
  output logic               tag,
  output logic               raw_valid,
  output logic               raw_sof,
  output logic               raw_eol
);

  // BT.709 full range, M00 in element 0
  localparam logic [8:0][13:0] COEF_RESET = {
    -14'sd188, -14'sd1860, 14'sd2048,
    14'sd2048, -14'sd1579, -14'sd469,
    14'sd296, 14'sd2929, 14'sd871
  };

  // parameter copy
  // The copy loads as the tagged pixel enters stage 2, whose registers
  // feed the products.
  logic [8:0][13:0] coef_copy;
  logic [2:0][13:0] offset_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_copy   <= COEF_RESET;
      offset_copy <= '0;
    end else if (load_all || (valid_in && tag_in)) begin
      coef_copy   <= coef;
      offset_copy <= offset;
    end
  end

  // stage 2, input register
  logic [2:0][11:0] channel2;

  always_ff @(posedge clk) begin
    channel2 <= {rgb[35:24], rgb[23:12], rgb[11:0]};
  end

  // stage 3, products and sums
  logic signed [28:0] row_sum [3];
  logic [2:0][16:0]   level3;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      row_sum[row] = signed'({{3{offset_copy[row][13]}}, offset_copy[row], 12'h800});
      for (int column = 0; column < 3; column++) begin
        row_sum[row] = row_sum[row] + signed'({{15{coef_copy[3*row+column][13]}}, coef_copy[3*row+column]}) * signed'({17'd0, channel2[2-column]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      level3[row] <= row_sum[row][28:12];
    end
  end

  // stage 4, limits
  logic [11:0]        y4;
  logic signed [12:0] cb4;
  logic signed [12:0] cr4;

  function automatic logic signed [12:0] clamp_chroma(input logic signed [16:0] value);
    logic signed [12:0] result;
    if (value < -17'sd4096) begin
      result = -13'sd4096;
    end else if (value > 17'sd4095) begin
      result = 13'sd4095;
    end else begin
      result = value[12:0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (signed'(level3[0]) < 0) begin
      y4 <= 12'd0;
    end else if (signed'(level3[0]) > 17'sd4095) begin
      y4 <= 12'd4095;
    end else begin
      y4 <= level3[0][11:0];
    end
    cb4 <= clamp_chroma(level3[1]);
    cr4 <= clamp_chroma(level3[2]);
  end

  // stage 5, output register
  always_ff @(posedge clk) begin
    y  <= y4;
    cb <= cb4;
    cr <= cr4;
  end

  // sideband
  logic [3:0][6:0] side_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_chain <= '0;
    end else begin
      side_chain <= {side_chain[2:0], {valid_in, sof_in, eol_in, tag_in, raw_valid_in, raw_sof_in, raw_eol_in}};
    end
  end

  assign {valid, sof, eol, tag, raw_valid, raw_sof, raw_eol} = side_chain[3];

endmodule
