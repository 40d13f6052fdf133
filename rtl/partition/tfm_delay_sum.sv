module tfm_delay_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_hold,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         sum_command,
  input  logic [4:0]   firing_element,
  input  logic [1:0]   partition_index,
  input  logic [9:0]   pixel_count,

  output logic         delay_read,
  output logic [9:0]   delay_address,
  input  logic [63:0]  delay_rdata,

  output logic         tx_delay_out_valid,
  output logic [15:0]  tx_delay_out_data,
  input  logic         tx_delay_in_valid,
  input  logic [15:0]  tx_delay_in_data,

  output logic         echo_read_slot,
  output logic         echo_read_0,
  output logic [9:0]   echo_address_0,
  output logic         echo_read_1,
  output logic [9:0]   echo_address_1,
  input  logic [63:0]  echo_rdata_0,
  input  logic [63:0]  echo_rdata_1,

  output logic         partial_valid,
  output logic [18:0]  partial_sum,
  output logic         sum_busy,
  output logic         sum_released
);

  logic        reading;
  logic [9:0]  pixel;
  logic [9:0]  pixel_next;
  logic        last_pixel;
  logic [1:0]  phase;
  logic [2:0]  element;
  logic        owner;
  logic        running;
  logic        start;

  // pixel_stage[k] is high k + 1 cycles after the read of a pixel's first delay word
  logic [10:0] pixel_stage;

  logic [7:0][15:0] receive_delay;
  logic             load_low;
  logic             load_high;

  logic [7:0][17:0] index_sum;
  logic [7:0][9:0]  index_value;
  logic [7:0]       index_valid;
  logic [1:0]       read_lane;

  logic [1:0]  sample_read_0;
  logic [1:0]  sample_read_1;
  logic [1:0]  sample_lane;
  logic [15:0] sample_0;
  logic [15:0] sample_1;
  logic        accumulate;
  logic [18:0] accumulator;
  logic [18:0] accumulator_base;
  logic [18:0] accumulator_next;

  logic        receive_low_clk;
  logic        receive_high_clk;
  logic        index_clk;
  logic        index_clock_enable;
  logic        accumulator_clk;
  logic        partial_sum_clk;
  logic        partial_sum_clock_enable;

  assign running = reading || (pixel_stage != '0);
  assign start = sum_command && !running;

  // pixel sequence
  assign pixel_next = pixel + 10'd1;
  assign last_pixel = (pixel_next >= pixel_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pixel <= '0;
      phase <= '0;
      element <= '0;
      owner <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      pixel <= '0;
      phase <= '0;
      element <= firing_element[2:0];
      owner <= (firing_element[4:3] == partition_index);
    end else if (reading) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        pixel <= pixel_next;
        reading <= !last_pixel;
      end
    end
  end

  // delay table reads
  // the word holding the transmit delay is read first in every partition, so that
  // the transmit delay arrives at the same stage whatever the firing element
  assign delay_read = reading && !phase[1];
  assign delay_address = {pixel[8:0], phase[0] ^ element[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_stage <= '0;
    end else begin
      pixel_stage <= {pixel_stage[9:0], reading && (phase == 2'd0)};
    end
  end

  // transmit delay out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_delay_out_valid <= 1'b0;
      tx_delay_out_data <= '0;
    end else begin
      tx_delay_out_valid <= owner && pixel_stage[1];
      tx_delay_out_data <= (owner && pixel_stage[1]) ? delay_rdata[16*element[1:0] +: 16] : 16'd0;
    end
  end

  // receive delays
  assign load_low = element[2] ? pixel_stage[2] : pixel_stage[1];
  assign load_high = element[2] ? pixel_stage[1] : pixel_stage[2];

  // each data bank's gate opens on its load enable, which the bank keeps as well
  tfm_clock_gate u_receive_low_clock_gate (
    .clk(clk),
    .enable(load_low),
    .test_enable(scan_en),
    .gated_clk(receive_low_clk)
  );

  tfm_clock_gate u_receive_high_clock_gate (
    .clk(clk),
    .enable(load_high),
    .test_enable(scan_en),
    .gated_clk(receive_high_clk)
  );

  always_ff @(posedge receive_low_clk) begin
    if (load_low) begin
      receive_delay[3:0] <= delay_rdata;
    end
  end

  always_ff @(posedge receive_high_clk) begin
    if (load_high) begin
      receive_delay[7:4] <= delay_rdata;
    end
  end

  // sample indices
  // the sum is kept at 18 bits, because a 17-bit sum would wrap back into range
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      index_sum[e] = {2'b00, tx_delay_in_data} + {2'b00, receive_delay[e]} + 18'd32;
    end
  end

  assign index_clock_enable = pixel_stage[4] || reset_hold;

  tfm_clock_gate u_index_clock_gate (
    .clk(clk),
    .enable(index_clock_enable),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= '0;
    end else if (pixel_stage[4]) begin
      for (int e = 0; e < 8; e++) begin
        index_valid[e] <= (index_sum[e][17:16] == 2'b00);
      end
    end
  end

  always_ff @(posedge index_clk) begin
    if (pixel_stage[4]) begin
      for (int e = 0; e < 8; e++) begin
        index_value[e] <= index_sum[e][15:6];
      end
    end
  end

  // echo reads
  assign echo_read_slot = pixel_stage[5] || pixel_stage[6] || pixel_stage[7] || pixel_stage[8];
  assign read_lane = {pixel_stage[7] || pixel_stage[8], pixel_stage[6] || pixel_stage[8]};
  assign echo_read_0 = echo_read_slot && index_valid[{1'b0, read_lane}];
  assign echo_address_0 = index_value[{1'b0, read_lane}];
  assign echo_read_1 = echo_read_slot && index_valid[{1'b1, read_lane}];
  assign echo_address_1 = index_value[{1'b1, read_lane}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read_0 <= '0;
      sample_read_1 <= '0;
    end else begin
      sample_read_0 <= {sample_read_0[0], echo_read_0};
      sample_read_1 <= {sample_read_1[0], echo_read_1};
    end
  end

  // accumulation
  assign accumulate = pixel_stage[7] || pixel_stage[8] || pixel_stage[9] || pixel_stage[10];
  assign sample_lane = {pixel_stage[9] || pixel_stage[10], pixel_stage[8] || pixel_stage[10]};
  assign sample_0 = sample_read_0[1] ? echo_rdata_0[16*sample_lane +: 16] : 16'd0;
  assign sample_1 = sample_read_1[1] ? echo_rdata_1[16*sample_lane +: 16] : 16'd0;
  assign accumulator_base = pixel_stage[7] ? 19'd0 : accumulator;
  assign accumulator_next = accumulator_base + {{3{sample_0[15]}}, sample_0} + {{3{sample_1[15]}}, sample_1};

  tfm_clock_gate u_accumulator_clock_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (accumulate) begin
      accumulator <= accumulator_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= pixel_stage[10];
    end
  end

  assign partial_sum_clock_enable = pixel_stage[10] || reset_hold;

  tfm_clock_gate u_partial_sum_clock_gate (
    .clk(clk),
    .enable(partial_sum_clock_enable),
    .test_enable(scan_en),
    .gated_clk(partial_sum_clk)
  );

  always_ff @(posedge partial_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
    end else if (pixel_stage[10]) begin
      partial_sum <= accumulator_next;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_busy <= 1'b0;
      sum_released <= 1'b1;
    end else begin
      sum_busy <= start || running;
      sum_released <= !(start || reading || (pixel_stage[7:0] != '0));
    end
  end

  // sum checks
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) sum_command |-> !running)
    else $error("sum command while a sum runs");

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) pixel_stage[4] |-> tx_delay_in_valid)
    else $error("transmit delay missing at the index stage");

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) partial_valid |-> !$past(partial_valid, 1) && !$past(partial_valid, 2) && !$past(partial_valid, 3))
    else $error("partial sums closer than four cycles");

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) $past(partial_valid && running, 4) |-> partial_valid)
    else $error("partial sum missing four cycles after the previous one");

endmodule
