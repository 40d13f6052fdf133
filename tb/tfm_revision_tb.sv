module tfm_revision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_ERROR = 12'h003;
  localparam logic [11:0] REG_FRAME = 12'h004;
  localparam logic [11:0] REG_REVISION = 12'h008;

  localparam logic [31:0] ID_VALUE = 32'h54464D31;
  localparam logic [31:0] REVISION_VALUE = 32'h00000001;
  localparam logic [31:0] FRAME_RESET = 32'd512;

  localparam int ACK_LIMIT = 100;
  localparam int QUIET_CYCLES = 16;
  localparam real WATCHDOG_US = 100.0;

  // access latencies, in rising edges of the named clock
  localparam int HOST_SAMPLE_EDGES = 3;
  localparam int CORE_APPLY_EDGES = 3;
  localparam int HELD_APPLY_EDGES = 4;
  localparam int ACK_EDGES = 3;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic host_clk;
  logic host_rst_n;
  logic [255:0] echo_tdata;
  logic echo_tvalid;
  logic echo_tlast;
  wire echo_tready;
  wire [31:0] image_tdata;
  wire image_tvalid;
  wire image_tlast;
  logic image_tready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;
  logic scan_clk_top;
  logic scan_clk_p0;
  logic scan_clk_p1;
  logic scan_clk_p2;
  logic scan_clk_p3;

  tfm_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .host_clk (host_clk),
    .host_rst_n (host_rst_n),
    .echo_tdata (echo_tdata),
    .echo_tvalid (echo_tvalid),
    .echo_tlast (echo_tlast),
    .echo_tready (echo_tready),
    .image_tdata (image_tdata),
    .image_tvalid (image_tvalid),
    .image_tlast (image_tlast),
    .image_tready (image_tready),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .scan_clk_top (scan_clk_top),
    .scan_clk_p0 (scan_clk_p0),
    .scan_clk_p1 (scan_clk_p1),
    .scan_clk_p2 (scan_clk_p2),
    .scan_clk_p3 (scan_clk_p3)
  );

  // bench state
  string test_name = "";
  real core_period = 10.0;
  int failures = 0;
  bit run_over = 0;
  bit monitors_on = 0;
  int acknowledges = 0;
  int completions = 0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  // reporting
  function automatic void fail(string message);
    if (run_over)
      return;
    failures++;
    $display("BENCH FAIL %s (%0.1f ns)", message, $realtime);
    $error("%s", message);
  endfunction

  function automatic void finish_run();
    if (run_over)
      return;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in run %s", failures, test_name);
    run_over = 1'b1;
    $finish;
  endfunction

  function automatic void expect_data(string what, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, actual, expected));
  endfunction

  // clocks
  initial begin : core_clock
    real period;
    core_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period) && period > 0.0)
      core_period = period;
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : host_clock
    host_clk = 1'b0;
    #3.7;
    forever begin
      host_clk = 1'b1;
      #20;
      host_clk = 1'b0;
      #20;
    end
  end

  // handshake monitor
  // every rising edge of reg_ack is counted against the accesses that completed, so that an access
  // applied twice, or an acknowledge with no request, shows at the next quiet check
  always @(negedge host_clk) begin
    if (monitors_on) begin
      if (!host_rst_n && reg_ack)
        fail("reg_ack is high during host reset");
      if (reg_ack && !ack_before) begin
        acknowledges++;
        if (!reg_req)
          fail("reg_ack rose with reg_req low");
      end
      if (reg_ack && ack_before && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata moved from 0x%08h to 0x%08h while reg_ack was high", rdata_before, reg_rdata));
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // resets, asserted and released away from the clock edges
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_host_reset();
    @(posedge host_clk);
    #11;
    host_rst_n = 1'b0;
    reg_req = 1'b0;
  endtask

  task automatic release_host_reset();
    @(posedge host_clk);
    #11;
    host_rst_n = 1'b1;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic host_wait(int cycles);
    repeat (cycles)
      @(posedge host_clk);
  endtask

  // register port
  task automatic host_edge();
    @(posedge host_clk);
    #4;
  endtask

  task automatic raise_request(bit write, logic [11:0] address, logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic wait_acknowledge(bit level, string what);
    int count;
    count = 0;
    forever begin
      @(negedge host_clk);
      if (reg_ack === level)
        break;
      count++;
      if (count >= ACK_LIMIT) begin
        fail($sformatf("reg_ack not %0d within %0d host cycles %s", level, ACK_LIMIT, what));
        finish_run();
        break;
      end
    end
  endtask

  // completes an access whose request is already raised
  task automatic finish_access(string what, output logic [31:0] read_data);
    wait_acknowledge(1'b1, what);
    completions++;
    read_data = reg_rdata;
    if (reg_write)
      expect_data($sformatf("reg_rdata after the write %s", what), reg_rdata, 32'h0);
    host_edge();
    reg_req = 1'b0;
    wait_acknowledge(1'b0, $sformatf("to fall %s", what));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] ignored;
    host_edge();
    raise_request(1'b1, address, data);
    finish_access(what, ignored);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    host_edge();
    raise_request(1'b0, address, 32'h0);
    finish_access(what, data);
    expect_data($sformatf("0x%03h %s", address, what), data, expected);
  endtask

  // counts host_clk rising edges from the caller's time to the one on which reg_ack rises
  task automatic expect_acknowledge_edge(int expected, string what);
    int edges;
    edges = 0;
    do begin
      @(posedge host_clk);
      edges++;
      @(negedge host_clk);
    end while (!reg_ack && edges < ACK_LIMIT);
    if (edges != expected)
      fail($sformatf("reg_ack rose on host_clk edge %0d after %s, expected edge %0d", edges, what, expected));
  endtask

  task automatic expect_no_acknowledge(int host_cycles, string what);
    repeat (host_cycles) begin
      @(negedge host_clk);
      if (reg_ack) begin
        fail($sformatf("reg_ack rose %s", what));
        break;
      end
    end
  endtask

  // no acknowledge after the access, and one for every access that completed
  task automatic expect_quiet(string what);
    expect_no_acknowledge(QUIET_CYCLES, $sformatf("with no request %s", what));
    if (acknowledges != completions)
      fail($sformatf("%0d acknowledges for %0d completed accesses %s", acknowledges, completions, what));
  endtask

  // a read with the latency of the register port
  task automatic timed_revision_read(string what);
    logic [31:0] data;
    host_edge();
    raise_request(1'b0, REG_REVISION, 32'h0);
    @(posedge host_clk);
    core_wait(CORE_APPLY_EDGES);
    expect_acknowledge_edge(ACK_EDGES, $sformatf("a REVISION read %s was applied", what));
    finish_access(what, data);
    expect_data($sformatf("REVISION %s", what), data, REVISION_VALUE);
  endtask

  // power-up
  task automatic run_reset();
    check_register(REG_REVISION, REVISION_VALUE, "in the first access after power-up reset");
    check_register(REG_REVISION, REVISION_VALUE, "in the second access after power-up reset");
    timed_revision_read("after power-up reset");
    expect_quiet("after power-up reset");
  endtask

  // first access after each reset
  task automatic core_release_first_access();
    for (int offset = 0; offset < 4; offset++) begin
      assert_core_reset();
      core_wait(12);
      release_core_reset();
      host_wait(offset);
      check_register(REG_REVISION, REVISION_VALUE,
                     $sformatf("raised %0d host edges after core reset", offset));
      expect_quiet($sformatf("after core reset (offset %0d)", offset));
    end
  endtask

  // a read acknowledged before a core reset is not repeated after it
  task automatic core_reset_after_acknowledge();
    logic [31:0] data;
    host_edge();
    raise_request(1'b0, REG_REVISION, 32'h0);
    wait_acknowledge(1'b1, "for a REVISION read before core reset");
    completions++;
    expect_data("REVISION before core reset", reg_rdata, REVISION_VALUE);
    assert_core_reset();
    core_wait(10);
    host_edge();
    reg_req = 1'b0;
    core_wait(20);
    release_core_reset();
    wait_acknowledge(1'b0, "to fall after core reset");
    expect_quiet("after a read acknowledged before core reset");
    check_register(REG_REVISION, REVISION_VALUE, "in the first access after a core reset over an acknowledge");
  endtask

  task automatic host_release_first_access();
    logic [31:0] data;
    assert_host_reset();
    host_wait(4);
    release_host_reset();
    #4;
    raise_request(1'b0, REG_REVISION, 32'h0);
    host_wait(HOST_SAMPLE_EDGES);
    core_wait(CORE_APPLY_EDGES);
    expect_acknowledge_edge(ACK_EDGES, "a REVISION read raised right after host reset was applied");
    finish_access("raised right after host reset", data);
    expect_data("REVISION raised right after host reset", data, REVISION_VALUE);
    expect_quiet("after host reset");
  endtask

  // host reset cuts a REVISION read before sampling, in flight and while acknowledged
  task automatic host_reset_during_read();
    for (int phase = 0; phase < 3; phase++) begin
      host_edge();
      raise_request(1'b0, REG_REVISION, 32'h0);
      case (phase)
        0: ;
        1: host_wait(2);
        default: begin
          wait_acknowledge(1'b1, "for a REVISION read before host reset");
          completions++;
          expect_data("REVISION before host reset", reg_rdata, REVISION_VALUE);
        end
      endcase
      assert_host_reset();
      host_wait(4);
      release_host_reset();
      check_register(REG_REVISION, REVISION_VALUE,
                     $sformatf("in the first access after host reset in phase %0d", phase));
      expect_quiet($sformatf("after host reset in phase %0d", phase));
    end
  endtask

  task automatic both_resets_core_first();
    #1;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    host_wait(3);
    release_core_reset();
    core_wait(20);
    release_host_reset();
    check_register(REG_REVISION, REVISION_VALUE, "in the first access after both resets, core released first");
    expect_quiet("after both resets");
  endtask

  task automatic run_release();
    core_release_first_access();
    core_reset_after_acknowledge();
    host_release_first_access();
    host_reset_during_read();
    both_resets_core_first();
  endtask

  // a read raised during core reset waits and completes once after it; the release steps through a host
  // period, so that the core edge that applies the read falls at every phase of host_clk
  task automatic run_held();
    logic [31:0] data;
    int steps;
    steps = int'($ceil(40.0 / core_period));
    for (int step = 0; step < steps; step++) begin
      assert_core_reset();
      host_edge();
      raise_request(1'b0, REG_REVISION, 32'h0);
      expect_no_acknowledge(step == 0 ? 30 : 6, "for a REVISION read raised during core reset");
      @(posedge host_clk);
      core_wait(step);
      release_core_reset();
      core_wait(HELD_APPLY_EDGES);
      expect_acknowledge_edge(ACK_EDGES, $sformatf("a REVISION read held over core reset was applied (step %0d)", step));
      finish_access($sformatf("held over core reset (step %0d)", step), data);
      expect_data($sformatf("REVISION held over core reset (step %0d)", step), data, REVISION_VALUE);
      expect_quiet($sformatf("after the held read (step %0d)", step));
    end
    check_register(REG_REVISION, REVISION_VALUE, "after the held reads");
    check_register(REG_ERROR, 32'h0, "after the held reads");
  endtask

  // writes are ignored and raise no error
  task automatic run_write();
    logic [31:0] data;
    logic [31:0] values[5];
    values = '{32'hFFFFFFFF, 32'h00000000, 32'hFFFFFFFE, 32'h000000FF, 32'hA5A5A55A};

    check_register(REG_ERROR, 32'h0, "before the writes");
    foreach (values[i]) begin
      write_register(REG_REVISION, values[i], $sformatf("of 0x%08h to REVISION", values[i]));
      check_register(REG_REVISION, REVISION_VALUE, $sformatf("after writing 0x%08h", values[i]));
      check_register(REG_ERROR, 32'h0, $sformatf("after writing 0x%08h to REVISION", values[i]));
    end
    check_register(REG_FRAME, FRAME_RESET, "after the writes to REVISION");
    check_register(REG_ID, ID_VALUE, "after the writes to REVISION");

    // a write held over a core reset
    assert_core_reset();
    host_edge();
    raise_request(1'b1, REG_REVISION, 32'hFFFFFFFF);
    expect_no_acknowledge(8, "for a REVISION write raised during core reset");
    release_core_reset();
    finish_access("of 0xffffffff held over core reset", data);
    expect_quiet("after the held write");
    check_register(REG_REVISION, REVISION_VALUE, "after a write held over core reset");
    check_register(REG_ERROR, 32'h0, "after a write held over core reset");

    // writes beside it
    write_register(12'h007, 32'hFFFFFFFF, "to 0x007");
    write_register(12'h009, 32'hFFFFFFFF, "to 0x009");
    check_register(12'h007, 32'h0, "after writing all ones");
    check_register(12'h009, 32'h0, "after writing all ones");
    check_register(REG_REVISION, REVISION_VALUE, "after writing its neighbours");
    check_register(REG_ERROR, 32'h0, "after writing its neighbours");
    expect_quiet("after the writes");
  endtask

  // exact decode
  task automatic run_decode();
    logic [11:0] addresses[11];
    logic [31:0] expected[11];

    // alternate with REVISION so that stale read data shows
    check_register(REG_REVISION, REVISION_VALUE, "first");
    check_register(12'h009, 32'h0, "after REVISION");
    check_register(REG_REVISION, REVISION_VALUE, "after 0x009");
    check_register(12'h007, 32'h0, "after REVISION");
    check_register(REG_REVISION, REVISION_VALUE, "after 0x007");
    check_register(REG_ID, ID_VALUE, "after REVISION");
    check_register(REG_REVISION, REVISION_VALUE, "after ID");

    // every address one bit away from 0x008, except 0x108 (a SLOWNESS entry with no reset value)
    addresses = '{12'h009, 12'h00A, 12'h00C, 12'h000, 12'h018, 12'h028, 12'h048, 12'h088, 12'h208, 12'h408, 12'h808};
    expected = '{32'h0, 32'h0, 32'h0, ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    foreach (addresses[i]) begin
      check_register(addresses[i], expected[i], "one address bit from REVISION");
      check_register(REG_REVISION, REVISION_VALUE, $sformatf("after 0x%03h", addresses[i]));
    end
    expect_quiet("after the decode reads");
  endtask

  // run
  initial begin : main
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    echo_tdata = '0;
    echo_tvalid = 1'b0;
    echo_tlast = 1'b0;
    image_tready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_clk_top = 1'b0;
    scan_clk_p0 = 1'b0;
    scan_clk_p1 = 1'b0;
    scan_clk_p2 = 1'b0;
    scan_clk_p3 = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "revision_reset";

    fork
      begin
        #(WATCHDOG_US * 1000.0);
        fail($sformatf("watchdog: run %s did not end within %0.0f us", test_name, WATCHDOG_US));
        finish_run();
      end
    join_none

    // power-up reset of both domains
    #1;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_wait(2);
    monitors_on = 1'b1;
    host_wait(2);
    release_host_reset();
    release_core_reset();
    core_wait(4);

    case (test_name)
      "revision_reset": run_reset();
      "revision_release": run_release();
      "revision_held": run_held();
      "revision_write": run_write();
      "revision_decode": run_decode();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    core_wait(20);
    finish_run();
  end

endmodule
