// Coverage and resampled windows

module bpc_window #(
    parameter LANES = 10
) (
    input  wire                  clk,
    input  wire                  scan_en,
    input  wire                  enable,
    input  wire                  reset,
    input  wire                  transfer,
    input  wire [8*LANES-1:0]    cov_data,
    input  wire [39:0]           previous_coverage,
    input  wire [19:0]           previous_resampled,
    input  wire [10*LANES-1:0]   resampled,
    output wire [9:0]            column,
    output wire [39:0]           stored_coverage,
    output wire [288*LANES-1:0]  resampler_window,
    output wire [90*LANES-1:0]   deconv_window
);

    localparam LINES = LANES + 5;
    localparam COLUMN_BITS = 8 * LINES;
    localparam RESAMPLED_LINES = LANES + 2;

    // load the input register on a transfer
    reg [8*LANES-1:0] input_q;

    always @(posedge clk) begin
        if (transfer) begin
            input_q <= cov_data;
        end
    end

    // gate the window clock
    wire gated_clk;

    bpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // count columns as they enter
    reg [9:0] column_q;

    always @(posedge gated_clk) begin
        if (reset) begin
            column_q <= 10'd1023;
        end else begin
            column_q <= column_q + 10'd1;
        end
    end

    // decode the stripe masks one column ahead
    reg coverage_mask_left2_q;
    reg coverage_mask_left1_q;
    reg coverage_mask_right1_q;
    reg coverage_mask_right2_q;
    reg coverage_mask_right3_q;
    reg resampled_mask_left_q;
    reg resampled_mask_right_q;

    always @(posedge gated_clk) begin
        if (reset) begin
            coverage_mask_left2_q <= 1'b0;
            coverage_mask_left1_q <= 1'b0;
            coverage_mask_right1_q <= 1'b0;
            coverage_mask_right2_q <= 1'b0;
            coverage_mask_right3_q <= 1'b0;
            resampled_mask_left_q <= 1'b0;
            resampled_mask_right_q <= 1'b0;
        end else begin
            coverage_mask_left2_q <= (column_q == 10'd2) | (column_q == 10'd3);
            coverage_mask_left1_q <= (column_q == 10'd2);
            coverage_mask_right1_q <= (column_q == 10'd1);
            coverage_mask_right2_q <= (column_q == 10'd0) | (column_q == 10'd1);
            coverage_mask_right3_q <= (column_q == 10'd1023) | (column_q == 10'd0) | (column_q == 10'd1);
            resampled_mask_left_q <= (column_q == 10'd6);
            resampled_mask_right_q <= (column_q == 10'd5);
        end
    end

    // shift the coverage window
    reg [COLUMN_BITS-1:0] coverage_q [0:5];

    always @(posedge gated_clk) begin
        coverage_q[0] <= coverage_q[1];
        coverage_q[1] <= coverage_q[2];
        coverage_q[2] <= coverage_q[3];
        coverage_q[3] <= coverage_q[4];
        coverage_q[4] <= coverage_q[5];
        coverage_q[5] <= {input_q, previous_coverage};
    end

    // delay the stored resampled lines to the resampler output
    reg [19:0] previous_delay_q [0:5];
    reg [19:0] previous_right_q;
    reg [19:0] previous_center_q;
    reg [19:0] previous_left_q;

    always @(posedge gated_clk) begin
        previous_delay_q[0] <= previous_resampled;
        previous_delay_q[1] <= previous_delay_q[0];
        previous_delay_q[2] <= previous_delay_q[1];
        previous_delay_q[3] <= previous_delay_q[2];
        previous_delay_q[4] <= previous_delay_q[3];
        previous_delay_q[5] <= previous_delay_q[4];
        previous_right_q <= previous_delay_q[5];
        previous_center_q <= previous_right_q;
        previous_left_q <= previous_center_q;
    end

    // shift the resampled window
    reg [10*LANES-1:0] resampled_center_q;
    reg [10*LANES-1:0] resampled_left_q;

    always @(posedge gated_clk) begin
        resampled_center_q <= resampled;
        resampled_left_q <= resampled_center_q;
    end

    // mask columns outside the stripe
    wire [COLUMN_BITS-1:0] coverage_masked [0:5];

    assign coverage_masked[0] = coverage_q[0] & {COLUMN_BITS{~coverage_mask_left2_q}};
    assign coverage_masked[1] = coverage_q[1] & {COLUMN_BITS{~coverage_mask_left1_q}};
    assign coverage_masked[2] = coverage_q[2];
    assign coverage_masked[3] = coverage_q[3] & {COLUMN_BITS{~coverage_mask_right1_q}};
    assign coverage_masked[4] = coverage_q[4] & {COLUMN_BITS{~coverage_mask_right2_q}};
    assign coverage_masked[5] = coverage_q[5] & {COLUMN_BITS{~coverage_mask_right3_q}};

    wire [10*RESAMPLED_LINES-1:0] resampled_left;
    wire [10*RESAMPLED_LINES-1:0] resampled_center;
    wire [10*RESAMPLED_LINES-1:0] resampled_right;

    assign resampled_left = {resampled_left_q, previous_left_q} & {(10*RESAMPLED_LINES){~resampled_mask_left_q}};
    assign resampled_center = {resampled_center_q, previous_center_q};
    assign resampled_right = {resampled, previous_right_q} & {(10*RESAMPLED_LINES){~resampled_mask_right_q}};

    // slice the windows for each lane
    genvar lane;
    genvar line;
    genvar position;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            for (line = 0; line < 6; line = line + 1) begin : g_coverage_line
                for (position = 0; position < 6; position = position + 1) begin : g_coverage_column
                    assign resampler_window[288*lane + 8*(6*line+position) +: 8] = coverage_masked[position][8*(lane+line) +: 8];
                end
            end
            for (line = 0; line < 3; line = line + 1) begin : g_resampled_line
                assign deconv_window[90*lane + 10*(3*line) +: 10] = resampled_left[10*(lane+line) +: 10];
                assign deconv_window[90*lane + 10*(3*line+1) +: 10] = resampled_center[10*(lane+line) +: 10];
                assign deconv_window[90*lane + 10*(3*line+2) +: 10] = resampled_right[10*(lane+line) +: 10];
            end
        end
    endgenerate

    assign column = column_q;
    assign stored_coverage = coverage_q[0][8*LANES +: 40];

endmodule
