module tfm_echo_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         capture_start,
  input  logic         echo_valid,
  input  logic [127:0] echo_data,

  input  logic         read_slot,
  input  logic         read_0,
  input  logic [9:0]   read_address_0,
  input  logic         read_1,
  input  logic [9:0]   read_address_1,

  output logic         bank_0_req,
  output logic         bank_0_write,
  output logic [9:0]   bank_0_addr,
  output logic [63:0]  bank_0_wdata,
  output logic         bank_1_req,
  output logic         bank_1_write,
  output logic [9:0]   bank_1_addr,
  output logic [63:0]  bank_1_wdata
);

  logic [10:0] sample_count;
  logic        sample_write;
  logic [9:0]  sample_address;

  // sample counter
  // the counter rests at 1024 so that beats outside a capture are dropped
  assign sample_write = echo_valid && (capture_start || !sample_count[10]);
  assign sample_address = capture_start ? 10'd0 : sample_count[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 11'd1024;
    end else if (capture_start) begin
      sample_count <= {10'd0, echo_valid};
    end else if (sample_write) begin
      sample_count <= sample_count + 11'd1;
    end
  end

  // bank ports
  always_comb begin
    if (read_slot) begin
      bank_0_req = read_0;
      bank_0_write = 1'b0;
      bank_0_addr = read_address_0;
      bank_1_req = read_1;
      bank_1_write = 1'b0;
      bank_1_addr = read_address_1;
    end else begin
      bank_0_req = sample_write;
      bank_0_write = 1'b1;
      bank_0_addr = sample_address;
      bank_1_req = sample_write;
      bank_1_write = 1'b1;
      bank_1_addr = sample_address;
    end
  end

  assign bank_0_wdata = echo_data[63:0];
  assign bank_1_wdata = echo_data[127:64];

  // capture and sum share the banks
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(sample_write && read_slot))
    else $error("echo beat written while the sum reads the banks");

endmodule
