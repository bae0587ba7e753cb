module dtp_cfg_rx #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             commit_toggle,
  input  logic [WIDTH-1:0] committed,
  output logic             ack_toggle,
  output logic             req,
  output logic [WIDTH-1:0] shadow,
  output logic             load,
  input  logic             done,
  output logic             valid
);

  logic toggle_sync;

  dtp_sync #(.WIDTH(1)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_toggle),
    .q     (toggle_sync)
  );

  // handshake
  logic [1:0] settle_q;
  logic       seen_q;
  logic       ack_q;
  logic       req_q;
  logic       wait_q;
  logic       load_q;
  logic       valid_q;
  logic       ready;
  logic       settle;
  logic       change;

  assign ready  = settle_q == 2'd3;
  assign settle = settle_q == 2'd2;
  assign change = ready && !wait_q && toggle_sync != seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
      seen_q   <= 1'b0;
      ack_q    <= 1'b0;
      req_q    <= 1'b0;
      wait_q   <= 1'b0;
      load_q   <= 1'b0;
      valid_q  <= 1'b0;
    end else begin
      load_q <= change;

      if (!ready) begin
        settle_q <= settle_q + 2'd1;
      end

      // first value after reset is acknowledged without a load
      if (settle) begin
        seen_q <= toggle_sync;
        ack_q  <= toggle_sync;
        req_q  <= 1'b1;
      end

      if (change) begin
        seen_q  <= toggle_sync;
        req_q   <= 1'b0;
        wait_q  <= 1'b1;
        valid_q <= 1'b1;
      end

      if (wait_q && done) begin
        wait_q <= 1'b0;
        ack_q  <= seen_q;
      end
    end
  end

  // shadow bank
  logic             shadow_clk;
  logic [WIDTH-1:0] shadow_q;

  dtp_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (change),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_q <= RESET_VALUE;
    end else begin
      shadow_q <= committed;
    end
  end

  assign ack_toggle = ack_q;
  assign req        = req_q;
  assign shadow     = shadow_q;
  assign load       = load_q;
  assign valid      = valid_q;

endmodule
