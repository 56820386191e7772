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

    // pass the raw reset in test mode
    assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
