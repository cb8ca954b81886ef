module cvk_pixel_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic [35:0] pix_rgb,
  input  logic        accept,
  input  logic        tag_in,
  input  logic        raw_accept,
  output logic [35:0] rgb,
  output logic        valid,
  output logic        sof,
  output logic        eol,
  output logic        tag,
  output logic        raw_valid,
  output logic        raw_sof,
  output logic        raw_eol
);

  logic keyed;
  logic raw;

  assign keyed = pix_valid & accept;
  assign raw   = pix_valid & raw_accept;

  always_ff @(posedge clk) begin
    rgb <= pix_rgb;
  end

  // sof, eol and tag are only ever set beside their valid
  always_ff @(posedge clk) begin
    if (rst) begin
      valid     <= 1'b0;
      sof       <= 1'b0;
      eol       <= 1'b0;
      tag       <= 1'b0;
      raw_valid <= 1'b0;
      raw_sof   <= 1'b0;
      raw_eol   <= 1'b0;
    end else begin
      valid     <= keyed;
      sof       <= keyed & pix_sof;
      eol       <= keyed & pix_eol;
      tag       <= keyed & tag_in;
      raw_valid <= raw;
      raw_sof   <= raw & pix_sof;
      raw_eol   <= raw & pix_eol;
    end
  end

endmodule
