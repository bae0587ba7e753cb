module dtp_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame0_valid,
  input  logic [15:0] frame0_ta,
  input  logic [15:0] frame0_ab,
  input  logic [15:0] frame0_ac,
  input  logic        frame1_valid,
  input  logic [15:0] frame1_ta,
  input  logic [15:0] frame1_ab,
  input  logic [15:0] frame1_ac,
  input  logic [23:0] rate,
  input  logic [31:0] vel_k,
  input  logic [8:0]  offset_base,
  input  logic [79:0] track_offset,
  input  logic [95:0] tilt_coef,
  input  logic        cfg_load,
  output logic        cfg_done,
  output logic        wr_inc_en,
  output logic [17:0] wr_inc,
  output logic        wr_off_en,
  output logic [2:0]  wr_track,
  output logic [8:0]  wr_off,
  output logic        publish,
  output logic [31:0] pos_data,
  output logic        pos_valid,
  output logic [15:0] fit_count,
  output logic        fit_valid,
  output logic        inc_clamp,
  output logic [7:0]  off_clamp,
  output logic        pair_error
);

  // job steps
  localparam logic [4:0] STEP_INC       = 5'd1;
  localparam logic [4:0] STEP_TILT      = 5'd2;
  localparam logic [4:0] STEP_PUBLISH   = 5'd10;
  localparam logic [4:0] STEP_TOGGLED   = 5'd12;
  localparam logic [4:0] STEP_DIVIDE    = 5'd16;
  localparam logic [4:0] STEP_POSITION  = 5'd17;
  localparam logic [4:0] STEP_LAST      = 5'd19;

  // pairing and job control
  logic       busy_q;
  logic       fit_job_q;
  logic [4:0] step_q;
  logic       have0_q;
  logic       have1_q;
  logic       cfg_pending_q;
  logic       fit_valid_q;
  logic       pair_error_q;
  logic       cfg_done_q;

  logic pair_ready;
  logic start_fit;
  logic apply;
  logic start_republish;

  assign pair_ready      = (have0_q || frame0_valid) && (have1_q || frame1_valid);
  assign start_fit       = !busy_q && pair_ready;
  assign apply           = !busy_q && !pair_ready && cfg_pending_q;
  assign start_republish = apply && fit_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      fit_job_q     <= 1'b0;
      step_q        <= '0;
      have0_q       <= 1'b0;
      have1_q       <= 1'b0;
      cfg_pending_q <= 1'b0;
      pair_error_q  <= 1'b0;
      cfg_done_q    <= 1'b0;
    end else begin
      if (start_fit || start_republish) begin
        busy_q    <= 1'b1;
        fit_job_q <= start_fit;
        step_q    <= '0;
      end else if (busy_q) begin
        busy_q <= step_q != STEP_LAST;
        step_q <= step_q + 5'd1;
      end

      have0_q <= !start_fit && (have0_q || frame0_valid);
      have1_q <= !start_fit && (have1_q || frame1_valid);

      // a second frame of one channel replaces the first
      pair_error_q <= (frame0_valid && have0_q) || (frame1_valid && have1_q);

      if (cfg_load) begin
        cfg_pending_q <= 1'b1;
      end else if (apply) begin
        cfg_pending_q <= 1'b0;
      end

      cfg_done_q <= (apply && !fit_valid_q) || (busy_q && !fit_job_q && step_q == STEP_TOGGLED);
    end
  end

  // configuration in use
  // a commit that lands during a job is taken only after the job has ended, to keep one configuration per job
  logic        config_clk;
  logic [23:0] rate_q;
  logic [31:0] vel_k_q;
  logic [8:0]  offset_base_q;
  logic [79:0] track_offset_q;
  logic [95:0] tilt_coef_q;

  dtp_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_q         <= 24'h418937;
      vel_k_q        <= '0;
      offset_base_q  <= 9'h040;
      track_offset_q <= '0;
      tilt_coef_q    <= '0;
    end else begin
      rate_q         <= rate;
      vel_k_q        <= vel_k;
      offset_base_q  <= offset_base;
      track_offset_q <= track_offset;
      tilt_coef_q    <= tilt_coef;
    end
  end

  // sums and skew, held for a republish
  logic        fit_clk;
  logic [16:0] sum_ac_q;
  logic [16:0] sum_ab_q;
  logic [15:0] skew_q;

  dtp_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (start_fit),
    .test_enable (scan_en),
    .gclk        (fit_clk)
  );

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ac_q <= '0;
      sum_ab_q <= '0;
      skew_q   <= '0;
    end else begin
      sum_ac_q <= 17'(frame0_ac) + 17'(frame1_ac);
      sum_ab_q <= 17'(frame0_ab) + 17'(frame1_ab);
      skew_q   <= frame1_ta - frame0_ta;
    end
  end

  // increment
  // verilator lint_off UNUSEDSIGNAL
  logic [40:0] rate_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] scaled_q;
  logic [17:0] inc_q;
  logic        inc_low;
  logic        inc_high;
  logic        wr_inc_en_q;
  logic        inc_clamp_q;

  assign rate_product = rate_q * sum_ac_q;
  assign inc_low      = scaled_q < 24'h010000;
  assign inc_high     = scaled_q > 24'h01FFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q    <= '0;
      inc_q       <= '0;
      wr_inc_en_q <= 1'b0;
      inc_clamp_q <= 1'b0;
    end else begin
      scaled_q    <= rate_product[40:17];
      inc_q       <= inc_low ? 18'h10000 : inc_high ? 18'h1FFFF : scaled_q[17:0];
      wr_inc_en_q <= busy_q && step_q == STEP_INC;
      inc_clamp_q <= busy_q && step_q == STEP_INC && (inc_low || inc_high);
    end
  end

  // offsets, one track a cycle through the tilt multiplier
  logic [2:0]         tilt_track;
  logic               tilt_step;
  logic signed [27:0] tilt_product;
  logic signed [27:0] tilt_product_q;
  logic [2:0]         tilt_track_q;
  logic               tilt_valid_q;

  assign tilt_track   = 3'(step_q - STEP_TILT);
  assign tilt_step    = busy_q && step_q >= STEP_TILT && step_q < STEP_TILT + 5'd8;
  assign tilt_product = signed'(tilt_coef_q[12*tilt_track+:12]) * signed'(skew_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_product_q <= '0;
      tilt_track_q   <= '0;
      tilt_valid_q   <= 1'b0;
    end else begin
      tilt_product_q <= tilt_product;
      tilt_track_q   <= tilt_track;
      tilt_valid_q   <= tilt_step;
    end
  end

  logic signed [20:0] offset_sum;
  logic               offset_low;
  logic               offset_high;
  logic [8:0]         wr_off_q;
  logic [2:0]         wr_track_q;
  logic               wr_off_en_q;
  logic [7:0]         off_clamp_q;
  logic               publish_q;

  assign offset_sum  = 21'(signed'({1'b0, offset_base_q}))
                     + 21'(signed'(track_offset_q[10*tilt_track_q+:10]))
                     + 21'(tilt_product_q >>> 8);
  assign offset_low  = offset_sum < 21'sd16;
  assign offset_high = offset_sum > 21'sd448;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_off_q    <= '0;
      wr_track_q  <= '0;
      wr_off_en_q <= 1'b0;
      off_clamp_q <= '0;
      publish_q   <= 1'b0;
    end else begin
      wr_off_q    <= offset_low ? 9'd16 : offset_high ? 9'd448 : offset_sum[8:0];
      wr_track_q  <= tilt_track_q;
      wr_off_en_q <= tilt_valid_q;
      off_clamp_q <= (tilt_valid_q && (offset_low || offset_high)) ? 8'(1) << tilt_track_q : 8'd0;
      publish_q   <= busy_q && step_q == STEP_PUBLISH;
    end
  end

  // position and velocity dividers
  logic        divide_clk;
  logic        divide_init;
  logic        divide_enable;
  logic [16:0] pos_rem_q;
  logic [15:0] pos_quo_q;
  logic        pos_over_q;
  logic [16:0] vel_rem_q;
  logic [15:0] vel_quo_q;
  logic        vel_over_q;
  logic [17:0] pos_trial;
  logic [17:0] vel_trial;
  logic        pos_fits;
  logic        vel_fits;

  assign divide_init   = busy_q && fit_job_q && step_q == 5'd0;
  assign divide_enable = busy_q && fit_job_q && step_q <= STEP_DIVIDE;
  assign pos_trial     = {pos_rem_q, pos_quo_q[15]};
  assign vel_trial     = {vel_rem_q, vel_quo_q[15]};
  assign pos_fits      = pos_trial >= 18'(sum_ac_q);
  assign vel_fits      = vel_trial >= 18'(sum_ac_q);

  dtp_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  // a quotient above 0xFFFF shows as a high part at or above the divisor, which includes a divisor of 0
  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_rem_q  <= '0;
      pos_quo_q  <= '0;
      pos_over_q <= 1'b0;
      vel_rem_q  <= '0;
      vel_quo_q  <= '0;
      vel_over_q <= 1'b0;
    end else if (divide_init) begin
      pos_rem_q  <= sum_ab_q;
      pos_quo_q  <= '0;
      pos_over_q <= sum_ab_q >= sum_ac_q;
      vel_rem_q  <= 17'(vel_k_q[31:16]);
      vel_quo_q  <= vel_k_q[15:0];
      vel_over_q <= 17'(vel_k_q[31:16]) >= sum_ac_q;
    end else begin
      pos_rem_q <= pos_fits ? 17'(pos_trial - 18'(sum_ac_q)) : pos_trial[16:0];
      pos_quo_q <= {pos_quo_q[14:0], pos_fits};
      vel_rem_q <= vel_fits ? 17'(vel_trial - 18'(sum_ac_q)) : vel_trial[16:0];
      vel_quo_q <= {vel_quo_q[14:0], vel_fits};
    end
  end

  // position output and fit count
  logic        position_clk;
  logic        position_load;
  logic [31:0] pos_data_q;
  logic [15:0] fit_count_q;
  logic        pos_valid_q;

  assign position_load = busy_q && fit_job_q && step_q == STEP_POSITION;

  dtp_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_data_q  <= '0;
      fit_count_q <= '0;
      fit_valid_q <= 1'b0;
    end else begin
      pos_data_q[31:16] <= vel_over_q ? 16'hFFFF : vel_quo_q;
      pos_data_q[15:0]  <= pos_over_q ? 16'hFFFF : pos_quo_q;
      fit_count_q       <= fit_count_q + 16'd1;
      fit_valid_q       <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_valid_q <= 1'b0;
    end else begin
      pos_valid_q <= position_load;
    end
  end

  assign cfg_done   = cfg_done_q;
  assign wr_inc_en  = wr_inc_en_q;
  assign wr_inc     = inc_q;
  assign wr_off_en  = wr_off_en_q;
  assign wr_track   = wr_track_q;
  assign wr_off     = wr_off_q;
  assign publish    = publish_q;
  assign pos_data   = pos_data_q;
  assign pos_valid  = pos_valid_q;
  assign fit_count  = fit_count_q;
  assign fit_valid  = fit_valid_q;
  assign inc_clamp  = inc_clamp_q;
  assign off_clamp  = off_clamp_q;
  assign pair_error = pair_error_q;

endmodule
