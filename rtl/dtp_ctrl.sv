module dtp_ctrl (
  input  logic        ck_data,
  input  logic        ck_servo,
  input  logic        pclk,
  input  logic        por_n,
  input  logic        retune_req,
  input  logic        test_mode,
  output logic        ck_data_g,
  output logic [10:0] rst_data_n,
  output logic        rst_data_por_n,
  output logic        data_in_reset,
  output logic [5:0]  rst_servo_n,
  output logic        rst_pclk_n
);

  // pclk
  logic pclk_sync_n;

  dtp_reset_sync #(.STAGES(2)) u_pclk_sync (
    .clk        (pclk),
    .rst_n_in   (por_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n_out  (pclk_sync_n)
  );

  dtp_reset_sync #(.STAGES(1)) u_pclk_stage (
    .clk        (pclk),
    .rst_n_in   (pclk_sync_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n_out  (rst_pclk_n)
  );

  // ck_servo
  logic servo_sync_n;

  dtp_reset_sync #(.STAGES(2)) u_servo_sync (
    .clk        (ck_servo),
    .rst_n_in   (por_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n_out  (servo_sync_n)
  );

  for (genvar i = 0; i < 6; i++) begin : g_servo_stage
    dtp_reset_sync #(.STAGES(1)) u_stage (
      .clk        (ck_servo),
      .rst_n_in   (servo_sync_n),
      .test_mode  (test_mode),
      .test_rst_n (por_n),
      .rst_n_out  (rst_servo_n[i])
    );
  end

  // ck_data raw synchronizers
  logic data_source_n;
  // the released reset is also the data input of the gate enable synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic data_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic data_por_sync_n;
  logic gate_enable;

  assign data_source_n = test_mode ? por_n : por_n & ~retune_req;

  dtp_reset_sync #(.STAGES(2)) u_data_sync (
    .clk        (ck_data),
    .rst_n_in   (data_source_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n_out  (data_sync_n)
  );

  dtp_reset_sync #(.STAGES(2)) u_data_por_sync (
    .clk        (ck_data),
    .rst_n_in   (por_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n_out  (data_por_sync_n)
  );

  // root gate
  // the enable follows the released reset through two raw flops, so the
  // gate opens and closes on raw clock edges and never cuts a pulse short
  dtp_sync #(.WIDTH(1)) u_gate_sync (
    .clk   (ck_data),
    .rst_n (1'b1),
    .d     (data_sync_n),
    .q     (gate_enable)
  );

  dtp_clock_gate u_root_gate (
    .clk         (ck_data),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (ck_data_g)
  );

  // gated ck_data tree
  logic data_stage_n;

  dtp_reset_sync #(.STAGES(1)) u_data_stage (
    .clk        (ck_data_g),
    .rst_n_in   (data_sync_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n_out  (data_stage_n)
  );

  assign data_in_reset = ~data_stage_n;

  for (genvar i = 0; i < 11; i++) begin : g_data_stage
    dtp_reset_sync #(.STAGES(1)) u_stage (
      .clk        (ck_data_g),
      .rst_n_in   (data_stage_n),
      .test_mode  (test_mode),
      .test_rst_n (por_n),
      .rst_n_out  (rst_data_n[i])
    );
  end

  dtp_reset_sync #(.STAGES(1)) u_data_por_stage (
    .clk        (ck_data_g),
    .rst_n_in   (data_por_sync_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n_out  (rst_data_por_n)
  );

endmodule
