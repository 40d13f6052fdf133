package tfm_pkg;

  // micro-rotations of each vectoring cordic
  localparam int CORDIC_STAGES = 12;

endpackage
