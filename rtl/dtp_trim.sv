module dtp_trim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic [7:0]  kp,
  input  logic [7:0]  ki,
  input  logic        increment_load,
  input  logic [17:0] increment,
  output logic [16:0] step
);

  // local copy of the gains, which are static between commits
  logic [7:0] kp_q;
  logic [7:0] ki_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_q <= '0;
      ki_q <= '0;
    end else begin
      kp_q <= kp;
      ki_q <= ki;
    end
  end

  // slicer and timing error (e4)
  // e = d[n] y[n-1] - d[n-1] y[n] is formed from the incoming output and the one before it,
  // each negation as an inversion and a carry, so that e5 holds only the integral multiply
  logic              slice_clk;
  logic [9:0]        previous_operand;
  logic [9:0]        current_operand;
  logic [1:0]        error_carry;
  logic [9:0]        error;
  logic [7:0]        current_q;
  logic signed [9:0] error_q;
  logic              have_previous_q;
  logic              slice_valid_q;

  assign previous_operand = {{2{current_q[7]}}, current_q} ^ {10{in_data[7]}};
  assign current_operand  = {{2{in_data[7]}}, in_data} ^ {10{~current_q[7]}};
  assign error_carry      = {1'b0, in_data[7]} + {1'b0, ~current_q[7]};
  assign error            = previous_operand + current_operand + {8'd0, error_carry};

  dtp_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
      error_q   <= '0;
    end else begin
      current_q <= in_data;
      error_q   <= error;
    end
  end

  // gains (e5)
  logic               gain_clk;
  logic signed [18:0] integral_step;
  logic signed [9:0]  proportional_error_q;
  logic signed [18:0] integral_step_q;
  logic               gain_valid_q;

  assign integral_step = 19'(error_q * $signed({1'b0, ki_q}));

  dtp_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (slice_valid_q),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_error_q <= '0;
      integral_step_q      <= '0;
    end else begin
      proportional_error_q <= error_q;
      integral_step_q      <= integral_step;
    end
  end

  // proportional and integral paths (e6)
  logic               filter_clk;
  logic signed [14:0] proportional;
  logic [3:0]         unused_proportional_bits;
  logic signed [23:0] integral_sum;
  logic signed [14:0] proportional_q;
  logic signed [22:0] integral_q;
  logic               filter_valid_q;

  assign {proportional, unused_proportional_bits} = 19'(proportional_error_q * $signed({1'b0, kp_q}));
  assign integral_sum = 24'(integral_q) + 24'(integral_step_q);

  dtp_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (gain_valid_q | clear),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_q <= '0;
      integral_q     <= '0;
    end else if (clear) begin
      proportional_q <= '0;
      integral_q     <= '0;
    end else begin
      proportional_q <= proportional;
      // the integral keeps the fraction of KI / 256, and restarts from 0 when it leaves its range
      if (integral_sum[23] != integral_sum[22]) begin
        integral_q <= '0;
      end else begin
        integral_q <= integral_sum[22:0];
      end
    end
  end

  // correction (e7), held as the step clamp(INC - corr) that the phase accumulator adds
  logic               step_clk;
  logic               correction_load;
  logic signed [15:0] correction_sum;
  logic signed [14:0] integral_whole;
  logic signed [19:0] increment_signed;
  logic signed [19:0] step_difference;
  logic [16:0]        step_q;

  assign correction_load  = filter_valid_q | clear;
  assign integral_whole   = integral_q[22:8];
  assign correction_sum   = 16'(proportional_q) + 16'(integral_whole);
  assign increment_signed = $signed({2'b00, increment});

  // prop and integ hold the terms of the correction that stands after every load of the step,
  // and they are subtracted one by one to keep a single carry chain in this stage
  always_comb begin
    if (clear) begin
      step_difference = increment_signed;
    end else if (correction_sum > 16383) begin
      step_difference = increment_signed - 20'sd16383;
    end else if (correction_sum < -16384) begin
      step_difference = increment_signed + 20'sd16384;
    end else begin
      step_difference = increment_signed - 20'(proportional_q) - 20'(integral_whole);
    end
  end

  dtp_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (correction_load | increment_load),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (step_difference < 0) begin
      step_q <= '0;
    end else if (step_difference > 20'sh1FFFF) begin
      step_q <= 17'h1FFFF;
    end else begin
      step_q <= step_difference[16:0];
    end
  end

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous_q <= 1'b0;
      slice_valid_q   <= 1'b0;
      gain_valid_q    <= 1'b0;
      filter_valid_q  <= 1'b0;
    end else begin
      have_previous_q <= ~clear & (have_previous_q | in_valid);
      slice_valid_q   <= ~clear & in_valid & have_previous_q;
      gain_valid_q    <= ~clear & slice_valid_q;
      filter_valid_q  <= ~clear & gain_valid_q;
    end
  end

  assign step = step_q;

endmodule
