module tfm_cordic_angle #(
  parameter int STAGES = 12
) (
  input  logic              clk,
  input  logic [15:0]       start_angle,
  input  logic [STAGES-1:0] rotate_negative,
  output logic [15:0]       angle
);

  localparam int REGISTERS = (STAGES + 1) / 2;

  function automatic logic [15:0] rotation(input int index);
    case (index)
      0: rotation = 16'd8192;
      1: rotation = 16'd4836;
      2: rotation = 16'd2555;
      3: rotation = 16'd1297;
      4: rotation = 16'd651;
      5: rotation = 16'd326;
      6: rotation = 16'd163;
      7: rotation = 16'd81;
      8: rotation = 16'd41;
      9: rotation = 16'd20;
      10: rotation = 16'd10;
      11: rotation = 16'd5;
      12: rotation = 16'd3;
      default: rotation = 16'd1;
    endcase
  endfunction

  function automatic logic [15:0] step(input logic negative, input int index);
    step = negative ? 16'd0 - rotation(index) : rotation(index);
  endfunction

  logic [15:0] angle_register [REGISTERS];

  // registered where the length pipeline is
  for (genvar j = 0; j < REGISTERS; j++) begin : g_stage
    localparam int FIRST = 2 * j;

    logic [15:0] angle_in;
    logic [15:0] angle_out;

    if (j == 0) begin : g_from_start
      assign angle_in = start_angle;
    end else begin : g_from_register
      assign angle_in = angle_register[j-1];
    end

    if (FIRST + 1 < STAGES) begin : g_pair
      assign angle_out = angle_in + step(rotate_negative[FIRST], FIRST) + step(rotate_negative[FIRST+1], FIRST + 1);
    end else begin : g_single
      assign angle_out = angle_in + step(rotate_negative[FIRST], FIRST);
    end

    always_ff @(posedge clk) begin
      angle_register[j] <= angle_out;
    end
  end

  assign angle = angle_register[REGISTERS-1];

endmodule
