module tfm_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_reuse,
  input  logic [9:0]  frame_pixels,
  output logic [9:0]  position_pixels,
  output logic        geometry_start,
  input  logic        geometry_done,

  output logic        ctrl_valid,
  output logic [1:0]  ctrl_op,
  output logic [4:0]  ctrl_element,
  input  logic [3:0]  ctrl_solve_busy,
  input  logic [3:0]  ctrl_solve_issued,
  input  logic [3:0]  ctrl_sum_busy,
  input  logic [3:0]  ctrl_sum_released,

  output logic        open_capture,
  input  logic        shot_end,
  input  logic        shot_bad,

  output logic        sum_start,
  output logic        sum_overwrite,
  input  logic        accumulator_busy,

  output logic        fill_buffer,
  output logic        frame_done,
  output logic        frame_buffer,
  output logic        frame_has_data,

  output logic        position_busy,
  output logic        solving,
  output logic [4:0]  current_shot,
  output logic [19:0] solve_cycles
);

  localparam logic [1:0] OP_SOLVE = 2'd0;
  localparam logic [1:0] OP_CAPTURE = 2'd1;
  localparam logic [1:0] OP_SUM = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    CONFIGURE,
    SOLVE,
    CAPTURE,
    SUM_WAIT,
    SUM,
    FINISH
  } state_t;

  state_t     state;
  logic       reuse;
  logic       first_sum;
  logic [3:0] issued_previous;
  logic [3:0] solve_busy_previous;
  logic [3:0] released_previous;
  logic [3:0] issued_seen;
  logic [3:0] solve_done_seen;
  logic [3:0] released_seen;
  logic [3:0] solve_done_now;
  logic       all_issued;
  logic       all_released;
  logic       solve_complete;
  logic       sum_ready;
  logic       last_shot;
  logic       issue_solve;
  logic       issue_capture;
  logic       issue_sum;
  logic [4:0] capture_shot;

  // partition status edges, so that a level or a pulse both count once
  assign solve_done_now = solve_done_seen | (~ctrl_solve_busy & solve_busy_previous);
  assign all_issued = &(issued_seen | (ctrl_solve_issued & ~issued_previous));
  assign all_released = &(released_seen | (ctrl_sum_released & ~released_previous));
  assign solve_complete = &solve_done_seen;
  assign sum_ready = solve_complete && !(|ctrl_solve_busy) && !(|ctrl_sum_busy) && !accumulator_busy;
  assign last_shot = (current_shot == 5'd31);

  // next step
  always_comb begin
    issue_solve = 1'b0;
    issue_capture = 1'b0;
    issue_sum = 1'b0;
    capture_shot = current_shot;
    case (state)
      CONFIGURE: begin
        issue_solve = geometry_done && !reuse;
        issue_capture = geometry_done && reuse;
      end
      SOLVE: begin
        issue_capture = all_issued;
      end
      CAPTURE: begin
        if (shot_end) begin
          issue_sum = !shot_bad && sum_ready;
          issue_capture = shot_bad && !last_shot;
          capture_shot = current_shot + 5'd1;
        end
      end
      SUM_WAIT: begin
        issue_sum = sum_ready;
      end
      SUM: begin
        issue_capture = all_released && !last_shot;
        capture_shot = current_shot + 5'd1;
      end
      default: begin
      end
    endcase
  end

  assign open_capture = issue_capture;

  // position state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reuse <= 1'b0;
      first_sum <= 1'b0;
      position_pixels <= 10'd512;
      geometry_start <= 1'b0;
      current_shot <= '0;
      fill_buffer <= 1'b0;
      frame_done <= 1'b0;
      frame_buffer <= 1'b0;
      frame_has_data <= 1'b0;
    end else begin
      geometry_start <= 1'b0;
      frame_done <= 1'b0;
      if (issue_capture) begin
        current_shot <= capture_shot;
      end
      if (issue_sum) begin
        first_sum <= 1'b0;
        frame_has_data <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= CONFIGURE;
            reuse <= start_reuse;
            first_sum <= 1'b1;
            frame_has_data <= 1'b0;
            position_pixels <= frame_pixels;
            geometry_start <= 1'b1;
            current_shot <= '0;
          end
        end
        CONFIGURE: begin
          if (issue_solve) begin
            state <= SOLVE;
          end else if (issue_capture) begin
            state <= CAPTURE;
          end
        end
        SOLVE: begin
          if (issue_capture) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (shot_end) begin
            if (issue_sum) begin
              state <= SUM;
            end else if (!shot_bad) begin
              state <= SUM_WAIT;
            end else if (last_shot) begin
              state <= FINISH;
            end
          end
        end
        SUM_WAIT: begin
          if (issue_sum) begin
            state <= SUM;
          end
        end
        SUM: begin
          if (all_released) begin
            state <= last_shot ? FINISH : CAPTURE;
          end
        end
        FINISH: begin
          if (solve_complete && !accumulator_busy && !(|ctrl_sum_busy)) begin
            state <= IDLE;
            frame_done <= 1'b1;
            frame_buffer <= fill_buffer;
            fill_buffer <= !fill_buffer;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign position_busy = (state != IDLE);

  // partition commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_valid <= 1'b0;
      ctrl_op <= OP_SOLVE;
      ctrl_element <= '0;
      sum_start <= 1'b0;
      sum_overwrite <= 1'b0;
    end else begin
      ctrl_valid <= issue_solve || issue_capture || issue_sum;
      sum_start <= issue_sum;
      if (issue_solve) begin
        ctrl_op <= OP_SOLVE;
      end else if (issue_capture) begin
        ctrl_op <= OP_CAPTURE;
        ctrl_element <= capture_shot;
      end else if (issue_sum) begin
        ctrl_op <= OP_SUM;
        ctrl_element <= current_shot;
        sum_overwrite <= first_sum;
      end
    end
  end

  // solve and sum tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_previous <= '1;
      solve_busy_previous <= '0;
      released_previous <= '0;
      issued_seen <= '0;
      solve_done_seen <= '1;
      released_seen <= '0;
      solving <= 1'b0;
      solve_cycles <= '0;
    end else begin
      issued_previous <= ctrl_solve_issued;
      solve_busy_previous <= ctrl_solve_busy;
      released_previous <= ctrl_sum_released;
      if (issue_solve) begin
        issued_seen <= '0;
        solve_done_seen <= '0;
        solving <= 1'b1;
        solve_cycles <= '0;
      end else begin
        issued_seen <= issued_seen | (ctrl_solve_issued & ~issued_previous);
        solve_done_seen <= solve_done_now;
        if (solving) begin
          solve_cycles <= solve_cycles + 20'd1;
          solving <= !(&solve_done_now);
        end
      end
      if (issue_sum) begin
        released_seen <= '0;
      end else begin
        released_seen <= released_seen | (ctrl_sum_released & ~released_previous);
      end
    end
  end

  // checks
  // lint takes the reset that disables the checks for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  sum_after_solve: assert property (@(posedge clk) disable iff (!rst_n)
    (ctrl_valid && (ctrl_op == OP_SUM)) |-> !(|ctrl_solve_busy));
  /* verilator lint_on SYNCASYNCNET */

endmodule
