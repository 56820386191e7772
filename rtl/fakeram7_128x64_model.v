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

    // A bench run may also plant a set of faults in several macros, again in bits that the
    // stream never reads: +sram_fault_set=N takes set N of tests/cases/mbist/fault_sets.hex,
    // which model/make_cases.py writes. A record names its macro by its index in MBIST.FAIL,
    // and each instance keeps the records of the wrapper that its own instance path holds.
    // A stuck cell holds one bit at its value. A coupling fault acts on a write that moves
    // its aggressor bit from the other value to its value, and then writes its effect (0 or
    // 1) into the victim bit, or inverts the victim bit (effect 2).
    localparam integer SET_RECORDS = 256;
    localparam integer SET_FAULTS = 8;

    reg [64:0] set_records [0:SET_RECORDS-1];
    integer    stuck_count;
    integer    stuck_word [0:SET_FAULTS-1];
    integer    stuck_bit [0:SET_FAULTS-1];
    reg        stuck_value [0:SET_FAULTS-1];
    integer    coupling_count;
    integer    aggressor_word [0:SET_FAULTS-1];
    integer    aggressor_bit [0:SET_FAULTS-1];
    reg        aggressor_value [0:SET_FAULTS-1];
    integer    victim_word [0:SET_FAULTS-1];
    integer    victim_bit [0:SET_FAULTS-1];
    integer    victim_effect [0:SET_FAULTS-1];
    integer    coupling;
    reg [63:0] written;

    initial begin : plant_fault_set
        string  names [0:6];
        string  here;
        string  target;
        integer set;
        integer own;
        integer record;
        integer last;
        integer found;
        integer at;
        integer index;
        reg [7:0] kind;
        reg       mine;
        stuck_count = 0;
        coupling_count = 0;
        if ($value$plusargs("sram_fault_set=%d", set)) begin
            // find this instance's index among the wrappers
            names = '{"u_cal0", "u_cal1", "u_bank0", "u_bank1", "u_bank2", "u_bank3",
                      "u_error_row"};
            here = $sformatf("%m");
            own = -1;
            for (index = 0; index < 7; index = index + 1) begin
                target = {names[index], ".u_macro"};
                for (at = 0; at + target.len() <= here.len(); at = at + 1) begin
                    if (here.substr(at, at + target.len() - 1) == target) begin
                        own = index;
                    end
                end
            end

            // Walk the sets. A header gives its set's number and how many records follow.
            for (record = 0; record < SET_RECORDS; record = record + 1) begin
                set_records[record] = {65{1'b1}};
            end
            $readmemh("tests/cases/mbist/fault_sets.hex", set_records);
            found = 0;
            record = 0;
            while (record < SET_RECORDS && set_records[record][64] === 1'b0) begin
                last = record + {24'd0, set_records[record][47:40]};
                if (last >= SET_RECORDS) begin
                    last = SET_RECORDS - 1;
                end
                if (set_records[record][63:56] == 8'h00
                    && set_records[record][55:48] == set[7:0]) begin
                    found = 1;
                    for (index = record + 1; index <= last; index = index + 1) begin
                        kind = set_records[index][63:56];
                        mine = (set_records[index][55:48] == own[7:0]);
                        if (mine && kind == 8'h01 && stuck_count < SET_FAULTS) begin
                            stuck_word[stuck_count] = {24'd0, set_records[index][47:40]};
                            stuck_bit[stuck_count] = {24'd0, set_records[index][39:32]};
                            stuck_value[stuck_count] = set_records[index][24];
                            stuck_count = stuck_count + 1;
                        end else if (mine && kind == 8'h02 && coupling_count < SET_FAULTS) begin
                            aggressor_word[coupling_count] = {24'd0, set_records[index][47:40]};
                            aggressor_bit[coupling_count] = {24'd0, set_records[index][39:32]};
                            aggressor_value[coupling_count] = set_records[index][24];
                            victim_word[coupling_count] = {24'd0, set_records[index][23:16]};
                            victim_bit[coupling_count] = {24'd0, set_records[index][15:8]};
                            victim_effect[coupling_count] = {24'd0, set_records[index][7:0]};
                            coupling_count = coupling_count + 1;
                        end
                    end
                end
                record = last + 1;
            end
            if (found == 0) begin
                $error("sram_fault_set=%0d names no set in tests/cases/mbist/fault_sets.hex", set);
            end
        end
    end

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
    function [63:0] with_fault(input [63:0] value, input [6:0] word_address);
        integer entry;
        begin
            with_fault = value;
            if (fault_on && ({25'd0, word_address} == fault_word[31:0])) begin
                with_fault[fault_bit] = fault_value[0];
            end
            for (entry = 0; entry < stuck_count; entry = entry + 1) begin
                if ({25'd0, word_address} == stuck_word[entry][31:0]) begin
                    with_fault[stuck_bit[entry]] = stuck_value[entry];
                end
            end
        end
    endfunction

    // An unknown enable, write enable or address spoils the whole array, as in the kit's SRAM models.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (^{we_in, addr_in} === 1'bx) begin
                for (word = 0; word < 128; word = word + 1) begin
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
            for (word = 0; word < 128; word = word + 1) begin
                memory[word] <= 64'bx;
            end
            rd_out <= 64'bx;
        end

        // act on the victims of the set's couplings whose aggressor bit this write moves
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            written = with_fault(wd_in, addr_in);
            for (coupling = 0; coupling < coupling_count; coupling = coupling + 1) begin
                if ({25'd0, addr_in} == aggressor_word[coupling][31:0]
                    && memory[addr_in][aggressor_bit[coupling]] === ~aggressor_value[coupling]
                    && written[aggressor_bit[coupling]] === aggressor_value[coupling]) begin
                    if (victim_effect[coupling] == 2) begin
                        memory[victim_word[coupling]][victim_bit[coupling]] <=
                            ~memory[victim_word[coupling]][victim_bit[coupling]];
                    end else begin
                        memory[victim_word[coupling]][victim_bit[coupling]] <=
                            victim_effect[coupling][0];
                    end
                end
            end
        end
    end

endmodule
