module scan_harness (
  input  logic [4:0]  scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // the functional clocks are held low by the tester in test mode
  tfm_top dut (
    .core_clk(1'b0),
    .core_rst_n(rst_n),
    .host_clk(1'b0),
    .host_rst_n(rst_n),
    .echo_tdata(256'd0),
    .echo_tvalid(1'b0),
    .echo_tlast(1'b0),
    .echo_tready(),
    .image_tdata(),
    .image_tvalid(),
    .image_tlast(),
    .image_tready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk_top(scan_clk[0]),
    .scan_clk_p0(scan_clk[1]),
    .scan_clk_p1(scan_clk[2]),
    .scan_clk_p2(scan_clk[3]),
    .scan_clk_p3(scan_clk[4])
  );

endmodule
