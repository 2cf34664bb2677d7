// Height by restoring division and lateral position by shift-and-add, one candidate every 16 cycles.
module cgp_matcher_triangulate (
  input  logic               clk,
  input  logic               rst_n,

  // CANDIDATE
  input  logic               load,
  output logic               ready,
  input  logic        [19:0] disparity,  // at least 1
  input  logic signed [20:0] slope,
  input  logic               polarity,

  // SETTINGS
  input  logic        [15:0] baseline,
  input  logic signed [15:0] x_offset,
  input  logic        [15:0] h_offset,

  // POINT
  output logic               point_valid,
  output logic        [32:0] point       // {polarity, X, H}
);

  // STEP COUNT
  // The divider and the multiplier run in lockstep on one count, so a new
  // candidate is taken only when both are idle or both finish.
  logic       divide_busy_q;
  logic       multiply_busy_q;
  logic [3:0] step_q;
  logic       last_step;

  assign last_step = step_q == 4'd15;
  assign ready     = last_step | ~(divide_busy_q | multiply_busy_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (divide_busy_q | multiply_busy_q) begin
      step_q <= step_q + 4'd1;
    end
  end

  // DIVIDER
  // The dividend is baseline * 65536. When disparity <= baseline the quotient
  // is at least 65536 and saturates, otherwise the first remainder is the
  // baseline itself and 16 steps give the whole quotient.
  logic               saturate_q;
  logic        [19:0] remainder_q;
  logic        [19:0] divisor_q;
  logic        [14:0] quotient_q;
  logic signed [20:0] divide_slope_q;
  logic               divide_polarity_q;
  logic        [20:0] doubled;
  logic        [21:0] trial;
  logic               quotient_bit;
  logic        [15:0] height_raw;
  logic               divide_done;

  assign doubled      = {remainder_q, 1'b0};
  assign trial        = {1'b0, doubled} - {2'b00, divisor_q};
  assign quotient_bit = ~trial[21];
  assign height_raw   = saturate_q ? 16'hffff : {quotient_q, quotient_bit};
  assign divide_done  = divide_busy_q & last_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy_q <= 1'b0;
    end else begin
      divide_busy_q <= load | (divide_busy_q & ~last_step);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      saturate_q        <= disparity <= {4'b0000, baseline};
      remainder_q       <= {4'b0000, baseline};
      divisor_q         <= disparity;
      divide_slope_q    <= slope;
      divide_polarity_q <= polarity;
    end else if (divide_busy_q) begin
      remainder_q <= quotient_bit ? trial[19:0] : doubled[19:0];
      quotient_q  <= {quotient_q[13:0], quotient_bit};
    end
  end

  // MULTIPLIER
  // Height bits are taken from the bottom and each partial sum is shifted down
  // at once, which floors exactly as one shift of the full product would. The
  // height register rotates, so it is whole again after the 16th step.
  logic        [15:0] height_q;
  logic signed [20:0] multiplicand_q;
  logic signed [20:0] accumulator_q;
  logic               multiply_polarity_q;
  logic signed [20:0] addend;
  logic signed [21:0] sum;
  logic        [15:0] height_rotated;
  logic               multiply_done;

  assign addend         = height_q[0] ? multiplicand_q : '0;
  assign sum            = 22'(accumulator_q) + 22'(addend);
  assign height_rotated = {height_q[0], height_q[15:1]};
  assign multiply_done  = multiply_busy_q & last_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy_q <= 1'b0;
    end else begin
      multiply_busy_q <= divide_done | (multiply_busy_q & ~last_step);
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done) begin
      height_q            <= height_raw;
      multiplicand_q      <= divide_slope_q;
      accumulator_q       <= '0;
      multiply_polarity_q <= divide_polarity_q;
    end else if (multiply_busy_q) begin
      height_q      <= height_rotated;
      accumulator_q <= sum[21:1];
    end
  end

  // RAW POINT
  logic               raw_valid_q;
  logic signed [20:0] x_raw_q;
  logic        [15:0] h_raw_q;
  logic               raw_polarity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid_q <= 1'b0;
    end else begin
      raw_valid_q <= multiply_done;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_done) begin
      x_raw_q        <= sum[21:1];
      h_raw_q        <= height_rotated;
      raw_polarity_q <= multiply_polarity_q;
    end
  end

  // OFFSETS AND SATURATION
  logic signed [21:0] x_sum;
  logic        [16:0] h_sum;
  logic        [15:0] x_final;
  logic        [15:0] h_final;

  assign x_sum = 22'(x_raw_q) + 22'(x_offset);
  assign h_sum = h_raw_q + h_offset;

  always_comb begin
    if (x_sum > 22'sd32767) begin
      x_final = 16'h7fff;
    end else if (x_sum < -22'sd32768) begin
      x_final = 16'h8000;
    end else begin
      x_final = x_sum[15:0];
    end
  end

  assign h_final = h_sum[16] ? 16'hffff : h_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point       <= '0;
    end else begin
      point_valid <= raw_valid_q;
      if (raw_valid_q) begin
        point <= {raw_polarity_q, x_final, h_final};
      end
    end
  end

endmodule
