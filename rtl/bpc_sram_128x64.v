// Single-port 128x64 memory wrapper

module bpc_sram_128x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data,
    input  wire        reset,
    input  wire        mbist_select,
    input  wire        mbist_enable,
    input  wire        mbist_write,
    input  wire [7:0]  mbist_address,
    input  wire        mbist_data,
    input  wire        mbist_background,
    output wire        mbist_fail
);

    // stage the controller's operation beside the macro
    reg       select_q;
    reg       t_enable_q;
    reg       t_write_q;
    reg [7:0] t_address_q;
    reg       t_data_q;
    reg       t_background_q;
    reg       compare_q;
    reg       compare_data_q;
    reg       compare_background_q;
    reg       fail_q;

    // The memory test's registers see a clock edge only while the controller's select or
    // this wrapper's copy of it is 1, or in the unit's reset, so the copy takes the
    // controller's reset value from any start state.
    wire mbist_clk;

    bpc_clock_gate u_mbist_gate (
        .clk         (clk),
        .enable      (mbist_select | select_q | reset),
        .test_enable (test_enable),
        .gated_clk   (mbist_clk)
    );

    // The macro has 128 words: the test's operations on words 128 to 255 would reach
    // words 0 to 127 again, so they leave the macro idle and are not compared.

    // "0" is the background word and "1" its inverse; the alternating background's
    // "0" has the even bits set.
    wire [63:0] test_word;
    (* keep *) wire [63:0] compared_data;
    wire [31:0] even_data;
    wire [31:0] odd_data;
    wire        even_expected;
    wire        odd_expected;
    wire        miscompare;
    wire        test_chip_enable;
    genvar      bit_pair;

    assign test_word = {64{t_data_q}} ^ ({32{2'b01}} & {64{t_background_q}});
    assign test_chip_enable = t_enable_q & ~t_address_q[7];

    // The select opens the read data into the compare, so the stream's reads leave it still.
    // Kept as a net, or synthesis reduces the read data first and gates only the result.
    assign compared_data = read_data & {64{select_q}};

    // Every even bit expects one value and every odd bit the other, so each half
    // miscompares when it is not all ones (expecting 1) or not all zeros (expecting 0).
    generate
        for (bit_pair = 0; bit_pair < 32; bit_pair = bit_pair + 1) begin : g_split
            assign even_data[bit_pair] = compared_data[2*bit_pair];
            assign odd_data[bit_pair] = compared_data[2*bit_pair+1];
        end
    endgenerate

    assign even_expected = compare_data_q ^ compare_background_q;
    assign odd_expected = compare_data_q;
    assign miscompare = (even_expected ? ~(&even_data) : (|even_data)) |
                        (odd_expected ? ~(&odd_data) : (|odd_data));

    always @(posedge mbist_clk) begin
        select_q <= mbist_select;
        t_enable_q <= mbist_enable;
        t_write_q <= mbist_write;
        t_address_q <= mbist_address;
        t_data_q <= mbist_data;
        t_background_q <= mbist_background;
        compare_q <= test_chip_enable & ~t_write_q;
        compare_data_q <= t_data_q;
        compare_background_q <= t_background_q;
        fail_q <= compare_q & miscompare;
    end

    assign mbist_fail = fail_q;

    // The static select picks the stream's registers or the test stage for every macro
    // input. The macro's clock gate takes the selected enable, so the macro is clocked
    // only in a cycle that accesses it, and the enable still comes from a register.
    wire        macro_enable;
    wire        macro_write;
    wire [6:0]  macro_address;
    wire [63:0] macro_data;

    assign macro_enable = select_q ? test_chip_enable : chip_enable;
    assign macro_write = select_q ? t_write_q : write_enable;
    assign macro_address = select_q ? t_address_q[6:0] : address;
    assign macro_data = select_q ? test_word : write_data;

    // Clock the macro only in a cycle that accesses it. The read path relies on read
    // data holding until the next access.
    wire macro_clk;

    bpc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (macro_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .rd_out  (read_data),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (macro_data),
        .clk     (macro_clk),
        .ce_in   (macro_enable)
    );

endmodule
