module cvk_cluster (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] y,
  input  logic [11:0] hue,
  input  logic [11:0] sat,
  input  logic        valid,
  input  logic        tag,
  input  logic [11:0] center_y,
  input  logic [11:0] center_h,
  input  logic [11:0] center_s,
  input  logic [7:0]  weight_y,
  input  logic [7:0]  weight_h,
  input  logic [7:0]  weight_s,
  input  logic [17:0] inner,
  input  logic [17:0] outer,
  input  logic [15:0] gain,
  input  logic        load_all,
  output logic [11:0] soft_alpha
);

  // tag chain, stages 15 to 17
  logic tag15;
  logic tag16;
  logic tag17;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag15 <= 1'b0;
      tag16 <= 1'b0;
      tag17 <= 1'b0;
    end else begin
      tag15 <= valid & tag;
      tag16 <= tag15;
      tag17 <= tag16;
    end
  end

  // parameter copies
  // Each group loads at the edge where the tagged pixel enters the stage
  // that reads it, so pixels ahead of it finish with the old group.
  logic [11:0] center_y_copy;
  logic [11:0] center_h_copy;
  logic [11:0] center_s_copy;
  logic [7:0]  weight_y_copy;
  logic [7:0]  weight_h_copy;
  logic [7:0]  weight_s_copy;
  logic [17:0] inner_copy;
  logic [17:0] outer_copy;
  logic [15:0] gain_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      center_y_copy <= 12'd0;
      center_h_copy <= 12'd0;
      center_s_copy <= 12'd0;
    end else if (load_all || (valid && tag)) begin
      center_y_copy <= center_y;
      center_h_copy <= center_h;
      center_s_copy <= center_s;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_y_copy <= 8'd16;
      weight_h_copy <= 8'd16;
      weight_s_copy <= 8'd16;
    end else if (load_all || tag15) begin
      weight_y_copy <= weight_y;
      weight_h_copy <= weight_h;
      weight_s_copy <= weight_s;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_copy <= 18'd0;
      outer_copy <= 18'h3FFFF;
    end else if (load_all || tag16) begin
      inner_copy <= inner;
      outer_copy <= outer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_copy <= 16'd4096;
    end else if (load_all || tag17) begin
      gain_copy <= gain;
    end
  end

  // stage 15, input register
  logic [11:0] y15;
  logic [11:0] hue15;
  logic [11:0] sat15;

  always_ff @(posedge clk) begin
    y15   <= y;
    hue15 <= hue;
    sat15 <= sat;
  end

  // stage 16, distance on each axis
  logic [11:0] hue_ahead;
  logic [11:0] hue_behind;
  logic [11:0] distance_y16;
  logic [11:0] distance_h16;
  logic [11:0] distance_s16;

  assign hue_ahead  = hue15 - center_h_copy;
  assign hue_behind = center_h_copy - hue15;

  always_ff @(posedge clk) begin
    if (y15 >= center_y_copy) begin
      distance_y16 <= y15 - center_y_copy;
    end else begin
      distance_y16 <= center_y_copy - y15;
    end
    if (hue_ahead <= 12'd2048) begin
      distance_h16 <= hue_ahead;
    end else begin
      distance_h16 <= hue_behind;
    end
    if (sat15 >= center_s_copy) begin
      distance_s16 <= sat15 - center_s_copy;
    end else begin
      distance_s16 <= center_s_copy - sat15;
    end
  end

  // stage 17, weighted distance
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] weighted_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] distance17;

  assign weighted_sum = 22'(weight_y_copy * distance_y16) + 22'(weight_h_copy * distance_h16) + 22'(weight_s_copy * distance_s16);

  always_ff @(posedge clk) begin
    distance17 <= weighted_sum[21:4];
  end

  // stage 18, boundaries
  logic        inside18;
  logic        outside18;
  logic [17:0] excess18;

  always_ff @(posedge clk) begin
    inside18  <= distance17 <= inner_copy;
    outside18 <= distance17 >= outer_copy;
    excess18  <= distance17 - inner_copy;
  end

  // stage 19, soft alpha
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] ramp_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] soft19;

  assign ramp_product = 34'(excess18 * gain_copy) + 34'd2048;

  always_ff @(posedge clk) begin
    if (inside18) begin
      soft19 <= 12'd0;
    end else if (outside18 || (ramp_product[33:12] > 22'd4095)) begin
      soft19 <= 12'd4095;
    end else begin
      soft19 <= ramp_product[23:12];
    end
  end

  // balance to stage 23
  logic [3:0][11:0] soft_chain;

  always_ff @(posedge clk) begin
    soft_chain <= {soft_chain[2:0], soft19};
  end

  assign soft_alpha = soft_chain[3];

endmodule
