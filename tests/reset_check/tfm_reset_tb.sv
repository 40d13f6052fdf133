module tfm_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 12;
  localparam int CHECK_CYCLES = 64;

  // clocks and resets
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;

  always #5 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #20 host_clk = ~host_clk;
  end

  // chip ports
  wire echo_tready;
  wire [31:0] image_tdata;
  wire image_tvalid;
  wire image_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] scan_out;

  tfm_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .echo_tdata(256'd0),
    .echo_tvalid(1'b0),
    .echo_tlast(1'b0),
    .echo_tready(echo_tready),
    .image_tdata(image_tdata),
    .image_tvalid(image_tvalid),
    .image_tlast(image_tlast),
    .image_tready(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out),
    .scan_clk_top(1'b0),
    .scan_clk_p0(1'b0),
    .scan_clk_p1(1'b0),
    .scan_clk_p2(1'b0),
    .scan_clk_p3(1'b0)
  );

  // partition ports
  wire [15:0] tx_delay_out_data;
  wire tx_delay_out_valid;
  wire [18:0] partial_sum;
  wire partial_valid;
  wire ctrl_solve_busy;
  wire ctrl_solve_issued;
  wire ctrl_sum_busy;
  wire ctrl_sum_released;
  wire [31:0] cfg_rdata;
  wire cfg_rvalid;
  wire [3:0] bist_fail;
  wire [5:0] partition_scan_out;

  tfm_partition partition (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .echo_data(128'd0),
    .echo_valid(1'b0),
    .tx_delay_out_data(tx_delay_out_data),
    .tx_delay_out_valid(tx_delay_out_valid),
    .tx_delay_in_data(16'd0),
    .tx_delay_in_valid(1'b0),
    .partial_sum(partial_sum),
    .partial_valid(partial_valid),
    .ctrl_valid(1'b0),
    .ctrl_op(2'd0),
    .ctrl_element(5'd0),
    .ctrl_solve_busy(ctrl_solve_busy),
    .ctrl_solve_issued(ctrl_solve_issued),
    .ctrl_sum_busy(ctrl_sum_busy),
    .ctrl_sum_released(ctrl_sum_released),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(13'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_addr(10'd0),
    .bist_background(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(partition_scan_out)
  );

  logic [3:0] chip_controls;
  logic [10:0] partition_controls;

  assign chip_controls = {echo_tready, image_tvalid, image_tlast, reg_ack};
  assign partition_controls = {ctrl_solve_busy, ctrl_solve_issued, ctrl_sum_busy, ctrl_sum_released,
                               partial_valid, tx_delay_out_valid, cfg_rvalid, bist_fail};

  int unknown_samples = 0;

  // reset sequence
  // +damage=core_reset leaves core_rst_n high from power-up, so no core flop and no partition flop
  // is ever reset and the check has to find unknown controls
  initial begin
    string damage;

    if (!$value$plusargs("damage=%s", damage)) begin
      damage = "";
    end
    if (damage != "" && damage != "core_reset") begin
      $fatal(1, "unknown damage %s", damage);
    end

    #1;
    host_rst_n = 1'b0;
    if (damage != "core_reset") begin
      core_rst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    repeat (2) @(posedge host_clk);
    #11;
    host_rst_n = 1'b1;
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b1;

    // settle through the reset synchronizers and the partitions' reset registers
    repeat (8) @(posedge core_clk);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown(chip_controls)) begin
        unknown_samples++;
        $error("RESET FAIL %0t chip controls echo_tready image_tvalid image_tlast reg_ack = %b",
               $time, chip_controls);
      end
      if ($isunknown(partition_controls)) begin
        unknown_samples++;
        $error("RESET FAIL %0t partition controls = %b", $time, partition_controls);
      end
    end

    if (unknown_samples == 0) begin
      $display("RESET PASS chip %b partition %b after %0d cycles", chip_controls, partition_controls,
               CHECK_CYCLES);
    end
    $finish;
  end

endmodule
