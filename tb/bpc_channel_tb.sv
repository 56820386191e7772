// BPC channel testbench
`timescale 1ns/1ps

module bpc_channel_tb;

  localparam int LANES = 10;
  localparam int F = 11 + LANES;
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
  localparam int THROUGHPUT_START = 256;
  localparam int THROUGHPUT_BEATS = 2048;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] INFO = 12'h002;
  localparam logic [11:0] CAL_BASE = 12'h400;
  localparam int RACE_WORD = 200;
  localparam int RACE_POINTS = 10;
  localparam logic [31:0] INFO_VALUE = (F << 8) | LANES;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_CORE_RESET = 8'h03;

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

  int error_count = 0;

  // stop the run
  function automatic void end_run();
    $display("%s: %0d of %0d transfers, %0d of %0d beats, %0d of %0d events, %0d acknowledges for %0d accesses, %0d errors",
             run_name, case_position, transfer_total, beat_index, beat_total, event_index, event_total,
             ack_count, access_count, error_count);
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

  // time to the next falling rclk edge
  function automatic real time_to_rclk_fall();
    real now_ns;
    real period_ns;
    real fall_ns;
    now_ns = $realtime;
    period_ns = 2.0 * RCLK_HALF_NS;
    fall_ns = RCLK_PHASE_NS + period_ns + period_ns * $ceil((now_ns - RCLK_PHASE_NS - period_ns) / period_ns);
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

  initial begin
    #(RCLK_PHASE_NS);
    forever #(RCLK_HALF_NS) rclk = ~rclk;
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

    // drop ready by the run's pattern
    if (force_stall) begin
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
    core_fall_edges = fall_count(rst_n, core_fall_edges, core_rise_edges);
    core_rise_edges = rise_count(rst_n, core_rise_edges);
    core_held = reset_held(rst_n, core_fall_edges, core_rise_edges);
    if (core_held_before)
      core_judged = 1'b1;
    if (core_held)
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
      progress++;
    end else if (core_judged && dose_valid === 1'b1) begin
      if (beat_index >= beat_total) begin
        fail($sformatf("extra beat %0d with data %h, expected only %0d beats", beat_index, dose_data, beat_total));
      end else begin
        expected = output_words[beat_index][4*LANES-1:0];
        if (dose_data !== expected)
          fail($sformatf("beat %0d mismatch: dose_data %h, expected %h (column %0d since core reset)", beat_index,
                         dose_data, expected, due_far_column));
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
    if (core_held) begin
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

  // core reset from the case, with an access in the first clk cycle after it
  task automatic case_core_reset();
    logic [31:0] status;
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
    reg_check(STATUS, 32'h0, 32'hffffffff, status);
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
        if ((read_data & mask) !== (data & mask))
          fail($sformatf("event %0d: read of 0x%03h returned %h, expected %h under mask %h", index, address,
                         read_data, data, mask));
      end
      OP_CORE_RESET: begin
        case_core_reset();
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
    unmapped = '{12'h003, 12'h0ff, 12'h3ff, 12'h600, 12'h7ff, 12'h800, 12'h801, 12'hfff};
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

  // load one case folder
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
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

  // choose the case and the stimulus of the run
  task automatic set_up_run();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_name = $sformatf("test=%s", test_name);
    if ($test$plusargs("seed="))
      run_name = $sformatf("test=%s,seed=%0d", test_name, seed);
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
      "frame_top": begin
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
      end
      "register_reset": begin
        for (int offset = 0; offset < 10; offset++)
          cut_after_core_reset(offset);
        play_case(transfer_total);
      end
      default: play_case(transfer_total);
    endcase
    finish_case();
    end_run();
  end

endmodule
