`timescale 1ns / 1ps

module dtp_tb;

  // vector file layout, as written by model/gen_cases.py
  localparam int VECTOR_WORDS = 1 << 16;
  localparam logic [31:0] MAGIC = 32'h4454_5056;
  localparam int P_MAGIC = 0;
  localparam int P_TAPS = 1;
  localparam int P_NDSEG = 2;
  localparam int P_DSEG = 3;
  localparam int P_NSSEG = 4;
  localparam int P_SSEG = 5;
  localparam int P_NPOS = 6;
  localparam int P_POS = 7;
  localparam int P_NCFG = 8;
  localparam int P_CFG = 9;
  localparam int P_ARG = 32;
  localparam int DSEG_STRIDE = 40;
  localparam int SSEG_STRIDE = 4;
  localparam logic [31:0] STICKY_MASK = 32'h03FF_FF04;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] FIT_COUNT = 12'h010;
  localparam logic [11:0] POSITION = 12'h014;
  localparam logic [11:0] RATE = 12'h020;
  localparam logic [11:0] VEL_K = 12'h024;
  localparam logic [11:0] OFFSET_BASE = 12'h028;
  localparam logic [11:0] SERVO_THRESH = 12'h02C;
  localparam logic [11:0] BURST_LEN = 12'h030;
  localparam logic [11:0] GAP_MAX = 12'h034;
  localparam logic [11:0] TRACK_ENABLE = 12'h038;
  localparam logic [11:0] TRACK_OFFSET = 12'h100;
  localparam logic [11:0] TILT_COEF = 12'h104;
  localparam logic [11:0] TRIM_GAIN = 12'h108;
  localparam logic [11:0] TRACK_LAG = 12'h10C;
  localparam int BUSY = 0;
  localparam int PUBLISHED = 1;
  localparam int FIT_VALID = 2;
  localparam int DATA_RESET = 3;

  // stimulus modes
  localparam int ADC_IDLE = 0;
  localparam int ADC_JUNK = 1;
  localparam int ADC_STREAM = 2;
  localparam int SERVO_IDLE = 0;
  localparam int SERVO_JUNK = 1;
  localparam int SERVO_PLAY = 2;

  logic ck_data;
  logic ck_servo;
  logic pclk;
  logic por_n;
  logic retune_req;
  logic [63:0] adc_data;
  logic adc_valid;
  logic [15:0] servo_data;
  logic servo_strobe;
  logic [63:0] det_data;
  logic [7:0] det_valid;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [31:0] pos_data;
  logic pos_valid;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dtp dut (
    .ck_data      (ck_data),
    .ck_servo     (ck_servo),
    .pclk         (pclk),
    .por_n        (por_n),
    .retune_req   (retune_req),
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [31:0] vec [VECTOR_WORDS];
  string test_name = "workload";
  real period_ns = 7.142;
  int errors = 0;
  int taps = 4;

  // phases of the restarts and of the reset runs, drawn from +seed
  int unsigned seed = 1;
  int unsigned draw_state = 1;

  function automatic int unsigned draw(input int unsigned low, input int unsigned high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return low + draw_state % (high - low + 1);
  endfunction

  // clocks
  real data_period = 7.142;
  bit data_running = 0;
  bit data_low = 1;
  realtime data_edge = 0;
  realtime servo_edge = 0;
  realtime pclk_edge = 0;
  int data_cycles = 0;

  // reset windows, outputs are judged once a reset has acted
  bit data_reset = 0;
  bit servo_reset = 0;
  bit pclk_reset = 0;
  bit judged = 0;
  bit settling = 0;

  // adc stimulus
  int adc_mode = ADC_IDLE;
  bit junk_random = 0;
  int stream_base;
  int stream_count;
  int stream_index;
  int stream_sparse;
  bit stream_gaps;
  int stream_wait;
  bit stream_done = 1;
  int window_from = -1;
  int window_to = -1;
  bit in_window = 0;

  // detector outputs
  int expected_base [8];
  int expected_count [8];
  int expected_lag [8];
  int expected_increment [8];
  int seen [8];
  bit checked [8];
  bit prefix [8];
  logic [7:0] last_output [8];
  int beats [8];
  longint window_beats = 0;
  longint window_cycles = 0;
  realtime window_start = 0;
  realtime window_end = 0;
  int active_dseg = -1;

  // servo stimulus and positioner outputs
  int servo_mode = SERVO_IDLE;
  int servo_segment;
  int servo_last;
  bit servo_repeat = 0;
  bit servo_stop = 0;
  int servo_index;
  int servo_wait = 0;
  int servo_played = 0;
  int fits_sent = 0;
  bit servo_done = 1;
  int fits_seen = 0;
  int pos_index = 0;
  bit pos_repeat = 0;
  logic [31:0] last_pos = 0;

  // apb
  bit apb_busy = 0;
  int commits_after_fit = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  function automatic logic [31:0] arg(input int index);
    return vec[P_ARG + index];
  endfunction

  initial begin : servo_clock
    ck_servo = 0;
    #($urandom_range(0, 19999) / 1000.0);
    forever begin
      ck_servo = 1;
      servo_edge = $realtime;
      #10;
      ck_servo = 0;
      servo_edge = $realtime;
      #10;
    end
  end

  initial begin : apb_clock
    pclk = 0;
    #($urandom_range(0, 24999) / 1000.0);
    forever begin
      pclk = 1;
      pclk_edge = $realtime;
      #12.5;
      pclk = 0;
      pclk_edge = $realtime;
      #12.5;
    end
  end

  // ck_data stops low after the cycle in which data_running falls
  initial begin : data_clock
    ck_data = 0;
    forever begin
      wait (data_running);
      data_low = 0;
      ck_data = 1;
      data_edge = $realtime;
      data_cycles++;
      #(data_period / 2);
      ck_data = 0;
      data_edge = $realtime;
      #(data_period / 2);
      data_low = !data_running;
    end
  end

  task automatic start_data_clock(input real period);
    data_period = period;
    #($urandom_range(0, 9999) / 1000.0 * period / 10.0);
    data_running = 1;
  endtask

  task automatic stop_data_clock();
    data_running = 0;
    wait (data_low);
  endtask

  function automatic bit near_edge(input realtime t, input realtime last_edge, input real half);
    real phase;
    phase = t - last_edge;
    phase = phase - half * $floor(phase / half);
    return phase < 0.5 || phase > half - 0.5;
  endfunction

  // true when no running clock has an edge within half a nanosecond of t
  function automatic bit clear_of_edges(input realtime t);
    if (near_edge(t, servo_edge, 10.0) || near_edge(t, pclk_edge, 12.5))
      return 0;
    if (data_running && near_edge(t, data_edge, data_period / 2))
      return 0;
    return 1;
  endfunction

  task automatic wait_clear(input real ahead);
    while (!clear_of_edges($realtime + ahead))
      #0.1;
  endtask

  // resets

  task automatic check_reset_outputs(input bit data, input bit servo);
    if (data && (det_valid !== 0 || det_data !== 0))
      fail($sformatf("det outputs %h %h in reset", det_valid, det_data));
    if (servo && (pos_valid !== 0 || pos_data !== 0))
      fail($sformatf("pos outputs %b %h in reset", pos_valid, pos_data));
    if (servo && (pready !== 0 || prdata !== 0))
      fail($sformatf("apb outputs %b %h in reset", pready, prdata));
  endtask

  // the checks follow the reset half a nanosecond after it asserts, when it has acted
  task automatic mark_reset(input bit data, input bit all);
    for (int k = 0; k < 8; k++) begin
      checked[k] = 0;
      prefix[k] = 0;
    end
    if (adc_mode == ADC_STREAM) begin
      adc_mode = ADC_JUNK;
      stream_done = 1;
    end
    settling = 1;
    fork
      begin
        #0.5;
        settling = 0;
        data_reset = data | all;
        servo_reset = all;
        pclk_reset = all;
        if (all)
          judged = 1;
        for (int k = 0; k < 8; k++)
          last_output[k] = 0;
        if (all)
          last_pos = 0;
      end
    join_none
  endtask

  // retune_req for length ns, ending clear of every clock edge
  task automatic retune_pulse(input real length);
    wait_clear(length);
    retune_req = 1;
    mark_reset(1, 0);
    #2 check_reset_outputs(1, 0);
    #(length - 2);
    retune_req = 0;
    data_reset = 0;
  endtask

  task automatic por_pulse(input real length, input bit with_retune);
    wait_clear(length);
    por_n = 0;
    if (with_retune)
      retune_req = 1;
    mark_reset(1, 1);
    psel = 0;
    penable = 0;
    servo_mode = SERVO_JUNK;
    adc_mode = ADC_JUNK;
    #2 check_reset_outputs(1, 1);
    #(length - 2);
    por_n = 1;
    retune_req = 0;
    data_reset = 0;
    servo_reset = 0;
    fork
      begin
        repeat (3) @(posedge pclk);
        pclk_reset = 0;
      end
    join_none
  endtask

  // apb3 master

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output int waits);
    wait (!apb_busy);
    apb_busy = 1;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : $urandom;
    psel = 1;
    penable = 0;
    @(negedge pclk);
    penable = 1;
    waits = 0;
    while (pready !== 1'b1 && waits < 40000) begin
      @(negedge pclk);
      waits++;
    end
    if (waits >= 40000)
      fail($sformatf("apb transfer at %h hangs", address));
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 12'($urandom);
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb(1, address, data, rdata, error, waits);
    if (error !== 0)
      fail($sformatf("write %h: pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    apb(0, address, 0, data, error, waits);
    if (error !== 0)
      fail($sformatf("read %h: pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic write_config(input int index);
    int base;
    base = vec[vec[P_CFG] + index];
    for (int i = 0; i < int'(vec[base]); i++)
      apb_write(vec[base + 1 + 2 * i][11:0], vec[base + 2 + 2 * i]);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input real limit_ns, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(STATUS, data);
      if (data[bit_index] == value)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS bit %0d stays %b", what, bit_index, data[bit_index]));
        break;
      end
    end
  endtask

  task automatic commit(input bit wait_done);
    apb_write(COMMIT, 1);
    if (fits_seen > 0)
      commits_after_fit++;
    if (wait_done)
      wait_status(BUSY, 0, 20000, "commit");
  endtask

  task automatic commit_published();
    commit(1);
    wait_status(PUBLISHED, 1, 20000, "republish");
  endtask

  task automatic check_sticky(input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(STATUS, data);
    if ((data & STICKY_MASK) !== (expected & STICKY_MASK))
      fail($sformatf("%s: STATUS %h, expected sticky bits %h", what, data & STICKY_MASK, expected & STICKY_MASK));
  endtask

  task automatic check_fits();
    logic [31:0] data;
    apb_read(FIT_COUNT, data);
    if (data !== 32'(fits_seen & 16'hFFFF))
      fail($sformatf("FIT_COUNT %0d, pos_valid seen %0d", data, fits_seen));
    apb_read(POSITION, data);
    if (data !== last_pos)
      fail($sformatf("POSITION %h, last pos_data %h", data, last_pos));
  endtask

  // adc stimulus

  always @(negedge ck_data) begin
    adc_data = {$urandom, $urandom};
    adc_valid = 0;
    in_window = 0;
    case (adc_mode)
      ADC_JUNK:
        adc_valid = junk_random ? 1'($urandom) : 1'b1;
      ADC_STREAM: begin
        if (stream_wait > 0) begin
          stream_wait--;
        end else if (stream_gaps && $urandom_range(0, 3) == 0) begin
          stream_wait = $urandom_range(0, 2);
        end else begin
          adc_data = {vec[stream_base + 2 * stream_index + 1], vec[stream_base + 2 * stream_index]};
          adc_valid = 1;
          in_window = stream_index >= window_from && stream_index < window_to;
          stream_index++;
          if (stream_index < stream_sparse)
            stream_wait = 7;
          if (stream_index == stream_count) begin
            adc_mode = ADC_IDLE;
            stream_done = 1;
          end
        end
      end
      default: ;
    endcase
  end

  // data outputs

  function automatic int dseg_base(input int index);
    return vec[P_DSEG] + DSEG_STRIDE * index;
  endfunction

  always @(negedge ck_data) begin
    if (in_window) begin
      if (window_cycles == 0)
        window_start = $realtime;
      window_end = $realtime;
      window_cycles++;
    end
    if (data_reset && (det_valid !== 0 || det_data !== 0))
      fail($sformatf("det outputs %h %h in reset", det_valid, det_data));
    for (int k = 0; k < 8; k++) begin
      logic [7:0] value;
      value = det_data[8 * k +: 8];
      if (det_valid[k] && judged) begin
        beats[k]++;
        if (in_window)
          window_beats++;
        if (checked[k]) begin
          logic [7:0] expected;
          expected = vec[expected_base[k] + seen[k] / 4][8 * (seen[k] % 4) +: 8];
          if (seen[k] >= expected_count[k] && !prefix[k])
            fail($sformatf("track %0d: output %0d beyond the %0d expected", k, seen[k], expected_count[k]));
          else if (seen[k] < expected_count[k] && value !== expected)
            fail($sformatf("track %0d: output %0d of stream %0d is %0d, expected %0d", k, seen[k], active_dseg,
                           $signed(value), $signed(expected)));
        end
        seen[k]++;
        last_output[k] = value;
      end else if (value !== last_output[k] && judged && !settling) begin
        fail($sformatf("track %0d: det_data moves to %h without det_valid", k, value));
        last_output[k] = value;
      end
    end
  end

  task automatic arm(input int index, input bit [7:0] mask);
    int base;
    base = dseg_base(index);
    active_dseg = index;
    for (int k = 0; k < 8; k++) begin
      expected_base[k] = vec[base + 5 + 4 * k];
      expected_count[k] = vec[base + 6 + 4 * k];
      expected_increment[k] = vec[base + 7 + 4 * k];
      expected_lag[k] = vec[base + 8 + 4 * k];
      seen[k] = 0;
      checked[k] = mask[k] & vec[base + 3][k];
      prefix[k] = vec[base + 37][k];
    end
  endtask

  task automatic disarm();
    for (int k = 0; k < 8; k++)
      checked[k] = 0;
  endtask

  task automatic start_stream(input int index);
    int base;
    base = dseg_base(index);
    stream_base = vec[base];
    stream_count = vec[base + 1];
    stream_gaps = vec[base + 2][0];
    stream_sparse = int'(vec[base + 2][31:16]);
    stream_index = 0;
    stream_wait = 0;
    stream_done = 0;
    adc_mode = ADC_STREAM;
  endtask

  task automatic read_lags(input string what);
    logic [31:0] data;
    int lag;
    int low;
    int high;
    for (int k = 0; k < 8; k++) begin
      apb_read(TRACK_LAG + 12'(32 * k), data);
      lag = $signed(data);
      low = expected_lag[k];
      high = expected_lag[k];
      if (expected_increment[k] != 32'h10000) begin
        low = low - 1;
        high = high + 1;
      end
      if (lag < low || lag > high || data[31:10] != {22{data[9]}})
        fail($sformatf("%s: TRACK_LAG_%0d reads %0d, expected %0d to %0d", what, k, lag, low, high));
    end
  endtask

  // plays a stream to its end, reads the lags on the way and waits until every compared track has
  // given its outputs
  task automatic run_stream(input int index, input string what);
    int lag_read;
    lag_read = vec[dseg_base(index) + 4];
    start_stream(index);
    if (lag_read > 0) begin
      wait (stream_index >= lag_read || stream_done);
      while (!stream_done && stream_index < stream_count - 80)
        read_lags(what);
    end
    wait (stream_done);
    drain(what);
  endtask

  task automatic drain(input string what);
    int idle;
    idle = 0;
    while (idle < 2000) begin
      bit complete;
      complete = 1;
      for (int k = 0; k < 8; k++)
        if (checked[k] && seen[k] < expected_count[k])
          complete = 0;
      if (complete)
        break;
      @(negedge ck_data);
      idle++;
    end
    repeat (24) @(negedge ck_data);
    $display("%0t: %s: outputs %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, what, seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7]);
    for (int k = 0; k < 8; k++)
      if (checked[k] && (prefix[k] ? seen[k] < expected_count[k] : seen[k] != expected_count[k]))
        fail($sformatf("%s: track %0d gave %0d outputs, expected %0d", what, k, seen[k], expected_count[k]));
  endtask

  // first sample in the first cycle after the track's reset ends: raw synchronizer (2), gate enable
  // synchronizer (2), first gated stage (1), track stage (1)
  task automatic stream_after_release(input int index, input bit [7:0] mask);
    repeat (6) @(posedge ck_data);
    arm(index, mask);
    start_stream(index);
  endtask

  // servo stimulus

  function automatic int sseg_base(input int index);
    return vec[P_SSEG] + SSEG_STRIDE * index;
  endfunction

  always @(negedge ck_servo) begin
    servo_data = 16'($urandom);
    servo_strobe = 0;
    case (servo_mode)
      // a constant -128 never makes a stripe
      SERVO_JUNK: begin
        servo_data = junk_random ? 16'($urandom) : 16'h8080;
        servo_strobe = junk_random ? 1'($urandom) : 1'b1;
      end
      SERVO_PLAY: begin
        int base;
        base = sseg_base(servo_segment);
        if (servo_wait > 0) begin
          servo_wait--;
        end else if (vec[base + 2][0] && $urandom_range(0, 4) == 0) begin
          servo_wait = $urandom_range(0, 2);
        end else begin
          servo_data = vec[vec[base] + servo_index][15:0];
          servo_strobe = 1;
          servo_index++;
          if (servo_index == int'(vec[base + 1])) begin
            servo_index = 0;
            servo_played++;
            fits_sent += vec[base + 3];
            if (servo_segment < servo_last && !servo_stop) begin
              servo_segment++;
            end else if (!servo_repeat || servo_stop) begin
              servo_mode = SERVO_IDLE;
              servo_done = 1;
            end
          end
        end
      end
      default: ;
    endcase
  end

  task automatic play_servo(input int first, input int last, input bit repeat_last);
    servo_segment = first;
    servo_last = last;
    servo_repeat = repeat_last;
    servo_stop = 0;
    servo_index = 0;
    servo_wait = 0;
    servo_done = 0;
    servo_mode = SERVO_PLAY;
  endtask

  task automatic finish_servo();
    servo_stop = 1;
    wait (servo_done);
  endtask

  // positioner outputs

  always @(negedge ck_servo) begin
    if (servo_reset && (pos_valid !== 0 || pos_data !== 0))
      fail($sformatf("pos outputs %b %h in reset", pos_valid, pos_data));
    if (pos_valid && judged) begin
      int index;
      index = pos_index;
      if (pos_repeat && index >= int'(vec[P_NPOS]))
        index = vec[P_NPOS] - 1;
      if (index >= int'(vec[P_NPOS]))
        fail($sformatf("pos_valid %0d beyond the %0d expected", pos_index, vec[P_NPOS]));
      else if (pos_data !== vec[vec[P_POS] + index])
        fail($sformatf("fit %0d: pos_data %h, expected %h", pos_index, pos_data, vec[vec[P_POS] + index]));
      pos_index++;
      fits_seen++;
      last_pos = pos_data;
    end else if (pos_data !== last_pos && judged && !settling) begin
      fail($sformatf("pos_data moves to %h without pos_valid", pos_data));
      last_pos = pos_data;
    end
  end

  task automatic wait_fits(input int count, input string what);
    realtime start;
    start = $realtime;
    while (fits_seen < count) begin
      @(negedge ck_servo);
      if ($realtime - start > 100000) begin
        fail($sformatf("%s: %0d fits, expected %0d", what, fits_seen, count));
        break;
      end
    end
  endtask

  // the bank of a fit reaches the tracks well within a microsecond
  task automatic play_and_fit(input int index, input string what);
    play_servo(index, index, 0);
    wait (servo_done);
    wait_fits(fits_sent, what);
    #1000;
  endtask

  // apb outputs in reset

  always @(negedge pclk)
    if (pclk_reset && (pready !== 0 || prdata !== 0))
      fail($sformatf("apb outputs %b %h in reset", pready, prdata));

  // apb outputs change only at the end of a setup phase or of a held access phase
  logic [33:0] apb_response = 0;
  bit apb_loaded = 0;
  bit apb_reset_seen = 0;

  always @(negedge por_n)
    apb_reset_seen = 1;

  always @(posedge pclk)
    apb_loaded = psel && (!penable || !apb_response[33]);

  always @(negedge pclk) begin
    if (judged && !apb_loaded && !apb_reset_seen && por_n && {pready, pslverr, prdata} !== apb_response)
      fail($sformatf("apb outputs move to %b %b %h outside a transfer", pready, pslverr, prdata));
    apb_response = {pready, pslverr, prdata};
    apb_reset_seen = !por_n;
  end

  // a por that every flip-flop sees as an edge: the clocks run before it, so each reset stage and
  // clock gate holds a defined value when it asserts
  task automatic power_on();
    #($urandom_range(80, 120));
    por_pulse($urandom_range(150, 250), 0);
    adc_mode = ADC_IDLE;
    servo_mode = SERVO_IDLE;
    #2000;
  endtask

  // workload: eight tracks at an increment of 1.0, samples in every cycle

  task automatic run_workload();
    real figure;
    power_on();
    write_config(0);
    commit(1);
    play_and_fit(0, "first fit");

    play_servo(1, 1, 0);
    window_from = arg(0);
    window_to = arg(1);
    arm(0, 8'hFF);
    run_stream(0, "workload");
    wait (servo_done);
    wait_fits(fits_sent, "workload");
    #2000;
    check_fits();
    check_sticky(arg(2), "workload");

    figure = real'(window_beats) / real'(window_cycles);
    $display("FIGURE samples_per_cycle %0.3f", figure);
    $display("FIGURE steady_from_ns %0.0f", window_start);
    $display("FIGURE steady_to_ns %0.0f", window_end);
    $display("FIGURE cycles %0d", data_cycles);
    if (figure < 7.999)
      fail($sformatf("%0.3f samples per cycle", figure));
  endtask

  // restart: twenty stops of ck_data at phases drawn from the seed, ten restarted at 70 and ten at 140 MHz

  realtime data_rise = 0;
  realtime servo_rise = 0;

  always @(posedge ck_data)
    data_rise = $realtime;

  always @(posedge ck_servo)
    servo_rise = $realtime;

  // time of t after the latest ck_servo rising edge, modulo the period
  function automatic real servo_phase(input realtime t);
    real phase;
    phase = t - servo_rise;
    return phase - 20.0 * $floor(phase / 20.0);
  endfunction

  // a point of the servo stream with no fit in flight, so frames sent and fits seen can be compared
  task automatic servo_quiet();
    while (servo_mode == SERVO_PLAY && (servo_index < int'(arg(3)) || servo_index > int'(arg(4))))
      @(negedge ck_servo);
  endtask

  task automatic run_restart();
    int stops;
    bit slow [];
    int parities [2];
    int rates [2];
    int frames_sent;
    int frames_seen;
    logic [31:0] count;

    stops = arg(0);
    slow = new[stops];
    for (int stop = 0; stop < stops; stop++)
      slow[stop] = stop < stops / 2;
    for (int stop = stops - 1; stop > 0; stop--) begin
      int other;
      bit swap;
      other = draw(0, stop);
      swap = slow[stop];
      slow[stop] = slow[other];
      slow[other] = swap;
    end
    parities = '{0, 0};
    rates = '{0, 0};
    frames_sent = 0;
    frames_seen = 0;

    power_on();
    write_config(0);
    commit(1);
    play_servo(0, vec[P_NSSEG] - 1, 0);
    wait_fits(1, "first fit");
    #1000;
    arm(0, 8'hFF);
    run_stream(0, "before the first stop");

    for (int stop = 1; stop <= stops; stop++) begin
      int parity;
      int lead;
      int first_fit;
      int errors_before;
      int outputs;
      real period;
      real stop_phase;
      real restart_phase;
      string what;
      errors_before = errors;
      period = slow[stop - 1] ? 2.0 * period_ns : period_ns;
      what = $sformatf("restart %0d at %0d MHz", stop, slow[stop - 1] ? 70 : 140);

      // retune request, then the clock stops at a random phase
      adc_mode = ADC_JUNK;
      #(draw(0, 19999) / 1000.0);
      wait_clear(0);
      retune_req = 1;
      mark_reset(1, 0);
      #2 check_reset_outputs(1, 0);
      repeat (draw(0, 4)) @(posedge ck_data);
      #(draw(0, 7000) / 1000.0);
      stop_data_clock();
      stop_phase = servo_phase(data_rise);
      first_fit = fits_seen;

      // new rate, committed while the clock is stopped; a fit reaches the mailbox in every stop
      write_config(slow[stop - 1] ? 2 : 1);
      commit(0);
      wait_status(PUBLISHED, 1, 20000, what);
      apb_read(STATUS, count);
      if (count[DATA_RESET] !== 1)
        fail($sformatf("%s: DATA_RESET reads 0 while ck_data is stopped", what));
      wait_fits(first_fit + 1, what);
      servo_quiet();
      if (fits_seen != fits_sent)
        fail($sformatf("%s: %0d fits for %0d frame pairs sent", what, fits_seen, fits_sent));
      $display("%0t: %s: frames sent %0d, fitted %0d, %0d of them while ck_data is stopped", $realtime, what,
               fits_sent - frames_sent, fits_seen - frames_seen, fits_seen - first_fit);
      frames_sent = fits_sent;
      frames_seen = fits_seen;

      // releases with even and odd bank select counts
      apb_read(FIT_COUNT, count);
      parity = (count + commits_after_fit) % 2;
      if (stop > stops - 2 && parities[parity] > 0 && parities[1 - parity] == 0) begin
        logic [31:0] now;
        now = count;
        while (now == count)
          apb_read(FIT_COUNT, now);
        count = now;
        parity = 1 - parity;
      end
      parities[parity]++;

      // the clock restarts at the new rate at a random phase, mostly before retune_req falls
      repeat (2) @(posedge ck_servo);
      lead = draw(0, 6);
      if (lead > 0) begin
        #(draw(0, 19999) / 1000.0);
        restart_phase = servo_phase($realtime);
        data_period = period;
        data_running = 1;
        repeat (lead) @(posedge ck_data);
        #(draw(0, int'(period * 1000.0)) / 1000.0);
      end
      wait_clear(0);
      retune_req = 0;
      data_reset = 0;
      if (lead == 0) begin
        #(draw(0, 19999) / 1000.0);
        restart_phase = servo_phase($realtime);
        data_period = period;
        data_running = 1;
      end
      $display("%0t: %s: stopped %0.3f ns and restarted %0.3f ns after a ck_servo edge, %0d cycles before the release, bank select toggled %0d times",
               $realtime, what, stop_phase, restart_phase, lead, count + commits_after_fit);

      // the stream from sample 0, in the first cycle after the tracks leave reset
      repeat (6) @(posedge ck_data);
      arm(slow[stop - 1] ? 1 : 0, 8'hFF);
      run_stream(slow[stop - 1] ? 1 : 0, what);
      outputs = 0;
      for (int k = 0; k < 8; k++)
        outputs += seen[k];
      rates[slow[stop - 1]]++;
      $display("%0t: %s: %0d outputs checked, %0d errors", $realtime, what, outputs, errors - errors_before);
    end

    finish_servo();
    wait_fits(fits_sent, "restart");
    #2000;
    check_fits();
    check_sticky(arg(2), "restart");
    if (fits_seen != fits_sent)
      fail($sformatf("%0d fits for %0d frame pairs", fits_seen, fits_sent));
    if (parities[0] == 0 || parities[1] == 0)
      fail($sformatf("releases with %0d even and %0d odd select counts", parities[0], parities[1]));
    if (rates[0] != stops / 2 || rates[1] != stops / 2)
      fail($sformatf("%0d restarts at 140 MHz and %0d at 70 MHz", rates[0], rates[1]));
    $display("restart: seed %0d, %0d restarts at 140 MHz and %0d at 70 MHz, frames sent %0d, fitted %0d, %0d ck_data cycles",
             seed, rates[0], rates[1], fits_sent, fits_seen, data_cycles);
    $display("FIGURE cycles %0d", data_cycles);
    if (data_cycles >= 50000)
      fail($sformatf("%0d ck_data cycles", data_cycles));
  endtask

  // resets: each reset alone and together, at the minimum length, in mid-traffic

  // first accesses after por: an apb transfer, a servo strobe and an adc sample, each in the first
  // cycle after its domain's reset ends, with junk offered to each port during the reset
  task automatic after_por(input string what);
    pos_index = 0;
    fits_seen = 0;
    fits_sent = 0;
    for (int k = 0; k < 8; k++)
      beats[k] = 0;
    fork
      begin
        wait (servo_mode == SERVO_PLAY && servo_index >= int'(arg(5)));
        for (int k = 0; k < 8; k++)
          if (beats[k] != 0)
            fail($sformatf("%s: track %0d gave an output before the first frame", what, k));
      end
    join_none
    fork
      begin
        logic [31:0] data;
        logic error;
        int waits;
        repeat (3) @(posedge pclk);
        apb(1, TRACK_OFFSET + 12'h060, 32'h155, data, error, waits);
        if (error !== 0 || waits != 0)
          fail($sformatf("%s: first apb transfer, pslverr %b, %0d wait cycles", what, error, waits));
        apb_expect(TRACK_OFFSET + 12'h060, 32'h155, what);
      end
      begin
        repeat (3) @(posedge ck_servo);
        play_servo(0, 0, 0);
      end
      stream_after_release(0, 8'hFF);
    join
    wait (stream_done);
    drain(what);
    disarm();
    wait (servo_done);
    wait_fits(fits_sent, what);
    #2000;
    check_fits();
    check_sticky(arg(0), what);
    wait_status(BUSY, 0, 5000, what);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic error;
    int waits;
    pos_repeat = 1;

    // random start state: no reset yet, junk on every port
    por_n = 1;
    retune_req = 0;
    junk_random = 1;
    adc_mode = ADC_JUNK;
    servo_mode = SERVO_JUNK;
    #(draw(200, 400));
    junk_random = 0;
    por_pulse(100, 0);
    after_por("por from a random start");

    // running configuration, track 7's loop closed
    write_config(0);
    commit(1);
    play_servo(1, 1, 1);
    wait_fits(2, "steady frames");
    #1000;
    check_sticky(arg(1), "running configuration");
    adc_mode = ADC_JUNK;

    // a long retune: DATA_RESET reads 1 and a commit does not wait for ck_data
    wait_clear(0);
    retune_req = 1;
    mark_reset(1, 0);
    wait_status(DATA_RESET, 1, 2000, "long retune");
    apb_write(TRACK_ENABLE, 32'h7F);
    apb(1, COMMIT, 1, data, error, waits);
    if (waits != 0)
      fail($sformatf("commit in ck_data reset held %0d cycles", waits));
    wait_status(BUSY, 0, 5000, "commit in ck_data reset");
    if (!retune_req)
      fail("retune ended before the commit completed");
    wait_clear(0);
    retune_req = 0;
    data_reset = 0;
    beats[7] = 0;
    stream_after_release(1, 8'h7F);
    wait (stream_done);
    drain("after a long retune");
    disarm();
    if (beats[7] != 0)
      fail($sformatf("track 7 disabled in reset gave %0d outputs", beats[7]));
    wait_status(DATA_RESET, 0, 2000, "after a long retune");
    apb_write(TRACK_ENABLE, 32'hFF);
    commit(1);
    adc_mode = ADC_JUNK;

    // retune at the minimum length in each cycle of a commit
    for (int step = 0; step < 30; step++) begin
      string what;
      what = $sformatf("retune %0d ns after a commit", step * 5);
      apb_write(COMMIT, 1);
      #(step * 5.0);
      retune_pulse(100);
      fork
        stream_after_release(1, 8'h7F);
        wait_status(BUSY, 0, 5000, what);
      join
      wait (stream_done);
      drain(what);
      disarm();
      adc_mode = ADC_JUNK;
    end

    // test mode: retune_req is ignored, the stream goes on
    retune_pulse(100);
    stream_after_release(1, 8'h7F);
    wait (stream_index >= 40);
    wait_clear(0);
    test_mode = 1;
    retune_req = 1;
    apb_read(STATUS, data);
    if (data[DATA_RESET] !== 0)
      fail("DATA_RESET reads 1 for a retune in test mode");
    wait_clear(0);
    retune_req = 0;
    wait (stream_done);
    drain("retune in test mode");
    disarm();
    wait_clear(0);
    test_mode = 0;

    // retune in each ck_data cycle around the status transfer that carries track 7's overrun
    for (int step = 0; step < 32; step++) begin
      int at;
      at = arg(3) + step - 4;
      apb_write(STATUS_CLEAR, 32'h0000_FF00);
      retune_pulse(100);
      stream_after_release(2, 8'hFF);
      wait (stream_index >= at);
      retune_pulse(100);
      #2000;
      apb_read(STATUS, data);
      $display("%0t: retune at sample %0d of the overrun stream, OVERRUN %h", $realtime, at, data[15:8]);
      if (data[14:8] !== 0)
        fail($sformatf("OVERRUN reads %h for open loops", data[15:8]));
    end
    retune_pulse(100);
    stream_after_release(2, 8'hFF);
    wait (stream_done);
    drain("overrun on track 7");
    disarm();
    adc_mode = ADC_IDLE;
    #2000;
    apb_read(STATUS, data);
    if (data[15:8] !== 8'h80)
      fail($sformatf("OVERRUN reads %h, expected 80", data[15:8]));
    apb_write(STATUS_CLEAR, 32'h0000_8000);
    #1000;
    apb_read(STATUS, data);
    if (data[15:8] !== 8'h00)
      fail($sformatf("OVERRUN reads %h after its clear", data[15:8]));

    // por alone and both resets together, in mid-traffic; por alone lands while ck_servo applies a commit
    adc_mode = ADC_JUNK;
    #3000;
    apb_write(COMMIT, 1);
    #150;
    por_pulse(100, 0);
    after_por("por alone in mid-traffic");
    adc_mode = ADC_JUNK;
    servo_mode = SERVO_JUNK;
    #1500;
    por_pulse(100, 1);
    after_por("por and retune together");
  endtask

  // crossings: resets at the minimum length in every cycle of the transfers between the clocks

  // an apb write offered while pclk is in reset and withdrawn before the reset ends
  task automatic apb_in_reset(input realtime withdraw);
    wait (!apb_busy);
    apb_busy = 1;
    #10;
    @(negedge pclk);
    paddr = OFFSET_BASE;
    pwrite = 1;
    pwdata = 32'h1AA;
    psel = 1;
    penable = 0;
    @(negedge pclk);
    penable = 1;
    while ($realtime < withdraw) begin
      if (pready !== 0)
        fail("pready high for a transfer in reset");
      #1;
    end
    psel = 0;
    penable = 0;
    pwrite = 0;
    apb_busy = 0;
  endtask

  // retune_req across a bank select toggle, from two ck_servo cycles before it to about four ck_data
  // cycles after the tracks have loaded the bank; the stream after each must use the new bank
  task automatic mailbox_sweep();
    write_config(arg(6));
    commit_published();
    adc_mode = ADC_JUNK;
    for (int step = 0; step < int'(arg(9)); step++) begin
      int shape;
      int complete;
      real offset;
      string what;
      shape = step % 2;
      complete = arg(7 + shape);
      offset = 4.0 * step - 40.0;
      what = $sformatf("retune at %0.0f ns from a bank select toggle", offset);
      play_servo(1 + shape, 1 + shape, 0);
      wait (servo_index > complete);
      // the select toggles at the 19th ck_servo edge after the one that registers the last peak, the
      // sample before the one that completes the fit
      repeat (17) @(posedge ck_servo);
      #(offset + 40.0);
      retune_pulse(100);
      fork
        begin
          logic [31:0] data;
          logic error;
          int waits;
          apb(1, COMMIT, 1, data, error, waits);
          if (error !== 0)
            fail($sformatf("%s: commit after the retune, pslverr", what));
          if (waits != 0)
            $display("%0t: %s: commit after the retune held %0d cycles", $realtime, what, waits);
        end
        begin
          repeat (6) @(posedge ck_data);
          arm(1 + shape, 8'hFF);
          run_stream(1 + shape, what);
        end
      join
      disarm();
      adc_mode = ADC_JUNK;
      wait (servo_done);
      wait_fits(fits_sent, what);
      wait_status(BUSY, 0, 5000, what);
    end
  endtask

  // por after a commit, at steps that meet every cycle of the three clocks while the commit, the
  // republish, the bank select toggle, the acknowledges and the status snapshots cross. Samples, servo
  // strobes that make no stripe and an apb write in reset keep every port busy.
  task automatic por_sweep();
    for (int step = 0; step < int'(arg(10)); step++) begin
      bit together;
      real delay;
      string what;
      together = step % 3 == 2;
      delay = step * arg(11) / 1000.0;
      what = $sformatf("por%s %0.1f ns after a commit", together ? " and retune" : "", delay);
      start_stream(0);
      servo_mode = SERVO_JUNK;
      #1000;
      apb_write(COMMIT, 1);
      #(delay);
      fork
        por_pulse(100, together);
        begin
          wait (!por_n);
          apb_in_reset($realtime + 85);
        end
      join
      after_por(what);
      apb_expect(OFFSET_BASE, 32'h040, {what, ", write offered in reset"});
    end
  endtask

  task automatic run_crossings();
    junk_random = 1;
    adc_mode = ADC_JUNK;
    servo_mode = SERVO_JUNK;
    #(draw(200, 400));
    junk_random = 0;
    por_pulse(100, 1);
    after_por("por and retune together from a random start");
    mailbox_sweep();
    por_sweep();
    $display("FIGURE cycles %0d", data_cycles);
  endtask

  // increments 1.02 and 1.25, tracks at different offsets

  task automatic run_increments();
    real figure;
    real expected;
    power_on();
    write_config(0);
    commit(1);
    play_and_fit(0, "first fit");
    window_from = arg(0);
    window_to = arg(1);

    for (int index = 0; index < 2; index++) begin
      string what;
      if (index == 1) begin
        write_config(arg(4));
        commit_published();
      end
      arm(index, 8'hFF);
      what = $sformatf("increment %05h", expected_increment[0]);
      window_beats = 0;
      window_cycles = 0;
      run_stream(index, what);
      figure = real'(window_beats) / real'(window_cycles);
      expected = 8.0 * 65536.0 / real'(expected_increment[0]);
      $display("%s: %0.4f samples per cycle, 8/INC = %0.4f", what, figure, expected);
      if (figure < expected * 0.995 || figure > expected * 1.005)
        fail($sformatf("%s: %0.4f samples per cycle", what, figure));
    end
    #2000;
    check_fits();
    check_sticky(arg(2), "increments");
  endtask

  // offsets at the bounds of the usable range, and the largest change while running

  task automatic run_offsets();
    power_on();
    write_config(0);
    commit(1);
    play_and_fit(0, "first fit");
    arm(0, 8'hFF);
    fork
      run_stream(0, "offset changes at an increment of 1.0");
      for (int change = 0; change < int'(arg(3)); change++) begin
        wait (stream_index >= int'(arg(4 + 2 * change)));
        write_config(arg(5 + 2 * change));
        commit_published();
      end
    join
    write_config(arg(1));
    commit_published();
    arm(1, 8'hFF);
    run_stream(1, "largest increment");
    #2000;
    check_fits();
    check_sticky(arg(2), "offsets");
  endtask

  // apb: reset values, access rules, commits

  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  register_t rw [31];

  task automatic list_registers();
    rw[0] = '{RATE, 32'h00FF_FFFF, 32'h0041_8937};
    rw[1] = '{VEL_K, 32'hFFFF_FFFF, 32'h0};
    rw[2] = '{OFFSET_BASE, 32'h1FF, 32'h040};
    rw[3] = '{SERVO_THRESH, 32'h1FFF, 32'h0100};
    rw[4] = '{BURST_LEN, 32'hFFFF, 32'h4455};
    rw[5] = '{GAP_MAX, 32'hFFFF, 32'h0040};
    rw[6] = '{TRACK_ENABLE, 32'hFF, 32'hFF};
    for (int k = 0; k < 8; k++) begin
      rw[7 + 3 * k] = '{TRACK_OFFSET + 12'(32 * k), 32'h3FF, 32'h0};
      rw[8 + 3 * k] = '{TILT_COEF + 12'(32 * k), 32'hFFF, 32'h0};
      rw[9 + 3 * k] = '{TRIM_GAIN + 12'(32 * k), 32'hFFFF, 32'h0};
    end
  endtask

  task automatic check_read_only(input string what);
    apb_expect(ID, 32'h4454_5031, what);
    apb_expect(COMMIT, 0, what);
    apb_expect(STATUS, 0, what);
    apb_expect(STATUS_CLEAR, 0, what);
    apb_expect(FIT_COUNT, 0, what);
    apb_expect(POSITION, 0, what);
    for (int k = 0; k < 8; k++)
      apb_expect(TRACK_LAG + 12'(32 * k), -taps, what);
  endtask

  task automatic check_staging(input string what);
    for (int i = 0; i < 31; i++)
      apb_expect(rw[i].address, rw[i].reset, what);
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    int waits;
    apb(write, address, 32'hFFFF_FFFF, data, error, waits);
    if (error !== 1)
      fail($sformatf("%s %h: no pslverr", write ? "write" : "read", address));
    if (!write && data !== 0)
      fail($sformatf("refused read %h returns %h", address, data));
  endtask

  task automatic check_activity(input logic [7:0] mask, input string what);
    for (int k = 0; k < 8; k++)
      beats[k] = 0;
    repeat (200) @(negedge ck_data);
    for (int k = 0; k < 8; k++)
      if ((beats[k] > 0) != mask[k])
        fail($sformatf("%s: track %0d gave %0d outputs with enable %b", what, k, beats[k], mask[k]));
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic error;
    int waits;
    logic [7:0] enables [8];
    logic [11:0] holes [$];

    power_on();
    #1000;
    list_registers();
    check_read_only("reset value");
    check_staging("reset value");

    // every bit of every configuration register, then a read directly after a write
    for (int i = 0; i < 31; i++) begin
      logic [31:0] value;
      value = $urandom;
      apb_write(rw[i].address, 32'hFFFF_FFFF);
      apb_expect(rw[i].address, rw[i].mask, "all ones");
      apb_write(rw[i].address, 0);
      apb_expect(rw[i].address, 0, "all zeros");
      apb_write(rw[i].address, value);
      apb_expect(rw[i].address, value & rw[i].mask, "random value");
    end
    for (int i = 0; i < 31; i++)
      apb_write(rw[i].address, (32'h0101_0101 * (i + 1)) ^ 32'h5A5A_A5A5);
    for (int i = 0; i < 31; i++)
      apb_expect(rw[i].address, ((32'h0101_0101 * (i + 1)) ^ 32'h5A5A_A5A5) & rw[i].mask, "distinct values");
    for (int i = 0; i < 31; i++)
      apb_write(rw[i].address, rw[i].reset);
    apb_write(COMMIT, 0);
    apb_write(STATUS_CLEAR, 0);
    check_staging("restored");

    // read-only registers, holes and misaligned addresses
    holes = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h110, 12'h114, 12'h118, 12'h11C,
              12'h1F0, 12'h1FC, 12'h200, 12'h204, 12'h400, 12'h7FC, 12'hFFC, 12'h001, 12'h002, 12'h003,
              12'h005, 12'h00D, 12'h021, 12'h026, 12'h039, 12'h102, 12'h10D, 12'h1E9};
    foreach (holes[i]) begin
      apb_refused(0, holes[i]);
      apb_refused(1, holes[i]);
    end
    apb_refused(1, ID);
    apb_refused(1, STATUS);
    apb_refused(1, FIT_COUNT);
    apb_refused(1, POSITION);
    for (int k = 0; k < 8; k++)
      apb_refused(1, TRACK_LAG + 12'(32 * k));
    #1000;
    check_read_only("after refused writes");
    check_staging("after refused writes");

    // a commit before the first fit
    commit(1);

    // commit outstanding
    write_config(0);
    apb_write(COMMIT, 1);
    apb_read(COMMIT, data);
    if (data !== 1)
      fail($sformatf("COMMIT reads %h while outstanding", data));
    apb_read(STATUS, data);
    if (data[BUSY] !== 1)
      fail("STATUS.BUSY reads 0 while a commit is outstanding");
    wait_status(BUSY, 0, 20000, "first commit");
    apb_expect(COMMIT, 0, "commit done");
    play_and_fit(0, "first fit");

    // write A, commit, write B at once: the destination holds A
    for (int index = 0; index < int'(arg(0)); index++) begin
      string what;
      what = $sformatf("VEL_K write after commit %0d", index);
      repeat (index + 1) @(posedge pclk);
      apb_write(VEL_K, arg(8 + index));
      apb_write(COMMIT, 1);
      apb_write(VEL_K, ~arg(8 + index));
      apb_read(STATUS, data);
      if (data[PUBLISHED] !== 0)
        fail($sformatf("%s: PUBLISHED before the commit reached ck_servo", what));
      wait_status(BUSY, 0, 20000, what);
      wait_status(PUBLISHED, 1, 20000, what);
      apb_expect(VEL_K, ~arg(8 + index), what);
      play_and_fit(index + 1, what);
    end

    // a second commit is held while the first is outstanding
    apb(1, COMMIT, 1, data, error, waits);
    if (waits != 0)
      fail($sformatf("idle commit held %0d cycles", waits));
    apb(1, COMMIT, 1, data, error, waits);
    if (waits == 0)
      fail("commit while busy not held");
    $display("commit while busy held %0d cycles", waits);
    wait_status(BUSY, 0, 20000, "held commit");

    // sticky clamp bits, cleared one by one and raised again
    write_config(arg(3));
    commit(1);
    #2000;
    check_sticky(arg(4), "clamps");
    apb_write(STATUS_CLEAR, 32'h010F_0000);
    #1000;
    check_sticky(arg(4) & ~32'h010F_0000, "partial clear");
    commit(1);
    #2000;
    check_sticky(arg(4), "clamps again");
    write_config(arg(5));
    commit(1);

    // enables: write A, commit, write B at once, at 140 and 70 MHz
    enables = '{8'hA5, 8'h5A, 8'hFF, 8'h0F, 8'hF0, 8'h33, 8'hCC, 8'h81};
    adc_mode = ADC_JUNK;
    for (int index = 0; index < 8; index++) begin
      string what;
      what = $sformatf("TRACK_ENABLE write after commit %0d", index);
      if (index == 4) begin
        // half-written staging set across a retune to 70 MHz
        apb_write(TRACK_ENABLE, 32'h3C);
        apb_write(TRIM_GAIN + 12'h040, 32'h0303);
        retune_req = 1;
        mark_reset(1, 0);
        stop_data_clock();
        #500;
        retune_req = 0;
        data_reset = 0;
        start_data_clock(2.0 * period_ns);
        #3000;
        check_activity(enables[3], "after the retune");
        apb_expect(TRACK_ENABLE, 32'h3C, "staging across the retune");
        apb_write(TRIM_GAIN + 12'h040, 0);
      end
      repeat (2 * index + 1) @(posedge pclk);
      apb_write(TRACK_ENABLE, 32'(enables[index]));
      apb_write(COMMIT, 1);
      apb_write(TRACK_ENABLE, 32'(~enables[index]));
      wait_status(BUSY, 0, 20000, what);
      #1000;
      check_activity(enables[index], what);
    end
    apb_write(TRACK_ENABLE, 32'hFF);
    commit(1);
    adc_mode = ADC_IDLE;
    #2000;
    check_fits();
    check_sticky(arg(2), "apb");
  endtask

  // servo: frames, framing errors, a channel ahead of the other

  task automatic servo_check(input int index);
    logic [31:0] data;
    #2000;
    check_sticky(arg(8 + index), $sformatf("servo check %0d", index));
    apb_write(STATUS_CLEAR, 32'hFFFF_FF00);
    #1000;
    apb_read(STATUS, data);
    if (data[25:8] !== 0)
      fail($sformatf("STATUS %h after a clear of every sticky bit", data));
  endtask

  task automatic run_servo();
    power_on();
    write_config(0);
    commit(1);
    play_and_fit(0, "noisy frames");
    servo_check(0);
    play_and_fit(1, "gap over the limit");
    servo_check(1);
    play_and_fit(2, "channel 1 ahead");
    servo_check(2);
    write_config(1);
    commit_published();
    play_and_fit(3, "burst lengths and threshold");
    servo_check(3);
    write_config(2);
    commit_published();
    servo_check(4);
    play_and_fit(4, "offsets at the top");
    servo_check(5);
    check_fits();
    check_sticky(arg(2), "servo");
  endtask

  // trim: closed loops at an increment of 1.0 against the phase law

  task automatic trim_after_retune(input int index, input string what);
    write_config(index);
    commit_published();
    retune_pulse(100);
    stream_after_release(index, 8'hFF);
    wait (stream_done);
    drain(what);
    disarm();
    #2000;
  endtask

  task automatic run_trim();
    power_on();
    write_config(0);
    commit(1);
    play_and_fit(0, "first fit");
    arm(0, 8'hFF);
    run_stream(0, "trim phase");
    disarm();
    #2000;
    check_sticky(arg(2), "trim phase");

    // increment errors, loops outside the range, and every correction clamp, each from sample 0 after a retune
    trim_after_retune(1, "trim increment");
    trim_after_retune(2, "trim outside");
    trim_after_retune(3, "trim clamps");
    check_fits();
    check_sticky(arg(2), "trim");
  endtask

  initial begin
    string path;
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
    adc_data = 0;
    adc_valid = 0;
    servo_data = 0;
    servo_strobe = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    por_n = 1;
    retune_req = 0;
    for (int k = 0; k < 8; k++) begin
      expected_base[k] = 0;
      expected_count[k] = 0;
      expected_lag[k] = 0;
      expected_increment[k] = 0;
      seen[k] = 0;
      checked[k] = 0;
      prefix[k] = 0;
      last_output[k] = 0;
      beats[k] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    draw_state = seed ^ 32'h2545_F491;
    if (draw_state == 0)
      draw_state = 1;
    repeat (8)
      void'(draw(0, 1));
    $display("seed %0d", seed);
    path = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < VECTOR_WORDS; i++)
      vec[i] = 0;
    $readmemh(path, vec);
    if (vec[P_MAGIC] !== MAGIC) begin
      $error("no vectors in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    taps = vec[P_TAPS];
    data_period = period_ns;
    start_data_clock(period_ns);

    case (test_name)
      "workload": run_workload();
      "restart": run_restart();
      "resets": run_resets();
      "increments": run_increments();
      "offsets": run_offsets();
      "apb": run_apb();
      "servo": run_servo();
      "trim": run_trim();
      "crossings": run_crossings();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
