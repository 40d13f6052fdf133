module tfm_bracket_update #(
  parameter int CONTEXTS = 12,
  parameter int LATENCY = 23,
  parameter int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  output logic [3:0]              issue_wedge_bound,
  output logic [3:0]              issue_fusion_bound,

  input  logic                    sum_wedge_pass,
  input  logic [15:0]             a_time,
  input  logic [15:0]             weld_time,

  input  logic                    active,
  input  logic                    valid,
  input  logic                    chain,
  input  logic                    wedge_pass,
  input  logic [1:0]              fusion_step,
  input  logic                    second,
  input  logic [1:0]              wedge_step,
  input  logic [CONTEXT_BITS-1:0] context_index,
  input  logic                    batch_start,
  input  logic [11:0]             delay_index,
  input  logic                    last_delay,

  output logic                    finished,
  output logic                    delay_write,
  output logic [9:0]              delay_addr,
  output logic [1:0]              delay_lane,
  output logic [15:0]             delay_data
);

  localparam int RING = 2 * CONTEXTS;
  localparam int ISSUE_TAP = RING - LATENCY;
  localparam int SUM_TAP = RING - 2;
  localparam int RETIRE_TAP = RING - 1;

  logic [15:0] wedge_time_ring [RING];
  logic [17:0] held_time_ring [RING];
  logic [3:0]  fusion_bound_ring [RING];
  logic [3:0]  wedge_bound_ring [RING];

  logic [17:0] path_time;
  logic [17:0] held_time;
  logic [17:0] partner_time;
  logic [17:0] chain_best;
  logic [17:0] delay_best;
  logic [3:0]  fusion_half;
  logic [3:0]  wedge_half;
  logic [3:0]  fusion_base;
  logic [3:0]  wedge_base;
  logic        keep_first;
  logic        keep_wedge;
  logic        step_end;
  logic        wedge_move;
  logic        write_now;
  logic [15:0] next_wedge_time;
  logic [17:0] next_held_time;
  logic [3:0]  next_fusion_bound;
  logic [3:0]  next_wedge_bound;

  assign issue_wedge_bound = wedge_bound_ring[ISSUE_TAP];
  assign issue_fusion_bound = fusion_bound_ring[ISSUE_TAP];

  // path time
  always_ff @(posedge clk) begin
    if (sum_wedge_pass) begin
      path_time <= {2'b00, a_time};
    end else begin
      path_time <= {2'b00, wedge_time_ring[SUM_TAP]} + {2'b00, a_time} + {2'b00, weld_time};
    end
  end

  // fusion step
  assign held_time = held_time_ring[RETIRE_TAP];
  assign keep_first = (held_time <= path_time);
  assign fusion_half = 4'd8 >> fusion_step;
  assign fusion_base = (fusion_step == 2'd0) ? 4'd0 : fusion_bound_ring[RETIRE_TAP];
  assign step_end = !wedge_pass && second && (fusion_step == 2'd3);

  // wedge step, against chain 0 which retired one cycle earlier
  assign partner_time = held_time_ring[0];
  assign chain_best = keep_first ? held_time : path_time;
  assign keep_wedge = keep_first ? (partner_time <= held_time) : (partner_time <= path_time);
  assign wedge_half = 4'd8 >> wedge_step;
  assign wedge_base = (wedge_step == 2'd0) ? 4'd0 : wedge_bound_ring[RETIRE_TAP];
  assign wedge_move = active && chain && step_end;
  assign delay_best = keep_wedge ? partner_time : chain_best;
  assign write_now = valid && wedge_move && (wedge_step == 2'd3);

  // context store update
  always_comb begin
    next_wedge_time = wedge_time_ring[RETIRE_TAP];
    next_held_time = held_time;
    next_fusion_bound = fusion_bound_ring[RETIRE_TAP];
    next_wedge_bound = wedge_bound_ring[RETIRE_TAP];
    if (active && wedge_pass) begin
      next_wedge_time = path_time[15:0];
    end
    if (active && !wedge_pass && (!second || (step_end && !keep_first))) begin
      next_held_time = path_time;
    end
    if (active && !wedge_pass && second) begin
      next_fusion_bound = fusion_base | (keep_first ? 4'd0 : fusion_half);
    end
    if (wedge_move) begin
      next_wedge_bound = wedge_base | (keep_wedge ? 4'd0 : wedge_half);
    end
  end

  // the ring turns every cycle, so each chain's entry meets the issue tap and the retire tap at fixed times
  always_ff @(posedge clk) begin
    for (int i = 1; i < RING; i++) begin
      wedge_time_ring[i] <= wedge_time_ring[i-1];
      held_time_ring[i] <= held_time_ring[i-1];
      fusion_bound_ring[i] <= fusion_bound_ring[i-1];
      wedge_bound_ring[i] <= wedge_bound_ring[i-1];
    end
    wedge_time_ring[0] <= next_wedge_time;
    held_time_ring[0] <= next_held_time;
    fusion_bound_ring[0] <= next_fusion_bound;
    wedge_bound_ring[0] <= next_wedge_bound;

    // chain 0 of the same context gets the moved wedge bound as it passes
    if (wedge_move) begin
      wedge_bound_ring[1] <= next_wedge_bound;
    end
  end

  // delay table write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_write <= 1'b0;
      finished <= 1'b0;
    end else begin
      delay_write <= write_now;
      finished <= write_now && last_delay;
    end
  end

  always_ff @(posedge clk) begin
    delay_addr <= delay_index[11:2];
    delay_lane <= delay_index[1:0];
    delay_data <= (delay_best[17:16] != 2'b00) ? 16'hFFFF : delay_best[15:0];
  end

  // one write per context and batch
  logic [CONTEXTS-1:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (batch_start) begin
      written <= '0;
    end else if (write_now) begin
      written[context_index] <= 1'b1;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  single_write : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    write_now |-> !written[context_index]
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
