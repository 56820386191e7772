// Simulation model of fakeram_256x64

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] memory [0:255];

    integer word;

    // A bench run may plant one stuck-at cell in one macro, in bits that the stream never
    // reads, so that the memory test sees a miscompare:
    //   +sram_fault=NAME +sram_fault_word=W +sram_fault_bit=B +sram_fault_value=V
    // NAME is the wrapper's instance name (u_cal0 ... u_error_row), matched against this
    // model's own instance path, so it holds in the RTL and in every netlist.
    reg        fault_on;
    integer    fault_word;
    integer    fault_bit;
    integer    fault_value;

    initial begin : plant_fault
        string target;
        string here;
        integer at;
        fault_on = 1'b0;
        fault_word = 0;
        fault_bit = 0;
        fault_value = 0;
        if ($value$plusargs("sram_fault=%s", target)) begin
            here = $sformatf("%m");
            target = {target, ".u_macro"};
            for (at = 0; at + target.len() <= here.len(); at = at + 1) begin
                if (here.substr(at, at + target.len() - 1) == target) begin
                    fault_on = 1'b1;
                end
            end
            if (fault_on) begin
                if (!$value$plusargs("sram_fault_word=%d", fault_word)
                    || !$value$plusargs("sram_fault_bit=%d", fault_bit)
                    || !$value$plusargs("sram_fault_value=%d", fault_value)) begin
                    $error("sram_fault needs sram_fault_word, sram_fault_bit and sram_fault_value");
                end
            end
        end
    end

    // the stored word with the planted cell forced
    function [63:0] with_fault(input [63:0] value, input [7:0] word_address);
        begin
            with_fault = value;
            if (fault_on && ({24'd0, word_address} == fault_word[31:0])) begin
                with_fault[fault_bit] = fault_value[0];
            end
        end
    endfunction

    // An unknown enable, write enable or address spoils the whole array, as in the kit's model.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (^{we_in, addr_in} === 1'bx) begin
                for (word = 0; word < 256; word = word + 1) begin
                    memory[word] <= 64'bx;
                end
                rd_out <= 64'bx;
            end else if (we_in) begin
                memory[addr_in] <= with_fault(wd_in, addr_in);
                rd_out <= 64'bx;
            end else begin
                rd_out <= with_fault(memory[addr_in], addr_in);
            end
        end else if (ce_in === 1'b0) begin
            rd_out <= 64'bx;
        end else begin
            for (word = 0; word < 256; word = word + 1) begin
                memory[word] <= 64'bx;
            end
            rd_out <= 64'bx;
        end
    end

endmodule
