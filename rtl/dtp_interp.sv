module dtp_interp
  import dtp_coef_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [8*TAPS-1:0] in_window,
  input  logic [4:0]        in_phase,
  output logic [7:0]        out_data,
  output logic              out_valid
);

  localparam int PRODUCT_WIDTH = COEF_WIDTH + 8;
  localparam int SUM_WIDTH     = COEF_SUM_WIDTH;

  // input register (e1)
  logic              input_clk;
  logic [8*TAPS-1:0] window_q;
  logic              input_valid_q;
  logic              product_clk;
  logic              product_valid_q;

  dtp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
    end else begin
      window_q <= in_window;
    end
  end

  // products (e2)
  logic signed [PRODUCT_WIDTH-1:0] product [TAPS];

  dtp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  // the phase is held as its coefficient row, looked up before e1 so that e2 holds only the multiply
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    localparam int WIDTH = coef_tap_width(TAPS, j);

    logic signed [WIDTH-1:0] coefficient_q;
    logic signed [WIDTH+7:0] product_q;

    always_ff @(posedge input_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient_q <= '0;
      end else begin
        coefficient_q <= WIDTH'(coef(TAPS, in_phase, j));
      end
    end

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_q <= '0;
      end else begin
        product_q <= coefficient_q * $signed(window_q[8*j +: 8]);
      end
    end

    assign product[j] = PRODUCT_WIDTH'(product_q);
  end

  // sum, round and clamp (e3)
  logic                        output_clk;
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-9:0] scaled;
  logic [7:0]                  result;
  logic [7:0]                  out_data_q;
  logic                        out_valid_q;

  always_comb begin
    sum = SUM_WIDTH'(128);
    for (int j = 0; j < TAPS; j++) begin
      sum = sum + SUM_WIDTH'(product[j]);
    end
    scaled = sum[SUM_WIDTH-1:8];
    if (scaled > 127) begin
      result = 8'h7F;
    end else if (scaled < -128) begin
      result = 8'h80;
    end else begin
      result = scaled[7:0];
    end
  end

  dtp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= result;
    end
  end

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q   <= 1'b0;
      product_valid_q <= 1'b0;
      out_valid_q     <= 1'b0;
    end else begin
      input_valid_q   <= in_valid;
      product_valid_q <= input_valid_q;
      out_valid_q     <= product_valid_q;
    end
  end

  assign out_data  = out_data_q;
  assign out_valid = out_valid_q;

endmodule
