module scan_harness (
  input  logic [4:0]  scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic [5:0] chain_out;

  tfm_partition dut (
    .clk(scan_clk[0]),
    .rst_n(rst_n),
    .echo_data(128'd0),
    .echo_valid(1'b0),
    .tx_delay_out_data(),
    .tx_delay_out_valid(),
    .tx_delay_in_data(16'd0),
    .tx_delay_in_valid(1'b0),
    .partial_sum(),
    .partial_valid(),
    .ctrl_valid(1'b0),
    .ctrl_op(2'd0),
    .ctrl_element(5'd0),
    .ctrl_solve_busy(),
    .ctrl_solve_issued(),
    .ctrl_sum_busy(),
    .ctrl_sum_released(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(13'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .cfg_rvalid(),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_addr(10'd0),
    .bist_background(1'b0),
    .bist_clear(1'b0),
    .bist_fail(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(chain_out)
  );

  assign scan_out = {26'd0, chain_out};

endmodule
