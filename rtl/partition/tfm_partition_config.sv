module tfm_partition_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_hold,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid,

  output logic         slowness_access,
  output logic         slowness_write,
  output logic [7:0]   slowness_address,
  output logic [31:0]  slowness_wdata,
  input  logic [31:0]  slowness_rdata,

  output logic         delay_access,
  output logic [9:0]   delay_address,
  input  logic [63:0]  delay_rdata,

  output logic [127:0] element_x,
  output logic [127:0] element_y,
  output logic [15:0]  wedge_offset,
  output logic [15:0]  wedge_pitch,
  output logic [15:0]  fusion_x0,
  output logic [15:0]  fusion_y0,
  output logic [15:0]  fusion_dx,
  output logic [15:0]  fusion_dy,
  output logic [15:0]  pixel_x0,
  output logic [15:0]  pixel_y0,
  output logic [15:0]  pixel_dx,
  output logic [15:0]  pixel_dy,
  output logic [15:0]  wedge_slowness,
  output logic [15:0]  parent_slowness,
  output logic [15:0]  grain_tilt,
  output logic [9:0]   pixel_count,
  output logic [1:0]   partition_index
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_SLOWNESS = 2'd1;
  localparam logic [1:0] KIND_DELAY = 2'd2;
  localparam logic [1:0] KIND_REGISTER = 2'd3;

  localparam int SETTINGS = 29;
  localparam logic [4:0] PIXEL_COUNT_FIELD = 5'd29;
  localparam logic [4:0] PARTITION_INDEX_FIELD = 5'd30;

  logic [SETTINGS-1:0][15:0] setting;

  logic        slowness_hit;
  logic        register_hit;
  logic        delay_hit;
  logic        register_write;
  logic [1:0]  read_kind;

  logic [1:0]  read_valid;
  logic [1:0][1:0] pending_kind;
  logic [1:0][4:0] pending_field;
  logic [4:0]  field;
  logic [15:0] register_value;

  logic        settings_clk;
  logic        settings_clock_enable;
  logic        read_data_clk;
  logic        read_data_clock_enable;

  // address decode
  assign slowness_hit = (cfg_addr[12:8] == 5'h00);
  assign register_hit = (cfg_addr[12:5] == 8'h08);
  assign delay_hit = cfg_addr[12];
  assign register_write = cfg_valid && cfg_write && register_hit;

  // table requests
  assign slowness_access = cfg_valid && slowness_hit;
  assign slowness_write = cfg_write;
  assign slowness_address = cfg_addr[7:0];
  assign slowness_wdata = cfg_wdata;
  assign delay_access = cfg_valid && !cfg_write && delay_hit;
  assign delay_address = cfg_addr[11:2];

  // configuration registers
  // the gate only stops the clock between writes, and each register keeps its own load enable
  assign settings_clock_enable = register_write || reset_hold;

  tfm_clock_gate u_settings_clock_gate (
    .clk(clk),
    .enable(settings_clock_enable),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      setting <= '0;
      pixel_count <= '0;
      partition_index <= '0;
    end else if (register_write) begin
      for (int i = 0; i < SETTINGS; i++) begin
        if (cfg_addr[4:0] == 5'(i)) begin
          setting[i] <= cfg_wdata[15:0];
        end
      end
      if (cfg_addr[4:0] == PIXEL_COUNT_FIELD) begin
        pixel_count <= cfg_wdata[9:0];
      end
      if (cfg_addr[4:0] == PARTITION_INDEX_FIELD) begin
        partition_index <= cfg_wdata[1:0];
      end
    end
  end

  assign element_x = setting[7:0];
  assign element_y = setting[15:8];
  assign wedge_offset = setting[16];
  assign wedge_pitch = setting[17];
  assign fusion_x0 = setting[18];
  assign fusion_y0 = setting[19];
  assign fusion_dx = setting[20];
  assign fusion_dy = setting[21];
  assign pixel_x0 = setting[22];
  assign pixel_y0 = setting[23];
  assign pixel_dx = setting[24];
  assign pixel_dy = setting[25];
  assign wedge_slowness = setting[26];
  assign parent_slowness = setting[27];
  assign grain_tilt = setting[28];

  // read pipeline
  // every read takes the two cycles of a table read, so that reads keep their order
  always_comb begin
    if (slowness_hit) begin
      read_kind = KIND_SLOWNESS;
    end else if (delay_hit) begin
      read_kind = KIND_DELAY;
    end else if (register_hit) begin
      read_kind = KIND_REGISTER;
    end else begin
      read_kind = KIND_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      pending_kind <= '0;
      pending_field <= '0;
    end else begin
      read_valid <= {read_valid[0], cfg_valid && !cfg_write};
      pending_kind <= {pending_kind[0], read_kind};
      pending_field <= {pending_field[0], cfg_addr[4:0]};
    end
  end

  assign field = pending_field[1];

  always_comb begin
    register_value = '0;
    for (int i = 0; i < SETTINGS; i++) begin
      if (field == 5'(i)) begin
        register_value = setting[i];
      end
    end
    if (field == PIXEL_COUNT_FIELD) begin
      register_value = {6'd0, pixel_count};
    end
    if (field == PARTITION_INDEX_FIELD) begin
      register_value = {14'd0, partition_index};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= read_valid[1];
    end
  end

  assign read_data_clock_enable = read_valid[1] || reset_hold;

  tfm_clock_gate u_read_data_clock_gate (
    .clk(clk),
    .enable(read_data_clock_enable),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read_valid[1]) begin
      case (pending_kind[1])
        KIND_SLOWNESS: cfg_rdata <= slowness_rdata;
        KIND_DELAY: cfg_rdata <= {16'd0, delay_rdata[16*field[1:0] +: 16]};
        KIND_REGISTER: cfg_rdata <= {16'd0, register_value};
        default: cfg_rdata <= '0;
      endcase
    end
  end

endmodule
