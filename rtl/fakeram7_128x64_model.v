// Simulation model of fakeram7_128x64

module fakeram7_128x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [6:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] memory [0:127];

    integer word;

    // An unknown enable, write enable or address spoils the whole array, as in the kit's SRAM models.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (^{we_in, addr_in} === 1'bx) begin
                for (word = 0; word < 128; word = word + 1) begin
                    memory[word] <= 64'bx;
                end
                rd_out <= 64'bx;
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out <= 64'bx;
            end else begin
                rd_out <= memory[addr_in];
            end
        end else if (ce_in === 1'b0) begin
            rd_out <= 64'bx;
        end else begin
            for (word = 0; word < 128; word = word + 1) begin
                memory[word] <= 64'bx;
            end
            rd_out <= 64'bx;
        end
    end

endmodule
