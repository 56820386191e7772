// Single-port 128x64 memory wrapper

module bpc_sram_128x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // Clock the macro only in a cycle that accesses it. The read path relies on read
    // data holding until the next access, so chip_enable must come straight from a register.
    wire macro_clk;

    bpc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (macro_clk),
        .ce_in   (chip_enable)
    );

endmodule
