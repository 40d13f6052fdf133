module tfm_image_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_done,
  input  logic        frame_buffer,
  input  logic [9:0]  frame_pixels,
  input  logic        frame_has_data,
  input  logic        fill_buffer,
  output logic        fill_buffer_free,
  output logic        busy,

  output logic [1:0]  buffer_request,
  output logic [8:0]  buffer_addr,
  input  logic [31:0] buffer_a_rdata,
  input  logic [31:0] buffer_b_rdata,

  output logic [31:0] image_tdata,
  output logic        image_tvalid,
  output logic        image_tlast,
  input  logic        image_tready
);

  logic [1:0]       ready;
  logic [1:0][9:0]  pixels;
  logic [1:0]       has_data;

  logic             active;
  logic             select;
  logic [9:0]       read_addr;
  logic             read_issue;
  logic             read_last;
  logic [1:0]       inflight;
  logic [1:0]       inflight_last;
  logic [2:0]       occupancy;

  logic [3:0]       entry_valid;
  logic [3:0][31:0] entry_data;
  logic [3:0]       entry_last;
  logic [3:0]       next_valid;
  logic [3:0][31:0] next_data;
  logic [3:0]       next_last;
  logic             pop;
  logic             push;
  logic             push_done;
  logic [31:0]      push_data;
  logic             placed;

  assign busy = |ready;
  assign fill_buffer_free = !ready[fill_buffer];

  // frames waiting or streaming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      pixels <= '0;
      has_data <= '0;
      active <= 1'b0;
      select <= 1'b0;
      read_addr <= '0;
    end else begin
      if (frame_done) begin
        ready[frame_buffer] <= 1'b1;
        pixels[frame_buffer] <= frame_pixels;
        has_data[frame_buffer] <= frame_has_data;
      end
      if (!active && ready[select]) begin
        active <= 1'b1;
        read_addr <= '0;
      end else if (read_issue) begin
        read_addr <= read_addr + 10'd1;
      end
      if (pop && image_tlast) begin
        active <= 1'b0;
        ready[select] <= 1'b0;
        select <= !select;
      end
    end
  end

  // reads ahead of the output queue
  assign occupancy = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]) + 3'(inflight[0]) + 3'(inflight[1]);
  assign read_issue = active && (read_addr != pixels[select]) && (occupancy < 3'd4);
  assign read_last = (read_addr == pixels[select] - 10'd1);

  always_comb begin
    buffer_request = '0;
    buffer_request[select] = read_issue;
  end

  assign buffer_addr = read_addr[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      inflight_last <= '0;
    end else begin
      inflight <= {inflight[0], read_issue};
      inflight_last <= {inflight_last[0], read_last};
    end
  end

  // a frame with no summed shot is sent as zeros
  assign push = inflight[1];
  assign push_done = inflight_last[1];
  assign push_data = !has_data[select] ? 32'd0 : (select ? buffer_b_rdata : buffer_a_rdata);
  assign pop = image_tvalid && image_tready;

  // output queue, head in entry 0
  always_comb begin
    next_valid = entry_valid;
    next_data = entry_data;
    next_last = entry_last;
    if (pop) begin
      next_valid = {1'b0, entry_valid[3:1]};
      next_data = {32'd0, entry_data[3:1]};
      next_last = {1'b0, entry_last[3:1]};
    end
    placed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (push && !placed && !next_valid[i]) begin
        placed = 1'b1;
        next_valid[i] = 1'b1;
        next_data[i] = push_data;
        next_last[i] = push_done;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_data <= '0;
      entry_last <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_data <= next_data;
      entry_last <= next_last;
    end
  end

  assign image_tvalid = entry_valid[0];
  assign image_tdata = entry_data[0];
  assign image_tlast = entry_last[0];

endmodule
