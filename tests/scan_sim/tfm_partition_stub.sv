module tfm_partition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] echo_data,
  input  logic         echo_valid,
  output logic [15:0]  tx_delay_out_data,
  output logic         tx_delay_out_valid,
  input  logic [15:0]  tx_delay_in_data,
  input  logic         tx_delay_in_valid,
  output logic [18:0]  partial_sum,
  output logic         partial_valid,
  input  logic         ctrl_valid,
  input  logic [1:0]   ctrl_op,
  input  logic [4:0]   ctrl_element,
  output logic         ctrl_solve_busy,
  output logic         ctrl_solve_issued,
  output logic         ctrl_sum_busy,
  output logic         ctrl_sum_released,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [9:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // partition outputs held low and its chains left open
  assign tx_delay_out_data = '0;
  assign tx_delay_out_valid = 1'b0;
  assign partial_sum = '0;
  assign partial_valid = 1'b0;
  assign ctrl_solve_busy = 1'b0;
  assign ctrl_solve_issued = 1'b0;
  assign ctrl_sum_busy = 1'b0;
  assign ctrl_sum_released = 1'b0;
  assign cfg_rdata = '0;
  assign cfg_rvalid = 1'b0;
  assign bist_fail = '0;
  assign scan_out = '0;

endmodule
