// Memory test report testbench
`timescale 1ns/1ps

module mbist_report_tb;
  localparam integer LANES = 10;
  localparam integer RESET_CYCLES = 20;
  localparam integer TEST_CYCLES = 5125;
  localparam integer POLL_LIMIT = 200;
  localparam [11:0] MBIST = 12'h008;

  reg clk = 1'b0;
  reg rclk = 1'b0;
  reg rst_n = 1'b0;
  reg rrst_n = 1'b0;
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

  bpc_channel dut (
    .clk(clk),
    .rst_n(rst_n),
    .cov_valid(1'b0),
    .cov_data({8*LANES{1'b0}}),
    .cov_ready(cov_ready),
    .dose_valid(dose_valid),
    .dose_data(dose_data),
    .dose_ready(1'b1),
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

  // Count the clk cycles with cov_ready low once the start is written
  reg counting = 1'b0;
  integer ready_low = 0;

  always @(posedge clk) begin
    if (counting && cov_ready === 1'b0) begin
      ready_low = ready_low + 1;
    end
  end

  // Access a register through the port's handshake
  // The request drops at the edge after reg_ack is seen high, because a
  // request still high after that edge starts another access.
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
      $fatal(1, "mbist report: FAILED, no acknowledge for address 0x%03h within 20 rclk cycles", address);
    end
    read_data = reg_rdata;
    @(negedge rclk);
    reg_req = 1'b0;
  endtask

  // Name a macro by its index in FAIL and FIRST_SRAM
  function automatic string sram_name(input integer index);
    case (index)
      0: return "u_cal0";
      1: return "u_cal1";
      2: return "u_bank0";
      3: return "u_bank1";
      4: return "u_bank2";
      5: return "u_bank3";
      6: return "u_error_row";
      default: return "none";
    endcase
  endfunction

  function automatic string fail_names(input logic [6:0] fails);
    string names;
    names = "";
    for (int index = 0; index < 7; index++) begin
      if (fails[index]) begin
        names = {names, (names.len() > 0) ? "," : "", sram_name(index)};
      end
    end
    return (names.len() > 0) ? names : "none";
  endfunction

  logic [31:0] status;
  integer polls;

  initial begin
    // release both resets
    repeat (RESET_CYCLES) @(negedge clk);
    repeat (2) @(negedge rclk);
    rst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (4) @(negedge rclk);
    $display("mbist report: resets released at %0t", $time);

    // read the idle register
    register_access(1'b0, MBIST, 32'd0, status);
    $display("mbist report: MBIST 0x%08h before the start", status);
    if (status !== 32'd0) begin
      $fatal(1, "mbist report: FAILED, MBIST reads 0x%08h after reset, expected 0", status);
    end

    // start the test and poll until DONE
    counting = 1'b1;
    register_access(1'b1, MBIST, 32'd1, status);
    $display("mbist report: start written at %0t", $time);
    polls = 0;
    do begin
      register_access(1'b0, MBIST, 32'd0, status);
      polls = polls + 1;
      if ($isunknown(status)) begin
        $fatal(1, "mbist report: FAILED, MBIST reads 0x%08h with unknown bits", status);
      end
    end while (status[1] !== 1'b1 && polls < POLL_LIMIT);
    if (status[1] !== 1'b1) begin
      $fatal(1, "mbist report: FAILED, DONE not set after %0d reads of MBIST", polls);
    end
    repeat (4) @(posedge clk);
    counting = 1'b0;
    $display("mbist report: DONE after %0d reads at %0t, cov_ready low for %0d clk cycles", polls, $time, ready_low);

    // print the report and its fields
    $display("mbist report: MBIST 0x%08h", status);
    $display("mbist report: RUNNING %0d DONE %0d PASS %0d FAIL 0x%02h (%s) FIRST_SRAM %0d (%s) FIRST_BACKGROUND %0d FIRST_ADDRESS 0x%02h FIRST_ELEMENT %0d",
             status[0], status[1], status[2], status[10:4], fail_names(status[10:4]),
             status[14:12], status[10:4] != 0 ? sram_name(status[14:12]) : "none",
             status[15], status[23:16], status[26:24]);

    // judge what the register alone promises
    if (ready_low != TEST_CYCLES) begin
      $error("mbist report: FAILED, cov_ready low for %0d clk cycles, expected %0d", ready_low, TEST_CYCLES);
    end
    if (status[2] !== (status[10:4] == 7'd0)) begin
      $error("mbist report: FAILED, PASS %0d disagrees with FAIL 0x%02h", status[2], status[10:4]);
    end
    if (status[31:27] !== 5'd0 || status[11] !== 1'b0 || status[3] !== 1'b0) begin
      $error("mbist report: FAILED, reserved bits set in 0x%08h", status);
    end
    $display("mbist report: finished");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $fatal(1, "mbist report: FAILED, no end after %0t", $time);
  end
endmodule
