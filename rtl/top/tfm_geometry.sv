module tfm_geometry (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [271:0] geometry,
  input  logic [9:0]   pixel_count,
  output logic         done,

  input  logic         host_cfg_valid,
  input  logic         host_cfg_write,
  input  logic [12:0]  host_cfg_addr,
  input  logic [31:0]  host_cfg_wdata,

  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [12:0]  cfg_addr,
  output logic [127:0] cfg_wdata
);

  localparam logic [4:0] LAST_STEP = 5'd30;

  logic [15:0]       probe_x0;
  logic [15:0]       probe_y0;
  logic [15:0]       probe_dx;
  logic [15:0]       probe_dy;
  logic [16:0][15:0] registers;

  logic              active;
  logic [4:0]        step;
  logic [3:0][15:0]  element_x;
  logic [3:0][15:0]  element_y;
  logic [15:0]       shared_value;
  logic [4:0]        shared_index;

  assign registers = geometry;
  assign probe_x0 = registers[0];
  assign probe_y0 = registers[1];
  assign probe_dx = registers[2];
  assign probe_dy = registers[3];

  // wedge, fusion, pixel and slowness registers follow the probe ones
  assign shared_index = step - 5'd12;

  always_comb begin
    if (step == 5'd29) begin
      shared_value = {6'd0, pixel_count};
    end else begin
      shared_value = registers[shared_index];
    end
  end

  // element positions and write sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      element_x <= '0;
      element_y <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        step <= '0;
        element_x[0] <= probe_x0;
        element_x[1] <= probe_x0 + (probe_dx << 3);
        element_x[2] <= probe_x0 + (probe_dx << 4);
        element_x[3] <= probe_x0 + (probe_dx << 4) + (probe_dx << 3);
        element_y[0] <= probe_y0;
        element_y[1] <= probe_y0 + (probe_dy << 3);
        element_y[2] <= probe_y0 + (probe_dy << 4);
        element_y[3] <= probe_y0 + (probe_dy << 4) + (probe_dy << 3);
      end else if (active) begin
        step <= step + 5'd1;
        if (step == LAST_STEP) begin
          active <= 1'b0;
          done <= 1'b1;
        end
        for (int p = 0; p < 4; p++) begin
          if (step < 5'd8) begin
            element_x[p] <= element_x[p] + probe_dx;
          end else if (step < 5'd16) begin
            element_y[p] <= element_y[p] + probe_dy;
          end
        end
      end
    end
  end

  // configuration bus
  // address and data are clocked only for a word of the pass or a port access, and the partitions read them only
  // with cfg_valid, which stays on the free clock so that it falls after every word
  logic bus_clk;

  tfm_clock_gate u_bus_clock_gate (
    .clk(clk),
    .enable(active || host_cfg_valid),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
    end else if (active) begin
      cfg_valid <= 1'b1;
      cfg_write <= 1'b1;
    end else begin
      cfg_valid <= host_cfg_valid;
      cfg_write <= host_cfg_write;
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (active) begin
      cfg_addr <= {8'h08, step};
      for (int p = 0; p < 4; p++) begin
        if (step < 5'd8) begin
          cfg_wdata[32*p +: 32] <= {16'd0, element_x[p]};
        end else if (step < 5'd16) begin
          cfg_wdata[32*p +: 32] <= {16'd0, element_y[p]};
        end else if (step == LAST_STEP) begin
          cfg_wdata[32*p +: 32] <= 32'(p);
        end else begin
          cfg_wdata[32*p +: 32] <= {16'd0, shared_value};
        end
      end
    end else begin
      cfg_addr <= host_cfg_addr;
      cfg_wdata <= {4{host_cfg_wdata}};
    end
  end

endmodule
