module tfm_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [9:0]   pixel_count,
  input  logic [127:0] element_x,
  input  logic [127:0] element_y,
  input  logic [15:0]  wedge_offset,
  input  logic [15:0]  wedge_pitch,
  input  logic [15:0]  fusion_x0,
  input  logic [15:0]  fusion_y0,
  input  logic [15:0]  fusion_dx,
  input  logic [15:0]  fusion_dy,
  input  logic [15:0]  pixel_x0,
  input  logic [15:0]  pixel_y0,
  input  logic [15:0]  pixel_dx,
  input  logic [15:0]  pixel_dy,
  input  logic [15:0]  wedge_slowness,
  input  logic [15:0]  parent_slowness,
  input  logic [15:0]  grain_tilt,
  output logic         busy,
  output logic         issued,
  output logic         slowness_read,
  output logic [7:0]   slowness_addr,
  input  logic [31:0]  slowness_rdata,
  output logic         delay_write,
  output logic [9:0]   delay_addr,
  output logic [1:0]   delay_lane,
  output logic [15:0]  delay_data
);

  localparam int STAGES = tfm_pkg::CORDIC_STAGES;
  localparam int LATENCY = tfm_pkg::SOLVER_LATENCY;
  localparam int CONTEXTS = tfm_pkg::SOLVER_CONTEXTS;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  // pipeline stages, counted from the issue cycle
  localparam int DIFFERENCE_STAGE = 2;
  localparam int LOOKUP_STAGE = DIFFERENCE_STAGE + 1 + (STAGES + 1) / 2;
  localparam int SUM_STAGE = LATENCY - 2;
  localparam int UPDATE_STAGE = LATENCY - 1;
  localparam int A_ALIGN = SUM_STAGE - LOOKUP_STAGE - 2;

  logic                    issue_active;
  logic                    issue_valid;
  logic                    issue_chain;
  logic                    issue_wedge_pass;
  logic [1:0]              issue_fusion_step;
  logic                    issue_second;
  logic [1:0]              issue_wedge_step;
  logic [11:0]             issue_delay;
  logic [3:0]              issue_wedge_bound;
  logic [3:0]              issue_fusion_bound;

  logic                    retire_chain;
  logic                    retire_wedge_pass;
  logic [1:0]              retire_fusion_step;
  logic                    retire_second;
  logic [1:0]              retire_wedge_step;
  logic [CONTEXT_BITS-1:0] retire_context;
  logic                    retire_batch_start;
  logic [11:0]             retire_delay;
  logic                    retire_last_delay;
  logic                    finished;

  logic [UPDATE_STAGE:1]   stage_active;
  logic [UPDATE_STAGE:1]   stage_valid;
  logic [SUM_STAGE:1]      stage_wedge;

  logic [15:0]             a_x;
  logic signed [16:0]      a_y;
  logic [15:0]             b_x;
  logic signed [16:0]      b_y;
  logic [15:0]             b_start_angle;
  logic [STAGES-1:0]       a_rotate_unused;
  logic [STAGES-1:0]       b_rotate_negative;
  logic [17:0]             a_length;
  logic [17:0]             b_length;
  logic [15:0]             b_angle;
  logic [15:0]             a_slowness;
  logic [15:0]             a_time;
  logic [15:0]             a_time_aligned;
  logic [17:0]             weld_length;
  logic [15:0]             weld_slowness;
  logic [15:0]             weld_time;

  tfm_solver_scheduler #(
    .CONTEXTS(CONTEXTS)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(start),
    .pixel_count(pixel_count),
    .finished(finished),
    .busy(busy),
    .issued(issued),
    .issue_active(issue_active),
    .issue_valid(issue_valid),
    .issue_chain(issue_chain),
    .issue_wedge_pass(issue_wedge_pass),
    .issue_fusion_step(issue_fusion_step),
    .issue_second(issue_second),
    .issue_wedge_step(issue_wedge_step),
    .issue_delay(issue_delay),
    .retire_active(stage_active[UPDATE_STAGE]),
    .retire_chain(retire_chain),
    .retire_wedge_pass(retire_wedge_pass),
    .retire_fusion_step(retire_fusion_step),
    .retire_second(retire_second),
    .retire_wedge_step(retire_wedge_step),
    .retire_context(retire_context),
    .retire_batch_start(retire_batch_start),
    .retire_delay(retire_delay),
    .retire_last_delay(retire_last_delay)
  );

  // pass tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active <= '0;
      stage_valid <= '0;
      stage_wedge <= '0;
    end else begin
      stage_active <= {stage_active[UPDATE_STAGE-1:1], issue_active};
      stage_valid <= {stage_valid[UPDATE_STAGE-1:1], issue_valid};
      stage_wedge <= {stage_wedge[SUM_STAGE-1:1], issue_wedge_pass};
    end
  end

  tfm_solver_geometry u_geometry (
    .clk(clk),
    .chain(issue_chain),
    .wedge_step(issue_wedge_step),
    .fusion_step(issue_fusion_step),
    .second(issue_second),
    .delay_index(issue_delay),
    .wedge_bound(issue_wedge_bound),
    .fusion_bound(issue_fusion_bound),
    .wedge_pass(stage_wedge[DIFFERENCE_STAGE]),
    .element_x(element_x),
    .element_y(element_y),
    .wedge_offset(wedge_offset),
    .wedge_pitch(wedge_pitch),
    .fusion_x0(fusion_x0),
    .fusion_y0(fusion_y0),
    .fusion_dx(fusion_dx),
    .fusion_dy(fusion_dy),
    .pixel_x0(pixel_x0),
    .pixel_y0(pixel_y0),
    .pixel_dx(pixel_dx),
    .pixel_dy(pixel_dy),
    .grain_tilt(grain_tilt),
    .a_x(a_x),
    .a_y(a_y),
    .b_x(b_x),
    .b_y(b_y),
    .b_angle(b_start_angle)
  );

  // cordic a measures the wedge or parent segment, cordic b the weld segment and its angle
  tfm_cordic #(
    .STAGES(STAGES)
  ) u_cordic_a (
    .clk(clk),
    .start_x(a_x),
    .start_y(a_y),
    .rotate_negative(a_rotate_unused),
    .length(a_length)
  );

  tfm_cordic #(
    .STAGES(STAGES)
  ) u_cordic_b (
    .clk(clk),
    .start_x(b_x),
    .start_y(b_y),
    .rotate_negative(b_rotate_negative),
    .length(b_length)
  );

  tfm_cordic_angle #(
    .STAGES(STAGES)
  ) u_cordic_b_angle (
    .clk(clk),
    .start_angle(b_start_angle),
    .rotate_negative(b_rotate_negative),
    .angle(b_angle)
  );

  // wedge or parent segment time
  assign a_slowness = stage_wedge[LOOKUP_STAGE] ? wedge_slowness : parent_slowness;

  tfm_segment_time u_a_time (
    .clk(clk),
    .length(a_length),
    .slowness(a_slowness),
    .travel_time(a_time)
  );

  // hold it until the weld time is ready
  logic [15:0] a_time_delay [A_ALIGN];

  always_ff @(posedge clk) begin
    a_time_delay[0] <= a_time;
    for (int i = 1; i < A_ALIGN; i++) begin
      a_time_delay[i] <= a_time_delay[i-1];
    end
  end

  assign a_time_aligned = a_time_delay[A_ALIGN-1];

  // weld segment time
  tfm_slowness_lookup u_slowness_lookup (
    .clk(clk),
    .read(stage_valid[LOOKUP_STAGE] && !stage_wedge[LOOKUP_STAGE]),
    .relative_angle(b_angle),
    .length(b_length),
    .slowness_read(slowness_read),
    .slowness_addr(slowness_addr),
    .slowness_rdata(slowness_rdata),
    .weld_length(weld_length),
    .weld_slowness(weld_slowness)
  );

  tfm_segment_time u_weld_time (
    .clk(clk),
    .length(weld_length),
    .slowness(weld_slowness),
    .travel_time(weld_time)
  );

  tfm_bracket_update #(
    .CONTEXTS(CONTEXTS),
    .LATENCY(LATENCY)
  ) u_bracket_update (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .issue_wedge_bound(issue_wedge_bound),
    .issue_fusion_bound(issue_fusion_bound),
    .sum_wedge_pass(stage_wedge[SUM_STAGE]),
    .a_time(a_time_aligned),
    .weld_time(weld_time),
    .active(stage_active[UPDATE_STAGE]),
    .valid(stage_valid[UPDATE_STAGE]),
    .chain(retire_chain),
    .wedge_pass(retire_wedge_pass),
    .fusion_step(retire_fusion_step),
    .second(retire_second),
    .wedge_step(retire_wedge_step),
    .context_index(retire_context),
    .batch_start(retire_batch_start),
    .delay_index(retire_delay),
    .last_delay(retire_last_delay),
    .finished(finished),
    .delay_write(delay_write),
    .delay_addr(delay_addr),
    .delay_lane(delay_lane),
    .delay_data(delay_data)
  );

endmodule
