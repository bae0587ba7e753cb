`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int TAIL = 256;

  logic        tck = 0;
  logic        por_n = 1;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic [63:0] det_data;
  logic [7:0]  det_valid;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [31:0] pos_data;
  logic        pos_valid;

  // shift mode: the tester clock on every clock port, functional inputs quiet
  dtp dut (
    .ck_data      (tck),
    .ck_servo     (tck),
    .pclk         (tck),
    .por_n        (por_n),
    .retune_req   (1'b0),
    .adc_data     (64'd0),
    .adc_valid    (1'b0),
    .servo_data   (16'd0),
    .servo_strobe (1'b0),
    .det_data     (det_data),
    .det_valid    (det_valid),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .pos_data     (pos_data),
    .pos_valid    (pos_valid),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #20 tck = ~tck;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + TAIL];
  int first_error [CHAINS];
  int errors [CHAINS];

  // a different xorshift sequence on each chain, so that crossed chains show
  function automatic bit [31:0] next_state(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int shifts;
    int failed;
    string name;
    bit [31:0] state;

    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length[c]) || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", c);
      if (!$value$plusargs(name, invert[c]))
        invert[c] = 0;
      if (length[c] + TAIL > shifts)
        shifts = length[c] + TAIL;
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (c + 1));
      for (int i = 0; i < MAX_LENGTH + TAIL; i++) begin
        state = next_state(state);
        pattern[c][i] = state[0];
      end
      first_error[c] = -1;
      errors[c] = 0;
    end

    // clocks run before por, so every reset sees an edge
    #100;
    @(negedge tck);
    por_n = 0;
    #200;
    @(negedge tck);
    por_n = 1;
    repeat (2) @(negedge tck);

    // bit i enters at the edge after it is driven and leaves length - 1 edges later
    for (int i = 0; i < shifts; i++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][i];
      @(posedge tck);
      @(negedge tck);
      for (int c = 0; c < CHAINS; c++) begin
        int sent;
        sent = i - length[c] + 1;
        if (sent >= 0 && scan_out[c] !== (pattern[c][sent] ^ invert[c])) begin
          if (first_error[c] < 0)
            first_error[c] = i + 1;
          errors[c]++;
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("chain %0d: %0d bits out after %0d shifts, in order", c, shifts - length[c] + 1, length[c]);
      end else begin
        $display("chain %0d: %0d of %0d bits wrong for a length of %0d, first after shift %0d", c, errors[c],
                 shifts - length[c] + 1, length[c], first_error[c]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule
