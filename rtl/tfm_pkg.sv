package tfm_pkg;

  // micro-rotations of each vectoring cordic
  localparam int CORDIC_STAGES = 10;

  // delay solver pass latency, issue to bracket update, and its contexts
  localparam int SOLVER_LATENCY = (CORDIC_STAGES + 1) / 2 + 11;
  localparam int SOLVER_CONTEXTS = (SOLVER_LATENCY + 2) / 2;

  // layout revision in the REVISION register, changed with the metal of every revised layout
  localparam logic [7:0] LAYOUT_REVISION = 8'h01;

endpackage
