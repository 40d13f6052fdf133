module tfm_cordic #(
  parameter int STAGES = 12
) (
  input  logic               clk,
  input  logic [15:0]        start_x,
  input  logic signed [16:0] start_y,
  output logic [STAGES-1:0]  rotate_negative,
  output logic [17:0]        length
);

  localparam int REGISTERS = (STAGES + 1) / 2;

  function automatic logic [19:0] rotate_x(input logic [19:0] x, input logic signed [19:0] y, input int shift);
    logic signed [19:0] y_shifted;
    y_shifted = y >>> shift;
    rotate_x = x + (y_shifted ^ {20{y[19]}}) + 20'(y[19]);
  endfunction

  function automatic logic signed [19:0] rotate_y(input logic [19:0] x, input logic signed [19:0] y, input int shift);
    logic [19:0] x_shifted;
    x_shifted = x >> shift;
    rotate_y = y + (x_shifted ^ {20{!y[19]}}) + 20'(!y[19]);
  endfunction

  // x never decreases and stays below 2^20, and y stays within +-2^19, so 20 bits hold both
  logic [19:0]        x_start;
  logic signed [19:0] y_start;
  logic [19:0]        x_register [REGISTERS];
  logic signed [19:0] y_register [REGISTERS-1];

  // scale by four
  assign x_start = {2'b00, start_x, 2'b00};
  assign y_start = {start_y[16], start_y, 2'b00};

  // two micro-rotations a cycle
  for (genvar j = 0; j < REGISTERS; j++) begin : g_stage
    localparam int FIRST = 2 * j;
    localparam bit PAIR = (FIRST + 1 < STAGES);
    localparam bit LAST = (j == REGISTERS - 1);

    logic [19:0]        x_in;
    logic signed [19:0] y_in;
    logic [19:0]        x_out;

    if (j == 0) begin : g_from_start
      assign x_in = x_start;
      assign y_in = y_start;
    end else begin : g_from_register
      assign x_in = x_register[j-1];
      assign y_in = y_register[j-1];
    end

    assign rotate_negative[FIRST] = y_in[19];

    if (PAIR) begin : g_pair
      logic [19:0]        x_middle;
      logic signed [19:0] y_middle;

      assign x_middle = rotate_x(x_in, y_in, FIRST);
      assign y_middle = rotate_y(x_in, y_in, FIRST);
      assign rotate_negative[FIRST+1] = y_middle[19];
      assign x_out = rotate_x(x_middle, y_middle, FIRST + 1);

      if (!LAST) begin : g_y
        always_ff @(posedge clk) begin
          y_register[j] <= rotate_y(x_middle, y_middle, FIRST + 1);
        end
      end
    end else begin : g_single
      assign x_out = rotate_x(x_in, y_in, FIRST);

      if (!LAST) begin : g_y
        always_ff @(posedge clk) begin
          y_register[j] <= rotate_y(x_in, y_in, FIRST);
        end
      end
    end

    always_ff @(posedge clk) begin
      x_register[j] <= x_out;
    end
  end

  assign length = x_register[REGISTERS-1][19:2];

endmodule
