// BPC channel testbench
`timescale 1ns/1ps

module bpc_channel_tb;

  localparam int LANES = 10;
  localparam int F = 11 + LANES;
  localparam int COLUMNS = 1024;
  localparam int MAX_TRANSFERS = 32768;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_EVENTS = 8192;
  localparam int RESET_CYCLES = 20;
  localparam int ASSERT_EDGES = 2;
  localparam int RELEASE_EDGES = 4;
  localparam longint ACK_CYCLES = 8;
  localparam longint ACK_TIMEOUT = 200;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam real TIME_LIMIT_NS = 4.0e6;
  localparam real RCLK_HALF_NS = 5.0;
  localparam real RCLK_PHASE_NS = 2.3;
  localparam real RCLK_LEAD_FRACTION = 0.2;
  localparam real TIME_TOLERANCE_NS = 0.0005;
  localparam int THROUGHPUT_START = 256;
  localparam int THROUGHPUT_BEATS = 2048;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] INFO = 12'h002;
  localparam logic [11:0] BLANK = 12'h003;
  localparam logic [11:0] MBIST = 12'h008;
  localparam logic [11:0] CAL_BASE = 12'h400;
  localparam int RACE_WORD = 200;
  localparam int RACE_POINTS = 10;
  localparam int REV = 2;
  localparam logic [31:0] INFO_VALUE = (REV << 16) | (F << 8) | LANES;
  localparam int BLANK_LEAD = 400;
  localparam int BLANK_TAIL = 1000;
  localparam int BLANK_SET_LEAD = 300;
  localparam int BLANK_QUIET = 1300;
  localparam int BLANK_UNKNOWN = 2;
  localparam int JUNK_CYCLES = 64;
  localparam real CORE_CUT_NS = 8.0;
  localparam int CUT_STREAM = 200;
  localparam int REGISTER_CUTS = 4;
  localparam logic [31:0] RUNNING = 32'h1;
  localparam int MBIST_POLLS = 200;
  localparam int MBIST_READY_LEAD = 256;
  localparam int MAX_FAULTS = 8;
  localparam int SET_RECORDS = 256;
  localparam int MAX_LEFT = 16;
  localparam int START_CUTS = 2;
  localparam real START_CUT_NS [0:START_CUTS-1] = '{1.5, 12.0};
  localparam int MBIST_REGISTER_CUTS = 4;
  localparam logic [31:0] TEST_PATTERN = 32'h5555_5555;
  localparam logic [31:0] CAL_ERROR = 32'h8;
  localparam int DONE_FIRST_STEP = -3;
  localparam int DONE_LAST_STEP = 4;
  localparam longint MAX_EDGE = 64'h7fffffffffffffff;

  // The ECO build runs this bench from the repository root on the patched copy and its cases.
  localparam string CASE_FOLDER = "tests/cases/";

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_CORE_RESET = 8'h03;
  localparam logic [7:0] OP_STREAM_RESET = 8'h04;
  localparam logic [7:0] OP_START = 8'h05;
  localparam logic [7:0] OP_DONE = 8'h06;
  localparam logic [7:0] OP_START_STREAM = 8'h07;
  localparam logic [7:0] OP_START_STALL = 8'h08;
  localparam logic [7:0] OP_START_CUT = 8'h09;
  localparam logic [7:0] OP_REPEAT = 8'h0a;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cov_valid = 1'b0;
  logic [8*LANES-1:0] cov_data = '0;
  wire cov_ready;
  wire dose_valid;
  wire [4*LANES-1:0] dose_data;
  logic dose_ready = 1'b1;
  logic rclk = 1'b0;
  logic rrst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  bpc_channel dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cov_valid  (cov_valid),
    .cov_data   (cov_data),
    .cov_ready  (cov_ready),
    .dose_valid (dose_valid),
    .dose_data  (dose_data),
    .dose_ready (dose_ready),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string then_name = "";
  string full_name = "";
  string run_name = "";
  int seed = 1;
  real clk_period = 1.0;
  int stall_mode = 0;
  int stall_percent = 0;
  int gap_percent = 0;
  bit measure_throughput = 1'b0;
  bit background_pending = 1'b0;

  // case data, one bit wider than a line so that an unloaded entry shows
  logic [32:0] counts [0:2];
  logic [8*LANES:0] input_words [0:MAX_TRANSFERS-1];
  logic [4*LANES:0] output_words [0:MAX_BEATS-1];
  logic [128:0] event_words [0:MAX_EVENTS-1];
  int transfer_total = 0;
  int beat_total = 0;
  int event_total = 0;

  // random streams
  logic [31:0] stall_state = 32'h1;
  logic [31:0] gap_state = 32'h1;
  logic [31:0] junk_state = 32'h1;
  logic [31:0] pick_state = 32'h1;

  // stream state
  int case_position = 0;
  int send_limit = 0;
  int block_count = 0;
  int beat_index = 0;
  int event_index = 0;
  int stopped_position = -1;
  bit force_stall = 1'b0;
  int force_ready = 0;
  int stall_left = 0;
  int gap_left = 0;
  bit due_near = 1'b0;
  bit due_far = 1'b0;
  bit moved_near = 1'b0;
  bit moved_far = 1'b0;
  logic [4*LANES-1:0] dose_previous = '0;
  int due_near_column = 0;
  int due_far_column = 0;
  longint clk_cycle = 0;
  real clk_edge_ns = 0.0;
  real clk_step_ns = 0.0;
  longint progress = 0;
  bit core_judged = 1'b0;
  int core_fall_edges = 1000;
  int core_rise_edges = 1000;
  bit core_held = 1'b0;
  bit core_held_before = 1'b0;
  int core_free_edges = 1000;
  bit ready_previous = 1'b1;
  int since_ready_fell = -1;
  longint ready_low_cycles = 0;
  longint stream_cycles = 0;
  longint window_start = 0;
  longint window_end = 0;
  int first_pass_beats = -1;
  bit scenario_request = 1'b0;
  bit release_request = 1'b0;
  bit stall_reset_request = 1'b0;
  bit free_stream = 1'b0;
  int free_sent = 0;
  int free_limit = 0;

  // register port state
  real rclk_hold_ns = 0.0;
  real rclk_held_ns = 0.0;
  longint rclk_cycle = 0;
  bit reg_judged = 1'b0;
  int reg_fall_edges = 1000;
  int reg_rise_edges = 1000;
  bit reg_held = 1'b0;
  bit reg_held_before = 1'b0;
  int core_fall_redges = 1000;
  int core_rise_redges = 1000;
  bit core_rheld = 1'b0;
  bit core_rheld_before = 1'b0;
  longint core_fall_rcycle = 0;
  bit ack_previous = 1'b0;
  bit access_open = 1'b0;
  bit access_acked = 1'b0;
  bit access_late = 1'b0;
  bit access_write = 1'b0;
  bit request_slot = 1'b0;
  longint access_reference = 0;
  longint access_ack_rcycle = 0;
  real access_raise_time = 0.0;
  real core_fall_time = 0.0;
  logic [31:0] access_rdata = '0;
  logic [31:0] rdata_held = '0;
  int access_count = 0;
  int ack_count = 0;
  string access_text = "";

  // blanking state of the blank part
  bit blank_run = 1'b0;
  bit blank_open = 1'b0;
  bit blank_cut_armed = 1'b0;
  int blank_old = 0;
  int blank_target = 0;
  int blank_new = 0;
  bit blank_switched = 1'b0;
  bit blank_restarted = 1'b0;
  real blank_request_time = 0.0;
  real blank_reset_time = 1.0e15;
  real blank_settle_time = 0.0;
  int window_beats = 0;
  int switch_count = -1;
  int restart_beats = 0;
  int restart_count = -1;
  int junk_beats = 0;
  int blanked_beats = 0;

  // memory test: expected results, and the hold of cov_ready that each start must show
  logic [64:0] report_lines [0:MAX_FAULTS+3];
  longint mbist_cycles = 0;
  logic [31:0] mbist_report = '0;
  bit fault_planted = 1'b0;
  string fault_name = "";
  int fault_word = 0;
  int fault_bit = 0;
  int fault_value = 0;
  int fault_set = 0;
  logic [64:0] set_records [0:SET_RECORDS-1];
  int left_count = 0;
  logic [11:0] left_address [0:MAX_LEFT-1];
  logic [31:0] left_value [0:MAX_LEFT-1];
  bit mbist_expect = 1'b0;
  bit mbist_access_open = 1'b0;
  bit mbist_held = 1'b0;
  bit mbist_ready_high = 1'b0;
  bit figure_printed = 1'b0;
  longint mbist_hold_edges = 0;
  int mbist_detections = 0;
  int start_cuts = 0;
  int started_before_cut = 0;
  longint mbist_raise_edge = 0;
  longint mbist_open_edge = 0;
  longint mbist_first_edge = 0;
  longint mbist_lowest_edge = 0;
  longint mbist_bound_edge = 0;
  longint mbist_ack_edge = 0;
  longint mbist_end_edge = 0;

  // beats that must repeat earlier beats of the same case
  logic [4*LANES-1:0] seen_words [0:MAX_BEATS-1];
  int repeat_first = 0;
  int repeat_start = 0;
  int repeat_count = 0;
  int repeat_compared = 0;

  int error_count = 0;
  int part_first_error = 0;

  // totals of the part that is playing
  function automatic void part_totals();
    $display("%s: %0d of %0d transfers, %0d of %0d beats, %0d of %0d events, %0d acknowledges for %0d accesses, %0d errors",
             run_name, case_position, transfer_total, beat_index, beat_total, event_index, event_total,
             ack_count, access_count, error_count - part_first_error);
  endfunction

  // stop the run
  function automatic void end_run();
    part_totals();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // report an error
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.1f ns, %s: %s", $realtime, run_name, message);
    if (error_count >= ERROR_LIMIT)
      end_run();
  endfunction

  // report an error and stop at once
  function automatic void fail_now(string message);
    error_count++;
    $display("ERROR at %0.1f ns, %s: %s", $realtime, run_name, message);
    end_run();
  endfunction

  // draw from one random stream
  function automatic logic [31:0] draw(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] seeded(int stream);
    logic [31:0] value;
    value = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (stream * 32'hc2b2ae35);
    return (value == 0) ? 32'h1 : value;
  endfunction

  function automatic logic [8*LANES-1:0] junk_column();
    logic [8*LANES-1:0] value;
    for (int i = 0; i < LANES; i++)
      value[8*i +: 8] = 8'(draw(junk_state));
    return value;
  endfunction

  function automatic logic [11:0] cal_low(int word);
    return CAL_BASE + 12'(2 * word);
  endfunction

  function automatic logic [11:0] cal_high(int word);
    return CAL_BASE + 12'(2 * word + 1);
  endfunction

  function automatic int event_position(int index);
    return int'(event_words[index][127:96]);
  endfunction

  function automatic logic [7:0] event_op(int index);
    return event_words[index][95:88];
  endfunction

  // length of one ready drop in the burst pattern
  function automatic int burst_length();
    logic [31:0] kind;
    kind = draw(stall_state) % 100;
    if (kind < 45)
      return 1;
    if (kind < 75)
      return 2 + int'(draw(stall_state) % 3);
    return 20 + int'(draw(stall_state) % 81);
  endfunction

  // Count the rising edges since a reset pin last fell and since it last rose. The counts are returned rather
  // than passed inout, because Verilator 5.046 loses the updates of inout arguments in such a function.
  function automatic int fall_count(input logic pin, input int fall_edges, input int rise_edges);
    if (pin !== 1'b1 && rise_edges > 0)
      return 1;
    return (fall_edges < 1000) ? fall_edges + 1 : fall_edges;
  endfunction

  function automatic int rise_count(input logic pin, input int rise_edges);
    if (pin !== 1'b1)
      return 0;
    return (rise_edges < 1000) ? rise_edges + 1 : rise_edges;
  endfunction

  // The synchronized reset is asserted at the second edge after the pin falls and released at the fourth after
  // it rises, so registers that take it are reset at the edges in between.
  function automatic bit reset_held(input logic pin, input int fall_edges, input int rise_edges);
    return fall_edges > ASSERT_EDGES && (pin !== 1'b1 || rise_edges <= RELEASE_EDGES);
  endfunction

  // name an edge by the last change of a reset pin
  function automatic string edge_text(input string clock, input string pin_name, input logic pin, input int fall_edges,
                                      input int rise_edges);
    if (pin !== 1'b1)
      return $sformatf("%s edge %0d after %s fell", clock, fall_edges, pin_name);
    return $sformatf("%s edge %0d after %s rose", clock, rise_edges, pin_name);
  endfunction

  // time to the next falling rclk edge, after any holds of rclk
  function automatic real time_to_rclk_fall();
    real now_ns;
    real period_ns;
    real phase_ns;
    real fall_ns;
    now_ns = $realtime;
    period_ns = 2.0 * RCLK_HALF_NS;
    phase_ns = RCLK_PHASE_NS + rclk_held_ns;
    fall_ns = phase_ns + period_ns + period_ns * $ceil((now_ns - phase_ns - period_ns) / period_ns);
    if (fall_ns <= now_ns + 0.001)
      fall_ns = fall_ns + period_ns;
    return fall_ns - now_ns;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (clk_period <= 0.0)
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // A part may hold rclk low after a falling edge, between accesses, to move its edges against clk.
  initial begin
    #(RCLK_PHASE_NS);
    forever begin
      #(RCLK_HALF_NS) rclk = ~rclk;
      if (rclk == 1'b0 && rclk_hold_ns > 0.0) begin
        #(rclk_hold_ns);
        rclk_held_ns = rclk_held_ns + rclk_hold_ns;
        rclk_hold_ns = 0.0;
      end
    end
  end

  // watchdog
  initial begin
    longint seen;
    seen = -1;
    forever begin
      repeat (WATCHDOG_CYCLES) @(posedge clk);
      if (progress == seen)
        fail_now($sformatf("watchdog: no transfer, beat, event or register acknowledge in %0d cycles (time-out)",
                           WATCHDOG_CYCLES));
      seen = progress;
    end
  end

  initial begin
    #(TIME_LIMIT_NS);
    fail_now("time-out: the run exceeded its simulated time limit");
  end

  // drive the serializer ready and the coverage stream away from the clock edge
  always @(negedge clk) begin
    bit gap;

    // drop ready by the run's pattern, but keep it high where a memory test's hold must show its edges
    if (mbist_ready_high || (mbist_held && mbist_hold_edges >= mbist_cycles - MBIST_READY_LEAD)) begin
      dose_ready = 1'b1;
    end else if (force_stall) begin
      dose_ready = 1'b0;
    end else if (force_ready > 0) begin
      dose_ready = 1'b1;
      force_ready = force_ready - 1;
    end else if (stall_left > 0) begin
      dose_ready = 1'b0;
      stall_left = stall_left - 1;
    end else begin
      dose_ready = 1'b1;
      if (stall_mode == 1 && draw(stall_state) % 100 < stall_percent) begin
        dose_ready = 1'b0;
      end else if (stall_mode == 2 && draw(stall_state) % 1000 < 15) begin
        dose_ready = 1'b0;
        stall_left = burst_length() - 1;
      end
    end

    // leave gaps by the run's pattern
    gap = 1'b0;
    if (gap_left > 0) begin
      gap = 1'b1;
      gap_left = gap_left - 1;
    end else if (gap_percent > 0 && draw(gap_state) % 100 < gap_percent) begin
      gap = 1'b1;
      gap_left = int'(draw(gap_state) % 6);
    end

    // offer the next column, or junk outside the case
    if (free_stream) begin
      cov_valid = (free_sent < free_limit) && !gap;
      cov_data = junk_column();
    end else if (case_position < send_limit && !gap) begin
      cov_valid = 1'b1;
      cov_data = input_words[case_position][8*LANES-1:0];
    end else begin
      cov_valid = 1'b0;
      cov_data = junk_column();
    end
  end

  // check the stream ports at every clk edge
  always @(posedge clk) begin
    bit transfer;
    bit expect_valid;
    logic [4*LANES-1:0] expected;

    clk_cycle++;
    clk_step_ns = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
    core_fall_edges = fall_count(rst_n, core_fall_edges, core_rise_edges);
    core_rise_edges = rise_count(rst_n, core_rise_edges);
    core_held = reset_held(rst_n, core_fall_edges, core_rise_edges);
    if (core_held_before)
      core_judged = 1'b1;
    if (blank_run && core_held && !core_held_before)
      blank_core_reset();

    // A memory test holds cov_ready low from the second edge after RUNNING sets to the first after DONE sets, as
    // a core reset would. The hold shows at the first edge with cov_ready low after dose_ready was high, and ends
    // at the first edge with cov_ready high. A core reset stops the test, and a start that it cut comes again.
    if (core_held) begin
      if (mbist_held)
        $display("%s: core reset held at edge %0d of the memory test's hold", run_name, mbist_hold_edges + 1);
      mbist_held = 1'b0;
      mbist_open_edge = clk_cycle;
      if (mbist_access_open)
        mbist_expect = 1'b1;
    end else if (mbist_held) begin
      if (cov_ready === 1'b1) begin
        mbist_hold_end();
      end else begin
        mbist_hold_edges++;
        if (ready_previous)
          mbist_bound_edge = clk_cycle;
      end
    end else if (mbist_expect && core_judged && cov_ready === 1'b0 && ready_previous) begin
      mbist_held = 1'b1;
      mbist_expect = 1'b0;
      mbist_detections++;
      mbist_first_edge = clk_cycle;
      mbist_bound_edge = clk_cycle;
      mbist_lowest_edge = (mbist_open_edge + 1 > mbist_raise_edge + 2) ? mbist_open_edge + 1 : mbist_raise_edge + 2;
      mbist_hold_edges = 1;
    end
    if (cov_ready === 1'b1)
      mbist_open_edge = clk_cycle;

    // A start during a stall shows only once dose_ready rises, so the output register may have been cleared
    // before that.
    if (core_held || mbist_held || (mbist_expect && !mbist_ready_high))
      core_free_edges = 0;
    else if (core_free_edges < 1000)
      core_free_edges++;

    // The ports work normally until the reset is asserted. cov_ready is low in the cycles before the edges at
    // which the core is held, and dose_valid, a register, one edge later.
    if (core_judged) begin
      if (core_held) begin
        if (cov_ready !== 1'b0)
          fail($sformatf("cov_ready is %b before %s, expected 0 while the core reset is asserted", cov_ready,
                         edge_text("clk", "rst_n", rst_n, core_fall_edges, core_rise_edges)));
      end else if (mbist_held) begin
        if (cov_ready !== 1'b0)
          fail($sformatf("cov_ready is %b while the memory test holds it", cov_ready));
      end else if (cov_ready !== ready_previous) begin
        fail($sformatf("cov_ready is %b before %s, expected %b (dose_ready of the cycle before)", cov_ready,
                       edge_text("clk", "rst_n", rst_n, core_fall_edges, core_rise_edges), ready_previous));
      end
    end

    // check dose_valid two cycles after each transfer past the first F
    expect_valid = due_far;
    if (core_judged && dose_valid !== expect_valid)
      fail($sformatf("dose_valid is %b before %s, expected %b (beat %0d, column %0d since core reset)", dose_valid,
                     edge_text("clk", "rst_n", rst_n, core_fall_edges, core_rise_edges), expect_valid, beat_index,
                     due_far_column));

    // check that the output register loads only on an advance
    if (core_judged && core_free_edges > 2 && !moved_far && dose_data !== dose_previous)
      fail($sformatf("dose_data changed from %h to %h with no advance in the cycle before", dose_previous, dose_data));
    dose_previous = dose_data;

    // compare each beat of the case in order, once the reset has acted
    if (core_judged && dose_valid === 1'b1 && free_stream) begin
      if (blank_run)
        blank_junk_beat();
      progress++;
    end else if (core_judged && dose_valid === 1'b1) begin
      if (beat_index >= beat_total) begin
        fail($sformatf("extra beat %0d with data %h, expected only %0d beats", beat_index, dose_data, beat_total));
      end else begin
        expected = output_words[beat_index][4*LANES-1:0];
        if (blank_run)
          expected = blank_expected(expected);
        if (dose_data !== expected)
          fail($sformatf("beat %0d mismatch: dose_data %h, expected %h (column %0d since core reset)", beat_index,
                         dose_data, expected, due_far_column));
        seen_words[beat_index] = dose_data;
        if (beat_index >= repeat_start && beat_index < repeat_start + repeat_count) begin
          if (dose_data !== seen_words[repeat_first + beat_index - repeat_start])
            fail($sformatf("beat %0d is %h, beat %0d of the same frame played before was %h", beat_index,
                           dose_data, repeat_first + beat_index - repeat_start,
                           seen_words[repeat_first + beat_index - repeat_start]));
          repeat_compared++;
        end
      end
      if (measure_throughput && beat_index == THROUGHPUT_START)
        window_start = clk_cycle;
      if (measure_throughput && beat_index == THROUGHPUT_START + THROUGHPUT_BEATS)
        window_end = clk_cycle;
      beat_index++;
      progress++;
      if (beat_index % 1024 == 0)
        $display("%s: %0d of %0d beats compared", run_name, beat_index, beat_total);
    end

    // check that beats stop two cycles after the ready drop
    if (dose_ready === 1'b0) begin
      ready_low_cycles++;
      if (ready_previous)
        since_ready_fell = 0;
      else if (since_ready_fell >= 0 && since_ready_fell < 1000000)
        since_ready_fell++;
    end else begin
      since_ready_fell = -1;
    end
    if (core_judged && dose_valid === 1'b1 && since_ready_fell >= 3)
      fail($sformatf("beat %0d appeared %0d cycles after dose_ready fell, at most 2 expected", beat_index - 1,
                     since_ready_fell));

    // count the transfer
    transfer = (cov_valid === 1'b1) && (cov_ready === 1'b1);
    due_far = due_near;
    due_far_column = due_near_column;
    due_near = transfer && block_count >= F;
    due_near_column = block_count - F;
    moved_far = moved_near;
    moved_near = transfer;
    if (transfer) begin
      if (core_held)
        fail("a coverage transfer was accepted while the core reset was asserted");
      block_count++;
      if (free_stream)
        free_sent++;
      else
        case_position++;
      progress++;
    end

    // reset the count and the beats in flight at the edges at which the core is held
    if (core_held || mbist_held) begin
      block_count = 0;
      due_near = 1'b0;
      due_far = 1'b0;
      moved_near = 1'b0;
      moved_far = 1'b0;
    end
    core_held_before = core_held;
    stream_cycles++;
    ready_previous = (dose_ready === 1'b1);
  end

  // check the register port at every rclk edge
  always @(posedge rclk) begin
    bit ack;

    rclk_cycle++;
    reg_fall_edges = fall_count(rrst_n, reg_fall_edges, reg_rise_edges);
    reg_rise_edges = rise_count(rrst_n, reg_rise_edges);
    core_fall_redges = fall_count(rst_n, core_fall_redges, core_rise_redges);
    core_rise_redges = rise_count(rst_n, core_rise_redges);
    reg_held = reset_held(rrst_n, reg_fall_edges, reg_rise_edges);
    core_rheld = reset_held(rst_n, core_fall_redges, core_rise_redges);
    if (rst_n !== 1'b1 && core_fall_redges == 1)
      core_fall_rcycle = rclk_cycle;
    if (reg_held_before)
      reg_judged = 1'b1;

    // reg_ack is low after every rclk edge from the third after either pin falls through the fourth after it
    // rises, counted on rclk for the core reset too.
    ack = (reg_ack === 1'b1);
    if (reg_judged) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail($sformatf("reg_ack is %b", reg_ack));

      if (reg_held_before) begin
        if (ack)
          fail($sformatf("reg_ack is high before %s, expected 0 while the register reset holds it",
                         edge_text("rclk", "rrst_n", rrst_n, reg_fall_edges, reg_rise_edges)));
      end else if (ack) begin
        if (ack_previous)
          fail("reg_ack is high for more than one rclk cycle");
        else if (!access_open)
          fail("reg_ack with no access outstanding (a second acknowledge, or one for a cut access)");
        else if (core_rheld_before)
          fail($sformatf("reg_ack for %s before %s, expected 0 while the core reset holds it", access_text,
                         edge_text("rclk", "rst_n", rst_n, core_fall_redges, core_rise_redges)));
        else if (rst_n !== 1'b1 && access_raise_time > core_fall_time)
          fail($sformatf("reg_ack during core reset for %s, made during the reset", access_text));
        else begin
          if (rclk_cycle - access_reference > ACK_CYCLES && !access_late)
            fail($sformatf("reg_ack for %s came %0d rclk cycles after the request, limit %0d", access_text,
                           rclk_cycle - access_reference, ACK_CYCLES));
          access_acked = 1'b1;
          access_open = 1'b0;
          access_rdata = reg_rdata;
          access_ack_rcycle = rclk_cycle;
          if (access_write && reg_rdata !== '0)
            fail($sformatf("reg_rdata is %h in the acknowledge of %s, expected 0", reg_rdata, access_text));
          ack_count++;
          progress++;
        end
      end

      // Check that reg_rdata holds from one acknowledge to the next, and is 0 once a register reset acted. An
      // acknowledge inside the core reset hold is an error already, so reg_rdata must hold through it too.
      if (ack && !core_rheld_before) begin
        rdata_held = reg_rdata;
      end else if (reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata is %h with no valid acknowledge, expected %h %s", reg_rdata, rdata_held,
                       "(held, or 0 after a write or register reset)"));
        rdata_held = reg_rdata;
      end
      if (reg_held)
        rdata_held = '0;

      // drop the access that a register reset cuts, but not one raised while the front end is held
      if (reg_held && !reg_held_before && access_open) begin
        access_open = 1'b0;
        $display("%s: register reset cut %s", run_name, access_text);
      end

      // restart the ack limit after a core reset
      if (rst_n !== 1'b1 && access_open)
        access_reference = rclk_cycle + 1;
      if (access_open && !access_late && rclk_cycle - access_reference >= ACK_CYCLES) begin
        access_late = 1'b1;
        fail($sformatf("no reg_ack for %s within %0d rclk cycles", access_text, ACK_CYCLES));
      end
    end
    ack_previous = ack;
    reg_held_before = reg_held;
    core_rheld_before = core_rheld;
  end

  // put an access on the port
  function automatic void drive_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : draw(junk_state);
    access_text = write ? $sformatf("write of %h to 0x%03h", data, address) : $sformatf("read of 0x%03h", address);
    access_write = write;
  endfunction

  // start the record of an access whose acknowledge limit counts from an rclk edge
  function automatic void open_access(input longint reference);
    access_open = 1'b1;
    access_acked = 1'b0;
    access_late = 1'b0;
    access_reference = reference;
    access_raise_time = $realtime;
    access_count++;
  endfunction

  // one register access, raised at a falling rclk edge
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit hold_request, output logic [31:0] read_data);
    if (request_slot)
      request_slot = 1'b0;
    else
      @(negedge rclk);
    drive_request(write, address, data);
    open_access(rclk_cycle + 1);

    // wait for the acknowledge
    while (!access_acked) begin
      @(negedge rclk);
      if (rclk_cycle - access_reference > ACK_TIMEOUT)
        fail_now($sformatf("time-out: no reg_ack for %s after %0d rclk cycles", access_text, ACK_TIMEOUT));
    end
    read_data = access_rdata;

    // keep the request for a back-to-back access, else drop it
    if (hold_request) begin
      request_slot = 1'b1;
    end else begin
      reg_req = 1'b0;
      reg_write = draw(junk_state) > 32'h7fffffff;
      reg_addr = 12'(draw(junk_state));
      reg_wdata = draw(junk_state);
    end
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           output logic [31:0] read_data);
    reg_access(1'b0, address, '0, 1'b0, read_data);
    if ((read_data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h returned %h, expected %h under mask %h", address, read_data, expected, mask));
  endtask

  // stop the stream and let the pipeline advance
  task automatic quiesce();
    if (stopped_position == case_position)
      return;
    send_limit = case_position;
    repeat (4) @(negedge clk);
    stopped_position = case_position;
  endtask

  // wait until the stream reaches a position
  task automatic stream_to(input int target);
    send_limit = target;
    while (case_position < target)
      @(negedge clk);
  endtask

  // release the core reset with dose_ready held high, so that cov_ready must rise at a known edge
  task automatic release_core_reset();
    force_ready = RELEASE_EDGES + 6;
    rst_n = 1'b1;
  endtask

  // core reset from the case, with a read in the first clk cycle after it
  task automatic case_core_reset(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] read_data;
    $display("%s: core reset at position %0d", run_name, case_position);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    repeat (RESET_CYCLES) @(negedge clk);

    // place the release so that an rclk falling edge lands in the first cycle after reset
    while (!(time_to_rclk_fall() > (RELEASE_EDGES - 0.5) * clk_period &&
             time_to_rclk_fall() < (RELEASE_EDGES + 0.5) * clk_period))
      @(negedge clk);
    release_core_reset();
    if (address == MBIST)
      mbist_check(expected, mask, read_data);
    else
      reg_check(address, expected, mask, read_data);
  endtask

  // perform one event of the case
  task automatic perform_event(input int index, input bit hold_request);
    logic [7:0] op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] read_data;
    op = event_op(index);
    address = event_words[index][75:64];
    data = event_words[index][63:32];
    mask = event_words[index][31:0];
    case (op)
      OP_WRITE: begin
        reg_access(1'b1, address, data, hold_request, read_data);
      end
      OP_READ: begin
        reg_access(1'b0, address, '0, hold_request, read_data);
        if (address == MBIST && read_data[1] === 1'b1)
          $display("MBIST STATUS 0x%08x", read_data);
        if ((read_data & mask) !== (data & mask))
          fail($sformatf("event %0d: read of 0x%03h returned %h, expected %h under mask %h", index, address,
                         read_data, data, mask));
      end
      OP_CORE_RESET: begin
        case_core_reset(address, data, mask);
      end
      OP_STREAM_RESET: begin
        stream_core_reset();
      end
      OP_START: begin
        $display("%s: memory test start at position %0d", run_name, case_position);
        mbist_start(data, 1'b0);
      end
      OP_DONE: begin
        mbist_wait(expected_report(data));
      end
      OP_START_STREAM: begin
        stream_start(1'b0, data);
      end
      OP_START_STALL: begin
        stream_start(1'b1, data);
      end
      OP_START_CUT: begin
        if (start_cuts >= START_CUTS)
          fail_now($sformatf("event %0d is start write cut number %0d, the bench sweeps %0d", index,
                             start_cuts + 1, START_CUTS));
        cut_start(data, START_CUT_NS[start_cuts]);
      end
      OP_REPEAT: begin
        if (int'(data) + int'(mask) > beat_index || mask == 0)
          fail_now($sformatf("event %0d repeats %0d beats from beat %0d at beat %0d", index, mask, data,
                             beat_index));
        repeat_first = int'(data);
        repeat_start = beat_index;
        repeat_count = int'(mask);
        repeat_compared = 0;
        $display("%s: beats %0d to %0d must repeat beats %0d to %0d", run_name, repeat_start,
                 repeat_start + repeat_count - 1, repeat_first, repeat_first + repeat_count - 1);
      end
      default: begin
        fail_now($sformatf("event %0d has unknown operation %h", index, op));
      end
    endcase
    progress++;
  endtask

  // play the case until the stream reaches a position
  task automatic play_case(input int stop_at);
    int target;
    int group_start;
    logic [7:0] next_op;
    bit hold_request;
    forever begin
      // perform the events at this position
      if (event_index < event_total && event_position(event_index) <= case_position) begin
        if (event_position(event_index) < case_position)
          fail_now($sformatf("event %0d at position %0d is out of order", event_index, event_position(event_index)));
        quiesce();
        group_start = event_index;
        while (event_index < event_total && event_position(event_index) == case_position) begin
          hold_request = 1'b0;
          if (event_index + 1 < event_total && event_position(event_index + 1) == case_position &&
              event_op(event_index) != OP_CORE_RESET) begin
            next_op = event_op(event_index + 1);
            hold_request = (next_op == OP_WRITE || next_op == OP_READ) && draw(pick_state) % 2 == 0;
          end
          perform_event(event_index, hold_request);
          event_index++;
        end
        $display("%s: %0d events done at position %0d", run_name, event_index - group_start, case_position);
        continue;
      end
      if (case_position >= stop_at)
        break;

      // send coverage up to the next event
      target = (event_index < event_total) ? event_position(event_index) : transfer_total;
      if (target > stop_at)
        target = stop_at;
      $display("%s: streaming from position %0d to %0d", run_name, case_position, target);
      if (background_pending && target - case_position >= 1024) begin
        background_pending = 1'b0;
        scenario_request = 1'b1;
        stream_to(target);
        wait (!scenario_request);
      end else begin
        stream_to(target);
      end
    end
  endtask

  // read both halves of a shadow word
  task automatic read_word(input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_access(1'b0, cal_low(word), '0, 1'b0, low);
    reg_access(1'b0, cal_high(word), '0, 1'b0, high);
    value = {high, low};
  endtask

  task automatic write_word(input int word, input logic [63:0] value);
    reg_write_word(cal_low(word), value[31:0]);
    reg_write_word(cal_high(word), value[63:32]);
  endtask

  task automatic check_word(input int word, input logic [63:0] expected);
    logic [63:0] value;
    read_word(word, value);
    if (value !== expected)
      fail($sformatf("shadow word %0d reads %h, expected %h", word, value, expected));
  endtask

  // raise an access and pull rrst_n low some time later unless it was acknowledged
  task automatic cut_by_register_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       input real cut_ns, input int width, output bit acknowledged);
    real raised;
    @(negedge rclk);
    drive_request(write, address, data);
    open_access(rclk_cycle + 1);
    raised = $realtime;
    while ($realtime - raised < cut_ns && !access_acked)
      #0.5;

    // drop the request with the reset, as the host is reset too
    if (access_acked) begin
      @(negedge rclk);
      reg_req = 1'b0;
      @(negedge rclk);
    end
    rrst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 12'(draw(junk_state));
    reg_wdata = draw(junk_state);
    repeat (width) @(posedge rclk);
    @(negedge rclk);
    rrst_n = 1'b1;

    // stand in the first rclk cycle after the reset, by when an acknowledge can no longer come
    repeat (RELEASE_EDGES) @(negedge rclk);
    acknowledged = access_acked;
    request_slot = 1'b1;
  endtask

  // a cut write leaves either word, and an acknowledged one the written word
  function automatic void report_cut_write(int word, logic [63:0] value, logic [63:0] previous, logic [63:0] written,
                                           bit acknowledged);
    if (acknowledged && value !== written)
      fail($sformatf("shadow word %0d reads %h after an acknowledged write, expected %h", word, value, written));
    else if (acknowledged)
      $display("%s: the acknowledged write to shadow word %0d was performed", run_name, word);
    else if (value === written)
      $display("%s: the cut write to shadow word %0d was performed", run_name, word);
    else if (value === previous)
      $display("%s: the cut write to shadow word %0d was not performed", run_name, word);
    else
      fail($sformatf("shadow word %0d reads %h after a cut write, expected %h or %h", word, value, previous, written));
  endfunction

  // register reset with the port idle and a read of STATUS waiting at the release
  task automatic request_at_release(input bit raise_in_reset, input logic [31:0] status);
    logic [31:0] read_data;
    longint latency;
    longint release_rcycle;
    longint expected_rcycle;
    string raised_text;

    // measure an ordinary read with the port idle
    repeat (6) @(negedge rclk);
    reg_check(STATUS, status, 32'hffffffff, read_data);
    latency = access_ack_rcycle - access_reference;

    // reset the front end with the port idle
    repeat (6) @(negedge rclk);
    rrst_n = 1'b0;
    repeat (2) @(negedge rclk);
    if (raise_in_reset)
      drive_request(1'b0, STATUS, '0);
    @(negedge rclk);
    rrst_n = 1'b1;
    release_rcycle = rclk_cycle;
    if (!raise_in_reset) begin
      @(negedge rclk);
      drive_request(1'b0, STATUS, '0);
    end

    // The front end may act first at the end of the cycle that starts at the fourth edge after the release, so
    // the read must take exactly the ordinary latency counted from there.
    access_text = "read of 0x001 waiting at the register reset release";
    open_access(release_rcycle + RELEASE_EDGES + 1);
    while (!access_acked) begin
      @(negedge rclk);
      if (rclk_cycle - release_rcycle > ACK_TIMEOUT)
        fail_now($sformatf("time-out: no reg_ack for %s after %0d rclk cycles", access_text, ACK_TIMEOUT));
    end
    reg_req = 1'b0;
    reg_addr = 12'(draw(junk_state));

    // compare the acknowledge edge and the data
    expected_rcycle = access_reference + latency;
    raised_text = raise_in_reset ? "raised in the reset" : "raised one rclk cycle after the release";
    if (access_ack_rcycle != expected_rcycle)
      fail($sformatf("%s (%s) acknowledged at rclk edge %0d after the release, expected edge %0d (latency %0d)",
                     access_text, raised_text, access_ack_rcycle - release_rcycle, expected_rcycle - release_rcycle,
                     latency));
    if (access_rdata !== status)
      fail($sformatf("%s returned %h, expected %h", access_text, access_rdata, status));
    $display("%s: STATUS read %s acknowledged at rclk edge %0d after the release, ordinary latency %0d",
             run_name, raised_text, access_ack_rcycle - release_rcycle, latency);
  endtask

  // Start a register reset with a read waiting in a core reset, and release the core some clk cycles before the
  // rclk edge at which the register reset drops the request. Over the offsets that edge meets the core in the
  // middle of the read.
  task automatic cut_after_core_reset(input int offset);
    logic [31:0] read_data;
    real drop_ns;

    // pull the core reset with a STATUS read waiting
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    @(negedge rclk);
    drive_request(1'b0, STATUS, '0);
    open_access(rclk_cycle + 1);
    repeat (RESET_CYCLES) @(negedge clk);

    // start the register reset at a falling rclk edge, so that it drops the request at the third rising edge
    @(negedge rclk);
    rrst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 12'(draw(junk_state));
    reg_wdata = draw(junk_state);
    drop_ns = $realtime + (2 * ASSERT_EDGES + 1) * RCLK_HALF_NS;

    // release the core a number of clk cycles before that edge
    do
      @(negedge clk);
    while (drop_ns - $realtime > (offset + 0.5) * clk_period);
    $display("%s: core reset released %0.1f ns before the register reset drops the request", run_name,
             drop_ns - $realtime);
    release_core_reset();

    // end the register reset after that edge, then read in the first rclk cycle after it
    @(posedge rclk);
    @(negedge rclk);
    rrst_n = 1'b1;
    repeat (RELEASE_EDGES) @(negedge rclk);
    request_slot = 1'b1;
    reg_check(INFO, INFO_VALUE, 32'hffffffff, read_data);
    reg_check(STATUS, 32'h0, 32'hffffffff, read_data);
  endtask

  // run the junk stream until a number of transfers since the core reset
  task automatic free_to(input int target);
    free_limit = target;
    while (free_sent < target)
      @(negedge clk);
  endtask

  // Race CAL_LO reads against the end of a pending swap on a junk stream. A swap taken at column 1 of band k ends
  // at the advance of transfer 1024(k+1)+1. The read either finds the swap pending (0, CAL_ERROR set) or done (the
  // stored half), never a mix.
  task automatic swap_race_checks();
    logic [63:0] word;
    logic [31:0] read_data;
    logic [31:0] status;
    logic active;
    int take;
    int finish;
    int lead;
    int refused;
    int sent_at_fall;

    // give the word one value in both macros
    $display("%s: CAL_LO reads against the end of a swap, on a junk stream", run_name);
    word = {draw(pick_state), draw(pick_state) | 32'h1};
    free_sent = 0;
    free_limit = 0;
    free_stream = 1'b1;
    write_word(RACE_WORD, word);
    reg_write_word(CONTROL, 32'h1);
    free_to(1024 + 2);
    repeat (4) @(negedge clk);
    reg_check(STATUS, 32'h4, 32'hf, status);
    write_word(RACE_WORD, word);
    active = 1'b1;

    refused = 0;
    for (int i = 0; i < RACE_POINTS; i++) begin
      // let band 2i+2 take a swap, and request another, which the pending swap ignores
      take = 1024 * (2 * i + 2);
      finish = take + 1024;
      reg_write_word(CONTROL, 32'h1);
      free_to(take + 2);
      repeat (4) @(negedge clk);
      reg_write_word(CONTROL, 32'h1);
      reg_check(STATUS, {29'h0, active, 2'b01}, 32'hf, status);

      // stop the stream after the band's last read, with the swap still pending
      free_to(finish + 1);
      repeat (4) @(negedge clk);

      // send the transfer whose advance ends the swap some clk cycles after the read is raised
      lead = 3 + i;
      fork
        reg_access(1'b0, cal_low(RACE_WORD), '0, 1'b0, read_data);
        begin
          wait (access_open);
          repeat (lead) @(negedge clk);
          free_limit = finish + 2;
        end
      join
      active = ~active;
      reg_access(1'b0, STATUS, '0, 1'b0, status);
      if (status[0] !== 1'b0)
        fail($sformatf("STATUS %h shows the swap still pending after the band that took it", status));
      if (status[2] !== active)
        fail($sformatf("STATUS %h shows ACTIVE %b after the swap, expected %b", status, status[2], active));
      if (status[3] === 1'b1) begin
        if (read_data !== '0)
          fail($sformatf("refused CAL_LO read returned %h, expected 0 with CAL_ERROR set", read_data));
        reg_write_word(STATUS, 32'h8);
        refused++;
      end else if (read_data !== word[31:0]) begin
        fail($sformatf("accepted CAL_LO read returned %h, expected %h with CAL_ERROR clear", read_data, word[31:0]));
      end
      if (status[3] === 1'b1)
        $display("%s: read raised %0d clk cycles before the swap ends was refused", run_name, lead);
      else
        $display("%s: read raised %0d clk cycles before the swap ends was accepted", run_name, lead);
    end

    // The sweep must straddle the end of the swap, or it raced nothing.
    if (refused == 0 || refused == RACE_POINTS)
      fail($sformatf("%0d of %0d reads were refused, so the sweep missed the end of the swap", refused, RACE_POINTS));

    // reset the core in mid-traffic, where the stream runs on until the reset is asserted
    free_limit = free_sent + 1024;
    repeat (64) @(negedge clk);
    sent_at_fall = free_sent;
    rst_n = 1'b0;
    core_fall_time = $realtime;
    repeat (RESET_CYCLES) @(negedge clk);
    $display("%s: %0d transfers after rst_n fell in mid-traffic", run_name, free_sent - sent_at_fall);

    // leave the block as a case expects it
    free_stream = 1'b0;
    release_core_reset();
    repeat (8) @(negedge clk);
    reg_check(STATUS, 32'h0, 32'hffffffff, read_data);
  endtask

  // register resets in mid-access while the stream runs
  task automatic register_reset_scenario();
    logic [31:0] status;
    logic [31:0] baseline;
    logic [31:0] read_data;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [63:0] word_c;
    logic [63:0] word_k;
    logic [63:0] value;
    bit acknowledged;
    int a;
    int k;
    int c;
    int kind;
    int polls;
    real cut_ns [0:7];
    string outcome;

    // wait until no swap is pending, so calibration accesses take effect
    polls = 0;
    do begin
      reg_access(1'b0, STATUS, '0, 1'b0, status);
      polls++;
      if (polls > 50)
        fail_now("STATUS.SWAP_PENDING stayed set while the stream ran (time-out)");
    end while (status[0] !== 1'b0);
    baseline = status;
    $display("%s: register resets start at position %0d, STATUS %h", run_name, case_position, baseline);

    // cut before the front end samples the request, while it crosses, and around the acknowledge
    cut_ns = '{3.0, 6.0, 9.0, 13.0, 16.0, 21.0, 27.0, 34.0};
    for (int i = 0; i < 8; i++) begin
      a = 16 + 4 * i;
      k = a + 1;
      c = a + 2;
      kind = i % 4;
      word_a = {draw(pick_state), draw(pick_state)};
      word_b = {draw(pick_state), draw(pick_state)};
      word_c = {draw(pick_state), draw(pick_state)};
      word_k = {draw(pick_state), draw(pick_state)};
      write_word(k, word_k);
      write_word(a, word_a);
      check_word(a, word_a);

      // cut one access
      case (kind)
        0, 3: begin
          reg_write_word(cal_low(a), word_b[31:0]);
          cut_by_register_reset(1'b1, cal_high(a), word_b[63:32], cut_ns[i], 1 + i % 3, acknowledged);
        end
        1: begin
          cut_by_register_reset(1'b1, cal_low(a), word_b[31:0], cut_ns[i], 1 + i % 3, acknowledged);
        end
        default: begin
          cut_by_register_reset(1'b0, cal_high(a), '0, cut_ns[i], 1 + i % 3, acknowledged);
        end
      endcase
      outcome = "cut";
      if (acknowledged)
        outcome = "acknowledged before the reset";
      $display("%s: register reset %0d, %0.1f ns after the request, access %s", run_name, i, cut_ns[i], outcome);

      // access in the first rclk cycle after the reset
      case (kind)
        0: begin
          if (i == 4)
            reg_check(STATUS, baseline, 32'hffffffff, read_data);
          else
            reg_check(cal_low(k), word_k[31:0], 32'hffffffff, read_data);
          read_word(a, value);
          report_cut_write(a, value, word_a, word_b, acknowledged);
        end
        1: begin
          reg_write_word(cal_high(a), word_b[63:32]);
          read_word(a, value);
          report_cut_write(a, value, {word_b[63:32], word_a[31:0]}, word_b, acknowledged);
        end
        2: begin
          write_word(c, word_c);
          check_word(c, word_c);
          check_word(a, word_a);
        end
        default: begin
          write_word(c, word_c);
          check_word(c, word_c);
          read_word(a, value);
          report_cut_write(a, value, word_a, word_b, acknowledged);
        end
      endcase
      check_word(k, word_k);
      reg_check(STATUS, baseline, 32'hffffffff, read_data);
    end

    // release with a read already waiting
    request_at_release(1'b1, baseline);
    request_at_release(1'b0, baseline);
    $display("%s: register resets done at position %0d", run_name, case_position);
  endtask

  // core reset in a stall with coverage offered and a register read outstanding
  task automatic stall_core_reset();
    logic [31:0] status_before;
    logic [31:0] status_cut;
    logic [31:0] status_after;
    int offered;
    string outcome;

    // stall first, then offer coverage that the block must not take
    offered = (event_index < event_total) ? event_position(event_index) : transfer_total;
    if (offered > case_position + 64)
      offered = case_position + 64;
    if (offered - case_position < 8)
      fail_now($sformatf("no room for the stalled core reset at position %0d", case_position));
    force_stall = 1'b1;
    repeat (3) @(negedge clk);
    send_limit = offered;

    // set every STATUS bit that the reset must clear
    reg_write_word(CONTROL, 32'h3);
    reg_check(cal_low(0), 32'h0, 32'hffffffff, status_cut);
    reg_check(STATUS, 32'hb, 32'hb, status_before);
    repeat (8) @(negedge clk);
    if (cov_valid !== 1'b1 || case_position >= offered)
      fail_now("the stalled core reset found no coverage offered");
    $display("%s: core reset in a stall at position %0d, STATUS %h", run_name, case_position, status_before);

    stall_reset_request = 1'b1;
    reg_access(1'b0, STATUS, '0, 1'b0, status_cut);
    wait (!stall_reset_request);

    // A read cut by the reset is performed after it. An acknowledge up to the third rclk edge after the fall is
    // for a read that the core finished before.
    if (access_ack_rcycle > core_fall_rcycle + ASSERT_EDGES) begin
      if (status_cut !== 32'h0)
        fail($sformatf("STATUS read cut by core reset returned %h, expected 0 after the reset", status_cut));
    end else if (status_cut !== status_before) begin
      fail($sformatf("STATUS read acknowledged at the core reset returned %h, expected %h", status_cut, status_before));
    end
    outcome = "before the reset";
    if (access_ack_rcycle > core_fall_rcycle + ASSERT_EDGES)
      outcome = "after the reset";
    $display("%s: STATUS read around the core reset returned %h, acknowledged %s", run_name, status_cut, outcome);
    reg_check(STATUS, 32'h0, 32'hffffffff, status_after);
    reg_check(INFO, INFO_VALUE, 32'hffffffff, status_after);
  endtask

  task automatic run_core_reset();
    int first_reset;
    int position;
    first_reset = transfer_total;
    for (int i = 0; i < event_total; i++) begin
      if (event_op(i) == OP_CORE_RESET) begin
        first_reset = event_position(i);
        break;
      end
    end
    position = first_reset / 2;
    if (position < F + 64)
      fail_now($sformatf("the case's first core reset at position %0d leaves no room for a stalled reset",
                         first_reset));
    $display("%s: first pass to position %0d with a core reset in a stall", run_name, position);
    play_case(position);
    stall_core_reset();
    first_pass_beats = beat_index;

    // replay the whole case after the reset
    $display("%s: %0d beats before the stalled core reset, replaying the case", run_name, first_pass_beats);
    send_limit = 0;
    case_position = 0;
    stopped_position = -1;
    event_index = 0;
    beat_index = 0;
    play_case(transfer_total);
  endtask

  // register map with the stream idle
  task automatic register_map_checks();
    logic [31:0] read_data;
    logic [11:0] unmapped [0:7];
    unmapped = '{12'h004, 12'h0ff, 12'h3ff, 12'h600, 12'h7ff, 12'h800, 12'h801, 12'hfff};
    $display("%s: register map with the stream idle", run_name);
    reg_check(CONTROL, 32'h0, 32'hffffffff, read_data);
    for (int i = 0; i < 8; i++)
      reg_write_word(unmapped[i], 32'hffffffff);
    reg_write_word(INFO, 32'hffffffff);
    for (int i = 0; i < 8; i++)
      reg_check(unmapped[i], 32'h0, 32'hffffffff, read_data);
    reg_check(INFO, INFO_VALUE, 32'hffffffff, read_data);
    reg_check(STATUS, 32'h0, 32'hffffffff, read_data);
  endtask

  // name the fields of an MBIST value
  function automatic string mbist_fields(input logic [31:0] value);
    string text;
    text = $sformatf("RUNNING %b DONE %b PASS %b FAIL %b", value[0], value[1], value[2], value[10:4]);
    if (value[10:4] != '0)
      text = $sformatf("%s, first miscompare in macro %0d, background %0d, address %0d, element %0d", text,
                       value[14:12], value[15], value[23:16], value[26:24]);
    return text;
  endfunction

  // Judge the hold of cov_ready when it ends. It began at an edge from mbist_lowest_edge to mbist_first_edge, and
  // no later than two edges after the start write's acknowledge, and it ended at one after mbist_bound_edge up to
  // this one. Its length is exact when both pairs meet.
  function automatic void mbist_hold_end();
    longint latest;
    longint shortest;
    longint longest;
    mbist_held = 1'b0;
    mbist_end_edge = clk_cycle;
    latest = mbist_first_edge;
    if (mbist_ack_edge < mbist_first_edge - 2)
      latest = mbist_ack_edge + 2;
    shortest = mbist_bound_edge + 1 - latest;
    longest = clk_cycle - mbist_lowest_edge;
    if (shortest == longest) begin
      if (!figure_printed)
        $display("FIGURE mbist_cycles %0d", shortest);
      figure_printed = 1'b1;
      $display("%s: the memory test held cov_ready low for %0d cycles", run_name, shortest);
      if (shortest != mbist_cycles)
        fail($sformatf("the memory test held cov_ready low for %0d cycles, expected %0d", shortest, mbist_cycles));
    end else begin
      $display("%s: the memory test held cov_ready low for %0d to %0d cycles", run_name, shortest, longest);
      if (mbist_cycles < shortest || mbist_cycles > longest)
        fail($sformatf("the memory test held cov_ready low for %0d to %0d cycles, expected %0d", shortest, longest,
                       mbist_cycles));
    end
  endfunction

  // read MBIST, and print its value once DONE is set
  task automatic mbist_read(output logic [31:0] value);
    reg_access(1'b0, MBIST, '0, 1'b0, value);
    if (value[1] === 1'b1)
      $display("MBIST STATUS 0x%08x", value);
  endtask

  task automatic mbist_check(input logic [31:0] expected, input logic [31:0] mask, output logic [31:0] value);
    mbist_read(value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of MBIST returned %h (%s), expected %h under mask %h", value, mbist_fields(value),
                     expected, mask));
  endtask

  // start write data, with junk in the bits that a start ignores
  function automatic logic [31:0] start_data();
    return draw(pick_state) | RUNNING;
  endfunction

  // arm the hold check for a start write about to be raised
  task automatic mbist_arm(input bit stalled);
    if (mbist_held || mbist_expect)
      fail_now("a memory test start was raised while another was outstanding");
    if (!stalled) begin
      mbist_ready_high = 1'b1;
      repeat (2) @(negedge clk);
    end
    mbist_raise_edge = clk_cycle;
    mbist_ack_edge = MAX_EDGE;
    mbist_expect = 1'b1;
  endtask

  // wait a few cycles for the hold of a start
  task automatic mbist_await_hold(input int detections, input string what);
    for (int i = 0; i < 16 && mbist_detections == detections; i++)
      @(negedge clk);
    mbist_ready_high = 1'b0;
    if (mbist_detections == detections) begin
      mbist_expect = 1'b0;
      fail($sformatf("cov_ready did not fall after %s", what));
    end
  endtask

  // Start the test. In a stall dose_ready stays low until the start is acknowledged.
  task automatic mbist_start(input logic [31:0] data, input bit stalled);
    logic [31:0] unused;
    int detections;
    detections = mbist_detections;
    mbist_arm(stalled);
    mbist_access_open = 1'b1;
    reg_access(1'b1, MBIST, data, 1'b0, unused);
    mbist_access_open = 1'b0;
    mbist_ack_edge = clk_cycle;
    if (stalled) begin
      repeat (16) @(negedge clk);
      force_stall = 1'b0;
    end
    mbist_await_hold(detections, $sformatf("the start write of %h", data));
  endtask

  // Poll MBIST until DONE and compare the whole report. cov_ready rises one edge after DONE sets, before the
  // acknowledge of the read that sees it.
  task automatic mbist_wait(input logic [31:0] expected);
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      reg_access(1'b0, MBIST, '0, 1'b0, value);
      polls++;
      if (value[1] === 1'b1)
        break;
      if (value[2:0] !== 3'b001)
        fail_now($sformatf("MBIST reads %h (%s) while the test runs, expected RUNNING alone in bits 2:0", value,
                           mbist_fields(value)));
      if (polls >= MBIST_POLLS)
        fail_now($sformatf("time-out: MBIST DONE not set after %0d reads", polls));
    end
    $display("MBIST STATUS 0x%08x", value);
    $display("%s: MBIST DONE after %0d reads at position %0d, %s", run_name, polls, case_position,
             mbist_fields(value));
    if (mbist_held)
      fail("cov_ready is still held by the memory test after DONE was read");
    if (value !== expected)
      fail($sformatf("MBIST report %h (%s), expected %h (%s)", value, mbist_fields(value), expected,
                     mbist_fields(expected)));
  endtask

  // expected report of a test, where a planted fault replaces the fault-free one
  function automatic logic [31:0] expected_report(input logic [31:0] fault_free);
    if (fault_planted)
      return mbist_report;
    if (fault_free !== mbist_report)
      fail_now($sformatf("the case expects report %h, the model's report file %h", fault_free, mbist_report));
    return fault_free;
  endfunction

  // Start the test in the running stream of junk columns after the case's position, or in a stall of it. The
  // junk stays offered through most of the test, and the block must not take it.
  task automatic stream_start(input bit stalled, input logic [31:0] data);
    int sent_at_start;
    string where;
    where = "in the running stream";
    if (stalled)
      where = "in a stall of the running stream";
    $display("%s: memory test start %s at position %0d", run_name, where, case_position);
    free_sent = 0;
    free_limit = MAX_TRANSFERS;
    free_stream = 1'b1;
    repeat (JUNK_CYCLES) @(negedge clk);
    if (stalled) begin
      force_stall = 1'b1;
      repeat (8) @(negedge clk);
    end
    sent_at_start = free_sent;
    if (sent_at_start == 0)
      fail("no junk column was transferred before the start, so the stream was not running");
    mbist_start(data, stalled);
    while (mbist_held && mbist_hold_edges < mbist_cycles - 2 * MBIST_READY_LEAD)
      @(negedge clk);
    free_stream = 1'b0;
    send_limit = case_position;
    $display("%s: %0d junk transfers before the start write and %0d after", run_name, sent_at_start,
             free_sent - sent_at_start);
  endtask

  // Start the test and cut the write by a core reset some time after its request. The write is performed after
  // the reset, and may also have started a test before it.
  task automatic cut_start(input logic [31:0] data, input real cut_ns);
    logic [31:0] unused;
    int detections;
    int started;
    detections = mbist_detections;
    started = 0;
    mbist_arm(1'b0);
    mbist_access_open = 1'b1;
    fork
      reg_access(1'b1, MBIST, data, 1'b0, unused);
      begin
        wait (access_open);
        #(cut_ns);
        @(negedge clk);
        if (access_acked)
          fail($sformatf("the start write was acknowledged within %0.1f ns, so no cut was tested", cut_ns));
        rst_n = 1'b0;
        core_fall_time = $realtime;
        repeat (RESET_CYCLES) @(negedge clk);
        started = mbist_detections - detections;
        release_core_reset();
      end
    join
    mbist_access_open = 1'b0;
    start_cuts++;
    if (started > 0)
      started_before_cut++;
    mbist_await_hold(detections + started, "the start write cut by a core reset");
    if (started > 0)
      $display("%s: start write cut by a core reset %0.1f ns after its request, test started before the reset",
               run_name, cut_ns);
    else
      $display("%s: start write cut by a core reset %0.1f ns after its request, no test before the reset",
               run_name, cut_ns);
  endtask

  // reset the register port alone with the port idle, and stand in the first rclk cycle after
  task automatic register_reset_alone();
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (3) @(posedge rclk);
    @(negedge rclk);
    rrst_n = 1'b1;
    repeat (RELEASE_EDGES) @(negedge rclk);
    request_slot = 1'b1;
  endtask

  // The test before the case, where the run may plant faults. The shadow words that the planted faults leave
  // other than the background are read back, and a core reset with the test idle then clears every field.
  task automatic mbist_before_case();
    logic [31:0] value;
    if (fault_planted)
      $display("%s: memory test before the case, with planted faults", run_name);
    else
      $display("%s: memory test before the case", run_name);
    mbist_start(start_data(), 1'b0);
    mbist_check(RUNNING, 32'h7, value);
    mbist_wait(mbist_report);
    reg_check(STATUS, 32'h0, 32'hffffffff, value);
    for (int i = 0; i < left_count; i++)
      reg_check(left_address[i], left_value[i], 32'hffffffff, value);
    if (left_count > 0)
      $display("%s: %0d halves of shadow words left by the planted faults read back", run_name, left_count);
    case_core_reset(MBIST, 32'h0, 32'hffffffff);
    reg_check(STATUS, 32'h0, 32'hffffffff, value);
  endtask

  // register resets during the test and after it, and start writes cut by register resets
  task automatic mbist_register_reset_checks();
    logic [31:0] value;
    bit acknowledged;
    int detections;
    int cuts;
    real cut_ns [0:MBIST_REGISTER_CUTS-1];
    string outcome;
    $display("%s: memory test with register resets", run_name);

    // reset the register port alone while the test runs
    mbist_start(start_data(), 1'b0);
    register_reset_alone();
    mbist_check(RUNNING, 32'hffffffff, value);
    mbist_wait(mbist_report);
    register_reset_alone();
    mbist_check(mbist_report, 32'hffffffff, value);

    // A cut start was performed once or not at all, which RUNNING in the first rclk cycle after the reset tells.
    cut_ns = '{3.0, 9.0, 16.0, 27.0};
    cuts = 0;
    for (int i = 0; i < MBIST_REGISTER_CUTS; i++) begin
      detections = mbist_detections;
      mbist_arm(1'b0);
      cut_by_register_reset(1'b1, MBIST, start_data(), cut_ns[i], 1 + i % 3, acknowledged);
      cuts += !acknowledged;
      mbist_read(value);
      mbist_ready_high = 1'b0;
      if (value[0] === 1'b1) begin
        outcome = "cut and performed";
        if (acknowledged)
          outcome = "acknowledged";
        if (mbist_detections == detections)
          fail($sformatf("MBIST reads %h after a %s start, but cov_ready did not fall", value, outcome));
        mbist_wait(mbist_report);
      end else begin
        outcome = "cut and not performed";
        mbist_expect = 1'b0;
        if (acknowledged)
          fail($sformatf("MBIST reads %h after an acknowledged start, expected RUNNING", value));
        else if (value !== mbist_report)
          fail($sformatf("MBIST reads %h after a cut start, expected RUNNING or the last report %h", value,
                         mbist_report));
        if (mbist_detections != detections)
          fail("cov_ready fell after a cut start that MBIST does not show");
      end
      $display("%s: register reset %0.1f ns after the request of a start write, %s", run_name, cut_ns[i], outcome);
    end
    if (cuts == 0)
      fail("no register reset cut its start write");
    reg_check(STATUS, 32'h0, 32'hffffffff, value);
  endtask

  // a value apart from 0, the test's pattern and another
  function automatic logic [31:0] distinct_value(input logic [31:0] other);
    logic [31:0] value;
    value = draw(pick_state);
    while (value == '0 || value == TEST_PATTERN || value == other)
      value = draw(pick_state);
    return value;
  endfunction

  // name a clk cycle by the edge that begins it, counted from the edge at which DONE sets
  function automatic string done_point(input int offset);
    if (offset < 0)
      return $sformatf("DONE-%0d", -offset);
    return $sformatf("DONE+%0d", offset);
  endfunction

  // round a time to the 1 ps precision of the bench
  function automatic real round_ps(input real time_ns);
    return $floor(time_ns * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Place the rclk edge that samples a timed access a fifth of a clk period (RCLK_LEAD_FRACTION) ahead of a clk
  // edge. That is the 0.2 ns of the bench's own rclk phase at 1.0 ns, and the same share of the period at any
  // other, where 10 ns is no whole number of clk periods. The period is the one measured between clk edges, not
  // period_ns, because the simulator rounds the half period to 1 ps (0.4165 ns to 0.417 ns at 0.833 ns).
  function automatic real sampling_lead();
    return round_ps(RCLK_LEAD_FRACTION * clk_step_ns);
  endfunction

  function automatic real sampling_time(input longint clk_edge);
    return clk_edge_ns + (clk_edge - clk_cycle) * clk_step_ns - sampling_lead();
  endfunction

  // check that an rclk edge sampled the planned clk edge at the planned time
  function automatic bit sampled_as_planned(input longint clk_edge, input real edge_ns, input longint planned);
    return clk_edge == planned && edge_ns > sampling_time(planned) - TIME_TOLERANCE_NS &&
           edge_ns < sampling_time(planned) + TIME_TOLERANCE_NS;
  endfunction

  // first clk edge that an rclk edge at or after a time can sample a fifth of a period ahead
  function automatic longint first_sampled_edge(input real earliest_ns);
    longint clk_edge;
    if (clk_step_ns < 0.001 || clk_step_ns > RCLK_HALF_NS)
      fail_now($sformatf("clk period measured as %0.3f ns, so no rclk edge can be placed against it", clk_step_ns));
    clk_edge = clk_cycle + 1;
    while (sampling_time(clk_edge) < earliest_ns - TIME_TOLERANCE_NS)
      clk_edge++;
    return clk_edge;
  endfunction

  // Hold rclk low from its next falling edge so that a rising edge comes at rise_ns, or a whole number of rclk
  // periods before it. The hold is rounded to 1 ps, as the clock generator's delay would be. Call it with rclk high
  // and the port idle. It returns at the first rising edge after the hold.
  task automatic hold_rclk(input real rise_ns);
    real period_ns;
    real hold_ns;
    if (rclk !== 1'b1 || access_open || reg_req === 1'b1 || request_slot)
      fail_now("rclk was to be held with the port busy");
    period_ns = 2.0 * RCLK_HALF_NS;
    hold_ns = rise_ns - ($realtime + time_to_rclk_fall() + RCLK_HALF_NS);
    hold_ns = round_ps(hold_ns - period_ns * $floor(hold_ns / period_ns));
    if (hold_ns >= period_ns)
      hold_ns = 0.0;
    rclk_hold_ns = hold_ns;
    @(posedge rclk);
  endtask

  // One calibration access against the end of a memory test, raised so that its first core step falls in the clk
  // cycle that begins `offset` edges after the edge at which DONE sets. A refused access leaves CAL_ERROR set, and
  // a performed one leaves it clear.
  task automatic done_trial(input bit write, input int offset, output bit refused);
    logic [31:0] staging;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] expected_read;
    logic [31:0] status;
    logic [31:0] unused;
    logic [63:0] value;
    logic [63:0] expected;
    longint start_edge;
    longint planned_start;
    longint running_edge;
    longint done_edge;
    longint step_delay;
    longint target;
    longint sampled_edge;
    real start_ns;
    real sample_ns;
    real sampled_ns;
    int word;
    int detections;
    string point;
    string access;

    point = done_point(offset);
    word = int'(draw(pick_state) % 256);
    staging = distinct_value(TEST_PATTERN);
    data = distinct_value(staging);

    // stage the low half, or make the last calibration read distinct
    if (write) begin
      reg_write_word(cal_low(word), staging);
      access = $sformatf("CAL_HI write of %h to word %0d (staging %h)", data, word, staging);
    end else begin
      write_word(word, {data, staging});
      reg_check(cal_low(word), staging, 32'hffffffff, read_data);
      access = $sformatf("CAL_LO read of word %0d (last read %h)", word, staging);
    end

    // Start the test with its sampling rclk edge as far ahead of a clk edge as the timed access will have, so that both
    // cross the synchronizers alike. Two rclk periods ahead is the first sampling time that a hold, a raise at the
    // falling edge after it and the next rise can reach.
    detections = mbist_detections;
    mbist_arm(1'b0);
    @(posedge rclk);
    planned_start = first_sampled_edge($realtime + 4.0 * RCLK_HALF_NS);
    hold_rclk(sampling_time(planned_start));
    mbist_access_open = 1'b1;
    fork
      reg_access(1'b1, MBIST, start_data(), 1'b0, unused);
      begin
        wait (access_open);
        @(posedge rclk);
        start_edge = clk_cycle + 1;
        start_ns = $realtime;
      end
    join
    mbist_access_open = 1'b0;
    mbist_ack_edge = clk_cycle;
    if (!sampled_as_planned(start_edge, start_ns, planned_start))
      fail_now($sformatf("%s %s was sampled at %0.3f ns before clk edge %0d, planned at %0.3f ns before edge %0d",
                         "the start write of the trial at", point, start_ns, start_edge, sampling_time(planned_start),
                         planned_start));
    mbist_await_hold(detections, $sformatf("the start write of the trial at %s", point));
    if (mbist_detections == detections)
      fail_now($sformatf("the trial at %s has no hold of cov_ready to time its access from", point));

    // The bench sees cov_ready low first one edge after it fell, which was one edge after RUNNING set. The start
    // acted in the cycle before RUNNING set, and the timed access crosses the same synchronizers at the same rclk
    // phase, so its first step follows its sampling edge by the same delay.
    running_edge = mbist_first_edge - 2;
    done_edge = running_edge + mbist_cycles;
    step_delay = running_edge - 1 - start_edge;
    target = done_edge + offset - step_delay;
    if (step_delay < 0 || step_delay * clk_step_ns > 8.0 * RCLK_HALF_NS)
      fail_now($sformatf("the start write set RUNNING %0d clk edges after the front end sampled it", step_delay + 1));

    // bring an rclk rising edge to one rclk period before the sampling time
    sample_ns = sampling_time(target);
    @(posedge rclk);
    hold_rclk(sample_ns);
    while ($realtime + 2.0 * RCLK_HALF_NS < sample_ns - TIME_TOLERANCE_NS)
      @(posedge rclk);
    if ($realtime + 2.0 * RCLK_HALF_NS > sample_ns + TIME_TOLERANCE_NS)
      fail_now($sformatf("no rclk edge samples the %s at clk edge %0d", access, target));

    // raise the access at the next falling edge
    fork
      reg_access(write, write ? cal_high(word) : cal_low(word), data, 1'b0, read_data);
      begin
        wait (access_open);
        @(posedge rclk);
        sampled_edge = clk_cycle + 1;
        sampled_ns = $realtime;
      end
    join
    if (!sampled_as_planned(sampled_edge, sampled_ns, target))
      fail($sformatf("the %s was sampled at %0.3f ns before clk edge %0d, planned at %0.3f ns before edge %0d", access,
                     sampled_ns, sampled_edge, sample_ns, target));

    // read the outcome
    reg_access(1'b0, STATUS, '0, 1'b0, status);
    read_word(word, value);
    refused = (status[3] === 1'b1);
    if ((status & ~CAL_ERROR) !== '0 || $isunknown(status))
      fail($sformatf("STATUS reads %h after the %s at %s, expected CAL_ERROR alone or 0", status, access, point));
    if (mbist_held)
      fail($sformatf("cov_ready is still held after the %s at %s", access, point));
    else if (mbist_end_edge != done_edge + 2)
      fail($sformatf("cov_ready rose at edge %0d, expected %0d from the trial's DONE edge %0d", mbist_end_edge - 1,
                     done_edge + 1, done_edge));

    // judge against both outcomes
    if (write) begin
      expected = refused ? {TEST_PATTERN, TEST_PATTERN} : {data, staging};
      if (value !== expected)
        fail($sformatf("%s at %s: CAL_ERROR %b and the word reads %h, expected %h", access, point, status[3], value,
                       expected));
      $display("%s: %s at %s, STATUS %h, word %h", run_name, access, point, status, value);
    end else begin
      expected_read = refused ? '0 : TEST_PATTERN;
      if (read_data !== expected_read)
        fail($sformatf("%s at %s returned %h with CAL_ERROR %b, expected %h", access, point, read_data, status[3],
                       expected_read));
      if (value !== {TEST_PATTERN, TEST_PATTERN})
        fail($sformatf("word %0d reads %h after the %s at %s, expected the test's pattern", word, value, access,
                       point));
      $display("%s: %s at %s returned %h, STATUS %h", run_name, access, point, read_data, status);
    end

    // clear CAL_ERROR and check the report of the test
    reg_write_word(STATUS, CAL_ERROR);
    reg_check(STATUS, 32'h0, 32'hffffffff, status);
    reg_check(MBIST, mbist_report, 32'hffffffff, status);
  endtask

  // Sweep a CAL_HI write and then a CAL_LO read across the end of the memory test, one test a point. Each trial
  // times its access from the delay that its own start write showed at cov_ready, so the first steps land one clk
  // cycle apart on every cycle from DONE-3 to DONE+4, whatever the synchronizers' delay. The two cycles that begin
  // at DONE and DONE+1 stay inside that span even if the start acted up to three cycles after its first step.
  task automatic done_sweep();
    logic [31:0] status;
    bit refused;
    int refusals;
    string access;
    $display("%s: calibration accesses against the end of the memory test, first steps from %s to %s", run_name,
             done_point(DONE_FIRST_STEP), done_point(DONE_LAST_STEP));

    // start with no swap pending and CAL_ERROR clear
    reg_access(1'b0, STATUS, '0, 1'b0, status);
    if (status[0] !== 1'b0)
      fail_now($sformatf("STATUS reads %h before the sweep, so the staging writes would be refused", status));
    reg_write_word(STATUS, CAL_ERROR);
    reg_check(STATUS, 32'h0, 32'hffffffff, status);

    for (int kind = 0; kind < 2; kind++) begin
      access = (kind == 0) ? "CAL_HI writes" : "CAL_LO reads";
      refusals = 0;
      for (int offset = DONE_FIRST_STEP; offset <= DONE_LAST_STEP; offset++) begin
        done_trial(kind == 0, offset, refused);
        refusals += refused;
      end
      $display("%s: %0d of %0d %s against DONE were refused", run_name, refusals,
               DONE_LAST_STEP - DONE_FIRST_STEP + 1, access);
    end
  endtask

  // State that a beat loaded in the cycle before must show. Beats loaded before a BLANK write's request rose keep
  // the old state, and those loaded after the write settled (its acknowledge rose, or the register reset that cut
  // it ended) take the new one. Those loaded in between may take either, with one switch point, which the first
  // beat that shows the written state fixes. After a core reset inside the write, beats start again from 0 with
  // a switch point of their own. A beat with zero dose shows BLANK set: the case has no zero beat but the blanked
  // ones, and a junk beat is taken as nonzero unless blanked.
  function automatic bit blank_state(input bit shown, input bit telling);
    real load_time;
    load_time = $realtime - clk_period;
    if (load_time < blank_request_time)
      return blank_old[0];

    // after the write settled, where a register reset cut leaves the new state to the first beat or the read
    if (load_time > blank_settle_time) begin
      if (blank_new == BLANK_UNKNOWN && telling)
        blank_new = blank_switched ? blank_target : int'(shown);
      if (blank_new == BLANK_UNKNOWN)
        return shown;
      return blank_new[0];
    end

    // after a core reset that cut the write
    if (load_time >= blank_reset_time) begin
      restart_beats++;
      if (!blank_restarted && telling && blank_target != 0 && shown) begin
        blank_restarted = 1'b1;
        restart_count = restart_beats - 1;
      end
      return blank_restarted ? blank_target[0] : 1'b0;
    end

    // while the write was open
    window_beats++;
    if (!blank_switched && telling && blank_target != blank_old && shown == blank_target[0]) begin
      blank_switched = 1'b1;
      switch_count = window_beats - 1;
    end
    return blank_switched ? blank_target[0] : blank_old[0];
  endfunction

  function automatic logic [4*LANES-1:0] blank_expected(input logic [4*LANES-1:0] unblanked);
    bit shown;
    shown = (dose_data === '0);
    if (shown)
      blanked_beats++;
    return blank_state(shown, unblanked != '0) ? '0 : unblanked;
  endfunction

  // a junk beat shows only its state
  function automatic void blank_junk_beat();
    bit shown;
    bit state;
    shown = (dose_data === '0);
    state = blank_state(shown, 1'b1);
    junk_beats++;
    if (shown)
      blanked_beats++;
    if (shown != state)
      fail($sformatf("junk beat with data %h after case position %0d, expected it %s", dose_data, case_position,
                     state ? "blanked" : "unblanked"));
  endfunction

  // A core reset clears BLANK. Inside an open write the beats start again, else every later one is unblanked.
  function automatic void blank_core_reset();
    if (blank_open) begin
      blank_reset_time = $realtime;
    end else begin
      blank_old = blank_new;
      blank_target = 0;
      blank_new = 0;
      blank_request_time = $realtime;
      blank_settle_time = $realtime;
      blank_reset_time = 1.0e15;
    end
  endfunction

  // note when the BLANK write settles
  always @(posedge reg_ack) begin
    if (blank_open)
      blank_settle_time = $realtime;
  end

  // open the record of a BLANK write as its request rises
  function automatic void blank_open_write(input bit value);
    blank_old = blank_new;
    blank_target = int'(value);
    blank_new = int'(value);
    blank_switched = 1'b0;
    blank_restarted = 1'b0;
    window_beats = 0;
    switch_count = -1;
    restart_beats = 0;
    restart_count = -1;
    blank_request_time = $realtime;
    blank_reset_time = 1.0e15;
    blank_settle_time = 1.0e15;
    blank_open = 1'b1;
  endfunction

  // report where the beats took the written state
  function automatic void blank_report(input string what, input int position);
    string text;
    if (window_beats == 0)
      text = "no beat loaded during the write";
    else if (blank_new == blank_old)
      text = $sformatf("%0d beats loaded during the write, no switch", window_beats);
    else if (switch_count >= 0)
      text = $sformatf("%0d beats loaded during the write, switch after %0d", window_beats, switch_count);
    else
      text = $sformatf("%0d beats loaded during the write, switch after them", window_beats);
    if (blank_reset_time < 1.0e14 && restart_count >= 0)
      text = $sformatf("%s; %0d after the core reset, switch after %0d", text, restart_beats, restart_count);
    else if (blank_reset_time < 1.0e14)
      text = $sformatf("%s; %0d after the core reset, switch after them", text, restart_beats);
    $display("%s: %s %0d to %0d at position %0d, %s", run_name, what, blank_old, blank_target, position, text);
  endfunction

  // write BLANK with junk in the other bits
  task automatic blank_write(input bit value);
    logic [31:0] data;
    logic [31:0] unused;
    int position;
    if (reg_req === 1'b1)
      fail_now("a BLANK write found the request already raised");
    if (!request_slot)
      @(negedge rclk);
    request_slot = 1'b1;
    data = draw(pick_state);
    data[0] = value;
    position = case_position;
    blank_open_write(value);
    reg_access(1'b1, BLANK, data, 1'b0, unused);
    blank_open = 1'b0;
    blank_report("BLANK", position);
  endtask

  // write BLANK once the running stream reaches a position, and require beats loaded during the write
  task automatic blank_at(input int position, input bit value);
    while (case_position < position)
      @(negedge clk);
    blank_write(value);
    if (window_beats == 0)
      fail($sformatf("no beat was loaded during the BLANK write at position %0d, so its switch went untested",
                     case_position));
  endtask

  // pull the core reset in the junk stream, then release it with an rclk falling edge in the first cycle after
  task automatic junk_core_reset();
    int sent_at_fall;
    @(negedge clk);
    sent_at_fall = free_sent;
    rst_n = 1'b0;
    core_fall_time = $realtime;
    repeat (RESET_CYCLES) @(negedge clk);
    if (sent_at_fall == 0)
      fail("no junk column was transferred before rst_n fell, so the stream was not running");
    $display("%s: %0d junk transfers before rst_n fell and %0d after, %0d junk beats", run_name, sent_at_fall,
             free_sent - sent_at_fall, junk_beats);
    free_stream = 1'b0;
    send_limit = case_position;
    while (!(time_to_rclk_fall() > (RELEASE_EDGES - 0.5) * clk_period &&
             time_to_rclk_fall() < (RELEASE_EDGES + 0.5) * clk_period))
      @(negedge clk);
    release_core_reset();
  endtask

  // Core reset in the running stream, from a case event. Junk columns follow the case's last transfer, rst_n
  // falls while they are taken, and the case goes on from the event's position after the release. When the blank
  // part has armed it, a BLANK write of 1 is raised in the junk stream and cut by the reset, and the stream runs
  // on while the write waits to be performed.
  task automatic stream_core_reset();
    logic [31:0] read_data;
    bit cut;
    cut = blank_cut_armed;
    blank_cut_armed = 1'b0;
    $display("%s: core reset in the running stream at position %0d, BLANK %0d", run_name, case_position, blank_new);
    junk_beats = 0;
    free_sent = 0;
    free_limit = MAX_TRANSFERS;
    free_stream = 1'b1;
    repeat (JUNK_CYCLES) @(negedge clk);
    if (!cut) begin
      junk_core_reset();
      reg_check(BLANK, 32'h0, 32'hffffffff, read_data);
      reg_check(STATUS, 32'h0, 32'hffffffff, read_data);
      return;
    end

    fork
      blank_write(1'b1);
      begin
        wait (blank_open);
        #(CORE_CUT_NS);
        junk_core_reset();
        send_limit = case_position + CUT_STREAM;
      end
    join
    if (blank_reset_time > 1.0e14)
      fail("the BLANK write was acknowledged before the core reset, so no cut was tested");
    if (restart_beats == 0)
      fail("no beat was loaded between the core reset and the acknowledge of the cut BLANK write");
  endtask

  // BLANK write cut by a register reset in the running stream, read back in the first rclk cycle after the reset
  task automatic blank_register_cut(input int position, input real cut_ns, output bit cut);
    logic [31:0] data;
    logic [31:0] read_data;
    real raised;
    bit value;
    string outcome;
    while (case_position < position)
      @(negedge clk);
    if (reg_req === 1'b1)
      fail_now("a cut BLANK write found the request already raised");
    if (!request_slot)
      @(negedge rclk);
    request_slot = 1'b0;
    value = !blank_new[0];
    data = draw(pick_state);
    data[0] = value;
    blank_open_write(value);
    blank_new = BLANK_UNKNOWN;
    drive_request(1'b1, BLANK, data);
    open_access(rclk_cycle + 1);
    raised = $realtime;
    while ($realtime - raised < cut_ns)
      #0.5;

    // reset the front end with the request dropped, as the host is reset too
    rrst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 12'(draw(junk_state));
    reg_wdata = draw(junk_state);
    repeat (2) @(posedge rclk);
    @(negedge rclk);
    rrst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge rclk);
    cut = !access_acked;
    if (cut)
      blank_settle_time = $realtime;
    blank_open = 1'b0;

    // read in the first rclk cycle after the reset, which every later beat must follow
    @(negedge rclk);
    request_slot = 1'b1;
    reg_access(1'b0, BLANK, '0, 1'b0, read_data);
    if (read_data !== {31'h0, value} && (read_data !== {31'h0, blank_old[0]} || !cut))
      fail($sformatf("read of BLANK after a %s write returned %h, expected %s", cut ? "cut" : "acknowledged",
                     read_data, cut ? "either state" : "the written one"));
    else if (blank_new != BLANK_UNKNOWN && read_data[0] != blank_new[0])
      fail($sformatf("beats loaded after the register reset show BLANK %0d, the read returns %0d", blank_new,
                     read_data[0]));
    else if (blank_switched && read_data[0] != value)
      fail($sformatf("beats switched to BLANK %0d during the cut write, the read returns %0d", value, read_data[0]));
    blank_new = int'(read_data[0]);

    // report the outcome
    if (!cut)
      outcome = "acknowledged before it";
    else if (blank_new == int'(value))
      outcome = "cut and performed";
    else
      outcome = "cut and not performed";
    blank_report($sformatf("register reset %0.1f ns after the request of a BLANK write, %s:", cut_ns, outcome),
                 position);
  endtask

  // write BLANK in the running stream around a band boundary that takes a swap
  task automatic blank_scenario(input int boundary);
    logic [31:0] read_data;

    // blank across the boundary under stalls
    blank_at(boundary - 300, 1'b1);
    reg_check(BLANK, 32'h1, 32'hffffffff, read_data);
    blank_at(boundary + 200, 1'b0);
    reg_check(BLANK, 32'h0, 32'hffffffff, read_data);

    // reset the register port alone with BLANK set, then read in the first rclk cycle after it
    blank_at(boundary + 350, 1'b1);
    @(negedge rclk);
    $display("%s: register reset with BLANK set at position %0d", run_name, case_position);
    rrst_n = 1'b0;
    repeat (3) @(posedge rclk);
    @(negedge rclk);
    rrst_n = 1'b1;
    repeat (RELEASE_EDGES) @(negedge rclk);
    request_slot = 1'b1;
    reg_check(BLANK, 32'h1, 32'hffffffff, read_data);
    blank_at(boundary + 650, 1'b0);

    // write in a stall, which shows only at the next advance
    while (case_position < boundary + 750)
      @(negedge clk);
    force_stall = 1'b1;
    repeat (8) @(negedge clk);
    blank_write(1'b1);
    repeat (8) @(negedge clk);
    force_stall = 1'b0;
    blank_at(boundary + 850, 1'b0);
    reg_check(BLANK, 32'h0, 32'hffffffff, read_data);
    $display("%s: BLANK writes done at position %0d", run_name, case_position);
  endtask

  // Clear BLANK after the cut core reset, then reset the register port at swept times after BLANK writes. The
  // sweep starts before the front end samples the request, and must cut at least one write.
  task automatic register_cut_scenario(input int start);
    logic [31:0] read_data;
    real cut_ns [0:REGISTER_CUTS-1];
    bit cut;
    int cuts;
    cut_ns = '{3.0, 6.0, 9.0, 13.0};
    cuts = 0;
    reg_check(BLANK, 32'h1, 32'hffffffff, read_data);
    blank_at(start + 400, 1'b0);
    for (int i = 0; i < REGISTER_CUTS; i++) begin
      blank_register_cut(start + 550 + 150 * i, cut_ns[i], cut);
      cuts += cut;
    end
    if (cuts == 0)
      fail("no register reset cut its BLANK write");
    if (blank_new != 0)
      blank_at(start + 1150, 1'b0);
    reg_check(BLANK, 32'h0, 32'hffffffff, read_data);
    $display("%s: cut BLANK writes done at position %0d", run_name, case_position);
  endtask

  // number of events from one position to another
  function automatic int events_within(input int first, input int last);
    int count;
    count = 0;
    for (int i = 0; i < event_total; i++)
      if (event_position(i) >= first && event_position(i) <= last)
        count++;
    return count;
  endfunction

  // play the blank case with the testbench's own BLANK writes in the stretches that the case leaves free
  task automatic run_blank();
    int start;
    int finish;
    int boundary;
    int resets [0:1];
    int found;

    // find the stretch around a band boundary, and the two core resets in the running stream
    start = -1;
    for (int i = 0; i + 1 < event_total && start < 0; i++) begin
      if (event_op(i) == OP_CORE_RESET)
        break;
      boundary = (event_position(i) / COLUMNS + 1) * COLUMNS;
      if (boundary - event_position(i) >= BLANK_LEAD && event_position(i + 1) - boundary >= BLANK_TAIL) begin
        start = event_position(i);
        finish = event_position(i + 1);
      end
    end
    if (start < 0)
      fail_now("the blank case has no event-free stretch around a band boundary");
    found = 0;
    for (int i = 0; i < event_total; i++) begin
      if (event_op(i) == OP_STREAM_RESET && found < 2)
        resets[found] = event_position(i);
      if (event_op(i) == OP_STREAM_RESET)
        found++;
    end
    if (found != 2)
      fail_now($sformatf("the blank case has %0d core resets in the running stream, expected 2", found));
    if (events_within(resets[0] - BLANK_SET_LEAD - 1, resets[0] - 1) != 0 ||
        events_within(resets[1], resets[1] + BLANK_QUIET - 1) != 1)
      fail_now("the blank case has events where the testbench writes BLANK around its core resets");
    $display("%s: BLANK writes in the stream from position %0d to %0d, band boundary at %0d", run_name, start,
             finish, boundary);

    // writes across the boundary
    play_case(start);
    fork
      play_case(finish - 1);
      blank_scenario(boundary);
    join

    // BLANK set before the first core reset in the running stream
    play_case(resets[0] - BLANK_SET_LEAD - 1);
    fork
      play_case(resets[0] - 1);
      blank_at(resets[0] - BLANK_SET_LEAD, 1'b1);
    join
    play_case(resets[0]);

    // the second core reset cuts a BLANK write, and register resets cut more after it
    blank_cut_armed = 1'b1;
    play_case(resets[1]);
    fork
      play_case(resets[1] + BLANK_QUIET - 1);
      register_cut_scenario(resets[1]);
    join
    play_case(transfer_total);
  endtask

  // Second part of a run: both domains reset as at the start of a run, then the blank case with its own stimulus.
  task automatic play_blank_part();
    logic [31:0] read_data;
    part_first_error = error_count;
    run_name = {full_name, " blank"};
    case_name = "blank";
    stall_mode = 1;
    stall_percent = 20;
    gap_percent = 5;
    measure_throughput = 1'b0;
    background_pending = 1'b0;
    stall_state = seeded(1);
    gap_state = seeded(2);
    junk_state = seeded(3);
    pick_state = seeded(4);

    // start the stream and register port records again
    case_position = 0;
    send_limit = 0;
    stopped_position = -1;
    event_index = 0;
    beat_index = 0;
    stall_left = 0;
    gap_left = 0;
    force_stall = 1'b0;
    force_ready = 0;
    free_stream = 1'b0;
    ready_low_cycles = 0;
    stream_cycles = 0;
    access_count = 0;
    ack_count = 0;
    repeat_count = 0;
    repeat_compared = 0;
    blank_run = 1'b1;
    $display("%s: clk period %0.3f ns, rclk period %0.1f ns", run_name, clk_period, 2.0 * RCLK_HALF_NS);

    load_case();
    $display("%s: power-up reset", run_name);
    power_up_reset();
    reg_check(INFO, INFO_VALUE, 32'hffffffff, read_data);
    reg_check(STATUS, 32'h0, 32'hffffffff, read_data);
    run_blank();
    finish_case();
  endtask

  // load one case folder
  task automatic load_case();
    string folder;
    folder = {CASE_FOLDER, case_name, "/"};
    for (int i = 0; i < 3; i++)
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[0][32] !== 1'b0 || counts[1][32] !== 1'b0 || counts[2][32] !== 1'b0)
      fail_now({"cannot read ", folder, "counts.hex"});
    transfer_total = int'(counts[0][31:0]);
    beat_total = int'(counts[1][31:0]);
    event_total = int'(counts[2][31:0]);
    if (transfer_total > MAX_TRANSFERS - 1 || beat_total > MAX_BEATS - 1 || event_total > MAX_EVENTS - 1)
      fail_now($sformatf("case %s is larger than the bench holds", case_name));

    // mark the ends so that a short or long file shows
    input_words[transfer_total] = '1;
    output_words[beat_total] = '1;
    event_words[event_total] = '1;
    if (transfer_total > 0) begin
      input_words[transfer_total - 1] = '1;
      $readmemh({folder, "input.hex"}, input_words);
    end
    if (beat_total > 0) begin
      output_words[beat_total - 1] = '1;
      $readmemh({folder, "output.hex"}, output_words);
    end
    if (event_total > 0) begin
      event_words[event_total - 1] = '1;
      $readmemh({folder, "events.hex"}, event_words);
    end
    if ((transfer_total > 0 && input_words[transfer_total - 1][8*LANES] !== 1'b0) ||
        input_words[transfer_total][8*LANES] !== 1'b1)
      fail_now({"input.hex of ", case_name, " does not hold the counted transfers"});
    if ((beat_total > 0 && output_words[beat_total - 1][4*LANES] !== 1'b0) ||
        output_words[beat_total][4*LANES] !== 1'b1)
      fail_now({"output.hex of ", case_name, " does not hold the counted beats"});
    if ((event_total > 0 && event_words[event_total - 1][128] !== 1'b0) || event_words[event_total][128] !== 1'b1)
      fail_now({"events.hex of ", case_name, " does not hold the counted events"});
    $display("%s: case %s with %0d transfers, %0d beats and %0d events", run_name, case_name, transfer_total,
             beat_total, event_total);
  endtask

  // Read the expected memory test results, and choose the report of the stuck cell that the run plants, if any.
  task automatic load_test_report();
    string path;
    string names [0:6];
    int sram;
    int faults;
    path = {CASE_FOLDER, "mbist/report.hex"};
    names = '{"u_cal0", "u_cal1", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_error_row"};
    for (int i = 0; i <= MAX_FAULTS + 3; i++)
      report_lines[i] = '1;
    $readmemh(path, report_lines);
    if (report_lines[0][64] !== 1'b0 || report_lines[1][64] !== 1'b0 || report_lines[2][64] !== 1'b0)
      fail_now({"cannot read ", path});
    mbist_cycles = longint'(report_lines[0][31:0]);
    mbist_report = report_lines[1][31:0];
    faults = int'(report_lines[2][31:0]);
    if (faults > MAX_FAULTS || report_lines[3 + faults][64] !== 1'b1 ||
        (faults > 0 && report_lines[2 + faults][64] !== 1'b0))
      fail_now({path, " does not hold the counted faults"});
    if (fault_set > 0) begin
      load_fault_set();
      return;
    end
    if (!fault_planted)
      return;

    sram = -1;
    for (int i = 0; i < 7; i++)
      if (names[i] == fault_name)
        sram = i;
    if (sram < 0)
      fail_now($sformatf("+sram_fault=%s names no macro", fault_name));
    for (int i = 0; i < faults; i++) begin
      if (report_lines[3 + i][63:32] == {8'(sram), 8'(fault_word), 8'(fault_bit), 8'(fault_value)}) begin
        mbist_report = report_lines[3 + i][31:0];
        $display("%s: stuck-at-%0d cell planted in %s word %0d bit %0d, expected report %h (%s)", run_name,
                 fault_value, fault_name, fault_word, fault_bit, mbist_report, mbist_fields(mbist_report));
        return;
      end
    end
    fail_now($sformatf("%s has no report for the stuck cell in %s word %0d bit %0d at %0d", path, fault_name,
                       fault_word, fault_bit, fault_value));
  endtask

  // Read the fault set that the run plants: its report, and the halves of the u_cal1 words that the test leaves
  // other than the background, which the register port reads as shadow words after the test.
  task automatic load_fault_set();
    string path;
    int record;
    int last;
    bit found;
    path = {CASE_FOLDER, "mbist/fault_sets.hex"};
    for (int i = 0; i < SET_RECORDS; i++)
      set_records[i] = '1;
    $readmemh(path, set_records);
    found = 1'b0;
    record = 0;
    while (record < SET_RECORDS && set_records[record][64] === 1'b0) begin
      last = record + int'(set_records[record][47:40]);
      if (set_records[record][63:56] == 8'h00 && int'(set_records[record][55:48]) == fault_set) begin
        found = 1'b1;
        mbist_report = set_records[record][31:0];
        for (int i = record + 1; i <= last && i < SET_RECORDS; i++) begin
          if (set_records[i][63:56] == 8'h03) begin
            if (left_count >= MAX_LEFT || set_records[i][55:48] != 8'h01)
              fail_now($sformatf("%s: set %0d has a left word that the bench cannot read back", path, fault_set));
            left_address[left_count] = CAL_BASE + 12'(2 * int'(set_records[i][47:40]) + int'(set_records[i][32]));
            left_value[left_count] = set_records[i][31:0];
            left_count++;
          end
        end
      end
      record = last + 1;
    end
    if (!found)
      fail_now($sformatf("+sram_fault_set=%0d names no set in %s", fault_set, path));
    $display("%s: fault set %0d planted, expected report %h (%s), %0d halves of shadow words to read back", run_name,
             fault_set, mbist_report, mbist_fields(mbist_report), left_count);
  endtask

  // choose the case and the stimulus of the run
  task automatic set_up_run();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";

    // name the run by its plusargs, and every message by the run and its part
    full_name = $sformatf("test=%s", test_name);
    if ($test$plusargs("seed="))
      full_name = $sformatf("%s,seed=%0d", full_name, seed);
    if (then_name != "")
      full_name = {full_name, ",then=", then_name};
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      fault_planted = 1'b1;
      if (!$value$plusargs("sram_fault_word=%d", fault_word) || !$value$plusargs("sram_fault_bit=%d", fault_bit) ||
          !$value$plusargs("sram_fault_value=%d", fault_value))
        fail_now("+sram_fault needs +sram_fault_word, +sram_fault_bit and +sram_fault_value");
      full_name = $sformatf("%s,sram_fault=%s,sram_fault_word=%0d,sram_fault_bit=%0d,sram_fault_value=%0d", full_name,
                            fault_name, fault_word, fault_bit, fault_value);
    end
    if ($value$plusargs("sram_fault_set=%d", fault_set)) begin
      if (fault_planted)
        fail_now("+sram_fault_set and +sram_fault plant faults together");
      if (fault_set <= 0)
        fail_now("+sram_fault_set needs a set number from 1");
      fault_planted = 1'b1;
      full_name = $sformatf("%s,sram_fault_set=%0d", full_name, fault_set);
    end
    run_name = {full_name, " base"};
    if (then_name != "" && then_name != "blank")
      fail_now($sformatf("unknown second part '%s'", then_name));
    stall_state = seeded(1);
    gap_state = seeded(2);
    junk_state = seeded(3);
    pick_state = seeded(4);
    case_name = test_name;
    case (test_name)
      "workload": begin
        measure_throughput = 1'b1;
      end
      "stalls": begin
        case_name = "workload";
        stall_mode = (seed % 2 == 0) ? 2 : 1;
        stall_percent = 20;
      end
      "gaps": begin
        case_name = "workload";
        gap_percent = 10;
      end
      "calibration": begin
        stall_mode = 1;
        stall_percent = 20;
      end
      "reload": begin
        stall_mode = 1;
        stall_percent = 10;
        gap_percent = 5;
      end
      "edges": begin
        stall_mode = 1;
        stall_percent = 10;
      end
      "core_reset": begin
        stall_mode = 1;
        stall_percent = 20;
      end
      "register_reset": begin
        case_name = "workload";
        gap_percent = 20;
        background_pending = 1'b1;
      end
      "registers": begin
      end
      "frames": begin
        stall_mode = 2;
        gap_percent = 5;
      end
      "swap_boundary": begin
        stall_mode = 1;
        stall_percent = 20;
        gap_percent = 5;
      end
      default: begin
        fail_now($sformatf("unknown test '%s'", test_name));
      end
    endcase
    $display("%s: clk period %0.3f ns, rclk period %0.1f ns", run_name, clk_period, 2.0 * RCLK_HALF_NS);
  endtask

  // reset both domains from power-up, with an access made during the core reset
  task automatic power_up_reset();
    logic [31:0] read_data;
    #0.1;
    rst_n = 1'b0;
    rrst_n = 1'b0;
    core_fall_time = $realtime;
    repeat (RESET_CYCLES) @(negedge clk);
    repeat (3) @(negedge rclk);
    rrst_n = 1'b1;
    repeat (2) @(negedge rclk);
    release_request = 1'b1;
    reg_check(INFO, INFO_VALUE, 32'hffffffff, read_data);
    wait (!release_request);
    repeat (8) @(negedge clk);
  endtask

  // wait for the last beats and check the totals
  task automatic finish_case();
    real figure;
    quiesce();
    repeat (16) @(negedge clk);
    if (case_position != transfer_total)
      fail($sformatf("%0d transfers made, the case has %0d", case_position, transfer_total));
    if (event_index != event_total)
      fail($sformatf("%0d events performed, the case has %0d", event_index, event_total));
    if (beat_index != beat_total)
      fail($sformatf("%0d beats seen, expected %0d", beat_index, beat_total));
    if (access_open)
      fail($sformatf("%s is still outstanding", access_text));
    if (background_pending)
      fail("the register reset scenario found no stream segment to run in");
    if (mbist_expect || mbist_held)
      fail("a memory test start is still outstanding at the end of the case");
    if (repeat_compared != repeat_count)
      fail($sformatf("%0d of %0d repeated beats compared", repeat_compared, repeat_count));
    if (start_cuts > 0 && started_before_cut == 0)
      fail($sformatf("none of %0d start writes cut by a core reset started the test before the reset", start_cuts));
    if (stall_mode != 0)
      $display("%s: dose_ready was low in %0d of %0d cycles", run_name, ready_low_cycles, stream_cycles);
    if (measure_throughput) begin
      if (window_end <= window_start)
        fail("throughput window not reached");
      else begin
        figure = real'(THROUGHPUT_BEATS * LANES) / real'(window_end - window_start);
        $display("%s: %0d beats in %0d cycles after the pipeline filled", run_name, THROUGHPUT_BEATS,
                 window_end - window_start);
        $display("FIGURE pixels_per_cycle %0.3f", figure);
        if (figure < real'(LANES))
          fail($sformatf("throughput %0.3f pixels a cycle, expected %0d", figure, LANES));
      end
    end
    if (blank_run)
      $display("FIGURE blanked_beats %0d", blanked_beats);
  endtask

  // run the register resets beside the stream
  initial begin
    forever begin
      wait (scenario_request);
      register_reset_scenario();
      scenario_request = 1'b0;
    end
  end

  // release the power-up core reset while a register access waits
  initial begin
    forever begin
      wait (release_request);
      repeat (6) @(negedge rclk);
      @(negedge clk);
      release_core_reset();
      release_request = 1'b0;
    end
  end

  // pull the core reset in a stall once a register read is outstanding
  initial begin
    forever begin
      wait (stall_reset_request);
      wait (access_open);
      #(5.0 * RCLK_HALF_NS);
      @(negedge clk);
      rst_n = 1'b0;
      core_fall_time = $realtime;
      repeat (RESET_CYCLES) @(negedge clk);
      send_limit = case_position;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (12) @(negedge clk);
      force_stall = 1'b0;
      stall_reset_request = 1'b0;
    end
  end

  initial begin
    logic [31:0] read_data;
    set_up_run();
    load_case();
    load_test_report();
    $display("%s: power-up reset", run_name);
    power_up_reset();
    reg_check(INFO, INFO_VALUE, 32'hffffffff, read_data);
    reg_check(STATUS, 32'h0, 32'hffffffff, read_data);
    case (test_name)
      "core_reset": run_core_reset();
      "registers": begin
        register_map_checks();
        swap_race_checks();
        play_case(transfer_total);
        done_sweep();
      end
      "register_reset": begin
        for (int offset = 0; offset < 10; offset++)
          cut_after_core_reset(offset);
        mbist_register_reset_checks();
        play_case(transfer_total);
      end
      "edges": begin
        mbist_before_case();
        play_case(transfer_total);
      end
      default: begin
        if (fault_planted)
          mbist_before_case();
        play_case(transfer_total);
      end
    endcase
    finish_case();
    if (then_name == "blank") begin
      part_totals();
      play_blank_part();
    end
    end_run();
  end

endmodule
