module tfm_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  input  logic [255:0] echo_tdata,
  input  logic         echo_tvalid,
  input  logic         echo_tlast,
  output logic         echo_tready,

  output logic [31:0]  image_tdata,
  output logic         image_tvalid,
  output logic         image_tlast,
  input  logic         image_tready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in[7:0] feeds the top's chains, which are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,
  input  logic         scan_clk_top,
  input  logic         scan_clk_p0,
  input  logic         scan_clk_p1,
  input  logic         scan_clk_p2,
  input  logic         scan_clk_p3
);

  logic         top_clk;
  logic         host_side_clk;
  logic [3:0]   partition_clk;
  logic         core_reset_n;
  logic         host_reset_n;
  logic         stream_reset_n;
  logic         handshake_reset_n;
  logic [3:0]   partition_rst_n;

  logic         host_request;
  logic         host_request_write;
  logic [11:0]  host_request_addr;
  logic [31:0]  host_request_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;

  logic         start;
  logic         start_reuse;
  logic         bist_start;
  logic [9:0]   frame_pixels;
  logic [271:0] geometry;
  logic         host_cfg_valid;
  logic         host_cfg_write;
  logic [12:0]  host_cfg_addr;
  logic [31:0]  host_cfg_wdata;

  logic         position_busy;
  logic         solving;
  logic [4:0]   current_shot;
  logic [19:0]  solve_cycles;
  logic [9:0]   position_pixels;
  logic         geometry_start;
  logic         geometry_done;
  logic         open_capture;
  logic         shot_end;
  logic         shot_bad;
  logic         sum_start;
  logic         sum_overwrite;
  logic         accumulator_busy;
  logic         fill_buffer;
  logic         fill_buffer_free;
  logic         frame_done;
  logic         frame_buffer;
  logic         frame_has_data;
  logic         egress_busy;

  logic         bist_busy;
  logic         bist_done;
  logic [1:0]   image_fail;
  logic [17:0]  bist_status;

  logic         ctrl_valid;
  logic [1:0]   ctrl_op;
  logic [4:0]   ctrl_element;
  logic         cfg_valid;
  logic         cfg_write;
  logic [12:0]  cfg_addr;
  logic [127:0] cfg_wdata;
  logic         bist_enable;
  logic         bist_write;
  logic         bist_read;
  logic [9:0]   bist_addr;
  logic         bist_background;
  logic         bist_clear;
  logic [127:0] west_data;
  logic [127:0] east_data;
  logic [3:0]   echo_valid;
  logic [15:0]  tx_delay_in_data;
  logic         tx_delay_in_valid;

  logic [63:0]  tx_delay_out_data;
  logic [3:0]   tx_delay_out_valid;
  logic [75:0]  partial_sum;
  logic [3:0]   partial_valid;
  logic [3:0]   ctrl_solve_busy;
  logic [3:0]   ctrl_solve_issued;
  logic [3:0]   ctrl_sum_busy;
  logic [3:0]   ctrl_sum_released;
  logic [127:0] cfg_rdata;
  logic [3:0]   cfg_rvalid;
  logic [15:0]  bist_fail;
  logic [23:0]  partition_scan_out;

  logic [1:0]   accumulator_request;
  logic         accumulator_write;
  logic [8:0]   accumulator_addr;
  logic [31:0]  accumulator_wdata;
  logic [1:0]   egress_request;
  logic [8:0]   egress_addr;
  logic [31:0]  buffer_a_rdata;
  logic [31:0]  buffer_b_rdata;

  // clocks and resets
  tfm_clock_reset u_clock_reset (
    .core_clk(core_clk),
    .host_clk(host_clk),
    .scan_clk_top(scan_clk_top),
    .scan_clk_p0(scan_clk_p0),
    .scan_clk_p1(scan_clk_p1),
    .scan_clk_p2(scan_clk_p2),
    .scan_clk_p3(scan_clk_p3),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .top_clk(top_clk),
    .host_side_clk(host_side_clk),
    .partition_clk(partition_clk),
    .core_reset_n(core_reset_n),
    .host_reset_n(host_reset_n),
    .stream_reset_n(stream_reset_n),
    .handshake_reset_n(handshake_reset_n),
    .partition_rst_n(partition_rst_n)
  );

  // register port
  tfm_reg_host u_reg_host (
    .clk(host_side_clk),
    .rst_n(host_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(host_request),
    .request_write(host_request_write),
    .request_addr(host_request_addr),
    .request_wdata(host_request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  assign bist_status = {image_fail, bist_fail};

  tfm_reg_core u_reg_core (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .handshake_rst_n(handshake_reset_n),
    .request(host_request),
    .request_write(host_request_write),
    .request_addr(host_request_addr),
    .request_wdata(host_request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .position_busy(position_busy),
    .solving(solving),
    .current_shot(current_shot),
    .solve_cycles(solve_cycles),
    .fill_buffer_free(fill_buffer_free),
    .egress_busy(egress_busy),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_status(bist_status),
    .bad_shot(shot_bad),
    .start(start),
    .start_reuse(start_reuse),
    .bist_start(bist_start),
    .frame_pixels(frame_pixels),
    .geometry(geometry),
    .host_cfg_valid(host_cfg_valid),
    .host_cfg_write(host_cfg_write),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_wdata(host_cfg_wdata),
    .partition_cfg_rdata(cfg_rdata),
    .partition_cfg_rvalid(cfg_rvalid)
  );

  // position control
  tfm_sequencer u_sequencer (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .start(start),
    .start_reuse(start_reuse),
    .frame_pixels(frame_pixels),
    .position_pixels(position_pixels),
    .geometry_start(geometry_start),
    .geometry_done(geometry_done),
    .ctrl_valid(ctrl_valid),
    .ctrl_op(ctrl_op),
    .ctrl_element(ctrl_element),
    .ctrl_solve_busy(ctrl_solve_busy),
    .ctrl_solve_issued(ctrl_solve_issued),
    .ctrl_sum_busy(ctrl_sum_busy),
    .ctrl_sum_released(ctrl_sum_released),
    .open_capture(open_capture),
    .shot_end(shot_end),
    .shot_bad(shot_bad),
    .sum_start(sum_start),
    .sum_overwrite(sum_overwrite),
    .accumulator_busy(accumulator_busy),
    .fill_buffer(fill_buffer),
    .frame_done(frame_done),
    .frame_buffer(frame_buffer),
    .frame_has_data(frame_has_data),
    .position_busy(position_busy),
    .solving(solving),
    .current_shot(current_shot),
    .solve_cycles(solve_cycles)
  );

  tfm_geometry u_geometry (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .start(geometry_start),
    .geometry(geometry),
    .pixel_count(position_pixels),
    .done(geometry_done),
    .host_cfg_valid(host_cfg_valid),
    .host_cfg_write(host_cfg_write),
    .host_cfg_addr(host_cfg_addr),
    .host_cfg_wdata(host_cfg_wdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata)
  );

  // echo path
  tfm_echo_ingress u_echo_ingress (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .stream_rst_n(stream_reset_n),
    .echo_tdata(echo_tdata),
    .echo_tvalid(echo_tvalid),
    .echo_tlast(echo_tlast),
    .echo_tready(echo_tready),
    .open(open_capture),
    .shot_end(shot_end),
    .shot_bad(shot_bad),
    .west_data(west_data),
    .east_data(east_data),
    .echo_valid(echo_valid)
  );

  tfm_tx_broadcast u_tx_broadcast (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .tx_delay_out_data(tx_delay_out_data),
    .tx_delay_out_valid(tx_delay_out_valid),
    .tx_delay_in_data(tx_delay_in_data),
    .tx_delay_in_valid(tx_delay_in_valid)
  );

  // frames
  tfm_accumulator u_accumulator (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .partial_sum(partial_sum),
    .partial_valid(partial_valid),
    .sum_start(sum_start),
    .sum_overwrite(sum_overwrite),
    .fill_buffer(fill_buffer),
    .pixel_count(position_pixels),
    .busy(accumulator_busy),
    .buffer_request(accumulator_request),
    .buffer_write(accumulator_write),
    .buffer_addr(accumulator_addr),
    .buffer_wdata(accumulator_wdata),
    .buffer_a_rdata(buffer_a_rdata),
    .buffer_b_rdata(buffer_b_rdata)
  );

  tfm_image_egress u_image_egress (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .frame_done(frame_done),
    .frame_buffer(frame_buffer),
    .frame_pixels(position_pixels),
    .frame_has_data(frame_has_data),
    .fill_buffer(fill_buffer),
    .fill_buffer_free(fill_buffer_free),
    .busy(egress_busy),
    .buffer_request(egress_request),
    .buffer_addr(egress_addr),
    .buffer_a_rdata(buffer_a_rdata),
    .buffer_b_rdata(buffer_b_rdata),
    .image_tdata(image_tdata),
    .image_tvalid(image_tvalid),
    .image_tlast(image_tlast),
    .image_tready(image_tready)
  );

  // image buffers, each owned by the accumulator or by egress
  tfm_sram #(
    .WORDS(512),
    .BITS(32)
  ) u_image_buffer_a (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .reset_hold(1'b0),
    .test_enable(1'b0),
    .req(accumulator_request[0] || egress_request[0]),
    .write(accumulator_request[0] && accumulator_write),
    .addr(egress_request[0] ? egress_addr : accumulator_addr),
    .wdata(accumulator_wdata),
    .wmask('1),
    .rdata(buffer_a_rdata),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_background(bist_background)
  );

  tfm_sram #(
    .WORDS(512),
    .BITS(32)
  ) u_image_buffer_b (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .reset_hold(1'b0),
    .test_enable(1'b0),
    .req(accumulator_request[1] || egress_request[1]),
    .write(accumulator_request[1] && accumulator_write),
    .addr(egress_request[1] ? egress_addr : accumulator_addr),
    .wdata(accumulator_wdata),
    .wmask('1),
    .rdata(buffer_b_rdata),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_background(bist_background)
  );

  // memory test
  tfm_bist_controller u_bist_controller (
    .clk(top_clk),
    .rst_n(core_reset_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .buffer_a_rdata(buffer_a_rdata),
    .buffer_b_rdata(buffer_b_rdata),
    .image_fail(image_fail)
  );

  // partitions
  tfm_partition u_partition_0 (
    .clk(partition_clk[0]),
    .rst_n(partition_rst_n[0]),
    .echo_data(west_data),
    .echo_valid(echo_valid[0]),
    .tx_delay_out_data(tx_delay_out_data[15:0]),
    .tx_delay_out_valid(tx_delay_out_valid[0]),
    .tx_delay_in_data(tx_delay_in_data),
    .tx_delay_in_valid(tx_delay_in_valid),
    .partial_sum(partial_sum[18:0]),
    .partial_valid(partial_valid[0]),
    .ctrl_valid(ctrl_valid),
    .ctrl_op(ctrl_op),
    .ctrl_element(ctrl_element),
    .ctrl_solve_busy(ctrl_solve_busy[0]),
    .ctrl_solve_issued(ctrl_solve_issued[0]),
    .ctrl_sum_busy(ctrl_sum_busy[0]),
    .ctrl_sum_released(ctrl_sum_released[0]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[31:0]),
    .cfg_rdata(cfg_rdata[31:0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3:0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:8]),
    .scan_out(partition_scan_out[5:0])
  );

  tfm_partition u_partition_1 (
    .clk(partition_clk[1]),
    .rst_n(partition_rst_n[1]),
    .echo_data(east_data),
    .echo_valid(echo_valid[1]),
    .tx_delay_out_data(tx_delay_out_data[31:16]),
    .tx_delay_out_valid(tx_delay_out_valid[1]),
    .tx_delay_in_data(tx_delay_in_data),
    .tx_delay_in_valid(tx_delay_in_valid),
    .partial_sum(partial_sum[37:19]),
    .partial_valid(partial_valid[1]),
    .ctrl_valid(ctrl_valid),
    .ctrl_op(ctrl_op),
    .ctrl_element(ctrl_element),
    .ctrl_solve_busy(ctrl_solve_busy[1]),
    .ctrl_solve_issued(ctrl_solve_issued[1]),
    .ctrl_sum_busy(ctrl_sum_busy[1]),
    .ctrl_sum_released(ctrl_sum_released[1]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[63:32]),
    .cfg_rdata(cfg_rdata[63:32]),
    .cfg_rvalid(cfg_rvalid[1]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[7:4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:14]),
    .scan_out(partition_scan_out[11:6])
  );

  tfm_partition u_partition_2 (
    .clk(partition_clk[2]),
    .rst_n(partition_rst_n[2]),
    .echo_data(west_data),
    .echo_valid(echo_valid[2]),
    .tx_delay_out_data(tx_delay_out_data[47:32]),
    .tx_delay_out_valid(tx_delay_out_valid[2]),
    .tx_delay_in_data(tx_delay_in_data),
    .tx_delay_in_valid(tx_delay_in_valid),
    .partial_sum(partial_sum[56:38]),
    .partial_valid(partial_valid[2]),
    .ctrl_valid(ctrl_valid),
    .ctrl_op(ctrl_op),
    .ctrl_element(ctrl_element),
    .ctrl_solve_busy(ctrl_solve_busy[2]),
    .ctrl_solve_issued(ctrl_solve_issued[2]),
    .ctrl_sum_busy(ctrl_sum_busy[2]),
    .ctrl_sum_released(ctrl_sum_released[2]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[95:64]),
    .cfg_rdata(cfg_rdata[95:64]),
    .cfg_rvalid(cfg_rvalid[2]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[11:8]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[25:20]),
    .scan_out(partition_scan_out[17:12])
  );

  tfm_partition u_partition_3 (
    .clk(partition_clk[3]),
    .rst_n(partition_rst_n[3]),
    .echo_data(east_data),
    .echo_valid(echo_valid[3]),
    .tx_delay_out_data(tx_delay_out_data[63:48]),
    .tx_delay_out_valid(tx_delay_out_valid[3]),
    .tx_delay_in_data(tx_delay_in_data),
    .tx_delay_in_valid(tx_delay_in_valid),
    .partial_sum(partial_sum[75:57]),
    .partial_valid(partial_valid[3]),
    .ctrl_valid(ctrl_valid),
    .ctrl_op(ctrl_op),
    .ctrl_element(ctrl_element),
    .ctrl_solve_busy(ctrl_solve_busy[3]),
    .ctrl_solve_issued(ctrl_solve_issued[3]),
    .ctrl_sum_busy(ctrl_sum_busy[3]),
    .ctrl_sum_released(ctrl_sum_released[3]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[127:96]),
    .cfg_rdata(cfg_rdata[127:96]),
    .cfg_rvalid(cfg_rvalid[3]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[15:12]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:26]),
    .scan_out(partition_scan_out[23:18])
  );

  // top chains are stitched after synthesis
  assign scan_out = {partition_scan_out, 8'd0};

endmodule
