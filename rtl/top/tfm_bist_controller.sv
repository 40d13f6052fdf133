module tfm_bist_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        busy,
  output logic        done,

  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [9:0]  bist_addr,
  output logic        bist_background,
  output logic        bist_clear,

  input  logic [31:0] buffer_a_rdata,
  input  logic [31:0] buffer_b_rdata,
  output logic [1:0]  image_fail
);

  // strobes begin eight cycles after bist_enable rises, and done comes eight
  // cycles after it falls. the wrappers need four to switch ports, and the
  // partitions' last compares and fail flags arrive within the rest.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    ENABLE_WAIT,
    RUN,
    DISABLE_WAIT
  } state_t;

  state_t     state;
  logic [3:0] settle_count;
  logic [2:0] element;
  logic       phase;
  logic [9:0] address;
  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       op_value;
  logic       element_end;
  logic [1:0] compare_pending;
  logic [1:0] compare_value;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element == 3'd5) || (two_ops && !phase);
  assign op_value = op_read ? ((element == 3'd2) || (element == 3'd4)) : ((element == 3'd1) || (element == 3'd3));
  assign element_end = (descending ? (address == 10'd0) : (address == 10'd1023)) && (phase || !two_ops);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_background <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENABLE_WAIT;
            settle_count <= SETTLE_CYCLES;
            busy <= 1'b1;
            done <= 1'b0;
            bist_enable <= 1'b1;
            bist_clear <= 1'b1;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
          end
        end
        ENABLE_WAIT: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd1) begin
            state <= RUN;
          end
        end
        RUN: begin
          bist_write <= !op_read;
          bist_read <= op_read;
          bist_addr <= address;
          bist_background <= op_value;
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (element_end) begin
              if (element == 3'd5) begin
                state <= DISABLE_WAIT;
                settle_count <= SETTLE_CYCLES;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2) || (element == 3'd3) ? 10'd1023 : 10'd0;
              end
            end else if (descending) begin
              address <= address - 10'd1;
            end else begin
              address <= address + 10'd1;
            end
          end
        end
        DISABLE_WAIT: begin
          bist_enable <= 1'b0;
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd1) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // image buffer compare, two cycles after each read below the 512-word depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= '0;
      compare_value <= '0;
      image_fail <= '0;
    end else begin
      compare_pending <= {compare_pending[0], bist_read && !bist_addr[9]};
      compare_value <= {compare_value[0], bist_background};
      if (bist_clear) begin
        image_fail <= '0;
      end else if (compare_pending[1]) begin
        if (buffer_a_rdata != {32{compare_value[1]}}) begin
          image_fail[0] <= 1'b1;
        end
        if (buffer_b_rdata != {32{compare_value[1]}}) begin
          image_fail[1] <= 1'b1;
        end
      end
    end
  end

endmodule
