// Register port and core-side registers

module bpc_regs #(
    parameter LANES = 10,
    parameter F = 21,
    parameter REV = 2
) (
    input  wire        rclk,
    input  wire        register_reset_n,
    input  wire        core_reset_rclk_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        clk,
    input  wire        scan_en,
    input  wire        core_reset,
    input  wire        swap_pending,
    input  wire        frame_pending,
    input  wire        active,
    output wire        swap_request,
    output wire        frame_request,
    output wire        cal_access,
    output wire        cal_write,
    output wire        cal_high,
    output wire [7:0]  cal_word,
    output wire [31:0] cal_wdata,
    input  wire [31:0] cal_rdata,
    output wire        blank,
    input  wire        cal_hold,
    input  wire [31:0] mbist_status,
    output wire        mbist_start
);

    localparam integer LANES_VALUE = LANES;
    localparam integer F_VALUE = F;
    localparam [7:0] INFO_LANES = LANES_VALUE[7:0];
    localparam [7:0] INFO_F = F_VALUE[7:0];
    localparam integer REV_VALUE = REV;
    localparam [7:0] INFO_REV = REV_VALUE[7:0];

    // synchronize the core acknowledge
    wire core_ack;
    wire ack_synced;

    bpc_sync u_ack_sync (
        .clk      (rclk),
        .data_in  (core_ack),
        .data_out (ack_synced)
    );

    // start an access only while the acknowledge is low
    reg         request_q;
    reg         reg_ack_q;
    reg         front_write_q;
    reg  [11:0] front_addr_q;
    reg  [31:0] front_wdata_q;
    reg  [31:0] reg_rdata_q;
    wire        front_start;
    wire        front_done;
    wire [31:0] core_rdata;

    assign front_start = reg_req & ~request_q & ~reg_ack_q & ~ack_synced;

    // A core reset holds back an acknowledge still crossing, so the access is performed again
    // after the reset and acknowledged then.
    assign front_done = request_q & ack_synced & core_reset_rclk_n;

    always @(posedge rclk) begin
        if (!register_reset_n) begin
            request_q <= 1'b0;
            reg_ack_q <= 1'b0;
            reg_rdata_q <= 32'd0;
        end else begin
            request_q <= front_start | (request_q & ~front_done);
            reg_ack_q <= front_done;
            if (front_done) begin
                reg_rdata_q <= core_rdata;
            end
        end
    end

    always @(posedge rclk) begin
        if (front_start) begin
            front_write_q <= reg_write;
            front_addr_q <= reg_addr;
            front_wdata_q <= reg_wdata;
        end
    end

    assign reg_ack = reg_ack_q;
    assign reg_rdata = reg_rdata_q;

    // synchronize the request
    wire request_synced;

    bpc_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_q),
        .data_out (request_synced)
    );

    // take a request and copy it
    reg  [3:0]  step_q;
    reg         ack_q;
    reg         dropped_q;
    reg         write_q;
    reg  [11:0] addr_q;
    reg  [31:0] wdata_q;
    wire        busy;
    wire        take;
    wire        take_clk;

    assign busy = |step_q;
    assign take = request_synced & ~ack_q & ~busy;

    bpc_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    always @(posedge take_clk) begin
        write_q <= front_write_q;
        addr_q <= front_addr_q;
        wdata_q <= front_wdata_q;
    end

    // An access whose request falls before it completes was cut by a register reset,
    // so it is completed without an acknowledge.
    always @(posedge clk) begin
        if (core_reset) begin
            step_q <= 4'd0;
            ack_q <= 1'b0;
            dropped_q <= 1'b0;
        end else begin
            step_q <= {step_q[2:0], take};
            if (take) begin
                dropped_q <= 1'b0;
            end else if (busy & ~request_synced) begin
                dropped_q <= 1'b1;
            end
            if (step_q[3]) begin
                ack_q <= ~dropped_q & request_synced;
            end else if (~request_synced) begin
                ack_q <= 1'b0;
            end
        end
    end

    assign core_ack = ack_q;

    // decode the address
    wire is_control;
    wire is_status;
    wire is_info;
    wire is_blank;
    wire is_cal;
    wire is_mbist;
    wire refused;

    assign is_control = (addr_q == 12'h000);
    assign is_status = (addr_q == 12'h001);
    assign is_info = (addr_q == 12'h002);
    assign is_blank = (addr_q == 12'h003);
    assign is_cal = (addr_q[11:9] == 3'b010);
    assign is_mbist = (addr_q == 12'h008);

    // Refuse a calibration access while the memory test holds the store, as during a pending
    // swap. The hold outlasts RUNNING by two edges, so deciding on RUNNING alone would accept
    // an access that the held store then drops.
    assign refused = is_cal & (swap_pending | cal_hold);

    // act in the first step
    assign swap_request = step_q[0] & is_control & write_q & wdata_q[0];
    assign frame_request = step_q[0] & is_control & write_q & wdata_q[1];
    assign cal_access = step_q[0] & is_cal & ~swap_pending & ~cal_hold;
    assign mbist_start = step_q[0] & is_mbist & write_q & wdata_q[0];
    assign cal_write = write_q;
    assign cal_high = addr_q[0];
    assign cal_word = addr_q[8:1];
    assign cal_wdata = wdata_q;

    reg cal_error_q;
    reg refused_q;
    reg blank_q;

    always @(posedge clk) begin
        if (core_reset) begin
            cal_error_q <= 1'b0;
        end else if (step_q[0] & refused) begin
            cal_error_q <= 1'b1;
        end else if (step_q[0] & is_status & write_q & wdata_q[3]) begin
            cal_error_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (step_q[0]) begin
            refused_q <= refused;
        end
    end

    // A register reset leaves the blanking as it is.
    always @(posedge clk) begin
        if (core_reset) begin
            blank_q <= 1'b0;
        end else if (step_q[0] & is_blank & write_q) begin
            blank_q <= wdata_q[0];
        end
    end

    assign blank = blank_q;

    // return read data in the last step
    reg  [31:0] rdata_q;
    wire [31:0] status;
    wire [31:0] info;
    wire        rdata_clk;

    assign status = {28'd0, cal_error_q, active, frame_pending, swap_pending};
    assign info = {8'd0, INFO_REV, INFO_F, INFO_LANES};

    bpc_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (step_q[3]),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (write_q) begin
            rdata_q <= 32'd0;
        end else if (is_status) begin
            rdata_q <= status;
        end else if (is_info) begin
            rdata_q <= info;
        end else if (is_blank) begin
            rdata_q <= {31'd0, blank_q};
        end else if (is_mbist) begin
            rdata_q <= mbist_status;
        end else if (is_cal & ~refused_q) begin
            rdata_q <= cal_rdata;
        end else begin
            rdata_q <= 32'd0;
        end
    end

    assign core_rdata = rdata_q;

endmodule
