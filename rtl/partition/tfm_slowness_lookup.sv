module tfm_slowness_lookup (
  input  logic        clk,
  input  logic        read,
  input  logic [15:0] relative_angle,
  input  logic [17:0] length,
  output logic        slowness_read,
  output logic [7:0]  slowness_addr,
  input  logic [31:0] slowness_rdata,
  output logic [17:0] weld_length,
  output logic [15:0] weld_slowness
);

  logic [7:0]         fraction_wait;
  logic [7:0]         fraction;
  logic [17:0]        length_wait;
  logic [17:0]        length_read;
  logic [17:0]        length_sum;
  logic signed [15:0] slope_share;
  logic [15:0]        value;
  logic signed [17:0] interpolated;

  // table read
  assign slowness_read = read;
  assign slowness_addr = relative_angle[15:8];

  always_ff @(posedge clk) begin
    fraction_wait <= relative_angle[7:0];
    fraction <= fraction_wait;
    length_wait <= length;
    length_read <= length_wait;
    length_sum <= length_read;
    weld_length <= length_sum;
  end

  // slope times fraction, then value plus the share, clamped
  always_ff @(posedge clk) begin
    slope_share <= 16'((25'(signed'(slowness_rdata[31:16])) * 25'(signed'({1'b0, fraction}))) >>> 8);
    value <= slowness_rdata[15:0];
  end

  assign interpolated = signed'({2'b00, value}) + 18'(slope_share);

  always_ff @(posedge clk) begin
    if (interpolated < 0) begin
      weld_slowness <= 16'd0;
    end else if (interpolated > 18'sd65535) begin
      weld_slowness <= 16'hFFFF;
    end else begin
      weld_slowness <= interpolated[15:0];
    end
  end

endmodule
