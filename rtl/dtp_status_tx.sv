module dtp_status_tx #(
  parameter int WIDTH  = 1,
  parameter int EVENTS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_por_n,
  input  logic                    scan_en,
  input  logic [WIDTH-1:0]        levels,
  input  logic [EVENTS-1:0]       events,
  output logic [WIDTH+EVENTS-1:0] snapshot,
  output logic                    toggle,
  input  logic                    ack_toggle
);

  // the acknowledge must survive a domain reset to keep a snapshot in flight intact
  logic ack_sync;

  dtp_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_por_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // domain side
  logic              run_q;
  logic              pending_q;
  logic [EVENTS-1:0] events_q;
  logic              toggle_q;
  logic              capture;

  assign capture = run_q && !pending_q && ack_sync == toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q     <= 1'b0;
      pending_q <= 1'b0;
      events_q  <= '0;
    end else begin
      run_q     <= 1'b1;
      pending_q <= capture;
      if (capture) begin
        events_q <= '0;
      end else begin
        events_q <= events_q | events;
      end
    end
  end

  // por side
  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      toggle_q <= 1'b0;
    end else if (pending_q) begin
      toggle_q <= ~toggle_q;
    end
  end

  logic                    snapshot_clk;
  logic [WIDTH+EVENTS-1:0] snapshot_q;

  dtp_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      snapshot_q <= '0;
    end else begin
      snapshot_q <= {events_q | events, levels};
    end
  end

  assign snapshot = snapshot_q;
  assign toggle   = toggle_q;

endmodule
