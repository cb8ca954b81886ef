module cvk_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  // asynchronous assertion, release after three edges
  // These three flops stay out of the scan chains.
  logic async_q0;
  logic async_q1;
  logic async_q2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      async_q0 <= 1'b0;
      async_q1 <= 1'b0;
      async_q2 <= 1'b0;
    end else begin
      async_q0 <= 1'b1;
      async_q1 <= async_q0;
      async_q2 <= async_q1;
    end
  end

  // Two plain flops follow, so an assertion just before an edge reaches no
  // write enable or gate latch within the same cycle.
  logic plain_q0;
  logic plain_q1;

  always_ff @(posedge clk) begin
    plain_q0 <= !async_q2;
    plain_q1 <= plain_q0;
  end

  // scan capture drives the reset from the port
  // The bypass is one kit cell, so that synthesis can't fold the port into
  // the logic behind it, where functional mode would still see a path from
  // the raw reset to ordinary flops.
  logic port_reset;
  logic functional;

  assign port_reset = !rst_n_async;
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (port_reset),
    .B1 (functional),
    .B2 (plain_q1),
    .Y  (rst)
  );

endmodule
