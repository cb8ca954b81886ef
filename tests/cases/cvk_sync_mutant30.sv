// test input: rtl/cvk_sync.sv with mutant 30 planted, for make crossing-clear-bad
module cvk_sync (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic sync_q1;
  logic sync_q2;

  // mutant 30 of the sign-off mutant draw: the clear's constant of sync_q1
  // inverted in u_clock_ctrl.u_sync_arm alone
  bit mutant;
  initial mutant = $sformatf("%m") == "crossing_clear_tb.dut.u_clock_ctrl.u_sync_arm";

  always_ff @(posedge clk) begin
    if (clear) begin
      sync_q1 <= mutant;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= d;
      sync_q2 <= sync_q1;
    end
  end

  assign q = sync_q2;

endmodule
