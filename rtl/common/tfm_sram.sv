module tfm_sram #(
  parameter int WORDS = 1024,
  parameter int BITS = 64,
  parameter int ADDR_BITS = $clog2(WORDS),
  parameter bit GATE_OUTPUT = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 reset_hold,
  input  logic                 test_enable,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                 req,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  input  logic [BITS-1:0]      wmask,
  output logic [BITS-1:0]      rdata,

  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [9:0]           bist_addr,
  input  logic                 bist_background
);

  logic            enable_request;
  logic            bist_mode;
  logic            bist_mode_delayed;
  logic            quiet;
  logic            bist_in_range;
  logic            macro_men;
  logic            macro_bist_men;
  logic            read_issued;
  logic            output_clk;
  logic [BITS-1:0] macro_dout;

  // bist port switch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_request <= 1'b0;
      bist_mode <= 1'b0;
      bist_mode_delayed <= 1'b0;
    end else begin
      enable_request <= bist_enable;
      bist_mode <= enable_request;
      bist_mode_delayed <= bist_mode;
    end
  end

  // both enables stay low for a cycle either side of an A_BIST_EN change
  assign quiet = (enable_request != bist_mode) || (bist_mode != bist_mode_delayed);

  assign bist_in_range = ({22'd0, bist_addr} < 32'(WORDS));
  assign macro_men = req && !bist_mode && !quiet;
  assign macro_bist_men = (bist_write || bist_read) && bist_mode && !quiet && bist_in_range;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (macro_men && !write) || (macro_bist_men && bist_read);
    end
  end

  // between reads the register holds, and a gated one gets no clock edge then
  generate
    if (GATE_OUTPUT) begin : g_output_gate
      tfm_clock_gate u_output_clock_gate (
        .clk(clk),
        .enable(read_issued || reset_hold),
        .test_enable(test_enable),
        .gated_clk(output_clk)
      );
    end else begin : g_output_clock
      assign output_clk = clk;
    end
  endgenerate

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_issued) begin
      rdata <= macro_dout;
    end
  end

  generate
    if (WORDS == 1024 && BITS == 64) begin : g_1024x64
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(write),
        .A_REN(!write),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(wmask),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_mode),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(bist_read),
        .A_BIST_ADDR(bist_addr[ADDR_BITS-1:0]),
        .A_BIST_DIN({BITS{bist_background}}),
        .A_BIST_BM({BITS{1'b1}})
      );
    end else if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(write),
        .A_REN(!write),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(wmask),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_mode),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(bist_read),
        .A_BIST_ADDR(bist_addr[ADDR_BITS-1:0]),
        .A_BIST_DIN({BITS{bist_background}}),
        .A_BIST_BM({BITS{1'b1}})
      );
    end else begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(write),
        .A_REN(!write),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(wmask),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_mode),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(bist_read),
        .A_BIST_ADDR(bist_addr[ADDR_BITS-1:0]),
        .A_BIST_DIN({BITS{bist_background}}),
        .A_BIST_BM({BITS{1'b1}})
      );
    end
  endgenerate

endmodule
