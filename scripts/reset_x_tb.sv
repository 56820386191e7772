// Four-state reset testbench
`timescale 1ns/1ps
`ifndef DUT
`define DUT bpc_channel
`endif

module reset_x_tb;
  localparam integer LANES = 10;
  localparam integer F = 11 + LANES;
  localparam integer BAND = 1024;
  localparam integer WORDS = 256;
  localparam integer CORE_CYCLES = 1500;
  localparam integer RESET_CYCLES = 20;

  reg clk = 1'b0;
  reg rclk = 1'b0;
  reg rst_n = 1'b0;
  reg rrst_n = 1'b0;
  reg cov_valid = 1'b0;
  reg [8*LANES-1:0] cov_data = '0;
  reg dose_ready = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire cov_ready;
  wire dose_valid;
  wire [4*LANES-1:0] dose_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  `DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .cov_valid(cov_valid),
    .cov_data(cov_data),
    .cov_ready(cov_ready),
    .dose_valid(dose_valid),
    .dose_data(dose_data),
    .dose_ready(dose_ready),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks at 1 GHz and 100 MHz
  always #0.5 clk = ~clk;
  initial begin
    #2.3;
    forever #5 rclk = ~rclk;
  end

  // Count the unknown control outputs after reset
  integer core_checks = 0;
  integer register_checks = 0;
  integer unknown = 0;
  integer unknown_data = 0;
  integer beats = 0;
  integer acks = 0;
  reg core_running = 1'b0;
  reg register_running = 1'b0;

  always @(negedge clk) begin
    if (core_running) begin
      core_checks = core_checks + 1;
      if ($isunknown(cov_ready) || $isunknown(dose_valid)) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $error("reset x: cov_ready %b, dose_valid %b at %0t", cov_ready, dose_valid, $time);
        end
      end
      if (dose_valid === 1'b1) begin
        beats = beats + 1;
        if ($isunknown(dose_data)) begin
          unknown_data = unknown_data + 1;
        end
      end
    end
  end

  always @(negedge rclk) begin
    if (register_running) begin
      register_checks = register_checks + 1;
      if ($isunknown(reg_ack)) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $error("reset x: reg_ack %b at %0t", reg_ack, $time);
        end
      end
    end
  end

  // Release both resets, then run traffic with stalls and register reads
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    repeat (2) @(negedge rclk);
    rst_n = 1'b1;
    rrst_n = 1'b1;
    $display("reset x: resets released at %0t", $time);
    fork
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        core_running = 1'b1;
      end
      begin
        repeat (3) @(posedge rclk);
        @(negedge rclk);
        register_running = 1'b1;
      end
    join
  end

  initial begin
    wait (core_running);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge clk);
      dose_ready = ($urandom % 5) != 0;
      cov_valid = ($urandom % 8) != 0;
      cov_data = {$urandom, $urandom, $urandom};
    end
    cov_valid = 1'b0;
    repeat (40) @(negedge clk);
    core_running = 1'b0;
  end

  initial begin
    wait (register_running);
    for (int access = 0; access < 4; access++) begin
      @(negedge rclk);
      reg_addr = 12'h001 + access % 2;
      reg_write = 1'b0;
      reg_req = 1'b1;
      fork : wait_ack
        begin
          @(posedge rclk iff reg_ack === 1'b1);
          acks++;
        end
        begin
          repeat (20) @(posedge rclk);
        end
      join_any
      disable wait_ack;
      @(negedge rclk);
      reg_req = 1'b0;
      repeat (2) @(negedge rclk);
    end
  end

  // Count transfers and number the beats
  // Inputs change at the falling edge, so a transfer is counted a quarter
  // period later, ahead of the rising edge that takes it. Beat n carries
  // stream column n.
  integer transfers = 0;
  integer beat_index = 0;
  integer swap_band = -1;
  integer frame_band = -1;
  integer frame_beats = 0;
  integer frame_unknown = 0;

  always @(negedge clk) begin
    #0.25;
    if (cov_valid === 1'b1 && cov_ready === 1'b1) begin
      transfers = transfers + 1;
    end
  end

  always @(negedge clk) begin
    if (dose_valid === 1'b1) begin
      if (frame_band >= 0 && beat_index >= BAND * frame_band && beat_index < BAND * (frame_band + 2)) begin
        frame_beats = frame_beats + 1;
        if ($isunknown(dose_data)) begin
          frame_unknown = frame_unknown + 1;
          if (frame_unknown <= 5) begin
            $error("reset x: beat %0d (band %0d, column %0d) has dose data %h",
                   beat_index, beat_index / BAND, beat_index % BAND, dose_data);
          end
        end
      end
      beat_index = beat_index + 1;
    end
  end

  // Take the revision that INFO must show
  integer revision = 0;

  initial begin
    if ($value$plusargs("revision=%d", revision)) begin
      $display("reset x: expecting revision %0d", revision);
    end
  end

  // Access a register through the port's handshake
  // The request is held until the edge after reg_ack is seen high and then
  // dropped, because a request still high after that edge starts another
  // access.
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    integer cycles;
    @(negedge rclk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge rclk);
      cycles = cycles + 1;
    end while (reg_ack !== 1'b1 && cycles < 20);
    if (reg_ack !== 1'b1) begin
      $fatal(1, "reset x: FAILED, no acknowledge for address 0x%03h within 20 rclk cycles", address);
    end
    read_data = reg_rdata;
    @(negedge rclk);
    reg_req = 1'b0;
  endtask

  // Read STATUS and compare
  task automatic expect_status(input logic [3:0] expected, input string when);
    logic [31:0] status;
    register_access(1'b0, 12'h001, 32'd0, status);
    $display("reset x: STATUS 0x%0h %s at transfer %0d", status, when, transfers);
    if (status !== {28'd0, expected}) begin
      $fatal(1, "reset x: FAILED, STATUS reads 0x%h %s, expected 0x%0h", status, when, expected);
    end
  endtask

  // Read a register that a core reset clears, and stop unless it is known and 0
  task automatic expect_zero_after_reset(input logic [11:0] address, input string name);
    logic [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    if (value !== 32'd0) begin
      $fatal(1, "reset x: FAILED, %s reads 0x%h after reset, expected 0", name, value);
    end
    $display("reset x: %s 0x%h after reset as expected", name, value);
  endtask

  // Choose the coverage of each transfer
  // The band before the frame start carries unknown coverage, standing for
  // any coverage, so that every stored line and the error row are unknown
  // when the frame starts.
  function automatic logic [8*LANES-1:0] coverage(input integer index);
    if (index / BAND == swap_band) begin
      return 'x;
    end
    if (index / BAND > frame_band) begin
      return '0;
    end
    return {$urandom, $urandom, $urandom};
  endfunction

  // Stream with stalls and gaps up to a transfer count
  task automatic stream_to(input integer target);
    while (1) begin
      @(negedge clk);
      if (transfers >= target) begin
        break;
      end
      dose_ready = ($urandom % 5) != 0;
      cov_valid = ($urandom % 8) != 0;
      cov_data = coverage(transfers);
    end
    cov_valid = 1'b0;
    dose_ready = 1'b1;
  endtask

  // Load one calibration set, swap, start a frame
  logic [31:0] cal_low [0:WORDS-1];
  logic [31:0] cal_high [0:WORDS-1];

  task automatic frame_run;
    logic [31:0] read_data;
    logic signed [7:0] offset_x;
    logic signed [7:0] offset_y;
    logic signed [7:0] center_coefficient;
    logic signed [7:0] edge_coefficient;
    logic signed [7:0] corner_coefficient;

    core_running = 1'b1;
    register_running = 1'b1;
    dose_ready = 1'b1;

    // check the idle state, the sizes and the revision
    expect_status(4'b0000, "before the calibration load");
    register_access(1'b0, 12'h002, 32'd0, read_data);
    if (read_data !== {8'd0, 8'(revision), 8'(F), 8'(LANES)}) begin
      $fatal(1, "reset x: FAILED, INFO reads 0x%h, expected LANES %0d, F %0d and REV %0d", read_data, LANES, F, revision);
    end
    $display("reset x: INFO 0x%h, REV %0d as expected", read_data, revision);

    // BLANK exists from revision 1 on and MBIST from revision 2, both 0 after reset
    if (revision > 0) begin
      expect_zero_after_reset(12'h003, "BLANK");
    end
    if (revision > 1) begin
      expect_zero_after_reset(12'h008, "MBIST");
    end

    // write every shadow word, low half first
    for (int word = 0; word < WORDS; word++) begin
      offset_x = $urandom_range(64) - 32;
      offset_y = $urandom_range(64) - 32;
      center_coefficient = $urandom_range(100, 40);
      edge_coefficient = -$urandom_range(16);
      corner_coefficient = -$urandom_range(8);
      cal_low[word] = {17'd0, offset_y[6:0], 1'b0, offset_x[6:0]};
      cal_high[word] = {8'd0, corner_coefficient, edge_coefficient, center_coefficient};
      register_access(1'b1, 12'h400 + 2 * word, cal_low[word], read_data);
      register_access(1'b1, 12'h401 + 2 * word, cal_high[word], read_data);
    end

    // read back the last word
    register_access(1'b0, 12'h400 + 2 * (WORDS - 1), 32'd0, read_data);
    if (read_data !== cal_low[WORDS-1]) begin
      $fatal(1, "reset x: FAILED, CAL_LO of word %0d reads 0x%h, written 0x%h", WORDS - 1, read_data, cal_low[WORDS-1]);
    end
    register_access(1'b0, 12'h401 + 2 * (WORDS - 1), 32'd0, read_data);
    if (read_data !== cal_high[WORDS-1]) begin
      $fatal(1, "reset x: FAILED, CAL_HI of word %0d reads 0x%h, written 0x%h", WORDS - 1, read_data, cal_high[WORDS-1]);
    end
    $display("reset x: %0d calibration words loaded into the shadow macro at %0t", WORDS, $time);

    // request the swap with the stream idle
    // With n transfers made, the swap is taken at the column-1 transfer of
    // band (n + 1022) / 1024, and the band after it reads only the new set.
    register_access(1'b1, 12'h000, 32'd1, read_data);
    expect_status(4'b0001, "after the swap request");
    swap_band = (transfers + BAND - 2) / BAND;
    frame_band = swap_band + 1;
    $display("reset x: swap requested after %0d transfers, taken in band %0d, frame start in band %0d",
             transfers, swap_band, frame_band);

    // request the frame from inside the swap band
    stream_to(BAND * swap_band + BAND / 2);
    register_access(1'b1, 12'h000, 32'd2, read_data);
    expect_status(4'b0011, "after the frame request");

    // pause inside the frame band
    stream_to(BAND * frame_band + BAND / 2);
    expect_status(4'b0100, "inside the frame band");

    // finish the frame band, send a zero band and push out its last beats
    stream_to(BAND * (frame_band + 2) + F);
    repeat (40) @(negedge clk);
    core_running = 1'b0;
    register_running = 1'b0;
    $display("reset x: %0d transfers and %0d beats in all, %0d beats from band %0d checked (%0d with unknown data), control outputs on %0d core and %0d register cycles",
             transfers, beat_index, frame_beats, frame_band, frame_unknown, core_checks, register_checks);
  endtask

  // Judge once the traffic has ended
  initial begin
    wait (core_running);
    wait (!core_running);
    register_running = 1'b0;
    $display("reset x: %0d core cycles and %0d register cycles checked, %0d beats (%0d with unknown data), %0d register acknowledges",
             core_checks, register_checks, beats, unknown_data, acks);
    if (core_checks == 0 || register_checks == 0) begin
      $fatal(1, "reset x: nothing was checked");
    end
    if (unknown > 0) begin
      $fatal(1, "reset x: FAILED, %0d checks saw an unknown control output", unknown);
    end
    $display("reset x: no unknown control output after reset");

    frame_run();
    if (unknown > 0) begin
      $fatal(1, "reset x: FAILED, %0d checks saw an unknown control output", unknown);
    end
    if (frame_beats != 2 * BAND) begin
      $fatal(1, "reset x: FAILED, %0d beats from band %0d seen, expected %0d", frame_beats, frame_band, 2 * BAND);
    end
    if (frame_unknown > 0) begin
      $fatal(1, "reset x: FAILED, %0d of %0d beats from band %0d have unknown dose data", frame_unknown, frame_beats, frame_band);
    end
    $display("reset x: known dose data on all %0d beats from band %0d, the frame start after the swap", frame_beats, frame_band);
    $finish;
  end
endmodule
