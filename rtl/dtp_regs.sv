module dtp_regs (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic [285:0] cfg_servo_data,
  output logic         cfg_servo_toggle,
  input  logic         cfg_servo_ack,
  input  logic         cfg_servo_req,
  output logic [135:0] cfg_data_data,
  output logic         cfg_data_toggle,
  input  logic         cfg_data_ack,
  input  logic         cfg_data_req,
  input  logic         data_in_reset,
  input  logic [58:0]  stat_servo_data,
  input  logic         stat_servo_toggle,
  output logic         stat_servo_ack,
  input  logic [87:0]  stat_data_data,
  input  logic         stat_data_toggle,
  output logic         stat_data_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4454_5031;

  // synchronizers
  logic servo_ack_sync;
  logic servo_req_sync;
  logic data_ack_sync;
  logic data_req_sync;
  logic data_reset_sync;
  logic servo_stat_sync;
  logic data_stat_sync;

  dtp_sync #(.WIDTH(7)) u_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({stat_data_toggle, stat_servo_toggle, data_in_reset, cfg_data_req, cfg_data_ack,
             cfg_servo_req, cfg_servo_ack}),
    .q     ({data_stat_sync, servo_stat_sync, data_reset_sync, data_req_sync, data_ack_sync,
             servo_req_sync, servo_ack_sync})
  );

  // apb phases
  logic setup;
  logic access;
  logic evaluate;
  logic write_done;
  logic pready_q;
  logic pslverr_q;

  assign setup      = psel && !penable;
  assign access     = psel && penable;
  assign evaluate   = setup || (access && !pready_q);
  assign write_done = access && pready_q && pwrite && !pslverr_q;

  // address decode
  logic        global_page;
  logic        track_page;
  logic [2:0]  track;
  logic [5:0]  word;
  logic        hit_commit;
  logic        hit_status_clear;
  logic        hit_rate;
  logic        hit_vel_k;
  logic        hit_offset_base;
  logic        hit_servo_thresh;
  logic        hit_burst_len;
  logic        hit_gap_max;
  logic        hit_track_enable;
  logic        hit_track_offset;
  logic        hit_tilt_coef;
  logic        hit_trim_gain;

  assign global_page      = paddr[11:8] == 4'h0 && paddr[1:0] == 2'b00;
  assign track_page       = paddr[11:8] == 4'h1 && paddr[1:0] == 2'b00 && !paddr[4];
  assign track            = paddr[7:5];
  assign word             = paddr[7:2];
  assign hit_commit       = global_page && word == 6'h01;
  assign hit_status_clear = global_page && word == 6'h03;
  assign hit_rate         = global_page && word == 6'h08;
  assign hit_vel_k        = global_page && word == 6'h09;
  assign hit_offset_base  = global_page && word == 6'h0A;
  assign hit_servo_thresh = global_page && word == 6'h0B;
  assign hit_burst_len    = global_page && word == 6'h0C;
  assign hit_gap_max      = global_page && word == 6'h0D;
  assign hit_track_enable = global_page && word == 6'h0E;
  assign hit_track_offset = track_page && paddr[3:2] == 2'd0;
  assign hit_tilt_coef    = track_page && paddr[3:2] == 2'd1;
  assign hit_trim_gain    = track_page && paddr[3:2] == 2'd2;

  // staging registers
  logic        rate_clk;
  logic        vel_k_clk;
  logic        offset_base_clk;
  logic        servo_thresh_clk;
  logic        burst_len_clk;
  logic        gap_max_clk;
  logic        track_enable_clk;
  logic [23:0] rate_q;
  logic [31:0] vel_k_q;
  logic [8:0]  offset_base_q;
  logic [12:0] servo_thresh_q;
  logic [15:0] burst_len_q;
  logic [15:0] gap_max_q;
  logic [7:0]  track_enable_q;

  dtp_clock_gate u_rate_gate (
    .clk         (pclk),
    .enable      (write_done && hit_rate),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_q <= 24'h41_8937;
    end else begin
      rate_q <= pwdata[23:0];
    end
  end

  dtp_clock_gate u_vel_k_gate (
    .clk         (pclk),
    .enable      (write_done && hit_vel_k),
    .test_enable (scan_en),
    .gclk        (vel_k_clk)
  );

  always_ff @(posedge vel_k_clk or negedge rst_n) begin
    if (!rst_n) begin
      vel_k_q <= '0;
    end else begin
      vel_k_q <= pwdata;
    end
  end

  dtp_clock_gate u_offset_base_gate (
    .clk         (pclk),
    .enable      (write_done && hit_offset_base),
    .test_enable (scan_en),
    .gclk        (offset_base_clk)
  );

  always_ff @(posedge offset_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_base_q <= 9'h040;
    end else begin
      offset_base_q <= pwdata[8:0];
    end
  end

  dtp_clock_gate u_servo_thresh_gate (
    .clk         (pclk),
    .enable      (write_done && hit_servo_thresh),
    .test_enable (scan_en),
    .gclk        (servo_thresh_clk)
  );

  always_ff @(posedge servo_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      servo_thresh_q <= 13'h0100;
    end else begin
      servo_thresh_q <= pwdata[12:0];
    end
  end

  dtp_clock_gate u_burst_len_gate (
    .clk         (pclk),
    .enable      (write_done && hit_burst_len),
    .test_enable (scan_en),
    .gclk        (burst_len_clk)
  );

  always_ff @(posedge burst_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_len_q <= 16'h4455;
    end else begin
      burst_len_q <= pwdata[15:0];
    end
  end

  dtp_clock_gate u_gap_max_gate (
    .clk         (pclk),
    .enable      (write_done && hit_gap_max),
    .test_enable (scan_en),
    .gclk        (gap_max_clk)
  );

  always_ff @(posedge gap_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_max_q <= 16'h0040;
    end else begin
      gap_max_q <= pwdata[15:0];
    end
  end

  dtp_clock_gate u_track_enable_gate (
    .clk         (pclk),
    .enable      (write_done && hit_track_enable),
    .test_enable (scan_en),
    .gclk        (track_enable_clk)
  );

  always_ff @(posedge track_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable_q <= 8'hFF;
    end else begin
      track_enable_q <= pwdata[7:0];
    end
  end

  // per-track staging registers
  logic [7:0][9:0]  track_offset;
  logic [7:0][11:0] tilt_coef;
  logic [7:0][15:0] trim_gain;

  for (genvar k = 0; k < 8; k++) begin : g_track
    logic        selected;
    logic        offset_clk;
    logic        tilt_clk;
    logic        gain_clk;
    logic [9:0]  offset_q;
    logic [11:0] tilt_q;
    logic [15:0] gain_q;

    assign selected = write_done && track == 3'(k);

    dtp_clock_gate u_offset_gate (
      .clk         (pclk),
      .enable      (selected && hit_track_offset),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= '0;
      end else begin
        offset_q <= pwdata[9:0];
      end
    end

    dtp_clock_gate u_tilt_gate (
      .clk         (pclk),
      .enable      (selected && hit_tilt_coef),
      .test_enable (scan_en),
      .gclk        (tilt_clk)
    );

    always_ff @(posedge tilt_clk or negedge rst_n) begin
      if (!rst_n) begin
        tilt_q <= '0;
      end else begin
        tilt_q <= pwdata[11:0];
      end
    end

    dtp_clock_gate u_gain_gate (
      .clk         (pclk),
      .enable      (selected && hit_trim_gain),
      .test_enable (scan_en),
      .gclk        (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_q <= '0;
      end else begin
        gain_q <= pwdata[15:0];
      end
    end

    assign track_offset[k] = offset_q;
    assign tilt_coef[k]    = tilt_q;
    assign trim_gain[k]    = gain_q;
  end

  // commit and request handling
  logic servo_toggle_q;
  logic data_toggle_q;
  logic servo_answered_q;
  logic data_answered_q;
  logic servo_busy;
  logic data_busy;
  logic busy;
  logic commit_write;
  logic commit;
  logic servo_answer;
  logic data_answer;
  logic commit_seen_q;
  logic published;

  // ck_data in reset counts as acknowledged
  assign servo_busy   = servo_toggle_q != servo_ack_sync;
  assign data_busy    = data_toggle_q != data_ack_sync && !data_reset_sync;
  assign busy         = servo_busy || data_busy;
  assign commit_write = psel && pwrite && hit_commit && pwdata[0];
  assign commit       = write_done && hit_commit && pwdata[0];

  // a request is answered only with nothing in flight and no commit under way,
  // so two toggles never follow each other within a synchronizer delay
  assign servo_answer = servo_req_sync && !servo_answered_q && !servo_busy && !commit_write;
  assign data_answer  = data_req_sync && !data_answered_q && !data_busy && !data_reset_sync &&
                        !commit_write;

  // published only once software has committed since the reset
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen_q <= 1'b0;
    end else begin
      commit_seen_q <= commit_seen_q || commit;
    end
  end

  assign published = commit_seen_q && !servo_busy;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      servo_toggle_q   <= 1'b0;
      data_toggle_q    <= 1'b0;
      servo_answered_q <= 1'b0;
      data_answered_q  <= 1'b0;
    end else begin
      servo_toggle_q   <= servo_toggle_q ^ (commit || servo_answer);
      data_toggle_q    <= data_toggle_q ^ (commit || data_answer);
      servo_answered_q <= servo_req_sync && (servo_answered_q || servo_answer || commit);
      data_answered_q  <= data_req_sync && (data_answered_q || data_answer || commit);
    end
  end

  // committed copy
  logic         committed_clk;
  logic [285:0] servo_committed_q;
  logic [135:0] data_committed_q;

  dtp_clock_gate u_committed_gate (
    .clk         (pclk),
    .enable      (commit),
    .test_enable (scan_en),
    .gclk        (committed_clk)
  );

  always_ff @(posedge committed_clk or negedge rst_n) begin
    if (!rst_n) begin
      servo_committed_q <= {96'd0, 80'd0, 16'h0040, 16'h4455, 13'h0100, 9'h040, 32'd0, 24'h41_8937};
      data_committed_q  <= {128'd0, 8'hFF};
    end else begin
      servo_committed_q <= {tilt_coef, track_offset, gap_max_q, burst_len_q, servo_thresh_q,
                            offset_base_q, vel_k_q, rate_q};
      data_committed_q  <= {trim_gain, track_enable_q};
    end
  end

  // status capture
  logic        servo_stat_ack_q;
  logic        data_stat_ack_q;
  logic        servo_capture;
  logic        data_change;
  logic        data_capture;
  logic        servo_stat_clk;
  logic        data_stat_clk;
  logic [48:0] servo_stat_q;
  logic [79:0] lag_q;
  logic [25:8] sticky_q;
  logic [25:8] sticky_set;
  logic [25:8] sticky_clear;

  assign servo_capture = servo_stat_sync != servo_stat_ack_q;
  assign data_change   = data_stat_sync != data_stat_ack_q;
  assign data_capture  = data_change && !data_reset_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      servo_stat_ack_q <= 1'b0;
      data_stat_ack_q  <= 1'b0;
    end else begin
      servo_stat_ack_q <= servo_stat_sync;
      data_stat_ack_q  <= data_stat_sync;
    end
  end

  dtp_clock_gate u_servo_stat_gate (
    .clk         (pclk),
    .enable      (servo_capture),
    .test_enable (scan_en),
    .gclk        (servo_stat_clk)
  );

  always_ff @(posedge servo_stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      servo_stat_q <= '0;
    end else begin
      servo_stat_q <= stat_servo_data[48:0];
    end
  end

  dtp_clock_gate u_data_stat_gate (
    .clk         (pclk),
    .enable      (data_capture),
    .test_enable (scan_en),
    .gclk        (data_stat_clk)
  );

  always_ff @(posedge data_stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_q <= '0;
    end else begin
      lag_q <= stat_data_data[79:0];
    end
  end

  // sticky bits, a new event wins over a clear
  assign sticky_set[15:8]  = data_capture ? stat_data_data[87:80] : 8'd0;
  assign sticky_set[23:16] = servo_capture ? stat_servo_data[57:50] : 8'd0;
  assign sticky_set[24]    = servo_capture && stat_servo_data[49];
  assign sticky_set[25]    = servo_capture && stat_servo_data[58];
  assign sticky_clear      = write_done && hit_status_clear ? pwdata[25:8] : 18'd0;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_only;
  logic        mapped;
  logic [9:0]  lag;

  assign status = {6'd0, sticky_q, 4'd0, data_reset_sync, servo_stat_q[48], published, busy};
  assign lag    = lag_q[10*track +: 10];

  always_comb begin
    read_value = '0;
    read_only  = 1'b0;
    mapped     = 1'b1;
    if (global_page) begin
      case (word)
        6'h00: begin
          read_value = ID_VALUE;
          read_only  = 1'b1;
        end
        6'h01: read_value = {31'd0, busy};
        6'h02: begin
          read_value = status;
          read_only  = 1'b1;
        end
        6'h03: read_value = '0;
        6'h04: begin
          read_value = {16'd0, servo_stat_q[15:0]};
          read_only  = 1'b1;
        end
        6'h05: begin
          read_value = servo_stat_q[47:16];
          read_only  = 1'b1;
        end
        6'h08: read_value = {8'd0, rate_q};
        6'h09: read_value = vel_k_q;
        6'h0A: read_value = {23'd0, offset_base_q};
        6'h0B: read_value = {19'd0, servo_thresh_q};
        6'h0C: read_value = {16'd0, burst_len_q};
        6'h0D: read_value = {16'd0, gap_max_q};
        6'h0E: read_value = {24'd0, track_enable_q};
        default: mapped = 1'b0;
      endcase
    end else if (track_page) begin
      case (paddr[3:2])
        2'd0: read_value = {22'd0, track_offset[track]};
        2'd1: read_value = {20'd0, tilt_coef[track]};
        2'd2: read_value = {16'd0, trim_gain[track]};
        default: begin
          read_value = {{22{lag[9]}}, lag};
          read_only  = 1'b1;
        end
      endcase
    end else begin
      mapped = 1'b0;
    end
  end

  // response registers
  logic        error;
  logic        hold;
  logic        prdata_clk;
  logic [31:0] prdata_q;

  assign error = !mapped || (pwrite && read_only);
  assign hold  = commit_write && busy;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (evaluate) begin
      pready_q  <= !hold;
      pslverr_q <= error;
    end
  end

  dtp_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (evaluate),
    .test_enable (scan_en),
    .gclk        (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata_q <= '0;
    end else if (pwrite || error) begin
      prdata_q <= '0;
    end else begin
      prdata_q <= read_value;
    end
  end

  assign prdata           = prdata_q;
  assign pready           = pready_q;
  assign pslverr          = pslverr_q;
  assign cfg_servo_data   = servo_committed_q;
  assign cfg_servo_toggle = servo_toggle_q;
  assign cfg_data_data    = data_committed_q;
  assign cfg_data_toggle  = data_toggle_q;
  assign stat_servo_ack   = servo_stat_ack_q;
  assign stat_data_ack    = data_stat_ack_q;

endmodule
