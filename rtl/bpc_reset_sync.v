// Reset synchronizer

module bpc_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg first_stage;
    reg second_stage;

    // assert at once, release on the second edge
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Build the test-mode bypass from kit cells. Synthesis turns a written
    // mux into a glitch-free form whose extra term keeps the raw reset in
    // the structure of the logic even with test_mode at 0, and the crossing
    // check then sees an unsynchronized reset.
    wire test_mode_n;

    INVx1_ASAP7_75t_R u_test_mode_inverter (
        .A (test_mode),
        .Y (test_mode_n)
    );

    wire released_n;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (reset_n_in),
        .B1 (test_mode_n),
        .B2 (second_stage),
        .Y  (released_n)
    );

    // Pass the reset through two plain flops, so that its assertion also
    // reaches the synchronous reset logic at a clock edge. An asynchronous
    // fall would reach the registers of one access on either side of an edge.
    reg first_timed;
    reg second_timed;

    always @(posedge clk) begin
        first_timed <= released_n;
        second_timed <= first_timed;
    end

    assign reset_n_out = second_timed;

endmodule
