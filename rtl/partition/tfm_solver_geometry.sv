module tfm_solver_geometry (
  input  logic                clk,

  input  logic                chain,
  input  logic [1:0]          wedge_step,
  input  logic [1:0]          fusion_step,
  input  logic                second,
  input  logic [11:0]         delay_index,
  input  logic [3:0]          wedge_bound,
  input  logic [3:0]          fusion_bound,
  input  logic                wedge_pass,

  input  logic [127:0]        element_x,
  input  logic [127:0]        element_y,
  input  logic [15:0]         wedge_offset,
  input  logic [15:0]         wedge_pitch,
  input  logic [15:0]         fusion_x0,
  input  logic [15:0]         fusion_y0,
  input  logic [15:0]         fusion_dx,
  input  logic [15:0]         fusion_dy,
  input  logic [15:0]         pixel_x0,
  input  logic [15:0]         pixel_y0,
  input  logic [15:0]         pixel_dx,
  input  logic [15:0]         pixel_dy,
  input  logic [15:0]         grain_tilt,

  output logic [15:0]         a_x,
  output logic signed [16:0]  a_y,
  output logic [15:0]         b_x,
  output logic signed [16:0]  b_y,
  output logic [15:0]         b_angle
);

  logic [3:0]         wedge_half;
  logic [3:0]         fusion_half;
  logic [3:0]         wedge_candidate;
  logic [3:0]         fusion_candidate;
  logic [2:0]         element;

  logic [15:0]        wedge_step_offset;
  logic [15:0]        fusion_x_offset;
  logic [15:0]        fusion_y_offset;
  logic [15:0]        pixel_x_offset;
  logic [15:0]        pixel_y_offset;
  logic [15:0]        element_x_first;
  logic [15:0]        element_y_first;

  logic [15:0]        wedge_x;
  logic [15:0]        element_x_point;
  logic [15:0]        element_y_point;
  logic [15:0]        fusion_x;
  logic [15:0]        fusion_y;
  logic [15:0]        pixel_x;
  logic [15:0]        pixel_y;

  logic [15:0]        a_start_x;
  logic [15:0]        a_start_y;
  logic [15:0]        a_end_x;
  logic [15:0]        a_end_y;
  logic signed [16:0] a_dx;
  logic signed [16:0] a_dy;
  logic [15:0]        a_dx_reversed;
  logic signed [16:0] a_dy_reversed;
  logic signed [16:0] b_dx;
  logic signed [16:0] b_dy;
  logic [15:0]        b_dx_reversed;
  logic signed [16:0] b_dy_reversed;
  logic               a_left;
  logic               b_left;
  logic [15:0]        tilt_negated;

  // a first step ignores the stored bound, so the context store is never cleared
  assign wedge_half = 4'd8 >> wedge_step;
  assign fusion_half = 4'd8 >> fusion_step;
  assign wedge_candidate = ((wedge_step == 2'd0) ? 4'd0 : wedge_bound) | (chain ? wedge_half : wedge_half - 1'b1);
  assign fusion_candidate = ((fusion_step == 2'd0) ? 4'd0 : fusion_bound) | (second ? fusion_half : fusion_half - 1'b1);
  assign element = delay_index[2:0];

  // offsets along each line
  always_ff @(posedge clk) begin
    wedge_step_offset <= {12'd0, wedge_candidate} * wedge_pitch;
    fusion_x_offset <= {12'd0, fusion_candidate} * fusion_dx;
    fusion_y_offset <= {12'd0, fusion_candidate} * fusion_dy;
    pixel_x_offset <= {11'd0, delay_index[7:3]} * pixel_dx;
    pixel_y_offset <= {12'd0, delay_index[11:8]} * pixel_dy;
    element_x_first <= element_x[16 * element +: 16];
    element_y_first <= element_y[16 * element +: 16];
  end

  // points
  always_ff @(posedge clk) begin
    wedge_x <= element_x_first + wedge_offset + wedge_step_offset;
    element_x_point <= element_x_first;
    element_y_point <= element_y_first;
    fusion_x <= fusion_x0 + fusion_x_offset;
    fusion_y <= fusion_y0 + fusion_y_offset;
    pixel_x <= pixel_x0 + pixel_x_offset;
    pixel_y <= pixel_y0 + pixel_y_offset;
  end

  // segment a runs element to wedge in wedge passes, wedge to fusion line otherwise
  assign a_start_x = wedge_pass ? element_x_point : wedge_x;
  assign a_start_y = wedge_pass ? element_y_point : 16'd0;
  assign a_end_x = wedge_pass ? wedge_x : fusion_x;
  assign a_end_y = wedge_pass ? 16'd0 : fusion_y;

  // both orders of each difference, so the left half plane folds without a negation
  assign a_dx = {a_end_x[15], a_end_x} - {a_start_x[15], a_start_x};
  assign a_dy = {a_end_y[15], a_end_y} - {a_start_y[15], a_start_y};
  assign a_dx_reversed = a_start_x - a_end_x;
  assign a_dy_reversed = {a_start_y[15], a_start_y} - {a_end_y[15], a_end_y};
  assign b_dx = {pixel_x[15], pixel_x} - {fusion_x[15], fusion_x};
  assign b_dy = {pixel_y[15], pixel_y} - {fusion_y[15], fusion_y};
  assign b_dx_reversed = fusion_x - pixel_x;
  assign b_dy_reversed = {fusion_y[15], fusion_y} - {pixel_y[15], pixel_y};
  assign a_left = a_dx[16];
  assign b_left = b_dx[16];

  // cordic b starts at minus the grain tilt, so its angle comes out relative to the grain
  assign tilt_negated = 16'd0 - grain_tilt;

  always_ff @(posedge clk) begin
    a_x <= a_left ? a_dx_reversed : a_dx[15:0];
    a_y <= a_left ? a_dy_reversed : a_dy;
    b_x <= b_left ? b_dx_reversed : b_dx[15:0];
    b_y <= b_left ? b_dy_reversed : b_dy;
    b_angle <= {tilt_negated[15] ^ b_left, tilt_negated[14:0]};
  end

endmodule
