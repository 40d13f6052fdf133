module tfm_solver_phase #(
  parameter int CONTEXTS = 12,
  parameter int SLOT_BITS = $clog2(2 * CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 advance,
  output logic [SLOT_BITS-1:0] slot,
  output logic                 wedge_pass,
  output logic [1:0]           fusion_step,
  output logic                 second,
  output logic [1:0]           wedge_step,
  output logic [12:0]          base,
  output logic                 loop_end,
  output logic                 batch_end
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(2 * CONTEXTS - 1);

  logic step_end;

  assign loop_end = (slot == LAST_SLOT);
  assign step_end = !wedge_pass && second && (fusion_step == 2'd3);
  assign batch_end = loop_end && step_end && (wedge_step == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      wedge_pass <= 1'b1;
      fusion_step <= '0;
      second <= 1'b0;
      wedge_step <= '0;
      base <= '0;
    end else if (clear) begin
      slot <= '0;
      wedge_pass <= 1'b1;
      fusion_step <= '0;
      second <= 1'b0;
      wedge_step <= '0;
      base <= '0;
    end else if (advance) begin
      slot <= loop_end ? '0 : slot + 1'b1;

      // one wedge loop, then candidates a and b of four fusion steps
      if (loop_end) begin
        if (wedge_pass) begin
          wedge_pass <= 1'b0;
        end else if (!second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          fusion_step <= fusion_step + 1'b1;
          wedge_pass <= step_end;
        end
        if (step_end) begin
          wedge_step <= wedge_step + 1'b1;
        end
        if (batch_end) begin
          base <= base + 13'(CONTEXTS);
        end
      end
    end
  end

endmodule
