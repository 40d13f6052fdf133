module tfm_tx_broadcast (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] tx_delay_out_data,
  input  logic [3:0]  tx_delay_out_valid,
  output logic [15:0] tx_delay_in_data,
  output logic        tx_delay_in_valid
);

  logic [15:0] owner_data;

  // only the owner of the firing element drives a valid delay
  always_comb begin
    owner_data = '0;
    for (int p = 0; p < 4; p++) begin
      owner_data = owner_data | (tx_delay_out_data[16*p +: 16] & {16{tx_delay_out_valid[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_delay_in_data <= '0;
      tx_delay_in_valid <= 1'b0;
    end else begin
      tx_delay_in_data <= owner_data;
      tx_delay_in_valid <= |tx_delay_out_valid;
    end
  end

endmodule
