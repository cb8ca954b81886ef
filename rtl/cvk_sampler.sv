module cvk_sampler (
  input  logic               clk,
  input  logic               rst,
  input  logic               raw_valid,
  input  logic               raw_sof,
  input  logic               raw_eol,
  input  logic [11:0]        y,
  input  logic [11:0]        sat,
  input  logic signed [12:0] cb,
  input  logic signed [12:0] cr,
  input  logic [11:0]        x0,
  input  logic [11:0]        x1,
  input  logic [11:0]        y0,
  input  logic [11:0]        y1,
  input  logic               arm,
  output logic               armed,
  output logic               done,
  output logic [24:0]        count,
  output logic [36:0]        sum_y,
  output logic [36:0]        sum_s,
  output logic signed [37:0] sum_cb,
  output logic signed [37:0] sum_cr
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    WAIT_SOF = 2'd1,
    SAMPLING = 2'd2
  } sample_state_t;

  sample_state_t state;
  logic          start;

  assign start = arm & !armed;

  // pixel position, saturating at 4095
  logic [11:0] column;
  logic [11:0] line;
  logic [11:0] next_column;
  logic [11:0] next_line;
  logic        in_window;
  logic        last_line;

  always_comb begin
    if (raw_sof) begin
      column = 12'd0;
      line   = 12'd0;
    end else begin
      column = next_column;
      line   = next_line;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      if (raw_eol) begin
        next_column <= 12'd0;
        next_line   <= (line == 12'hFFF) ? line : line + 12'd1;
      end else begin
        next_column <= (column == 12'hFFF) ? column : column + 12'd1;
        next_line   <= line;
      end
    end
  end

  assign in_window = (column >= x0) && (column <= x1) && (line >= y0) && (line <= y1);
  assign last_line = raw_eol && (line == y1);

  // frame select
  // Done follows the last pixel by two cycles, once its carry is in.
  logic add;
  logic finish;
  logic finish_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      armed        <= 1'b0;
      add          <= 1'b0;
      finish       <= 1'b0;
      finish_carry <= 1'b0;
      done         <= 1'b0;
    end else begin
      armed        <= arm;
      add          <= 1'b0;
      finish       <= 1'b0;
      finish_carry <= finish;
      if (start) begin
        state <= WAIT_SOF;
        done  <= 1'b0;
      end else if (!arm) begin
        state <= IDLE;
      end else if (raw_valid) begin
        case (state)
          WAIT_SOF: begin
            if (raw_sof) begin
              add    <= in_window;
              finish <= last_line;
              state  <= last_line ? IDLE : SAMPLING;
            end
          end
          SAMPLING: begin
            if (raw_sof) begin
              finish <= 1'b1;
              state  <= IDLE;
            end else begin
              add    <= in_window;
              finish <= last_line;
              state  <= last_line ? IDLE : SAMPLING;
            end
          end
          default: ;
        endcase
      end
      if (finish_carry) begin
        done <= 1'b1;
      end
    end
  end

  // accumulation
  logic [11:0]        add_y;
  logic [11:0]        add_s;
  logic signed [12:0] add_cb;
  logic signed [12:0] add_cr;

  always_ff @(posedge clk) begin
    add_y  <= y;
    add_s  <= sat;
    add_cb <= cb;
    add_cr <= cr;
  end

  // Each sum adds into its low 16 bits, and the carry reaches the upper bits
  // a cycle later, to keep the carry chain short at the video clock. The
  // results have no reset, so they stay readable behind SAMPLE_DONE.
  logic [16:0] low_y;
  logic [16:0] low_s;
  logic [16:0] low_cb;
  logic [16:0] low_cr;
  logic        carry_y;
  logic        carry_s;
  logic        carry_cb;
  logic        carry_cr;
  logic [21:0] sign_cb;
  logic [21:0] sign_cr;

  assign low_y   = {1'b0, sum_y[15:0]} + {5'd0, add_y};
  assign low_s   = {1'b0, sum_s[15:0]} + {5'd0, add_s};
  assign low_cb  = {1'b0, sum_cb[15:0]} + {1'b0, {3{add_cb[12]}}, add_cb};
  assign low_cr  = {1'b0, sum_cr[15:0]} + {1'b0, {3{add_cr[12]}}, add_cr};
  assign sign_cb = {22{add & add_cb[12]}};
  assign sign_cr = {22{add & add_cr[12]}};

  always_ff @(posedge clk) begin
    if (start) begin
      count    <= '0;
      sum_y    <= '0;
      sum_s    <= '0;
      sum_cb   <= '0;
      sum_cr   <= '0;
      carry_y  <= 1'b0;
      carry_s  <= 1'b0;
      carry_cb <= 1'b0;
      carry_cr <= 1'b0;
    end else begin
      if (add) begin
        count        <= count + 25'd1;
        sum_y[15:0]  <= low_y[15:0];
        sum_s[15:0]  <= low_s[15:0];
        sum_cb[15:0] <= low_cb[15:0];
        sum_cr[15:0] <= low_cr[15:0];
      end
      carry_y       <= add & low_y[16];
      carry_s       <= add & low_s[16];
      carry_cb      <= add & low_cb[16];
      carry_cr      <= add & low_cr[16];
      sum_y[36:16]  <= sum_y[36:16] + 21'(carry_y);
      sum_s[36:16]  <= sum_s[36:16] + 21'(carry_s);
      sum_cb[37:16] <= sum_cb[37:16] + sign_cb + 22'(carry_cb);
      sum_cr[37:16] <= sum_cr[37:16] + sign_cr + 22'(carry_cr);
    end
  end

`ifndef SYNTHESIS
  // The rules judge no state before the first reset has set it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) start |-> !add && !finish && !finish_carry);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) finish_carry |=> done);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) done |-> !carry_y && !carry_s && !carry_cb && !carry_cr);
`endif

endmodule
