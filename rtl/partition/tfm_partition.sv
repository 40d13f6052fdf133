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

  // test_mode and scan_in are taken up when the flow stitches the scan chains
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   scan_out
);

  localparam logic [1:0] OP_SOLVE = 2'd0;
  localparam logic [1:0] OP_CAPTURE = 2'd1;
  localparam logic [1:0] OP_SUM = 2'd2;

  logic [127:0] echo_data_q;
  logic         echo_valid_q;
  logic [15:0]  tx_delay_in_data_q;
  logic         tx_delay_in_valid_q;
  logic         ctrl_valid_q;
  logic [1:0]   ctrl_op_q;
  logic [4:0]   ctrl_element_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [12:0]  cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         bist_enable_q;
  logic         bist_write_q;
  logic         bist_read_q;
  logic [9:0]   bist_addr_q;
  logic         bist_background_q;
  logic         bist_clear_q;

  logic         echo_data_clk;
  logic         tx_delay_clk;
  logic         cfg_port_clk;

  logic         solve_command;
  logic         capture_command;
  logic         sum_command;

  logic [127:0] element_x;
  logic [127:0] element_y;
  logic [15:0]  wedge_offset;
  logic [15:0]  wedge_pitch;
  logic [15:0]  fusion_x0;
  logic [15:0]  fusion_y0;
  logic [15:0]  fusion_dx;
  logic [15:0]  fusion_dy;
  logic [15:0]  pixel_x0;
  logic [15:0]  pixel_y0;
  logic [15:0]  pixel_dx;
  logic [15:0]  pixel_dy;
  logic [15:0]  wedge_slowness;
  logic [15:0]  parent_slowness;
  logic [15:0]  grain_tilt;
  logic [9:0]   pixel_count;
  logic [1:0]   partition_index;

  logic         solver_clk;
  logic         solver_clock_enable;
  logic         solver_clocked;
  logic         reset_hold;
  logic         solve_start;
  logic         solver_busy;
  logic         solver_issued;
  logic         solver_slowness_read;
  logic [7:0]   solver_slowness_addr;
  logic         solver_delay_write;
  logic [9:0]   solver_delay_addr;
  logic [1:0]   solver_delay_lane;
  logic [15:0]  solver_delay_data;

  logic         config_slowness_access;
  logic         config_slowness_write;
  logic [7:0]   config_slowness_address;
  logic [31:0]  config_slowness_wdata;
  logic         config_delay_access;
  logic [9:0]   config_delay_address;

  logic         sum_delay_read;
  logic [9:0]   sum_delay_address;
  logic         echo_read_slot;
  logic         echo_read_0;
  logic [9:0]   echo_address_0;
  logic         echo_read_1;
  logic [9:0]   echo_address_1;

  logic         echo_bank_0_req;
  logic         echo_bank_0_write;
  logic [9:0]   echo_bank_0_addr;
  logic [63:0]  echo_bank_0_wdata;
  logic [63:0]  echo_bank_0_rdata;
  logic         echo_bank_1_req;
  logic         echo_bank_1_write;
  logic [9:0]   echo_bank_1_addr;
  logic [63:0]  echo_bank_1_wdata;
  logic [63:0]  echo_bank_1_rdata;

  logic         delay_table_req;
  logic         delay_table_write;
  logic [9:0]   delay_table_addr;
  logic [63:0]  delay_table_wdata;
  logic [63:0]  delay_table_wmask;
  logic [63:0]  delay_table_rdata;

  logic         slowness_table_req;
  logic         slowness_table_write;
  logic [7:0]   slowness_table_addr;
  logic [31:0]  slowness_table_rdata;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid_q <= 1'b0;
      tx_delay_in_valid_q <= 1'b0;
      ctrl_valid_q <= 1'b0;
      ctrl_op_q <= '0;
      ctrl_element_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_addr_q <= '0;
      bist_background_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      echo_valid_q <= echo_valid;
      tx_delay_in_valid_q <= tx_delay_in_valid;
      ctrl_valid_q <= ctrl_valid;
      ctrl_op_q <= ctrl_op;
      ctrl_element_q <= ctrl_element;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      bist_enable_q <= bist_enable;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_addr_q <= bist_addr;
      bist_background_q <= bist_background;
      bist_clear_q <= bist_clear;
    end
  end

  // the data port registers load only with their valid, since nothing reads them in other cycles.
  // their gates take the valid straight from the port
  tfm_clock_gate u_echo_data_clock_gate (
    .clk(clk),
    .enable(echo_valid),
    .test_enable(scan_en),
    .gated_clk(echo_data_clk)
  );

  tfm_clock_gate u_tx_delay_clock_gate (
    .clk(clk),
    .enable(tx_delay_in_valid),
    .test_enable(scan_en),
    .gated_clk(tx_delay_clk)
  );

  tfm_clock_gate u_cfg_port_clock_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(cfg_port_clk)
  );

  always_ff @(posedge echo_data_clk) begin
    echo_data_q <= echo_data;
  end

  always_ff @(posedge tx_delay_clk) begin
    tx_delay_in_data_q <= tx_delay_in_data;
  end

  always_ff @(posedge cfg_port_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // commands
  assign solve_command = ctrl_valid_q && (ctrl_op_q == OP_SOLVE);
  assign capture_command = ctrl_valid_q && (ctrl_op_q == OP_CAPTURE);
  assign sum_command = ctrl_valid_q && (ctrl_op_q == OP_SUM);

  // configuration
  tfm_partition_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .reset_hold(reset_hold),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid_q),
    .cfg_write(cfg_write_q),
    .cfg_addr(cfg_addr_q),
    .cfg_wdata(cfg_wdata_q),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .slowness_access(config_slowness_access),
    .slowness_write(config_slowness_write),
    .slowness_address(config_slowness_address),
    .slowness_wdata(config_slowness_wdata),
    .slowness_rdata(slowness_table_rdata),
    .delay_access(config_delay_access),
    .delay_address(config_delay_address),
    .delay_rdata(delay_table_rdata),
    .element_x(element_x),
    .element_y(element_y),
    .wedge_offset(wedge_offset),
    .wedge_pitch(wedge_pitch),
    .fusion_x0(fusion_x0),
    .fusion_y0(fusion_y0),
    .fusion_dx(fusion_dx),
    .fusion_dy(fusion_dy),
    .pixel_x0(pixel_x0),
    .pixel_y0(pixel_y0),
    .pixel_dx(pixel_dx),
    .pixel_dy(pixel_dy),
    .wedge_slowness(wedge_slowness),
    .parent_slowness(parent_slowness),
    .grain_tilt(grain_tilt),
    .pixel_count(pixel_count),
    .partition_index(partition_index)
  );

  // solver clock gate
  // the solver outputs hold their last value while its clock is off, so its table
  // requests count only in a cycle that follows a solver clock edge
  assign solve_start = solve_command && !solver_busy;
  assign solver_clock_enable = solve_start || solver_busy || reset_hold;

  // the clock also runs in reset, so that two-state simulation resets the solver
  // when the reset starts low and never gives it an edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  tfm_clock_gate u_solver_clock_gate (
    .clk(clk),
    .enable(solver_clock_enable),
    .test_enable(scan_en),
    .gated_clk(solver_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_clocked <= 1'b0;
    end else begin
      solver_clocked <= solver_clock_enable;
    end
  end

  tfm_solver u_solver (
    .clk(solver_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(solve_start),
    .pixel_count(pixel_count),
    .element_x(element_x),
    .element_y(element_y),
    .wedge_offset(wedge_offset),
    .wedge_pitch(wedge_pitch),
    .fusion_x0(fusion_x0),
    .fusion_y0(fusion_y0),
    .fusion_dx(fusion_dx),
    .fusion_dy(fusion_dy),
    .pixel_x0(pixel_x0),
    .pixel_y0(pixel_y0),
    .pixel_dx(pixel_dx),
    .pixel_dy(pixel_dy),
    .wedge_slowness(wedge_slowness),
    .parent_slowness(parent_slowness),
    .grain_tilt(grain_tilt),
    .busy(solver_busy),
    .issued(solver_issued),
    .slowness_read(solver_slowness_read),
    .slowness_addr(solver_slowness_addr),
    .slowness_rdata(slowness_table_rdata),
    .delay_write(solver_delay_write),
    .delay_addr(solver_delay_addr),
    .delay_lane(solver_delay_lane),
    .delay_data(solver_delay_data)
  );

  // solve status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_solve_busy <= 1'b0;
      ctrl_solve_issued <= 1'b1;
    end else begin
      ctrl_solve_busy <= solve_start || solver_busy;
      ctrl_solve_issued <= solver_issued && !solve_start;
    end
  end

  // echo capture
  tfm_echo_capture u_echo_capture (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .capture_start(capture_command),
    .echo_valid(echo_valid_q),
    .echo_data(echo_data_q),
    .read_slot(echo_read_slot),
    .read_0(echo_read_0),
    .read_address_0(echo_address_0),
    .read_1(echo_read_1),
    .read_address_1(echo_address_1),
    .bank_0_req(echo_bank_0_req),
    .bank_0_write(echo_bank_0_write),
    .bank_0_addr(echo_bank_0_addr),
    .bank_0_wdata(echo_bank_0_wdata),
    .bank_1_req(echo_bank_1_req),
    .bank_1_write(echo_bank_1_write),
    .bank_1_addr(echo_bank_1_addr),
    .bank_1_wdata(echo_bank_1_wdata)
  );

  // delay and sum
  tfm_delay_sum u_delay_sum (
    .clk(clk),
    .rst_n(rst_n),
    .reset_hold(reset_hold),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .sum_command(sum_command),
    .firing_element(ctrl_element_q),
    .partition_index(partition_index),
    .pixel_count(pixel_count),
    .delay_read(sum_delay_read),
    .delay_address(sum_delay_address),
    .delay_rdata(delay_table_rdata),
    .tx_delay_out_valid(tx_delay_out_valid),
    .tx_delay_out_data(tx_delay_out_data),
    .tx_delay_in_valid(tx_delay_in_valid_q),
    .tx_delay_in_data(tx_delay_in_data_q),
    .echo_read_slot(echo_read_slot),
    .echo_read_0(echo_read_0),
    .echo_address_0(echo_address_0),
    .echo_read_1(echo_read_1),
    .echo_address_1(echo_address_1),
    .echo_rdata_0(echo_bank_0_rdata),
    .echo_rdata_1(echo_bank_1_rdata),
    .partial_valid(partial_valid),
    .partial_sum(partial_sum),
    .sum_busy(ctrl_sum_busy),
    .sum_released(ctrl_sum_released)
  );

  // delay table port
  always_comb begin
    if (sum_delay_read) begin
      delay_table_req = 1'b1;
      delay_table_write = 1'b0;
      delay_table_addr = sum_delay_address;
    end else if (config_delay_access) begin
      delay_table_req = 1'b1;
      delay_table_write = 1'b0;
      delay_table_addr = config_delay_address;
    end else begin
      delay_table_req = solver_delay_write && solver_clocked;
      delay_table_write = 1'b1;
      delay_table_addr = solver_delay_addr;
    end
  end

  assign delay_table_wdata = {4{solver_delay_data}};
  assign delay_table_wmask = 64'hFFFF << {solver_delay_lane, 4'b0000};

  // slowness table port
  always_comb begin
    if (config_slowness_access) begin
      slowness_table_req = 1'b1;
      slowness_table_write = config_slowness_write;
      slowness_table_addr = config_slowness_address;
    end else begin
      slowness_table_req = solver_slowness_read && solver_clocked;
      slowness_table_write = 1'b0;
      slowness_table_addr = solver_slowness_addr;
    end
  end

  // memories
  tfm_sram #(
    .WORDS(1024),
    .BITS(64),
    .GATE_OUTPUT(1'b1)
  ) u_echo_bank_0 (
    .clk(clk),
    .rst_n(rst_n),
    .reset_hold(reset_hold),
    .test_enable(scan_en),
    .req(echo_bank_0_req),
    .write(echo_bank_0_write),
    .addr(echo_bank_0_addr),
    .wdata(echo_bank_0_wdata),
    .wmask({64{1'b1}}),
    .rdata(echo_bank_0_rdata),
    .bist_enable(bist_enable_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_background(bist_background_q)
  );

  tfm_sram #(
    .WORDS(1024),
    .BITS(64),
    .GATE_OUTPUT(1'b1)
  ) u_echo_bank_1 (
    .clk(clk),
    .rst_n(rst_n),
    .reset_hold(reset_hold),
    .test_enable(scan_en),
    .req(echo_bank_1_req),
    .write(echo_bank_1_write),
    .addr(echo_bank_1_addr),
    .wdata(echo_bank_1_wdata),
    .wmask({64{1'b1}}),
    .rdata(echo_bank_1_rdata),
    .bist_enable(bist_enable_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_background(bist_background_q)
  );

  tfm_sram #(
    .WORDS(1024),
    .BITS(64),
    .GATE_OUTPUT(1'b1)
  ) u_delay_table (
    .clk(clk),
    .rst_n(rst_n),
    .reset_hold(reset_hold),
    .test_enable(scan_en),
    .req(delay_table_req),
    .write(delay_table_write),
    .addr(delay_table_addr),
    .wdata(delay_table_wdata),
    .wmask(delay_table_wmask),
    .rdata(delay_table_rdata),
    .bist_enable(bist_enable_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_background(bist_background_q)
  );

  tfm_sram #(
    .WORDS(256),
    .BITS(32),
    .GATE_OUTPUT(1'b1)
  ) u_slowness_table (
    .clk(clk),
    .rst_n(rst_n),
    .reset_hold(reset_hold),
    .test_enable(scan_en),
    .req(slowness_table_req),
    .write(slowness_table_write),
    .addr(slowness_table_addr),
    .wdata(config_slowness_wdata),
    .wmask({32{1'b1}}),
    .rdata(slowness_table_rdata),
    .bist_enable(bist_enable_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_background(bist_background_q)
  );

  // memory test
  tfm_partition_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_enable(bist_enable_q),
    .bist_read(bist_read_q),
    .bist_addr_high(bist_addr_q[9:8]),
    .bist_background(bist_background_q),
    .bist_clear(bist_clear_q),
    .echo_rdata_0(echo_bank_0_rdata),
    .echo_rdata_1(echo_bank_1_rdata),
    .delay_rdata(delay_table_rdata),
    .slowness_rdata(slowness_table_rdata),
    .bist_fail(bist_fail)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // command checks
  // every check is off in test mode, where the ports carry scan data
  // lint takes the reset that switches the checks off for a synchronous use
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) sum_command |-> !solver_busy)
    else $error("sum command while the solver is busy");

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) solve_start |=> solver_busy)
    else $error("solver did not report busy after its start");

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(sum_delay_read && solver_delay_write && solver_clocked))
    else $error("delay table written by the solver during a sum");
  // verilator lint_on SYNCASYNCNET

endmodule
