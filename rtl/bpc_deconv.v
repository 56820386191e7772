// Blur deconvolution lane

module bpc_deconv (
    input  wire        clk,
    input  wire        enable,
    input  wire        coefficient_load,
    input  wire        weight_load,
    input  wire        scan_en,
    input  wire [89:0] window,
    input  wire [23:0] coefficients,
    output wire [9:0]  result
);

    wire gated_clk;

    // gate the lane clock
    bpc_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // copy the coefficients once a beamlet
    wire       coefficient_clk;
    reg [23:0] coefficients_q;

    bpc_clock_gate u_coefficient_gate (
        .clk(clk),
        .enable(coefficient_load),
        .test_enable(scan_en),
        .gated_clk(coefficient_clk)
    );

    always @(posedge coefficient_clk) begin
        coefficients_q <= coefficients;
    end

    wire signed [7:0] center_coefficient = coefficients_q[7:0];
    wire signed [7:0] edge_coefficient = coefficients_q[15:8];
    wire signed [7:0] corner_coefficient = coefficients_q[23:16];

    // name the neighbourhood
    wire [9:0] upper_left = window[0 +: 10];
    wire [9:0] upper = window[10 +: 10];
    wire [9:0] upper_right = window[20 +: 10];
    wire [9:0] left = window[30 +: 10];
    wire [9:0] center = window[40 +: 10];
    wire [9:0] right = window[50 +: 10];
    wire [9:0] lower_left = window[60 +: 10];
    wire [9:0] lower = window[70 +: 10];
    wire [9:0] lower_right = window[80 +: 10];

    // sum the edge and corner neighbours
    wire [11:0] edge_sum = {2'd0, upper} + {2'd0, left} + {2'd0, right} + {2'd0, lower};
    wire [11:0] corner_sum = {2'd0, upper_left} + {2'd0, upper_right} + {2'd0, lower_left} + {2'd0, lower_right};

    // weight the center
    wire signed [17:0] center_product = center_coefficient * $signed({1'b0, center});

    reg        [11:0] edge_sum_q;
    reg        [11:0] corner_sum_q;
    reg signed [17:0] center_product_q;

    always @(posedge gated_clk) begin
        edge_sum_q <= edge_sum;
        corner_sum_q <= corner_sum;
        center_product_q <= center_product;
    end

    // move the edge and corner weights on once a beamlet
    wire              weight_clk;
    reg signed [7:0]  edge_coefficient_q;
    reg signed [7:0]  corner_coefficient_q;

    bpc_clock_gate u_weight_gate (
        .clk(clk),
        .enable(weight_load),
        .test_enable(scan_en),
        .gated_clk(weight_clk)
    );

    always @(posedge weight_clk) begin
        edge_coefficient_q <= edge_coefficient;
        corner_coefficient_q <= corner_coefficient;
    end

    // weight the edges and corners
    wire signed [21:0] edge_product = edge_coefficient_q * $signed({1'b0, edge_sum_q});
    wire signed [21:0] corner_product = corner_coefficient_q * $signed({1'b0, corner_sum_q});

    // add the center and the rounding half
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [21:0] total = edge_product + corner_product + $signed({{4{center_product_q[17]}}, center_product_q}) + 22'sd32;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [15:0] scaled_q;

    always @(posedge gated_clk) begin
        scaled_q <= total[21:6];
    end

    // saturate to 0 to 1023
    wire [9:0] saturated = scaled_q[15] ? 10'd0 : (|scaled_q[14:10]) ? 10'd1023 : scaled_q[9:0];

    reg [9:0] result_q;

    always @(posedge gated_clk) begin
        result_q <= saturated;
    end

    assign result = result_q;

endmodule
