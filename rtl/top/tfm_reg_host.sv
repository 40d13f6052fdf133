module tfm_reg_host (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_synced;

  // request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // the fields have no reset, so that a host reset never changes them while the core reads them
  always_ff @(posedge clk) begin
    if (reg_req && !request) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // acknowledge return
  tfm_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(core_ack),
    .data_out(ack_synced)
  );

  // the core holds its read data while its acknowledge is high, so it is
  // sampled once, on the rising edge of the synchronized acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_synced;
      if (ack_synced && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
