module cvk_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic [11:0]        y_in,
  input  logic signed [12:0] cb_in,
  input  logic signed [12:0] cr_in,
  input  logic               valid_in,
  input  logic               sof_in,
  input  logic               eol_in,
  input  logic               tag_in,
  input  logic               raw_valid_in,
  input  logic               raw_sof_in,
  input  logic               raw_eol_in,
  output logic [11:0]        y,
  output logic [11:0]        hue,
  output logic [11:0]        sat,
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

  // atan(2^-i) in 1/65536 of a turn
  localparam logic [11:0][15:0] ANGLE = {
    16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163,
    16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // 2^15 over the gain of twelve iterations
  localparam logic [14:0] GAIN_CORRECTION = 15'd19898;

  // one vectoring step, returning {y not negative, x, y}
  function automatic logic [38:0] rotate(input logic signed [18:0] x_value, input logic signed [18:0] y_value, input int shift);
    logic               up;
    logic signed [18:0] x_next;
    logic signed [18:0] y_next;
    up = ~y_value[18];
    if (up) begin
      x_next = x_value + (y_value >>> shift);
      y_next = y_value - (x_value >>> shift);
    end else begin
      x_next = x_value - (y_value >>> shift);
      y_next = y_value + (x_value >>> shift);
    end
    return {up, x_next, y_next};
  endfunction

  // stages 6 to 12, index 0 of each array is stage 6
  logic signed [18:0] x_stage [7];
  logic signed [18:0] y_stage [7];
  logic [11:0]        up_stage [7];
  logic               left_stage [7];
  logic signed [18:0] cb_scaled;
  logic signed [18:0] cr_scaled;
  logic [38:0]        first_step [6];
  logic [38:0]        second_step [6];

  assign cb_scaled = {{3{cb_in[12]}}, cb_in, 3'b000};
  assign cr_scaled = {{3{cr_in[12]}}, cr_in, 3'b000};

  always_comb begin
    for (int step = 0; step < 6; step++) begin
      first_step[step]  = rotate(x_stage[step], y_stage[step], 2 * step);
      second_step[step] = rotate(first_step[step][37:19], first_step[step][18:0], 2 * step + 1);
    end
  end

  always_ff @(posedge clk) begin
    // fold into the right half-plane, three guard bits
    if (cb_in[12]) begin
      x_stage[0] <= -cb_scaled;
      y_stage[0] <= -cr_scaled;
    end else begin
      x_stage[0] <= cb_scaled;
      y_stage[0] <= cr_scaled;
    end
    up_stage[0]   <= '0;
    left_stage[0] <= cb_in[12];

    // two iterations a stage
    for (int step = 0; step < 6; step++) begin
      x_stage[step+1]    <= second_step[step][37:19];
      y_stage[step+1]    <= second_step[step][18:0];
      up_stage[step+1]   <= {up_stage[step][9:0], first_step[step][38], second_step[step][38]};
      left_stage[step+1] <= left_stage[step];
    end
  end

  // stage 13, angle sum and gain product
  // up_stage[6] holds iteration 0 in bit 11 and iteration 11 in bit 0
  logic [15:0] angle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] magnitude_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] hue13;
  logic [14:0] magnitude13;

  always_comb begin
    angle = {left_stage[6], 15'd0} + 16'd8;
    for (int i = 0; i < 12; i++) begin
      if (up_stage[6][11-i]) begin
        angle = angle + ANGLE[i];
      end else begin
        angle = angle - ANGLE[i];
      end
    end
  end

  assign magnitude_product = x_stage[6][17:0] * GAIN_CORRECTION + 33'd131072;

  always_ff @(posedge clk) begin
    hue13       <= angle[15:4];
    magnitude13 <= magnitude_product[32:18];
  end

  // stage 14, saturation limit
  always_ff @(posedge clk) begin
    hue <= hue13;
    if (magnitude13 > 15'd4095) begin
      sat <= 12'd4095;
    end else begin
      sat <= magnitude13[11:0];
    end
  end

  // luma, Cb and Cr ride along for the sampler
  logic [8:0][37:0] pass_chain;

  always_ff @(posedge clk) begin
    pass_chain <= {pass_chain[7:0], {y_in, cb_in, cr_in}};
  end

  assign y  = pass_chain[8][37:26];
  assign cb = pass_chain[8][25:13];
  assign cr = pass_chain[8][12:0];

  // sideband
  logic [8:0][6:0] side_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_chain <= '0;
    end else begin
      side_chain <= {side_chain[7:0], {valid_in, sof_in, eol_in, tag_in, raw_valid_in, raw_sof_in, raw_eol_in}};
    end
  end

  assign {valid, sof, eol, tag, raw_valid, raw_sof, raw_eol} = side_chain[8];

  // x never turns negative and stays below 2^17, so the product reads its low 18 bits
  logic occupied12;

  assign occupied12 = side_chain[6][6] | side_chain[6][2];

`ifndef SYNTHESIS
  // The rules judge no state before the first reset has set it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) occupied12 |-> !x_stage[6][18]);
`endif

endmodule
