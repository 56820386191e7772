// Flow control and transfer count

module bpc_flow_ctrl #(
    parameter REGIONS = 6
) (
    input  wire               clk,
    input  wire               core_reset_n,
    input  wire               cov_valid,
    output wire               cov_ready,
    input  wire               dose_ready,
    input  wire               frame_request,
    output wire               transfer,
    output wire [9:0]         transfer_column,
    output wire               band_frame,
    output wire               frame_pending,
    output wire [REGIONS-1:0] advance,
    output wire [REGIONS-1:0] region_reset,
    output wire               register_reset,
    input  wire               test_running,
    output wire               pipeline_reset_n
);

    // The memory test holds the pipeline as a core reset does, through a copy of the
    // controller's running flag beside this unit. The copy needs no reset: it follows the
    // controller, which a core reset clears.
    (* keep *) reg test_hold_q;
    wire           pipe_reset_n;

    always @(posedge clk) begin
        test_hold_q <= test_running;
    end

    assign pipe_reset_n = core_reset_n & ~test_hold_q;

    // copy the synchronized reset; the register block takes the core reset alone
    (* keep *) reg [REGIONS-1:0] region_reset_q;
    (* keep *) reg               register_reset_q;

    always @(posedge clk) begin
        region_reset_q <= {REGIONS{~pipe_reset_n}};
        register_reset_q <= ~core_reset_n;
    end

    // register ready at the east edge
    reg ready_q;

    always @(posedge clk) begin
        ready_q <= dose_ready;
    end

    // The reset term drops cov_ready in the cycle in which the core enters reset, and ready_q
    // needs no reset of its own, so cov_ready follows dose_ready from the first cycle after
    // reset. The registers below take the synchronized reset itself, because the first
    // transfer can come one cycle before the region copies release.
    assign cov_ready = ready_q & pipe_reset_n;
    assign transfer = cov_valid & cov_ready;

    // load one advance copy a region
    (* keep *) reg [REGIONS-1:0] advance_q;

    always @(posedge clk) begin
        if (!pipe_reset_n) begin
            advance_q <= {REGIONS{1'b0}};
        end else begin
            advance_q <= {REGIONS{transfer}};
        end
    end

    // The column of a transfer is the count of past advances plus the advance now pending.
    // Counting advances keeps the late transfer bit out of the carry chain.
    (* keep *) reg count_advance_q;
    reg [9:0]      advance_count_q;
    wire [9:0]     column;
    wire           band_start;

    always @(posedge clk) begin
        if (!pipe_reset_n) begin
            count_advance_q <= 1'b0;
            advance_count_q <= 10'd0;
        end else begin
            count_advance_q <= transfer;
            advance_count_q <= column;
        end
    end

    assign column = advance_count_q + {9'd0, count_advance_q};
    assign band_start = transfer & (column == 10'd0);

    // take a frame start at column 0
    reg frame_pending_q;
    reg reset_frame_q;
    reg band_frame_q;

    always @(posedge clk) begin
        if (!pipe_reset_n) begin
            frame_pending_q <= 1'b0;
        end else if (band_start) begin
            frame_pending_q <= frame_request & ~frame_pending_q;
        end else if (frame_request) begin
            frame_pending_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!pipe_reset_n) begin
            reset_frame_q <= 1'b1;
        end else if (band_start) begin
            reset_frame_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!pipe_reset_n) begin
            band_frame_q <= 1'b1;
        end else if (band_start) begin
            band_frame_q <= frame_pending_q | reset_frame_q;
        end
    end

    assign transfer_column = column;
    assign band_frame = band_frame_q;
    assign frame_pending = frame_pending_q;
    assign advance = advance_q;
    assign region_reset = region_reset_q;
    assign register_reset = register_reset_q;
    assign pipeline_reset_n = pipe_reset_n;

endmodule
