module dtp_servo_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  sample,
  input  logic        strobe,
  input  logic [12:0] servo_thresh,
  input  logic [15:0] burst_len,
  input  logic [15:0] gap_max,
  output logic        frame_valid,
  output logic [15:0] frame_ta,
  output logic [15:0] frame_ab,
  output logic [15:0] frame_ac,
  output logic        framing_error
);

  // input registers
  logic [7:0] sample_q;
  logic       strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      strobe_q <= 1'b0;
    end else begin
      sample_q <= sample;
      strobe_q <= strobe;
    end
  end

  // sample history and count
  logic        sample_clk;
  logic [55:0] history_q;
  logic [15:0] count_q;

  dtp_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (strobe_q),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= '0;
      count_q   <= '0;
    end else begin
      history_q <= {history_q[47:0], sample_q};
      count_q   <= count_q + 16'd1;
    end
  end

  // filter stage 1: two half sums
  logic signed [11:0] tap [8];
  logic signed [11:0] front_sum;
  logic signed [11:0] back_sum;

  always_comb begin
    tap[0] = 12'(signed'(sample_q));
    for (int j = 1; j < 8; j++) begin
      tap[j] = 12'(signed'(history_q[8*j-8+:8]));
    end
    front_sum = tap[0] + (tap[1] <<< 1) + tap[2] + (tap[2] <<< 1) + (tap[3] <<< 2);
    back_sum  = (tap[4] <<< 2) + tap[5] + (tap[5] <<< 1) + (tap[6] <<< 1) + tap[7];
  end

  logic signed [11:0] front_q;
  logic signed [11:0] back_q;
  logic               stage1_valid_q;
  logic [15:0]        stage1_time_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_q        <= '0;
      back_q         <= '0;
      stage1_valid_q <= 1'b0;
      stage1_time_q  <= '0;
    end else begin
      front_q        <= front_sum;
      back_q         <= back_sum;
      stage1_valid_q <= strobe_q;
      stage1_time_q  <= count_q;
    end
  end

  // filter stage 2: full sum and the two previous outputs
  logic               filter_clk;
  logic signed [12:0] filter_new_q;
  logic signed [12:0] filter_mid_q;
  logic signed [12:0] filter_old_q;
  logic [15:0]        filter_time_q;
  logic               filter_started_q;
  logic               filter_primed_q;
  logic               stage2_valid_q;

  dtp_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_new_q     <= '0;
      filter_mid_q     <= '0;
      filter_old_q     <= '0;
      filter_time_q    <= '0;
      filter_started_q <= 1'b0;
      filter_primed_q  <= 1'b0;
    end else begin
      filter_new_q     <= 13'(front_q) + 13'(back_q);
      filter_mid_q     <= filter_new_q;
      filter_old_q     <= filter_mid_q;
      filter_time_q    <= stage1_time_q;
      filter_started_q <= 1'b1;
      filter_primed_q  <= filter_started_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // peak decision on the previous output
  logic        peak;
  logic        stripe_q;
  logic [15:0] stripe_time_q;

  // no decision on sample 0, since there is no sample -1 to hold a stripe
  assign peak = stage2_valid_q && filter_primed_q
             && filter_mid_q > signed'(servo_thresh)
             && filter_mid_q >= filter_old_q
             && filter_mid_q > filter_new_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_q      <= 1'b0;
      stripe_time_q <= '0;
    end else begin
      stripe_q      <= peak;
      stripe_time_q <= filter_time_q - 16'd1;
    end
  end

  // burst framing
  logic             stripe_clk;
  logic [1:0]       burst_q;
  logic [3:0]       taken_q;
  logic [15:0]      last_time_q;
  logic [2:0]       time_clk;
  logic [2:0]       time_load;
  logic [2:0][15:0] time_q;

  logic [15:0] gap;
  logic        gap_error;
  logic        first;
  logic [1:0]  burst;
  logic [3:0]  taken;
  logic [3:0]  length;
  logic        burst_done;
  logic        frame_done;

  always_comb begin
    gap        = stripe_time_q - last_time_q;
    gap_error  = stripe_q && taken_q != 4'd0 && gap > gap_max;
    first      = taken_q == 4'd0 || gap_error;
    burst      = gap_error ? 2'd0 : burst_q;
    taken      = first ? 4'd1 : taken_q + 4'd1;
    length     = burst_len[4*burst+:4];
    burst_done = taken >= length;
    frame_done = stripe_q && burst_done && burst == 2'd3;
  end

  dtp_clock_gate u_stripe_gate (
    .clk         (clk),
    .enable      (stripe_q),
    .test_enable (scan_en),
    .gclk        (stripe_clk)
  );

  always_ff @(posedge stripe_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_q     <= '0;
      taken_q     <= '0;
      last_time_q <= '0;
    end else begin
      last_time_q <= stripe_time_q;
      burst_q     <= burst_done ? burst + 2'd1 : burst;
      taken_q     <= burst_done ? 4'd0 : taken;
    end
  end

  // burst times A, B and C
  for (genvar k = 0; k < 3; k++) begin : g_time
    assign time_load[k] = stripe_q && first && burst == 2'(k);

    dtp_clock_gate u_time_gate (
      .clk         (clk),
      .enable      (time_load[k]),
      .test_enable (scan_en),
      .gclk        (time_clk[k])
    );

    always_ff @(posedge time_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        time_q[k] <= '0;
      end else begin
        time_q[k] <= stripe_time_q;
      end
    end
  end

  // frame delivery
  logic        frame_clk;
  logic        frame_valid_q;
  logic        framing_error_q;
  logic [15:0] frame_ta_q;
  logic [15:0] frame_ab_q;
  logic [15:0] frame_ac_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid_q   <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      frame_valid_q   <= frame_done;
      framing_error_q <= gap_error;
    end
  end

  dtp_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_done),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ta_q <= '0;
      frame_ab_q <= '0;
      frame_ac_q <= '0;
    end else begin
      frame_ta_q <= time_q[0];
      frame_ab_q <= time_q[1] - time_q[0];
      frame_ac_q <= time_q[2] - time_q[0];
    end
  end

  assign frame_valid   = frame_valid_q;
  assign frame_ta      = frame_ta_q;
  assign frame_ab      = frame_ab_q;
  assign frame_ac      = frame_ac_q;
  assign framing_error = framing_error_q;

endmodule
