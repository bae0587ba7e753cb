module dtp #(
  parameter int TAPS = 3
) (
  input  logic        ck_data,
  input  logic        ck_servo,
  input  logic        pclk,
  input  logic        por_n,
  input  logic        retune_req,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic [15:0] servo_data,
  input  logic        servo_strobe,
  output logic [63:0] det_data,
  output logic [7:0]  det_valid,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [31:0] pos_data,
  output logic        pos_valid,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [285:0] SERVO_CFG_RESET = {96'd0, 80'd0, 16'h0040, 16'h4455, 13'h0100, 9'h040,
                                              32'd0, 24'h41_8937};
  localparam logic [135:0] DATA_CFG_RESET  = {128'd0, 8'hFF};

  // clocks and resets
  logic        ck_data_g;
  logic [10:0] rst_data_n;
  logic        rst_data_por_n;
  logic        data_in_reset;
  logic [5:0]  rst_servo_n;
  logic        rst_pclk_n;

  dtp_ctrl u_ctrl (
    .ck_data        (ck_data),
    .ck_servo       (ck_servo),
    .pclk           (pclk),
    .por_n          (por_n),
    .retune_req     (retune_req),
    .test_mode      (test_mode),
    .ck_data_g      (ck_data_g),
    .rst_data_n     (rst_data_n),
    .rst_data_por_n (rst_data_por_n),
    .data_in_reset  (data_in_reset),
    .rst_servo_n    (rst_servo_n),
    .rst_pclk_n     (rst_pclk_n)
  );

  // register file
  logic [285:0] cfg_servo_data;
  logic         cfg_servo_toggle;
  logic         cfg_servo_ack;
  logic         cfg_servo_req;
  logic [135:0] cfg_data_data;
  logic         cfg_data_toggle;
  logic         cfg_data_ack;
  logic         cfg_data_req;
  logic [58:0]  stat_servo_data;
  logic         stat_servo_toggle;
  logic         stat_servo_ack;
  logic [87:0]  stat_data_data;
  logic         stat_data_toggle;
  logic         stat_data_ack;

  dtp_regs u_regs (
    .pclk              (pclk),
    .rst_n             (rst_pclk_n),
    .scan_en           (scan_en),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .cfg_servo_data    (cfg_servo_data),
    .cfg_servo_toggle  (cfg_servo_toggle),
    .cfg_servo_ack     (cfg_servo_ack),
    .cfg_servo_req     (cfg_servo_req),
    .cfg_data_data     (cfg_data_data),
    .cfg_data_toggle   (cfg_data_toggle),
    .cfg_data_ack      (cfg_data_ack),
    .cfg_data_req      (cfg_data_req),
    .data_in_reset     (data_in_reset),
    .stat_servo_data   (stat_servo_data),
    .stat_servo_toggle (stat_servo_toggle),
    .stat_servo_ack    (stat_servo_ack),
    .stat_data_data    (stat_data_data),
    .stat_data_toggle  (stat_data_toggle),
    .stat_data_ack     (stat_data_ack)
  );

  // servo configuration
  logic [285:0] servo_cfg;
  logic         servo_cfg_load;
  logic         servo_cfg_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         servo_cfg_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]  rate;
  logic [31:0]  vel_k;
  logic [8:0]   offset_base;
  logic [12:0]  servo_thresh;
  logic [15:0]  burst_len;
  logic [15:0]  gap_max;
  logic [79:0]  track_offset;
  logic [95:0]  tilt_coef;

  dtp_cfg_rx #(
    .WIDTH       (286),
    .RESET_VALUE (SERVO_CFG_RESET)
  ) u_cfg_servo (
    .clk           (ck_servo),
    .rst_n         (rst_servo_n[4]),
    .scan_en       (scan_en),
    .commit_toggle (cfg_servo_toggle),
    .committed     (cfg_servo_data),
    .ack_toggle    (cfg_servo_ack),
    .req           (cfg_servo_req),
    .shadow        (servo_cfg),
    .load          (servo_cfg_load),
    .done          (servo_cfg_done),
    .valid         (servo_cfg_valid)
  );

  assign {tilt_coef, track_offset, gap_max, burst_len, servo_thresh, offset_base, vel_k, rate} = servo_cfg;

  // servo channels
  logic [1:0]       frame_valid;
  logic [1:0][15:0] frame_ta;
  logic [1:0][15:0] frame_ab;
  logic [1:0][15:0] frame_ac;
  logic [1:0]       framing_error;

  for (genvar c = 0; c < 2; c++) begin : g_servo
    dtp_servo_channel u_servo (
      .clk           (ck_servo),
      .rst_n         (rst_servo_n[c]),
      .scan_en       (scan_en),
      .sample        (servo_data[8*c+:8]),
      .strobe        (servo_strobe),
      .servo_thresh  (servo_thresh),
      .burst_len     (burst_len),
      .gap_max       (gap_max),
      .frame_valid   (frame_valid[c]),
      .frame_ta      (frame_ta[c]),
      .frame_ab      (frame_ab[c]),
      .frame_ac      (frame_ac[c]),
      .framing_error (framing_error[c])
    );
  end

  // model
  logic        wr_inc_en;
  logic [17:0] wr_inc;
  logic        wr_off_en;
  logic [2:0]  wr_track;
  logic [8:0]  wr_off;
  logic        publish;
  logic [15:0] fit_count;
  logic        fit_valid;
  logic        inc_clamp;
  logic [7:0]  off_clamp;
  logic        pair_error;

  dtp_model u_model (
    .clk          (ck_servo),
    .rst_n        (rst_servo_n[2]),
    .scan_en      (scan_en),
    .frame0_valid (frame_valid[0]),
    .frame0_ta    (frame_ta[0]),
    .frame0_ab    (frame_ab[0]),
    .frame0_ac    (frame_ac[0]),
    .frame1_valid (frame_valid[1]),
    .frame1_ta    (frame_ta[1]),
    .frame1_ab    (frame_ab[1]),
    .frame1_ac    (frame_ac[1]),
    .rate         (rate),
    .vel_k        (vel_k),
    .offset_base  (offset_base),
    .track_offset (track_offset),
    .tilt_coef    (tilt_coef),
    .cfg_load     (servo_cfg_load),
    .cfg_done     (servo_cfg_done),
    .wr_inc_en    (wr_inc_en),
    .wr_inc       (wr_inc),
    .wr_off_en    (wr_off_en),
    .wr_track     (wr_track),
    .wr_off       (wr_off),
    .publish      (publish),
    .pos_data     (pos_data),
    .pos_valid    (pos_valid),
    .fit_count    (fit_count),
    .fit_valid    (fit_valid),
    .inc_clamp    (inc_clamp),
    .off_clamp    (off_clamp),
    .pair_error   (pair_error)
  );

  // servo status
  dtp_status_tx #(
    .WIDTH  (49),
    .EVENTS (10)
  ) u_status_servo (
    .clk        (ck_servo),
    .rst_n      (rst_servo_n[5]),
    .rst_por_n  (rst_servo_n[5]),
    .scan_en    (scan_en),
    .levels     ({fit_valid, pos_data, fit_count}),
    .events     ({|framing_error || pair_error, off_clamp, inc_clamp}),
    .snapshot   (stat_servo_data),
    .toggle     (stat_servo_toggle),
    .ack_toggle (stat_servo_ack)
  );

  // prediction mailbox
  logic        pred_load;
  logic [17:0] pred_inc;
  logic [71:0] pred_off;

  dtp_ff_mailbox u_mailbox (
    .clk_servo   (ck_servo),
    .rst_servo_n (rst_servo_n[3]),
    .scan_en     (scan_en),
    .wr_inc_en   (wr_inc_en),
    .wr_inc      (wr_inc),
    .wr_off_en   (wr_off_en),
    .wr_track    (wr_track),
    .wr_off      (wr_off),
    .publish     (publish),
    .clk_data    (ck_data_g),
    .rst_data_n  (rst_data_n[8]),
    .pred_load   (pred_load),
    .pred_inc    (pred_inc),
    .pred_off    (pred_off)
  );

  // data configuration
  logic [135:0] data_cfg;
  logic         data_cfg_load;
  logic         data_cfg_valid;
  logic [7:0]   track_enable;
  logic [127:0] trim_gain;

  dtp_cfg_rx #(
    .WIDTH       (136),
    .RESET_VALUE (DATA_CFG_RESET)
  ) u_cfg_data (
    .clk           (ck_data_g),
    .rst_n         (rst_data_n[9]),
    .scan_en       (scan_en),
    .commit_toggle (cfg_data_toggle),
    .committed     (cfg_data_data),
    .ack_toggle    (cfg_data_ack),
    .req           (cfg_data_req),
    .shadow        (data_cfg),
    .load          (data_cfg_load),
    .done          (data_cfg_load),
    .valid         (data_cfg_valid)
  );

  assign {trim_gain, track_enable} = data_cfg;

  // tracks
  logic [79:0] lag;
  logic [7:0]  overrun;

  for (genvar k = 0; k < 8; k++) begin : g_track
    dtp_track #(
      .TAPS (TAPS)
    ) u_track (
      .clk       (ck_data_g),
      .rst_n     (rst_data_n[k]),
      .scan_en   (scan_en),
      .adc_data  (adc_data[8*k+:8]),
      .adc_valid (adc_valid),
      .pred_load (pred_load),
      .pred_inc  (pred_inc),
      .pred_off  (pred_off[9*k+:9]),
      .cfg_valid (data_cfg_valid),
      .enable    (track_enable[k]),
      .kp        (trim_gain[16*k+:8]),
      .ki        (trim_gain[16*k+8+:8]),
      .det_data  (det_data[8*k+:8]),
      .det_valid (det_valid[k]),
      .lag       (lag[10*k+:10]),
      .overrun   (overrun[k])
    );
  end

  // data status
  dtp_status_tx #(
    .WIDTH  (80),
    .EVENTS (8)
  ) u_status_data (
    .clk        (ck_data_g),
    .rst_n      (rst_data_n[10]),
    .rst_por_n  (rst_data_por_n),
    .scan_en    (scan_en),
    .levels     (lag),
    .events     (overrun),
    .snapshot   (stat_data_data),
    .toggle     (stat_data_toggle),
    .ack_toggle (stat_data_ack)
  );

  // scan chains are inserted by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = 8'd0;

endmodule
