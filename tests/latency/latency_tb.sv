`timescale 1ns / 1ps

module latency_tb;

  localparam int WORDS = 1 << 18;
  localparam logic [31:0] END_MARK = 32'h4C41_5445;

  logic        ck_data = 0;
  logic        ck_servo = 0;
  logic        pclk = 0;
  logic        por_n = 1;
  logic [63:0] adc_data = 0;
  logic        adc_valid = 0;
  logic [15:0] servo_data = 0;
  logic        servo_strobe = 0;
  logic [63:0] det_data;
  logic [7:0]  det_valid;
  logic [11:0] paddr = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [31:0] pos_data;
  logic        pos_valid;
  logic [7:0]  scan_out;

  dtp dut (
    .ck_data      (ck_data),
    .ck_servo     (ck_servo),
    .pclk         (pclk),
    .por_n        (por_n),
    .retune_req   (1'b0),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .servo_data   (servo_data),
    .servo_strobe (servo_strobe),
    .det_data     (det_data),
    .det_valid    (det_valid),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .pos_data     (pos_data),
    .pos_valid    (pos_valid),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // vector file: counts, then configuration writes, servo words, adc samples and an end mark
  logic [31:0] vec [WORDS];
  int writes;
  int servo_count;
  int adc_count;
  int adc_start;
  int base_servo;
  int base_adc;

  // The data clock starts an odd number of picoseconds after an even servo edge and has an even period, so no
  // ck_data edge meets a ck_servo edge and zero-delay ordering never decides a crossing.
  int data_period_ps = 7142;
  localparam int DATA_START_PS = 3301;
  localparam int SERVO_START_PS = 10000;

  initial begin
    #(DATA_START_PS * 1ps);
    forever begin
      ck_data = 1;
      #(data_period_ps / 2.0 * 1ps);
      ck_data = 0;
      #(data_period_ps / 2.0 * 1ps);
    end
  end

  initial begin
    #(SERVO_START_PS * 1ps);
    forever begin
      ck_servo = 1;
      #10;
      ck_servo = 0;
      #10;
    end
  end

  initial begin
    #7.7;
    forever #12.5 pclk = ~pclk;
  end

  // $realtime inside a product comes out rounded to the time unit in Verilator 5.046, so it is read alone
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  longint data_edge_ps = 0;
  longint data_edges = 0;

  always @(posedge ck_data) begin
    data_edge_ps = now_ps();
    data_edges++;
  end

  // outputs, with the time of the edge that registered them
  bit released = 0;

  always @(negedge ck_data)
    for (int k = 0; k < 8; k++)
      if (det_valid[k] === 1'b1)
        $display("out %0d %0d %0d", k, data_edge_ps, det_data[8 * k +: 8]);
      else if (det_valid[k] !== 1'b0 && released)
        $display("unknown det_valid[%0d] at %0d", k, data_edge_ps);

  // adc samples in every cycle from adc_start servo samples on
  bit adc_on = 0;
  int adc_index = 0;

  always @(negedge ck_data) begin
    adc_valid = 0;
    if (adc_on && adc_index < adc_count) begin
      adc_data = {vec[base_adc + 2 * adc_index + 1], vec[base_adc + 2 * adc_index]};
      adc_valid = 1;
      adc_index++;
    end
  end

  // servo samples with a strobe in every cycle; sample i is registered at the ith edge from the first
  bit servo_on = 0;
  int servo_index = 0;

  always @(negedge ck_servo) begin
    servo_strobe = 0;
    servo_data = 0;
    if (servo_on && servo_index < servo_count) begin
      servo_data = vec[base_servo + servo_index][15:0];
      servo_strobe = 1;
      if (servo_index == 0)
        $display("servo %0d", now_ps() + 10000);
      if (servo_index == adc_start)
        adc_on = 1;
      servo_index++;
    end
  end

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata);
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1;
    penable = 0;
    @(negedge pclk);
    penable = 1;
    while (pready !== 1'b1)
      @(negedge pclk);
    rdata = prdata;
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  initial begin
    string path;
    logic [31:0] data;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("LATENCY FAIL: no +vectors");
      $finish;
    end
    void'($value$plusargs("period_ps=%d", data_period_ps));
    $readmemh(path, vec);
    writes = vec[0];
    servo_count = vec[1];
    adc_count = vec[2];
    adc_start = vec[3];
    base_servo = 4 + 2 * writes;
    base_adc = base_servo + servo_count;
    if (vec[base_adc + 2 * adc_count] !== END_MARK) begin
      $display("LATENCY FAIL: %s is short", path);
      $finish;
    end
    $display("data %0d %0d", DATA_START_PS, data_period_ps);

    // por with the clocks running
    #100;
    por_n = 0;
    #200;
    por_n = 1;
    released = 1;
    repeat (4) @(posedge pclk);

    for (int i = 0; i < writes; i++)
      apb(1, vec[4 + 2 * i][11:0], vec[5 + 2 * i], data);
    apb(1, 12'h004, 1, data);
    do
      apb(0, 12'h008, 0, data);
    while (data[0] !== 1'b0);

    @(posedge ck_servo);
    servo_on = 1;
    wait (servo_index == servo_count && adc_index == adc_count);
    #2000;
    $display("edges %0d %0d", data_edges, data_edge_ps);
    $display("LATENCY RUN DONE");
    $finish;
  end

endmodule
