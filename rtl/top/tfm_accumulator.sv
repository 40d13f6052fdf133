module tfm_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [75:0] partial_sum,
  input  logic [3:0]  partial_valid,

  input  logic        sum_start,
  input  logic        sum_overwrite,
  input  logic        fill_buffer,
  input  logic [9:0]  pixel_count,
  output logic        busy,

  output logic [1:0]  buffer_request,
  output logic        buffer_write,
  output logic [8:0]  buffer_addr,
  output logic [31:0] buffer_wdata,
  input  logic [31:0] buffer_a_rdata,
  input  logic [31:0] buffer_b_rdata
);

  logic              overwrite;
  logic              buffer;
  logic [9:0]        next_pixel;
  logic              take;

  logic [3:0][18:0]  partial_q;
  logic              valid_1;
  logic [8:0]        pixel_1;
  logic [1:0][19:0]  pair_q;
  logic              valid_2;
  logic [8:0]        pixel_2;
  logic [20:0]       pixel_sum_q;
  logic              valid_3;
  logic [8:0]        pixel_3;
  logic [31:0]       previous_word;
  logic [31:0]       image_word_q;
  logic              valid_4;
  logic [8:0]        pixel_4;

  assign take = partial_valid[0] && busy && (next_pixel != pixel_count);

  // sum control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      overwrite <= 1'b0;
      buffer <= 1'b0;
      next_pixel <= '0;
    end else begin
      if (sum_start) begin
        busy <= 1'b1;
        overwrite <= sum_overwrite;
        buffer <= fill_buffer;
        next_pixel <= '0;
      end else begin
        if (take) begin
          next_pixel <= next_pixel + 10'd1;
        end
        if (valid_4 && ({1'b0, pixel_4} == pixel_count - 10'd1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // partial capture and adder tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q <= '0;
      valid_1 <= 1'b0;
      pixel_1 <= '0;
      pair_q <= '0;
      valid_2 <= 1'b0;
      pixel_2 <= '0;
      pixel_sum_q <= '0;
      valid_3 <= 1'b0;
      pixel_3 <= '0;
      image_word_q <= '0;
      valid_4 <= 1'b0;
      pixel_4 <= '0;
    end else begin
      partial_q <= partial_sum;
      valid_1 <= take;
      pixel_1 <= next_pixel[8:0];

      pair_q[0] <= {partial_q[0][18], partial_q[0]} + {partial_q[1][18], partial_q[1]};
      pair_q[1] <= {partial_q[2][18], partial_q[2]} + {partial_q[3][18], partial_q[3]};
      valid_2 <= valid_1;
      pixel_2 <= pixel_1;

      pixel_sum_q <= {pair_q[0][19], pair_q[0]} + {pair_q[1][19], pair_q[1]};
      valid_3 <= valid_2;
      pixel_3 <= pixel_2;

      image_word_q <= previous_word + {{11{pixel_sum_q[20]}}, pixel_sum_q};
      valid_4 <= valid_3;
      pixel_4 <= pixel_3;
    end
  end

  // the first summed shot of a position overwrites the word
  assign previous_word = overwrite ? 32'd0 : (buffer ? buffer_b_rdata : buffer_a_rdata);

  // image buffer port, read in stage 1 and write in stage 4
  always_comb begin
    buffer_request = '0;
    buffer_write = 1'b0;
    buffer_addr = pixel_1;
    buffer_wdata = image_word_q;
    if (valid_4) begin
      buffer_request[buffer] = 1'b1;
      buffer_write = 1'b1;
      buffer_addr = pixel_4;
    end else if (valid_1 && !overwrite) begin
      buffer_request[buffer] = 1'b1;
    end
  end

  // checks
  // they are off in test mode, where the partitions' outputs carry shifted scan data
  // lint takes the reset that disables the checks for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  partials_aligned: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (|partial_valid) |-> (&partial_valid));

  pixel_spacing: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    partial_valid[0] |-> !($past(partial_valid[0], 1) || $past(partial_valid[0], 2) || $past(partial_valid[0], 3)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
