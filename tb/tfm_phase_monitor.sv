// bound into tfm_tb from outside, so that sign-off's copy of the bench stays as it is
module tfm_phase_monitor (
  input logic clk,
  input logic rst_n,
  input logic echo_valid,
  input logic ctrl_solve_busy,
  input logic ctrl_sum_busy,
  input logic partial_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  real solve_end = -1.0;
  real sum_end = -1.0;
  int solves = 0;
  int sums = 0;
  int partials = 0;
  int echo_beats = 0;
  int late_solves = 0;

  // counts since the last solve end, so that they describe the window alone
  always @(negedge ctrl_solve_busy) begin
    if (rst_n) begin
      solve_end = $realtime;
      solves++;
      sums = 0;
      partials = 0;
      echo_beats = 0;
      sum_end = -1.0;
    end
  end

  always @(negedge ctrl_sum_busy)
    if (rst_n && solve_end >= 0.0)
      sum_end = $realtime;

  always @(posedge clk) begin
    if (rst_n && solve_end >= 0.0) begin
      if (ctrl_sum_busy && !$past(ctrl_sum_busy))
        sums++;
      if (partial_valid)
        partials++;
      if (echo_valid)
        echo_beats++;
    end
  end

  // a solve inside the window would mix the two phases
  always @(posedge ctrl_solve_busy)
    if (rst_n && sum_end >= 0.0)
      late_solves++;

  final begin
    if (solves == 0 || sum_end < 0.0)
      $display("WINDOW FAIL: %0d solve ends, no sum after the last", solves);
    else if (late_solves != 0)
      $display("WINDOW FAIL: %0d solves started after a sum", late_solves);
    else begin
      $display("WINDOW sum_start_ns %0.0f", solve_end);
      $display("WINDOW sum_end_ns %0.0f", sum_end);
      $display("WINDOW sums %0d", sums);
      $display("WINDOW partial_beats %0d", partials);
      $display("WINDOW echo_beats %0d", echo_beats);
    end
  end

endmodule

bind tfm_tb tfm_phase_monitor u_phase_monitor (
  .clk (dut.u_partition_0.clk),
  .rst_n (dut.u_partition_0.rst_n),
  .echo_valid (dut.u_partition_0.echo_valid),
  .ctrl_solve_busy (dut.u_partition_0.ctrl_solve_busy),
  .ctrl_sum_busy (dut.u_partition_0.ctrl_sum_busy),
  .partial_valid (dut.u_partition_0.partial_valid)
);
