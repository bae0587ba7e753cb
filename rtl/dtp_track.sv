module dtp_track #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  adc_data,
  input  logic        adc_valid,
  input  logic        pred_load,
  input  logic [17:0] pred_inc,
  input  logic [8:0]  pred_off,
  input  logic        cfg_valid,
  input  logic        enable,
  input  logic [7:0]  kp,
  input  logic [7:0]  ki,
  output logic [7:0]  det_data,
  output logic        det_valid,
  output logic [9:0]  lag,
  output logic        overrun
);

  // lag limits as distances w - ri, which equal lag + TAPS
  localparam logic [9:0] RELEASE_LIMIT = 10'(480 + TAPS);
  localparam logic [9:0] DISTANCE_TOP  = 10'(511 + TAPS);

  // prediction registers
  logic        prediction_clk;
  logic [17:0] increment_q;
  logic [9:0]  threshold_q;
  logic        bank_loaded_q;

  dtp_clock_gate u_prediction_gate (
    .clk         (clk),
    .enable      (pred_load),
    .test_enable (scan_en),
    .gclk        (prediction_clk)
  );

  // the offset is kept as OFF + TAPS, so one subtraction sits in front of the release compare
  always_ff @(posedge prediction_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= '0;
      threshold_q <= 10'(TAPS);
    end else begin
      increment_q <= pred_inc;
      threshold_q <= {1'b0, pred_off} + 10'(TAPS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_loaded_q <= 1'b0;
    end else if (pred_load) begin
      bank_loaded_q <= 1'b1;
    end
  end

  // the enable is registered here because the configuration shadow is shared by every track
  logic enabled_q;
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
    end else begin
      enabled_q <= cfg_valid & enable;
    end
  end

  assign active = enabled_q & bank_loaded_q;

  // release rule
  logic [16:0] step;
  logic [9:0]  position_integer_q;
  logic [15:0] position_fraction_q;
  logic [25:0] position_next;
  logic [9:0]  write_count;
  logic [9:0]  distance;
  logic        window_ready;
  logic        overrun_now;
  logic        release_now;
  logic [9:0]  restart_position;

  assign position_next    = {position_integer_q, position_fraction_q} + 26'(step);
  assign distance         = write_count - position_integer_q;
  assign overrun_now      = (distance > RELEASE_LIMIT) & (distance <= DISTANCE_TOP);
  assign release_now      = active & window_ready & (distance >= threshold_q) & (distance <= RELEASE_LIMIT);
  assign restart_position = write_count - threshold_q;

  // phase accumulator
  logic position_clk;

  dtp_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (release_now | overrun_now),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_integer_q  <= '0;
      position_fraction_q <= '0;
    end else if (overrun_now) begin
      position_integer_q  <= restart_position;
      position_fraction_q <= '0;
    end else begin
      position_integer_q  <= position_next[25:16];
      position_fraction_q <= position_next[15:0];
    end
  end

  // status
  logic [9:0] lag_q;
  logic       overrun_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_q     <= '0;
      overrun_q <= 1'b0;
    end else begin
      lag_q     <= distance - 10'(TAPS);
      overrun_q <= overrun_now & active;
    end
  end

  assign lag     = lag_q;
  assign overrun = overrun_q;

  // deskew buffer
  logic [8*TAPS-1:0] window;

  dtp_deskew #(
    .TAPS (TAPS)
  ) u_deskew (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .adc_data         (adc_data),
    .adc_valid        (adc_valid),
    .read_position    (position_integer_q),
    .advance_enable   (release_now),
    .advance          (position_next[17:16] - position_integer_q[1:0]),
    .restart          (overrun_now),
    .restart_position (restart_position),
    .write_count      (write_count),
    .window_ready     (window_ready),
    .window           (window)
  );

  // interpolator
  dtp_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (release_now),
    .in_window (window),
    .in_phase  (position_fraction_q[15:11]),
    .out_data  (det_data),
    .out_valid (det_valid)
  );

  // trim loop
  // outputs released before a restart leave the interpolator in the two cycles after it and
  // are kept out of the cleared loop
  logic [1:0] restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= '0;
    end else begin
      restart_q <= {restart_q[0], overrun_now};
    end
  end

  dtp_trim u_trim (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (overrun_now),
    .in_valid        (det_valid & ~|restart_q),
    .in_data         (det_data),
    .kp              (kp),
    .ki              (ki),
    .increment_load  (pred_load),
    .increment       (pred_load ? pred_inc : increment_q),
    .step            (step)
  );

endmodule
