module tfm_solver_scheduler #(
  parameter int CONTEXTS = 12,
  parameter int SLOT_BITS = $clog2(2 * CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 start,
  input  logic [9:0]           pixel_count,
  input  logic                 finished,
  output logic                 busy,
  output logic                 issued,

  output logic                 issue_active,
  output logic                 issue_valid,
  output logic                 issue_chain,
  output logic                 issue_wedge_pass,
  output logic [1:0]           issue_fusion_step,
  output logic                 issue_second,
  output logic [1:0]           issue_wedge_step,
  output logic [11:0]          issue_delay,

  input  logic                 retire_active,
  output logic                 retire_chain,
  output logic                 retire_wedge_pass,
  output logic [1:0]           retire_fusion_step,
  output logic                 retire_second,
  output logic [1:0]           retire_wedge_step,
  output logic [SLOT_BITS-2:0] retire_context,
  output logic                 retire_batch_start,
  output logic [11:0]          retire_delay,
  output logic                 retire_last_delay
);

  logic [12:0]          delay_total;
  logic [12:0]          delay_index;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [12:0]          issue_base;
  logic [12:0]          next_base;
  logic                 issue_loop_end;
  logic                 issue_batch_end;
  logic                 last_batch;
  logic [SLOT_BITS-1:0] retire_slot;
  logic [12:0]          retire_base;
  logic [12:0]          retire_index;
  logic                 retire_loop_end_unused;
  logic                 retire_batch_end_unused;

  assign delay_total = {pixel_count, 3'b000};

  // issue side
  tfm_solver_phase #(
    .CONTEXTS(CONTEXTS)
  ) u_issue_phase (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .advance(issue_active),
    .slot(issue_slot),
    .wedge_pass(issue_wedge_pass),
    .fusion_step(issue_fusion_step),
    .second(issue_second),
    .wedge_step(issue_wedge_step),
    .base(issue_base),
    .loop_end(issue_loop_end),
    .batch_end(issue_batch_end)
  );

  assign next_base = issue_base + 13'(CONTEXTS);
  assign last_batch = (next_base >= delay_total);

  // delay of the issuing context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_index <= '0;
    end else if (start) begin
      delay_index <= '0;
    end else if (issue_active) begin
      if (issue_loop_end) begin
        delay_index <= issue_batch_end ? next_base : issue_base;
      end else if (issue_slot[0]) begin
        delay_index <= delay_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if (start) begin
      issue_active <= 1'b1;
    end else if (issue_batch_end && last_batch) begin
      issue_active <= 1'b0;
    end
  end

  assign issue_valid = issue_active && (delay_index < delay_total);
  assign issue_chain = issue_slot[0];
  assign issue_delay = delay_index[11:0];

  // retire side, running one pass latency behind
  tfm_solver_phase #(
    .CONTEXTS(CONTEXTS)
  ) u_retire_phase (
    .clk(clk),
    .rst_n(rst_n),
    .clear(!retire_active),
    .advance(retire_active),
    .slot(retire_slot),
    .wedge_pass(retire_wedge_pass),
    .fusion_step(retire_fusion_step),
    .second(retire_second),
    .wedge_step(retire_wedge_step),
    .base(retire_base),
    .loop_end(retire_loop_end_unused),
    .batch_end(retire_batch_end_unused)
  );

  assign retire_chain = retire_slot[0];
  assign retire_context = retire_slot[SLOT_BITS-1:1];
  assign retire_batch_start = retire_active && (retire_slot == '0) && retire_wedge_pass && (retire_wedge_step == 2'd0);
  assign retire_index = retire_base + 13'(retire_context);
  assign retire_delay = retire_index[11:0];
  assign retire_last_delay = (retire_index == delay_total - 1'b1);

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finished) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b1;
    end else if (start) begin
      issued <= 1'b0;
    end else if (issue_active && last_batch && (issue_slot == '0) && issue_wedge_pass && (issue_wedge_step == 2'd0)) begin
      issued <= 1'b1;
    end
  end

  // every slot of a full batch carries a delay
  /* verilator lint_off SYNCASYNCNET */
  no_empty_slot : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    busy && issue_active && (issue_base != '0) && !last_batch |-> issue_valid
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
