// Placement resampler lane

module bpc_resampler (
    input  wire         clk,
    input  wire         enable,
    input  wire         offset_load,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [287:0] window,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [6:0]   offset_x,
    input  wire [6:0]   offset_y,
    output wire [9:0]   resampled
);

    wire gated_clk;

    // gate the lane clock
    bpc_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // copy the offsets once a beamlet
    wire      offset_clk;
    reg [6:0] offset_x_q;
    reg [6:0] offset_y_q;

    bpc_clock_gate u_offset_gate (
        .clk(clk),
        .enable(offset_load),
        .test_enable(scan_en),
        .gated_clk(offset_clk)
    );

    always @(posedge offset_clk) begin
        offset_x_q <= offset_x;
        offset_y_q <= offset_y;
    end

    // With offsets saturated to plus or minus 32, line y+3 and column x+3 of
    // the window always get weight zero, because an integer part of +2 only
    // comes with offset +32 and a zero fraction. The lower and right samples
    // are therefore taken from lines and columns 1 to 4, and line 5 and
    // column 5 are left unread.

    // select the upper line
    reg [39:0] upper_line;

    always @(*) begin
        case (offset_y_q[6:4])
            3'b110:  upper_line = window[0 +: 40];
            3'b111:  upper_line = window[48 +: 40];
            3'b000:  upper_line = window[96 +: 40];
            3'b001:  upper_line = window[144 +: 40];
            default: upper_line = window[192 +: 40];
        endcase
    end

    // select the lower line
    reg [39:0] lower_line;

    always @(*) begin
        case (offset_y_q[6:4])
            3'b110:  lower_line = window[48 +: 40];
            3'b111:  lower_line = window[96 +: 40];
            3'b000:  lower_line = window[144 +: 40];
            default: lower_line = window[192 +: 40];
        endcase
    end

    // select the left and right samples
    reg [7:0] upper_left;
    reg [7:0] upper_right;
    reg [7:0] lower_left;
    reg [7:0] lower_right;

    always @(*) begin
        case (offset_x_q[6:4])
            3'b110: begin
                upper_left = upper_line[0 +: 8];
                lower_left = lower_line[0 +: 8];
            end
            3'b111: begin
                upper_left = upper_line[8 +: 8];
                lower_left = lower_line[8 +: 8];
            end
            3'b000: begin
                upper_left = upper_line[16 +: 8];
                lower_left = lower_line[16 +: 8];
            end
            3'b001: begin
                upper_left = upper_line[24 +: 8];
                lower_left = lower_line[24 +: 8];
            end
            default: begin
                upper_left = upper_line[32 +: 8];
                lower_left = lower_line[32 +: 8];
            end
        endcase
    end

    always @(*) begin
        case (offset_x_q[6:4])
            3'b110: begin
                upper_right = upper_line[8 +: 8];
                lower_right = lower_line[8 +: 8];
            end
            3'b111: begin
                upper_right = upper_line[16 +: 8];
                lower_right = lower_line[16 +: 8];
            end
            3'b000: begin
                upper_right = upper_line[24 +: 8];
                lower_right = lower_line[24 +: 8];
            end
            default: begin
                upper_right = upper_line[32 +: 8];
                lower_right = lower_line[32 +: 8];
            end
        endcase
    end

    // register the samples and fractions
    reg [7:0] upper_left_q;
    reg [7:0] upper_right_q;
    reg [7:0] lower_left_q;
    reg [7:0] lower_right_q;
    reg [3:0] fraction_x_q;
    reg [3:0] fraction_y_q;

    always @(posedge gated_clk) begin
        upper_left_q <= upper_left;
        upper_right_q <= upper_right;
        lower_left_q <= lower_left;
        lower_right_q <= lower_right;
        fraction_x_q <= offset_x_q[3:0];
        fraction_y_q <= offset_y_q[3:0];
    end

    // The interpolation left*(16-f) + right*f is formed as left plus, for each
    // fraction bit k, right (bit set) or left (bit clear) shifted by k, so it
    // needs no multiplier and no signed difference.

    // pick the horizontal taps
    wire [7:0] upper_tap0 = fraction_x_q[0] ? upper_right_q : upper_left_q;
    wire [7:0] upper_tap1 = fraction_x_q[1] ? upper_right_q : upper_left_q;
    wire [7:0] upper_tap2 = fraction_x_q[2] ? upper_right_q : upper_left_q;
    wire [7:0] upper_tap3 = fraction_x_q[3] ? upper_right_q : upper_left_q;
    wire [7:0] lower_tap0 = fraction_x_q[0] ? lower_right_q : lower_left_q;
    wire [7:0] lower_tap1 = fraction_x_q[1] ? lower_right_q : lower_left_q;
    wire [7:0] lower_tap2 = fraction_x_q[2] ? lower_right_q : lower_left_q;
    wire [7:0] lower_tap3 = fraction_x_q[3] ? lower_right_q : lower_left_q;

    // interpolate along each line
    wire [11:0] upper_blend = {4'd0, upper_left_q} + {4'd0, upper_tap0} + {3'd0, upper_tap1, 1'b0} + {2'd0, upper_tap2, 2'b0} + {1'd0, upper_tap3, 3'b0};
    wire [11:0] lower_blend = {4'd0, lower_left_q} + {4'd0, lower_tap0} + {3'd0, lower_tap1, 1'b0} + {2'd0, lower_tap2, 2'b0} + {1'd0, lower_tap3, 3'b0};

    reg [11:0] upper_blend_q;
    reg [11:0] lower_blend_q;
    reg [3:0]  vertical_fraction_q;

    always @(posedge gated_clk) begin
        upper_blend_q <= upper_blend;
        lower_blend_q <= lower_blend;
        vertical_fraction_q <= fraction_y_q;
    end

    // pick the vertical taps
    wire [11:0] vertical_tap0 = vertical_fraction_q[0] ? lower_blend_q : upper_blend_q;
    wire [11:0] vertical_tap1 = vertical_fraction_q[1] ? lower_blend_q : upper_blend_q;
    wire [11:0] vertical_tap2 = vertical_fraction_q[2] ? lower_blend_q : upper_blend_q;
    wire [11:0] vertical_tap3 = vertical_fraction_q[3] ? lower_blend_q : upper_blend_q;

    // interpolate between the lines and round
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] rounded = {4'd0, upper_blend_q} + {4'd0, vertical_tap0} + {3'd0, vertical_tap1, 1'b0} + {2'd0, vertical_tap2, 2'b0} + {1'd0, vertical_tap3, 3'b0} + 16'd32;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [9:0] resampled_q;

    always @(posedge gated_clk) begin
        resampled_q <= rounded[15:6];
    end

    assign resampled = resampled_q;

endmodule
