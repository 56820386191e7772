// Error-diffusion quantizer lane

module bpc_quantizer #(
    parameter LANE = 0
) (
    input  wire       clk,
    input  wire       enable,
    input  wire       scan_en,
    input  wire [9:0] value,
    input  wire       first_column,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0] error_above,
    input  wire [5:0] error_above_left,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0] level,
    output wire [5:0] error,
    output wire [5:0] error_previous
);

    wire gated_clk;

    // gate the lane clock
    bpc_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // skew the value by the lane number
    wire [11*LANE+10:0] skew_chain;

    assign skew_chain[10:0] = {first_column, value};

    genvar stage;

    generate
        for (stage = 0; stage < LANE; stage = stage + 1) begin : g_skew
            reg [10:0] skew_q;

            always @(posedge gated_clk) begin
                skew_q <= skew_chain[11*stage +: 11];
            end

            assign skew_chain[11*stage+11 +: 11] = skew_q;
        end
    endgenerate

    wire [9:0] lane_value = skew_chain[11*LANE +: 10];
    wire       lane_first_column = skew_chain[11*LANE+10];

    reg [3:0] level_q;
    reg [5:0] error_q;
    reg [5:0] error_previous_q;

    // Each signed term is offset to be unsigned, the carry by 16 and each
    // quarter error by 8. The offsets add up to the rounding half of 32, so the
    // sum is q + 32, which is never negative.

    // offset the carry and the upper errors
    wire [4:0] carry_term = lane_first_column ? 5'b10000 : {~error_q[5], error_q[4:1]};
    wire [3:0] above_term = {~error_above[5], error_above[4:2]};
    wire [3:0] above_left_term = lane_first_column ? 4'b1000 : {~error_above_left[5], error_above_left[4:2]};

    // add the diffused errors
    wire [10:0] biased = {1'b0, lane_value} + {6'd0, carry_term} + {7'd0, above_term} + {7'd0, above_left_term};

    // The biased sum is at most 1084, so bit 10 is set exactly when q is 992 or
    // more, where the level stops at 15 and the error at +31. Below that the
    // error is the low six bits less 32.

    // limit the level and the error
    wire       saturated = biased[10];
    wire [3:0] next_level = saturated ? 4'd15 : biased[9:6];
    wire [5:0] next_error = saturated ? 6'd31 : {~biased[5], biased[4:0]};

    always @(posedge gated_clk) begin
        level_q <= next_level;
        error_q <= next_error;
        error_previous_q <= error_q;
    end

    assign level = level_q;
    assign error = error_q;
    assign error_previous = error_previous_q;

endmodule
