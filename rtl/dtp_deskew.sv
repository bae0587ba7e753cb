module dtp_deskew #(
  parameter int TAPS  = 4,
  // the window, four cycles of reads in flight and one word of alignment
  parameter int DEPTH = TAPS + 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        adc_data,
  input  logic              adc_valid,
  input  logic [9:0]        read_position,
  input  logic              advance_enable,
  input  logic [1:0]        advance,
  input  logic              restart,
  input  logic [9:0]        restart_position,
  output logic [9:0]        write_count,
  output logic              window_ready,
  output logic [8*TAPS-1:0] window
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // west-edge adc register
  logic [7:0] adc_data_q;
  logic       adc_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_data_q  <= '0;
      adc_valid_q <= 1'b0;
    end else begin
      adc_data_q  <= adc_data;
      adc_valid_q <= adc_valid;
    end
  end

  // write count
  logic       write_clk;
  logic [9:0] write_count_q;

  dtp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (adc_valid_q),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= '0;
    end else begin
      write_count_q <= write_count_q + 10'd1;
    end
  end

  assign write_count = write_count_q;

  // packer
  logic       even_clk;
  logic [7:0] even_q;

  dtp_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (adc_valid_q & ~write_count_q[0]),
    .test_enable (scan_en),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_q <= '0;
    end else begin
      even_q <= adc_data_q;
    end
  end

  // buffer
  logic        write_enable;
  logic        request_q;
  logic [7:0]  address_q;
  logic [15:0] read_data;

  assign write_enable = adc_valid_q & write_count_q[0];

  dtp_sram_2p u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_count_q[8:1]),
    .write_data    ({adc_data_q, even_q}),
    .read_enable   (request_q),
    .read_address  (address_q),
    .read_data     (read_data)
  );

  // fetch rule
  logic [9:0] fetch_position_q;
  logic [9:0] fetch_distance;
  logic       word_written;
  logic       queue_room;
  logic       fetch;

  assign fetch_distance = fetch_position_q - read_position;
  assign word_written   = fetch_position_q[9:1] != write_count_q[9:1];
  assign queue_room     = fetch_distance + 10'd2 - {9'd0, fetch_position_q[0]} <= 10'(DEPTH);
  assign fetch          = word_written & queue_room & ~restart;

  // read sequencer
  logic fetch_clk;

  dtp_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch | restart),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_position_q <= '0;
    end else if (restart) begin
      fetch_position_q <= restart_position;
    end else begin
      fetch_position_q <= {fetch_position_q[9:1] + 9'd1, 1'b0};
    end
  end

  // read pipeline: request, access, capture
  logic        request_half_q;
  logic        access_q;
  logic        access_half_q;
  logic        capture_q;
  logic        capture_half_q;
  logic [15:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q      <= '0;
      request_q      <= 1'b0;
      request_half_q <= 1'b0;
      access_q       <= 1'b0;
      access_half_q  <= 1'b0;
      capture_q      <= 1'b0;
      capture_half_q <= 1'b0;
    end else begin
      address_q      <= fetch_position_q[8:1];
      request_q      <= fetch;
      request_half_q <= fetch_position_q[0];
      access_q       <= request_q & ~restart;
      access_half_q  <= request_half_q;
      capture_q      <= access_q & ~restart;
      capture_half_q <= access_half_q;
    end
  end

  // b_dout capture, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  // window queue
  logic [8*DEPTH-1:0]     queue_q;
  logic [8*DEPTH-1:0]     queue_filled;
  logic [8*DEPTH-1:0]     queue_next;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [1:0]             drop;
  logic                   arrive;
  logic [7:0]             first_sample;
  logic                   queue_clk;

  assign drop         = advance_enable ? advance : 2'd0;
  assign arrive       = capture_q & ~restart;
  assign first_sample = capture_half_q ? read_data_q[15:8] : read_data_q[7:0];

  // the fetch rule leaves room for every word in flight, so arrivals go behind the
  // current count and the late drop only selects the shift
  always_comb begin
    queue_filled = queue_q;
    for (int k = 0; k < DEPTH; k++) begin
      if (arrive && count_q == COUNT_WIDTH'(k)) begin
        queue_filled[8*k +: 8] = first_sample;
      end
      if (arrive && !capture_half_q && count_q + 1'b1 == COUNT_WIDTH'(k)) begin
        queue_filled[8*k +: 8] = read_data_q[15:8];
      end
    end
    queue_next = queue_filled >> {drop, 3'b000};
  end

  always_comb begin
    count_next = count_q - COUNT_WIDTH'(drop);
    if (restart) begin
      count_next = '0;
    end else if (arrive) begin
      count_next = count_q - COUNT_WIDTH'(drop) + (capture_half_q ? COUNT_WIDTH'(1) : COUNT_WIDTH'(2));
    end
  end

  dtp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (arrive | (drop != 2'd0)),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q <= '0;
    end else begin
      queue_q <= queue_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  assign window_ready = count_q >= COUNT_WIDTH'(TAPS);
  assign window       = queue_q[8*TAPS-1:0];

endmodule
