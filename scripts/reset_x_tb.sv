// Four-state reset testbench
`timescale 1ns/1ps
`ifndef DUT
`define DUT bpc_channel
`endif

module reset_x_tb;
  localparam integer CORE_CYCLES = 1500;
  localparam integer RESET_CYCLES = 20;

  reg clk = 1'b0;
  reg rclk = 1'b0;
  reg rst_n = 1'b0;
  reg rrst_n = 1'b0;
  reg cov_valid = 1'b0;
  reg [63:0] cov_data = 64'd0;
  reg dose_ready = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire cov_ready;
  wire dose_valid;
  wire [31:0] dose_data;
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
      cov_data = {$urandom, $urandom};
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
    $finish;
  end
endmodule
