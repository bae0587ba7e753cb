module dtp_ff_mailbox (
  input  logic        clk_servo,
  input  logic        rst_servo_n,
  input  logic        scan_en,
  input  logic        wr_inc_en,
  input  logic [17:0] wr_inc,
  input  logic        wr_off_en,
  input  logic [2:0]  wr_track,
  input  logic [8:0]  wr_off,
  input  logic        publish,
  input  logic        clk_data,
  input  logic        rst_data_n,
  output logic        pred_load,
  output logic [17:0] pred_inc,
  output logic [71:0] pred_off
);

  // select and valid bits
  logic       select_q;
  logic       publish_q;
  logic [1:0] valid_q;
  logic       idle;

  assign idle = !select_q;

  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      select_q  <= 1'b0;
      publish_q <= 1'b0;
      valid_q   <= '0;
    end else begin
      publish_q <= publish;
      if (publish_q) begin
        select_q <= !select_q;
      end
      if (publish) begin
        valid_q[idle] <= 1'b1;
      end else if (wr_inc_en || wr_off_en) begin
        valid_q[idle] <= 1'b0;
      end
    end
  end

  // banks
  logic [17:0] bank_inc [2];
  logic [71:0] bank_off [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        inc_clk;
    logic [17:0] inc_q;

    dtp_clock_gate u_inc_gate (
      .clk         (clk_servo),
      .enable      (wr_inc_en && idle == b[0]),
      .test_enable (scan_en),
      .gclk        (inc_clk)
    );

    always_ff @(posedge inc_clk or negedge rst_servo_n) begin
      if (!rst_servo_n) begin
        inc_q <= '0;
      end else begin
        inc_q <= wr_inc;
      end
    end

    assign bank_inc[b] = inc_q;

    for (genvar k = 0; k < 8; k++) begin : g_track
      logic       off_clk;
      logic [8:0] off_q;

      dtp_clock_gate u_off_gate (
        .clk         (clk_servo),
        .enable      (wr_off_en && wr_track == k[2:0] && idle == b[0]),
        .test_enable (scan_en),
        .gclk        (off_clk)
      );

      always_ff @(posedge off_clk or negedge rst_servo_n) begin
        if (!rst_servo_n) begin
          off_q <= '0;
        end else begin
          off_q <= wr_off;
        end
      end

      assign bank_off[b][9*k+:9] = off_q;
    end
  end

  // receiver select
  logic       select_sync;
  logic [1:0] settle_q;
  logic       select_seen_q;
  logic       settle;
  logic       change;
  logic       load;

  dtp_sync #(.WIDTH(1)) u_select_sync (
    .clk   (clk_data),
    .rst_n (rst_data_n),
    .d     (select_q),
    .q     (select_sync)
  );

  // one load three cycles after reset, when the synchronizer has settled, then one at every change
  assign settle = settle_q == 2'd2;
  assign change = settle_q == 2'd3 && select_sync != select_seen_q;
  assign load   = (settle || change) && valid_q[select_sync];

  always_ff @(posedge clk_data or negedge rst_data_n) begin
    if (!rst_data_n) begin
      settle_q      <= '0;
      select_seen_q <= 1'b0;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      select_seen_q <= select_sync;
    end
  end

  // receiver registers
  logic        receive_clk;
  logic [17:0] pred_inc_q;
  logic [71:0] pred_off_q;
  logic        pred_load_q;

  dtp_clock_gate u_receive_gate (
    .clk         (clk_data),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      pred_inc_q <= '0;
      pred_off_q <= '0;
    end else begin
      pred_inc_q <= bank_inc[select_sync];
      pred_off_q <= bank_off[select_sync];
    end
  end

  always_ff @(posedge clk_data or negedge rst_data_n) begin
    if (!rst_data_n) begin
      pred_load_q <= 1'b0;
    end else begin
      pred_load_q <= load;
    end
  end

  assign pred_load = pred_load_q;
  assign pred_inc  = pred_inc_q;
  assign pred_off  = pred_off_q;

endmodule
