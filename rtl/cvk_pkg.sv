package cvk_pkg;

  // interpolation fraction width, 5 to 8
  localparam int WEIGHT_BITS = 8;

  // pixel ports to key ports, in vclk cycles
  localparam int LATENCY = 28;

  // cycles a gate stays open after its last reason ends
  localparam int GATE_HOLD = 32;

endpackage
