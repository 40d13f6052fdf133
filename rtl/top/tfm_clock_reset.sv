module tfm_clock_reset (
  input  logic       core_clk,
  input  logic       host_clk,
  input  logic       scan_clk_top,
  input  logic       scan_clk_p0,
  input  logic       scan_clk_p1,
  input  logic       scan_clk_p2,
  input  logic       scan_clk_p3,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       host_rst_n,

  output logic       top_clk,
  output logic       host_side_clk,
  output logic [3:0] partition_clk,

  output logic       core_reset_n,
  output logic       host_reset_n,
  output logic       stream_reset_n,
  output logic       handshake_reset_n,
  output logic [3:0] partition_rst_n
);

  logic [3:0] partition_scan_clk;
  logic       core_synced_rst_n;
  logic       host_synced_rst_n;
  logic       stream_rst_n;
  logic       stream_synced_rst_n;
  logic       handshake_synced_rst_n;
  logic [3:0] partition_reset_q;

  // group 0 clocks
  tfm_clock_mux u_core_clock_mux (
    .clk_0(core_clk),
    .clk_1(scan_clk_top),
    .select(test_mode),
    .clk_out(top_clk)
  );

  tfm_clock_mux u_host_clock_mux (
    .clk_0(host_clk),
    .clk_1(scan_clk_top),
    .select(test_mode),
    .clk_out(host_side_clk)
  );

  // partition clocks
  tfm_clock_mux u_partition_scan_mux_0 (
    .clk_0(scan_clk_top),
    .clk_1(scan_clk_p0),
    .select(scan_en),
    .clk_out(partition_scan_clk[0])
  );

  tfm_clock_mux u_partition_clock_mux_0 (
    .clk_0(core_clk),
    .clk_1(partition_scan_clk[0]),
    .select(test_mode),
    .clk_out(partition_clk[0])
  );

  tfm_clock_mux u_partition_scan_mux_1 (
    .clk_0(scan_clk_top),
    .clk_1(scan_clk_p1),
    .select(scan_en),
    .clk_out(partition_scan_clk[1])
  );

  tfm_clock_mux u_partition_clock_mux_1 (
    .clk_0(core_clk),
    .clk_1(partition_scan_clk[1]),
    .select(test_mode),
    .clk_out(partition_clk[1])
  );

  tfm_clock_mux u_partition_scan_mux_2 (
    .clk_0(scan_clk_top),
    .clk_1(scan_clk_p2),
    .select(scan_en),
    .clk_out(partition_scan_clk[2])
  );

  tfm_clock_mux u_partition_clock_mux_2 (
    .clk_0(core_clk),
    .clk_1(partition_scan_clk[2]),
    .select(test_mode),
    .clk_out(partition_clk[2])
  );

  tfm_clock_mux u_partition_scan_mux_3 (
    .clk_0(scan_clk_top),
    .clk_1(scan_clk_p3),
    .select(scan_en),
    .clk_out(partition_scan_clk[3])
  );

  tfm_clock_mux u_partition_clock_mux_3 (
    .clk_0(core_clk),
    .clk_1(partition_scan_clk[3]),
    .select(test_mode),
    .clk_out(partition_clk[3])
  );

  // reset synchronizers
  tfm_reset_sync u_core_reset_sync (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .synced_rst_n(core_synced_rst_n)
  );

  tfm_reset_sync u_host_reset_sync (
    .clk(host_side_clk),
    .rst_n(host_rst_n),
    .synced_rst_n(host_synced_rst_n)
  );

  // the ingress marker must outlast either reset alone, so its synchronizer asserts only while both pins are
  // low together, and is released when either rises
  assign stream_rst_n = host_rst_n | core_rst_n;

  tfm_reset_sync u_stream_reset_sync (
    .clk(top_clk),
    .rst_n(stream_rst_n),
    .synced_rst_n(stream_synced_rst_n)
  );

  // the core side of the register handshake takes the host reset as a synchronous clear, so that it changes
  // on a core_clk edge and never in the middle of a cycle in which the core reads the request
  tfm_sync u_handshake_reset_sync (
    .clk(top_clk),
    .rst_n(1'b1),
    .data_in(host_rst_n),
    .data_out(handshake_synced_rst_n)
  );

  // partition reset retiming
  always_ff @(posedge top_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_reset_q <= '0;
    end else begin
      partition_reset_q <= {4{core_synced_rst_n}};
    end
  end

  // test-mode reset bypass
  assign core_reset_n = test_mode ? core_rst_n : core_synced_rst_n;
  assign host_reset_n = test_mode ? core_rst_n : host_synced_rst_n;
  assign stream_reset_n = test_mode ? core_rst_n : stream_synced_rst_n;
  assign handshake_reset_n = test_mode ? core_rst_n : handshake_synced_rst_n;
  assign partition_rst_n = test_mode ? {4{core_rst_n}} : partition_reset_q;

endmodule
