// Deskew and dose output

module bpc_dose_out #(
    parameter LANES = 10
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               enable,
    input  wire               advance,
    input  wire               reset,
    input  wire               core_reset_n,
    input  wire               blank,
    input  wire [4*LANES-1:0] level,
    output wire               dose_valid,
    output wire [4*LANES-1:0] dose_data
);

    localparam integer FILL_ADVANCES = 11 + LANES;
    localparam [4:0] FILL = FILL_ADVANCES[4:0];

    // gate the deskew clock
    wire gated_clk;

    bpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // delay lane i by LANES-1-i advances
    wire [4*LANES-1:0] aligned;

    genvar lane;
    genvar stage;

    generate
        for (lane = 0; lane < LANES - 1; lane = lane + 1) begin : g_deskew
            reg [3:0] delay_q [0:LANES-2-lane];

            always @(posedge gated_clk) begin
                delay_q[0] <= level[4*lane +: 4];
            end

            for (stage = 1; stage < LANES - 1 - lane; stage = stage + 1) begin : g_stage
                always @(posedge gated_clk) begin
                    delay_q[stage] <= delay_q[stage-1];
                end
            end

            assign aligned[4*lane +: 4] = delay_q[LANES-2-lane];
        end
    endgenerate

    assign aligned[4*(LANES-1) +: 4] = level[4*(LANES-1) +: 4];

    // count advances until the first beat
    reg [4:0] fill_q;
    wire      filled;

    assign filled = (fill_q == FILL);

    always @(posedge clk) begin
        if (reset) begin
            fill_q <= 5'd0;
        end else if (advance & ~filled) begin
            fill_q <= fill_q + 5'd1;
        end
    end

    // Blank ahead of the load multiplexer, never between the register and its pin, so the
    // output timing is kept.
    wire [4*LANES-1:0] shown;

    assign shown = blank ? {4*LANES{1'b0}} : aligned;

    // load the output port registers
    reg [4*LANES-1:0] dose_data_q;
    reg               dose_valid_q;

    always @(posedge clk) begin
        if (advance) begin
            dose_data_q <= shown;
        end
    end

    // Take the synchronized reset itself rather than the region copy, so dose_valid falls
    // one edge after cov_ready does.
    always @(posedge clk) begin
        if (!core_reset_n) begin
            dose_valid_q <= 1'b0;
        end else begin
            dose_valid_q <= advance & filled;
        end
    end

    assign dose_valid = dose_valid_q;
    assign dose_data = dose_data_q;

endmodule
