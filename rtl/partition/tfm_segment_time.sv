module tfm_segment_time (
  input  logic        clk,
  input  logic [17:0] length,
  input  logic [15:0] slowness,
  output logic [15:0] travel_time
);

  logic [17:0] low_product;
  logic [25:0] high_product;
  logic [21:0] scaled;

  // the bottom byte of the low product never carries into the result, so it is dropped here
  always_ff @(posedge clk) begin
    low_product <= 18'((26'(length) * 26'(slowness[7:0])) >> 8);
    high_product <= 26'(length) * 26'(slowness[15:8]);
  end

  assign scaled = 22'((26'(low_product) + high_product) >> 4);

  always_ff @(posedge clk) begin
    travel_time <= (scaled[21:16] != '0) ? 16'hFFFF : scaled[15:0];
  end

endmodule
