// BPC rasterizer channel

module bpc_channel #(
    parameter LANES = 10
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               cov_valid,
    input  wire [8*LANES-1:0] cov_data,
    output wire               cov_ready,
    output wire               dose_valid,
    output wire [4*LANES-1:0] dose_data,
    input  wire               dose_ready,
    input  wire               rclk,
    input  wire               rrst_n,
    input  wire               reg_req,
    input  wire               reg_write,
    input  wire [11:0]        reg_addr,
    input  wire [31:0]        reg_wdata,
    output wire               reg_ack,
    output wire [31:0]        reg_rdata,
    input  wire               scan_en,
    input  wire               test_mode,
    input  wire [7:0]         scan_in,
    output wire [7:0]         scan_out
);

    localparam F = 11 + LANES;

    // region indices of the advance and reset copies
    localparam WINDOW = 0;
    localparam CAL = 1;
    localparam RESAMPLER = 2;
    localparam DECONV = 3;
    localparam QUANTIZER = 4;
    localparam DOSE = 5;

    // The chains are stitched by the flow after placement.
    wire [7:0] scan_in_unused;

    assign scan_in_unused = scan_in;
    assign scan_out = 8'd0;

    // synchronize the resets
    wire core_reset_n;
    wire core_reset_rclk_n;
    wire register_reset_n;

    bpc_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    bpc_reset_sync u_core_reset_rclk_sync (
        .clk         (rclk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_rclk_n)
    );

    bpc_reset_sync u_register_reset_sync (
        .clk         (rclk),
        .reset_n_in  (rrst_n),
        .test_mode   (test_mode),
        .reset_n_out (register_reset_n)
    );

    // flow control
    wire       transfer;
    wire [9:0] transfer_column;
    wire       band_frame;
    wire       frame_pending;
    wire       frame_request;
    wire [5:0] advance;
    wire [5:0] region_reset;
    wire [5:0] region_enable;
    wire       register_core_reset;
    wire       pipeline_reset_n;

    // memory test: running flag, select and the operation sent to every macro wrapper
    wire        mbist_running;
    wire        mbist_select;
    wire        mbist_enable;
    wire        mbist_write;
    wire [7:0]  mbist_address;
    wire        mbist_data;
    wire        mbist_background;
    wire [6:0]  mbist_fail;
    wire [31:0] mbist_status;
    wire        mbist_start;

    bpc_flow_ctrl #(
        .REGIONS (6)
    ) u_flow_ctrl (
        .clk             (clk),
        .core_reset_n    (core_reset_n),
        .cov_valid       (cov_valid),
        .cov_ready       (cov_ready),
        .dose_ready      (dose_ready),
        .frame_request   (frame_request),
        .transfer        (transfer),
        .transfer_column (transfer_column),
        .band_frame      (band_frame),
        .frame_pending   (frame_pending),
        .advance         (advance),
        .region_reset    (region_reset),
        .register_reset  (register_core_reset),
        .test_running    (mbist_running),
        .pipeline_reset_n (pipeline_reset_n)
    );

    // enable each region on an advance or during reset
    assign region_enable = advance | region_reset;

    // window
    wire [9:0]             column;
    wire [39:0]            stored_coverage;
    wire [39:0]            previous_coverage;
    wire [19:0]            previous_resampled;
    wire [10*LANES-1:0]    resampled;
    wire [288*LANES-1:0]   resampler_window;
    wire [90*LANES-1:0]    deconv_window;

    bpc_window #(
        .LANES (LANES)
    ) u_window (
        .clk                (clk),
        .scan_en            (scan_en),
        .enable             (region_enable[WINDOW]),
        .reset              (region_reset[WINDOW]),
        .transfer           (transfer),
        .cov_data           (cov_data),
        .previous_coverage  (previous_coverage),
        .previous_resampled (previous_resampled),
        .resampled          (resampled),
        .column             (column),
        .stored_coverage    (stored_coverage),
        .resampler_window   (resampler_window),
        .deconv_window      (deconv_window)
    );

    // line buffer
    wire [6*LANES+5:0] error_chain;
    wire [6*LANES+5:0] error_previous_chain;
    wire               first_column;
    wire [5:0]         error_previous_unused;

    assign error_previous_unused = error_previous_chain[6*LANES +: 6];

    bpc_line_buffer #(
        .LANES (LANES)
    ) u_line_buffer (
        .clk                (clk),
        .scan_en            (scan_en),
        .bank_enable        (region_enable[WINDOW]),
        .bank_advance       (advance[WINDOW]),
        .bank_reset         (region_reset[WINDOW]),
        .error_enable       (region_enable[QUANTIZER]),
        .error_reset        (region_reset[QUANTIZER]),
        .transfer           (transfer),
        .transfer_column    (transfer_column),
        .band_frame         (band_frame),
        .column             (column),
        .stored_coverage    (stored_coverage),
        .stored_resampled   (resampled[10*LANES-1 -: 20]),
        .previous_coverage  (previous_coverage),
        .previous_resampled (previous_resampled),
        .last_error         (error_chain[6*LANES +: 6]),
        .error_above        (error_chain[5:0]),
        .error_above_left   (error_previous_chain[5:0]),
        .first_column       (first_column),
        .mbist_select       (mbist_select),
        .mbist_enable       (mbist_enable),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_data         (mbist_data),
        .mbist_background   (mbist_background),
        .mbist_fail         (mbist_fail[6:2])
    );

    // calibration store
    wire        swap_request;
    wire        swap_pending;
    wire        active;
    wire        cal_access;
    wire        cal_write;
    wire        cal_high;
    wire [7:0]  cal_word;
    wire [31:0] cal_wdata;
    wire [31:0] cal_rdata;
    wire [6:0]  offset_x;
    wire [6:0]  offset_y;
    wire [23:0] coefficients;
    wire [23:0] lane0_coefficients;
    wire        offset_load;
    wire        coefficient_load;
    wire        weight_load;

    bpc_cal_store u_cal_store (
        .clk             (clk),
        .scan_en         (scan_en),
        .advance         (advance[CAL]),
        .reset           (region_reset[CAL]),
        .transfer        (transfer),
        .transfer_column (transfer_column),
        .band_frame      (band_frame),
        .swap_request    (swap_request),
        .cal_access      (cal_access),
        .cal_write       (cal_write),
        .cal_high        (cal_high),
        .cal_word        (cal_word),
        .cal_wdata       (cal_wdata),
        .cal_rdata       (cal_rdata),
        .swap_pending    (swap_pending),
        .active          (active),
        .offset_x        (offset_x),
        .offset_y        (offset_y),
        .coefficients    (coefficients),
        .lane0_coefficients (lane0_coefficients),
        .offset_load     (offset_load),
        .coefficient_load (coefficient_load),
        .weight_load     (weight_load),
        .mbist_select    (mbist_select),
        .mbist_enable    (mbist_enable),
        .mbist_write     (mbist_write),
        .mbist_address   (mbist_address),
        .mbist_data      (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail      (mbist_fail[1:0])
    );

    // Lane 0 takes its upper errors from the error row and every other lane from the lane above.
    // Lane 0's coefficients have their own path, since its line belongs to the band before.
    wire [10*LANES-1:0] deconvolved;
    wire [4*LANES-1:0]  level;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            bpc_resampler u_resampler (
                .clk       (clk),
                .enable    (region_enable[RESAMPLER]),
                .offset_load (offset_load),
                .scan_en   (scan_en),
                .window    (resampler_window[288*lane +: 288]),
                .offset_x  (offset_x),
                .offset_y  (offset_y),
                .resampled (resampled[10*lane +: 10])
            );

            bpc_deconv u_deconv (
                .clk          (clk),
                .enable       (region_enable[DECONV]),
                .coefficient_load (coefficient_load),
                .weight_load  (weight_load),
                .scan_en      (scan_en),
                .window       (deconv_window[90*lane +: 90]),
                .coefficients (lane == 0 ? lane0_coefficients : coefficients),
                .result       (deconvolved[10*lane +: 10])
            );

            bpc_quantizer #(
                .LANE (lane)
            ) u_quantizer (
                .clk              (clk),
                .enable           (region_enable[QUANTIZER]),
                .scan_en          (scan_en),
                .value            (deconvolved[10*lane +: 10]),
                .first_column     (first_column),
                .error_above      (error_chain[6*lane +: 6]),
                .error_above_left (error_previous_chain[6*lane +: 6]),
                .level            (level[4*lane +: 4]),
                .error            (error_chain[6*lane+6 +: 6]),
                .error_previous   (error_previous_chain[6*lane+6 +: 6])
            );
        end
    endgenerate

    // dose output
    wire blank;

    bpc_dose_out #(
        .LANES (LANES)
    ) u_dose_out (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (region_enable[DOSE]),
        .advance      (advance[DOSE]),
        .reset        (region_reset[DOSE]),
        .core_reset_n (pipeline_reset_n),
        .blank        (blank),
        .level        (level),
        .dose_valid   (dose_valid),
        .dose_data    (dose_data)
    );

    // hold calibration accesses from RUNNING's rise until the store's region reset releases
    wire cal_hold;

    assign cal_hold = mbist_running | region_reset[CAL];

    // register block
    bpc_regs #(
        .LANES (LANES),
        .F     (F)
    ) u_regs (
        .rclk              (rclk),
        .register_reset_n  (register_reset_n),
        .core_reset_rclk_n (core_reset_rclk_n),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .scan_en           (scan_en),
        .core_reset        (register_core_reset),
        .swap_pending      (swap_pending),
        .frame_pending     (frame_pending),
        .active            (active),
        .swap_request      (swap_request),
        .frame_request     (frame_request),
        .cal_access        (cal_access),
        .cal_write         (cal_write),
        .cal_high          (cal_high),
        .cal_word          (cal_word),
        .cal_wdata         (cal_wdata),
        .cal_rdata         (cal_rdata),
        .blank             (blank),
        .cal_hold          (cal_hold),
        .mbist_status      (mbist_status),
        .mbist_start       (mbist_start)
    );

    // memory built-in self-test of all seven macros, in the order u_cal0, u_cal1,
    // u_bank0 to u_bank3 and u_error_row
    bpc_mbist #(
        .SRAMS (7)
    ) u_mbist (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_reset    (register_core_reset),
        .start         (mbist_start),
        .running       (mbist_running),
        .select        (mbist_select),
        .op_enable     (mbist_enable),
        .op_write      (mbist_write),
        .op_address    (mbist_address),
        .op_data       (mbist_data),
        .op_background (mbist_background),
        .fail          (mbist_fail),
        .status        (mbist_status)
    );

endmodule
