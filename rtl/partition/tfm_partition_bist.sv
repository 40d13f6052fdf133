module tfm_partition_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic [1:0]  bist_addr_high,
  input  logic        bist_background,
  input  logic        bist_clear,

  input  logic [63:0] echo_rdata_0,
  input  logic [63:0] echo_rdata_1,
  input  logic [63:0] delay_rdata,
  input  logic [31:0] slowness_rdata,

  output logic [3:0]  bist_fail
);

  logic [1:0] check;
  logic [1:0] check_slowness;
  logic [1:0] background;
  logic [3:0] mismatch;

  // compare two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      check_slowness <= '0;
      background <= '0;
    end else begin
      check <= {check[0], bist_enable && bist_read};
      check_slowness <= {check_slowness[0], bist_enable && bist_read && (bist_addr_high == 2'b00)};
      background <= {background[0], bist_background};
    end
  end

  assign mismatch[0] = check[1] && (echo_rdata_0 != {64{background[1]}});
  assign mismatch[1] = check[1] && (echo_rdata_1 != {64{background[1]}});
  assign mismatch[2] = check[1] && (delay_rdata != {64{background[1]}});
  assign mismatch[3] = check_slowness[1] && (slowness_rdata != {32{background[1]}});

  // sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_clear) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
