module tfm_reg_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [11:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  input  logic         position_busy,
  input  logic         solving,
  input  logic [4:0]   current_shot,
  input  logic [19:0]  solve_cycles,
  input  logic         fill_buffer_free,
  input  logic         egress_busy,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [17:0]  bist_status,
  input  logic         bad_shot,

  output logic         start,
  output logic         start_reuse,
  output logic         bist_start,
  output logic [9:0]   frame_pixels,
  output logic [271:0] geometry,

  output logic         host_cfg_valid,
  output logic         host_cfg_write,
  output logic [12:0]  host_cfg_addr,
  output logic [31:0]  host_cfg_wdata,
  input  logic [127:0] partition_cfg_rdata,
  input  logic [3:0]   partition_cfg_rvalid
);

  localparam logic [31:0] ID_VALUE = 32'h54464D31;

  localparam int ERROR_BAD_SHOT = 0;
  localparam int ERROR_WRITE_REFUSED = 1;
  localparam int ERROR_BIST_REFUSED = 2;
  localparam int ERROR_START_REFUSED = 3;
  localparam int ERROR_READ_REFUSED = 4;

  logic              request_arrived;
  logic              request_synced;
  logic              access_start;
  logic              access_done;
  logic              access_load;
  logic              access_complete;
  logic [31:0]       access_rdata;
  logic              completed;
  logic [1:0]        write_wait;
  logic              engine_busy;
  logic              ack_seen;
  logic              register_read;
  logic              reread_due;
  logic [31:0]       reset_rdata;
  logic              tables_locked;

  logic [16:0][15:0] geometry_q;
  logic [9:0]        frame_q;
  logic [13:0]       delay_index_q;
  logic [4:0]        error_q;
  logic [4:0]        error_set;
  logic [4:0]        error_clear;

  logic              engine_ready;
  logic              read_pending;
  logic              request_dropped;
  logic [1:0]        read_partition;
  logic              read_delay;
  logic [31:0]       selected_rdata;

  logic              is_control;
  logic              is_error;
  logic              is_frame;
  logic              is_geometry;
  logic              is_delay_index;
  logic              is_delay_data;
  logic              is_slowness;
  logic [4:0]        geometry_index;
  logic              frame_value_valid;
  logic              want_start;
  logic              want_bist;
  logic [31:0]       register_rdata;
  logic [7:0]        revision;

  // request synchronizer
  tfm_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(request),
    .data_out(request_arrived)
  );

  assign request_synced = request_arrived && handshake_rst_n;

  // handshake registers, cleared on core_clk by the synchronized host reset alone. a core reset clears the
  // engine asynchronously, so these take from it only what was settled a cycle before: core_ack loads the
  // completed flag one edge after the access completes, and a register read acknowledged on the edge that
  // applies it takes the register's reset value if the engine is found in reset on the next edge.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      core_ack <= 1'b0;
      ack_seen <= 1'b0;
      reread_due <= 1'b0;
      core_rdata <= '0;
    end else begin
      ack_seen <= core_ack;
      reread_due <= core_ack && !ack_seen && register_read && !engine_ready;
      if (!request_synced) begin
        core_ack <= 1'b0;
      end else if (access_done || completed) begin
        core_ack <= 1'b1;
      end
      if (access_load) begin
        core_rdata <= access_rdata;
      end else if (reread_due) begin
        core_rdata <= reset_rdata;
      end
    end
  end

  // address decode
  assign is_control = (request_addr == 12'h001);
  assign is_error = (request_addr == 12'h003);
  assign is_frame = (request_addr == 12'h004);
  assign is_geometry = (request_addr >= 12'h010) && (request_addr <= 12'h020);
  assign is_delay_index = (request_addr == 12'h040);
  assign is_delay_data = (request_addr == 12'h041);
  assign is_slowness = (request_addr[11:8] == 4'h1);
  assign geometry_index = request_addr[4:0] - 5'h10;

  assign tables_locked = position_busy || bist_busy;
  assign frame_value_valid = (request_wdata != 32'd0) && (request_wdata <= 32'd512);
  assign register_read = !request_write && !is_slowness && !is_delay_data;
  assign want_start = request_wdata[0];
  assign want_bist = request_wdata[2];

  // layout revision, set in metal
  tfm_revision #(.VALUE(tfm_pkg::LAYOUT_REVISION)) u_revision (
    .revision(revision)
  );

  // register read
  always_comb begin
    register_rdata = '0;
    case (request_addr)
      12'h000: register_rdata = ID_VALUE;
      12'h002: register_rdata = {19'd0, current_shot, 2'd0, egress_busy, (|bist_status), bist_done, bist_busy, solving, position_busy};
      12'h003: register_rdata = {27'd0, error_q};
      12'h004: register_rdata = {22'd0, frame_q};
      12'h005: register_rdata = {20'd0, 4'(tfm_pkg::CORDIC_STAGES), 8'(tfm_pkg::SOLVER_CONTEXTS)};
      12'h006: register_rdata = {12'd0, solve_cycles};
      12'h008: register_rdata = {24'd0, revision};
      12'h030: register_rdata = {14'd0, bist_status};
      12'h040: register_rdata = {18'd0, delay_index_q};
      default: begin
        if (is_geometry) begin
          register_rdata = {16'd0, geometry_q[geometry_index]};
        end
      end
    endcase
  end

  // register values after a core reset
  always_comb begin
    case (request_addr)
      12'h000: reset_rdata = ID_VALUE;
      12'h004: reset_rdata = 32'd512;
      12'h005: reset_rdata = {20'd0, 4'(tfm_pkg::CORDIC_STAGES), 8'(tfm_pkg::SOLVER_CONTEXTS)};
      12'h008: reset_rdata = {24'd0, revision};
      default: reset_rdata = '0;
    endcase
  end

  // access engine
  // a request that arrives during a core reset waits for engine_ready, so
  // that it is neither acknowledged unapplied nor run twice
  assign engine_busy = read_pending || (write_wait != 2'd0) || completed;
  assign access_start = request_synced && !core_ack && !engine_busy && engine_ready;

  always_comb begin
    selected_rdata = partition_cfg_rdata[32*read_partition +: 32];
    if (read_delay) begin
      selected_rdata[31:16] = '0;
    end
  end

  always_comb begin
    access_done = 1'b0;
    access_load = 1'b0;
    access_complete = 1'b0;
    access_rdata = '0;
    host_cfg_valid = 1'b0;
    host_cfg_write = 1'b0;
    host_cfg_addr = '0;
    host_cfg_wdata = request_wdata;
    error_set = '0;
    error_clear = '0;

    if (bad_shot) begin
      error_set[ERROR_BAD_SHOT] = 1'b1;
    end

    if (read_pending) begin
      if (partition_cfg_rvalid[read_partition]) begin
        access_load = request_synced && !request_dropped;
        access_complete = access_load;
        access_rdata = selected_rdata;
      end
    end else if (write_wait == 2'd1) begin
      access_complete = request_synced;
    end else if (access_start) begin
      if (request_write) begin
        access_done = !(is_slowness && !tables_locked);
        access_load = 1'b1;
        if (is_error) begin
          error_clear = request_wdata[4:0];
        end
        if (is_control) begin
          if (want_start && want_bist) begin
            error_set[ERROR_START_REFUSED] = 1'b1;
            error_set[ERROR_BIST_REFUSED] = 1'b1;
          end else if (want_start) begin
            error_set[ERROR_START_REFUSED] = tables_locked || !fill_buffer_free;
          end else if (want_bist) begin
            error_set[ERROR_BIST_REFUSED] = tables_locked || egress_busy;
          end
        end
        if (is_frame) begin
          error_set[ERROR_WRITE_REFUSED] = tables_locked || !frame_value_valid;
        end
        if (is_geometry || is_slowness) begin
          error_set[ERROR_WRITE_REFUSED] = tables_locked;
        end
        if (is_slowness && !tables_locked) begin
          host_cfg_valid = 1'b1;
          host_cfg_write = 1'b1;
          host_cfg_addr = {5'd0, request_addr[7:0]};
        end
      end else if (is_slowness || is_delay_data) begin
        if (tables_locked) begin
          access_done = 1'b1;
          access_load = 1'b1;
          error_set[ERROR_READ_REFUSED] = 1'b1;
        end else begin
          host_cfg_valid = 1'b1;
          host_cfg_addr = is_slowness ? {5'd0, request_addr[7:0]} : {1'b1, delay_index_q[11:0]};
        end
      end else begin
        access_done = 1'b1;
        access_load = 1'b1;
        access_rdata = register_rdata;
      end
    end
  end

  // table access tracking
  // a SLOWNESS write is in every partition's table on the second edge after the one that applies it, and
  // completes there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_ready <= 1'b0;
      write_wait <= '0;
      completed <= 1'b0;
      read_pending <= 1'b0;
      request_dropped <= 1'b0;
      read_partition <= '0;
      read_delay <= 1'b0;
    end else begin
      engine_ready <= 1'b1;
      if (access_complete) begin
        completed <= 1'b1;
      end else if (core_ack || !request_synced) begin
        completed <= 1'b0;
      end
      if (host_cfg_valid && host_cfg_write) begin
        write_wait <= 2'd2;
      end else if (write_wait != 2'd0) begin
        write_wait <= write_wait - 2'd1;
      end
      if (host_cfg_valid && !host_cfg_write) begin
        read_pending <= 1'b1;
        request_dropped <= 1'b0;
        read_partition <= is_delay_data ? delay_index_q[13:12] : 2'd0;
        read_delay <= is_delay_data;
      end else if (read_pending) begin
        if (partition_cfg_rvalid[read_partition]) begin
          read_pending <= 1'b0;
        end
        if (!request_synced) begin
          request_dropped <= 1'b1;
        end
      end
    end
  end

  // geometry registers, clocked only for a write to one of them; each keeps its own load enable
  logic geometry_clk;

  tfm_clock_gate u_geometry_clock_gate (
    .clk(clk),
    .enable(access_start && request_write && is_geometry),
    .test_enable(scan_en),
    .gated_clk(geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_q <= '0;
    end else if (access_start && request_write && is_geometry && !tables_locked) begin
      geometry_q[geometry_index] <= request_wdata[15:0];
    end
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= 10'd512;
      delay_index_q <= '0;
      error_q <= '0;
      start <= 1'b0;
      start_reuse <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
      start <= 1'b0;
      bist_start <= 1'b0;
      if (access_start && request_write) begin
        if (is_control && want_start && !want_bist && !tables_locked && fill_buffer_free) begin
          start <= 1'b1;
          start_reuse <= request_wdata[1];
        end
        if (is_control && want_bist && !want_start && !tables_locked && !egress_busy) begin
          bist_start <= 1'b1;
        end
        if (is_frame && !tables_locked && frame_value_valid) begin
          frame_q <= request_wdata[9:0];
        end
        if (is_delay_index) begin
          delay_index_q <= request_wdata[13:0];
        end
      end
    end
  end

  assign frame_pixels = frame_q;
  assign geometry = geometry_q;

endmodule
