// Memory built-in self-test controller
// background over all seven macros in parallel, one operation a cycle

module bpc_mbist #(
    parameter SRAMS = 7
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             core_reset,
    input  wire             start,
    output wire             running,
    output wire             select,
    output wire             op_enable,
    output wire             op_write,
    output wire [7:0]       op_address,
    output wire             op_data,
    output wire             op_background,
    input  wire [SRAMS-1:0] fail,
    output wire [31:0]      status
);

    reg running_q;

    // Open while the test runs, in the cycle of a start and during core reset, so
    // every register below takes its reset value from any start state.
    wire test_clk;

    bpc_clock_gate u_test_gate (
        .clk         (clk),
        .enable      (running_q | start | core_reset),
        .test_enable (scan_en),
        .gated_clk   (test_clk)
    );

    // march state: background, element, operation within the element, word
    reg       issue_q;
    reg       done_q;
    reg       background_q;
    reg [2:0] element_q;
    reg       phase_q;
    reg [7:0] address_q;

    // Elements 1 to 4 read and then write each word; 0 writes and 5 reads.
    // Elements 3 and 4 run down, the others up.
    wire       two_ops;
    wire       down;
    wire       write_now;
    wire       data_now;
    wire       last_word;
    wire       last_op;
    wire [2:0] next_element;
    wire       next_down;

    assign two_ops = (element_q != 3'd0) & (element_q != 3'd5);
    assign down = (element_q == 3'd3) | (element_q == 3'd4);
    assign write_now = (element_q == 3'd0) | (two_ops & phase_q);
    assign data_now = ((element_q == 3'd1) | (element_q == 3'd3)) ? phase_q :
                      ((element_q == 3'd2) | (element_q == 3'd4)) ? ~phase_q : 1'b0;
    assign last_word = down ? (address_q == 8'd0) : (address_q == 8'd255);
    assign last_op = last_word & (element_q == 3'd5) & background_q;
    assign next_element = (element_q == 3'd5) ? 3'd0 : element_q + 3'd1;
    assign next_down = (next_element == 3'd3) | (next_element == 3'd4);

    // operation registers sent to the wrappers, with the tag of each operation
    reg       op_enable_q;
    reg       op_write_q;
    reg [7:0] op_address_q;
    reg       op_data_q;
    reg       op_background_q;
    reg [2:0] op_element_q;
    reg       op_last_q;

    // Four stages of each operation's tag meet the fail bits of its read:
    // wrapper stage, macro read, wrapper compare and the input stage here.
    reg        tag_read_q [0:3];
    reg        tag_last_q [0:3];
    reg [7:0]  tag_address_q [0:3];
    reg [2:0]  tag_element_q [0:3];
    reg        tag_background_q [0:3];

    // report
    reg [SRAMS-1:0] fail_in_q;
    reg [SRAMS-1:0] fails_q;
    reg             first_q;
    reg [2:0]       first_sram_q;
    reg [7:0]       first_address_q;
    reg [2:0]       first_element_q;
    reg             first_background_q;

    // lowest macro index among the fail bits
    reg [2:0] fail_index;
    integer   i;

    always @(*) begin
        fail_index = 3'd0;
        for (i = SRAMS - 1; i >= 0; i = i - 1) begin
            if (fail_in_q[i]) begin
                fail_index = i[2:0];
            end
        end
    end

    wire start_now;
    wire record;

    assign start_now = start & ~running_q;
    assign record = tag_read_q[3] & (|fail_in_q);

    integer stage;

    always @(posedge test_clk) begin
        if (core_reset) begin
            running_q <= 1'b0;
            issue_q <= 1'b0;
            done_q <= 1'b0;
            background_q <= 1'b0;
            element_q <= 3'd0;
            phase_q <= 1'b0;
            address_q <= 8'd0;
            op_enable_q <= 1'b0;
            op_write_q <= 1'b0;
            op_last_q <= 1'b0;
            for (stage = 0; stage < 4; stage = stage + 1) begin
                tag_read_q[stage] <= 1'b0;
                tag_last_q[stage] <= 1'b0;
            end
            fails_q <= {SRAMS{1'b0}};
            first_q <= 1'b0;
            first_sram_q <= 3'd0;
            first_address_q <= 8'd0;
            first_element_q <= 3'd0;
            first_background_q <= 1'b0;
        end else if (start_now) begin
            running_q <= 1'b1;
            issue_q <= 1'b1;
            done_q <= 1'b0;
            background_q <= 1'b0;
            element_q <= 3'd0;
            phase_q <= 1'b0;
            address_q <= 8'd0;
            for (stage = 0; stage < 4; stage = stage + 1) begin
                tag_read_q[stage] <= 1'b0;
                tag_last_q[stage] <= 1'b0;
            end
            fails_q <= {SRAMS{1'b0}};
            first_q <= 1'b0;
            first_sram_q <= 3'd0;
            first_address_q <= 8'd0;
            first_element_q <= 3'd0;
            first_background_q <= 1'b0;
        end else begin
            // issue one operation a cycle
            op_enable_q <= issue_q;
            op_write_q <= issue_q & write_now;
            op_last_q <= issue_q & last_op;

            if (issue_q) begin
                if (two_ops & ~phase_q) begin
                    phase_q <= 1'b1;
                end else begin
                    phase_q <= 1'b0;
                    if (!last_word) begin
                        address_q <= down ? address_q - 8'd1 : address_q + 8'd1;
                    end else begin
                        element_q <= next_element;
                        address_q <= next_down ? 8'd255 : 8'd0;
                        if (element_q == 3'd5) begin
                            background_q <= 1'b1;
                            issue_q <= ~background_q;
                        end
                    end
                end
            end

            tag_read_q[0] <= op_enable_q & ~op_write_q;
            tag_last_q[0] <= op_last_q;
            for (stage = 1; stage < 4; stage = stage + 1) begin
                tag_read_q[stage] <= tag_read_q[stage-1];
                tag_last_q[stage] <= tag_last_q[stage-1];
            end

            // record the first miscompare and every macro that miscompares
            if (record) begin
                fails_q <= fails_q | fail_in_q;
                if (!first_q) begin
                    first_q <= 1'b1;
                    first_sram_q <= fail_index;
                    first_address_q <= tag_address_q[3];
                    first_element_q <= tag_element_q[3];
                    first_background_q <= tag_background_q[3];
                end
            end
            if (tag_last_q[3]) begin
                running_q <= 1'b0;
                done_q <= 1'b1;
            end
        end
    end

    // Address, data and tags need no reset: the enable and read flags above qualify them.
    integer step;

    always @(posedge test_clk) begin
        op_address_q <= address_q;
        op_data_q <= data_now;
        op_background_q <= background_q;
        op_element_q <= element_q;
        tag_address_q[0] <= op_address_q;
        tag_element_q[0] <= op_element_q;
        tag_background_q[0] <= op_background_q;
        for (step = 1; step < 4; step = step + 1) begin
            tag_address_q[step] <= tag_address_q[step-1];
            tag_element_q[step] <= tag_element_q[step-1];
            tag_background_q[step] <= tag_background_q[step-1];
        end
        fail_in_q <= fail;
    end

    wire pass;

    assign pass = done_q & ~(|fails_q);

    assign running = running_q;
    assign select = running_q;
    assign op_enable = op_enable_q;
    assign op_write = op_write_q;
    assign op_address = op_address_q;
    assign op_data = op_data_q;
    assign op_background = op_background_q;
    assign status = {5'd0, first_element_q, first_address_q, first_background_q, first_sram_q,
                     1'b0, fails_q, 1'b0, pass, done_q, running_q};

endmodule
