module tfm_echo_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_rst_n,
  input  logic         scan_en,

  input  logic [255:0] echo_tdata,
  input  logic         echo_tvalid,
  input  logic         echo_tlast,
  output logic         echo_tready,

  input  logic         open,
  output logic         shot_end,
  output logic         shot_bad,

  output logic [127:0] west_data,
  output logic [127:0] east_data,
  output logic [3:0]   echo_valid
);

  logic        capture_open;
  logic        dropping;
  logic [10:0] beat_count;
  logic        final_beat;
  logic        accept;
  logic        counted;
  logic        ending;
  logic        running;
  logic        interrupted;

  assign echo_tready = capture_open;
  assign accept = echo_tvalid && capture_open;
  assign counted = accept && !dropping;
  assign ending = counted && (echo_tlast || final_beat);

  // a shot cut by a core reset goes on at the front end, so ingress must know after the reset whether the
  // last beat taken was a tlast beat. the marker loads only with a taken beat, so a core reset reaches it
  // through capture_open, the same register that drives echo_tready. its own reset asserts only while both
  // reset pins are low together (u_clock_reset.u_stream_reset_sync), so neither reset alone clears it.
  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      interrupted <= 1'b0;
    end else if (accept) begin
      interrupted <= !echo_tlast;
    end
  end

  // shot framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      capture_open <= 1'b0;
      dropping <= 1'b0;
      beat_count <= '0;
      final_beat <= 1'b0;
      shot_end <= 1'b0;
      shot_bad <= 1'b0;
    end else begin
      running <= 1'b1;
      if (!running) begin
        dropping <= interrupted;
      end
      shot_end <= ending;
      shot_bad <= ending && !(echo_tlast && final_beat);
      if (ending) begin
        capture_open <= 1'b0;
        beat_count <= '0;
        final_beat <= 1'b0;
        dropping <= !echo_tlast;
      end else if (counted) begin
        beat_count <= beat_count + 11'd1;
        final_beat <= (beat_count == 11'd2046);
      end else if (open) begin
        capture_open <= 1'b1;
      end
      if (accept && dropping && echo_tlast) begin
        dropping <= 1'b0;
      end
    end
  end

  // echo buses, west pair lanes 0-7 and east pair lanes 8-15
  // the data registers are clocked only while capture is open, since a beat is accepted in no other cycle, and
  // echo_valid stays on the free clock so that it falls after every beat
  logic data_clk;

  tfm_clock_gate u_data_clock_gate (
    .clk(clk),
    .enable(capture_open),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_data <= '0;
      east_data <= '0;
    end else begin
      west_data <= echo_tdata[127:0];
      east_data <= echo_tdata[255:128];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= '0;
    end else begin
      echo_valid <= {{2{counted && beat_count[0]}}, {2{counted && !beat_count[0]}}};
    end
  end

endmodule
