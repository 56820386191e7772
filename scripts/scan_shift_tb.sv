// Scan shift testbench
`timescale 1ns/1ps
`ifndef DUT
`define DUT bpc_channel
`endif

module scan_shift_tb;
  localparam integer CHAINS = 8;
  localparam integer EXTRA_BITS = 64;

  reg clk = 1'b0;
  reg rclk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire cov_ready;
  wire dose_valid;
  wire [31:0] dose_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  `DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .cov_valid(1'b0),
    .cov_data(64'd0),
    .cov_ready(cov_ready),
    .dose_valid(dose_valid),
    .dose_data(dose_data),
    .dose_ready(1'b0),
    .rclk(rclk),
    .rrst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz, rclk apart in phase
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #5 rclk = ~rclk;
  end

  // Read the chain table
  reg [31:0] table_words [0:3*CHAINS-1];
  integer lengths [0:CHAINS-1];
  reg [CHAINS-1:0] on_rclk;
  reg [CHAINS-1:0] parity;
  string table_file;
  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[3*chain]) || table_words[3*chain] == 0) begin
        $fatal(1, "scan shift: chain %0d has no length in %s", chain, table_file);
      end
      lengths[chain] = table_words[3*chain];
      on_rclk[chain] = table_words[3*chain+1][0];
      parity[chain] = table_words[3*chain+2][0];
      $display("scan shift: chain %0d, %0d flops on %s, parity %0d",
               chain, lengths[chain], on_rclk[chain] ? "rclk" : "clk", parity[chain]);
    end
  end

  // Pattern bit k of a chain
  function automatic bit pattern_bit(input int chain, input int k);
    bit [31:0] x;
    x = (k + 1) * 32'h9E3779B9 ^ (chain + 1) * 32'h85EBCA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  // Shift each chain on its own clock and compare at scan_out
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  reg [CHAINS-1:0] done = '0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire shift_clock = on_rclk[chain] ? rclk : clk;
    integer cycle = 0;
    initial begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    always @(negedge shift_clock) begin
      if (lengths[chain] > 0 && !done[chain]) begin
        if (cycle >= lengths[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== (pattern_bit(chain, cycle - lengths[chain]) ^ parity[chain])) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 5) begin
              $error("scan shift: chain %0d, bit %0d: scan_out %b, expected %b", chain,
                     cycle - lengths[chain], scan_out[chain],
                     pattern_bit(chain, cycle - lengths[chain]) ^ parity[chain]);
            end
          end
        end
        scan_in[chain] <= pattern_bit(chain, cycle);
        cycle = cycle + 1;
        if (cycle >= 2 * lengths[chain] + EXTRA_BITS) begin
          done[chain] <= 1'b1;
        end
      end
    end
  end

  // Report each chain once all have shifted
  initial begin
    int failed;
    wait (&done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan shift: %0d of %0d chains FAILED", failed, CHAINS);
    end
    $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100ms;
    $fatal(1, "scan shift: timed out");
  end
endmodule
