// Calibration store

module bpc_cal_store (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        advance,
    input  wire        reset,
    input  wire        transfer,
    input  wire [9:0]  transfer_column,
    input  wire        band_frame,
    input  wire        swap_request,
    input  wire        cal_access,
    input  wire        cal_write,
    input  wire        cal_high,
    input  wire [7:0]  cal_word,
    input  wire [31:0] cal_wdata,
    output wire [31:0] cal_rdata,
    output wire        swap_pending,
    output wire        active,
    output wire [6:0]  offset_x,
    output wire [6:0]  offset_y,
    output wire [23:0] coefficients,
    output wire [23:0] lane0_coefficients,
    output wire        offset_load,
    output wire        coefficient_load,
    output wire        weight_load,
    input  wire        mbist_select,
    input  wire        mbist_enable,
    input  wire        mbist_write,
    input  wire [7:0]  mbist_address,
    input  wire        mbist_data,
    input  wire        mbist_background,
    output wire [1:0]  mbist_fail
);

    // The read select flips at the transfer of column 1, so the column-0 read at its advance
    // already uses the new macro. Lane 0's line was resampled in the band before, so the
    // old macro is read beside the new one until the read of column 1023, made at the next
    // band's column-0 transfer. SWAP_PENDING and ACTIVE follow one advance after that read.
    reg  swap_pending_q;
    reg  dual_q;
    reg  active_q;
    reg  read_select_q;
    reg  swap_read_q;
    reg  swap_seen_q;
    wire swap_take;
    wire swap_finish;
    wire read_select;
    wire dual_read;
    wire last_dual_read;
    wire swapping;

    assign swap_take = transfer & swap_pending_q & (transfer_column == 10'd1);
    assign swap_finish = advance & swap_seen_q;
    assign read_select = read_select_q ^ swap_take;
    assign dual_read = swap_take | dual_q;
    assign last_dual_read = transfer & dual_q & (transfer_column == 10'd0);
    assign swapping = dual_q | swap_read_q | swap_seen_q;

    always @(posedge clk) begin
        if (reset) begin
            read_select_q <= 1'b0;
            dual_q <= 1'b0;
            swap_read_q <= 1'b0;
            swap_seen_q <= 1'b0;
        end else begin
            read_select_q <= read_select;
            dual_q <= swap_take | (dual_q & ~last_dual_read);
            swap_read_q <= last_dual_read;
            swap_seen_q <= swap_read_q | (swap_seen_q & ~advance);
        end
    end

    // ignore a swap request while one is pending or in progress
    always @(posedge clk) begin
        if (reset | swap_take) begin
            swap_pending_q <= 1'b0;
        end else if (swap_request & ~swapping) begin
            swap_pending_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b0;
        end else if (swap_finish) begin
            active_q <= ~active_q;
        end
    end

    // stage register-port writes
    wire        port_clk;
    reg  [31:0] staging_q;
    reg  [63:0] write_data_q;

    bpc_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (cal_access & cal_write),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (cal_high) begin
            write_data_q <= {cal_wdata, staging_q};
        end else begin
            staging_q <= cal_wdata;
        end
    end

    // plan the macro accesses
    wire [7:0] read_word;
    wire       port_macro;
    wire       port_issue;

    assign read_word = transfer_column[9:2] - {7'd0, (transfer_column[1:0] == 2'd0)};
    assign port_macro = ~active_q;
    assign port_issue = cal_access & (cal_high | ~cal_write);

    reg [1:0] select_q;
    reg [1:0] write_q;
    reg [7:0] address_q [0:1];
    reg       pipe_read_select_q;
    reg       pipe_read_old_q;
    reg       port_read_q;
    reg       port_read_select_q;
    reg       port_read_high_q;

    genvar macro;

    generate
        for (macro = 0; macro < 2; macro = macro + 1) begin : g_macro_control
            always @(posedge clk) begin
                if (reset) begin
                    select_q[macro] <= 1'b0;
                    write_q[macro] <= 1'b0;
                end else begin
                    select_q[macro] <= (transfer & (dual_read | (read_select == macro))) | (port_issue & (port_macro == macro));
                    write_q[macro] <= port_issue & cal_write & (port_macro == macro);
                end
            end

            always @(posedge clk) begin
                address_q[macro] <= (port_issue & (port_macro == macro)) ? cal_word : read_word;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            port_read_q <= 1'b0;
        end else begin
            port_read_q <= port_issue & ~cal_write;
        end
    end

    // A frame-start band's lane 0 sees only zero resampled values, so it keeps the new set
    // and never takes an unloaded macro after power-up.
    always @(posedge clk) begin
        pipe_read_select_q <= read_select;
        pipe_read_old_q <= dual_read & ~band_frame;
        port_read_select_q <= port_macro;
        port_read_high_q <= cal_high;
    end

    // place the two macros
    wire [63:0] read_data [0:1];

    bpc_sram_256x64 u_cal0 (
        .reset            (reset),
        .mbist_select     (mbist_select),
        .mbist_enable     (mbist_enable),
        .mbist_write      (mbist_write),
        .mbist_address    (mbist_address),
        .mbist_data       (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail       (mbist_fail[0]),
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (select_q[0]),
        .write_enable (write_q[0]),
        .address      (address_q[0]),
        .write_data   (write_data_q),
        .read_data    (read_data[0])
    );

    bpc_sram_256x64 u_cal1 (
        .reset            (reset),
        .mbist_select     (mbist_select),
        .mbist_enable     (mbist_enable),
        .mbist_write      (mbist_write),
        .mbist_address    (mbist_address),
        .mbist_data       (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail       (mbist_fail[1]),
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (select_q[1]),
        .write_enable (write_q[1]),
        .address      (address_q[1]),
        .write_data   (write_data_q),
        .read_data    (read_data[1])
    );

    // register the macro of each read, since every advance reads one
    reg pipe_data_select_q;
    reg pipe_data_old_q;
    reg port_read_done_q;
    reg port_data_select_q;
    reg port_data_high_q;

    always @(posedge clk) begin
        if (reset) begin
            port_read_done_q <= 1'b0;
        end else begin
            port_read_done_q <= port_read_q;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            pipe_data_select_q <= pipe_read_select_q;
            pipe_data_old_q <= pipe_read_old_q;
        end
        if (port_read_q) begin
            port_data_select_q <= port_read_select_q;
            port_data_high_q <= port_read_high_q;
        end
    end

    // select the used fields of the pipeline read
    wire [63:0] pipe_word;
    wire [37:0] pipe_data;
    wire [25:0] pipe_word_unused;

    assign pipe_word = read_data[pipe_data_select_q];
    assign pipe_data = {pipe_word[55:32], pipe_word[14:8], pipe_word[6:0]};
    assign pipe_word_unused = {pipe_word[63:56], pipe_word[31:15], pipe_word[7]};

    // select lane 0's coefficients from the old macro in a swap band
    wire [63:0] old_word;
    wire [23:0] lane0_data;
    wire [39:0] old_word_unused;

    assign old_word = read_data[~pipe_data_select_q];
    assign lane0_data = pipe_data_old_q ? old_word[55:32] : pipe_word[55:32];
    assign old_word_unused = {old_word[63:56], old_word[31:0]};

    // Columns 4b to 4b+3 read word b at transfers 4b+1 to 4b+4, so a new word reaches the
    // capture only at the advance of a transfer with column phase 2.
    reg beamlet_q;

    always @(posedge clk) begin
        if (reset) begin
            beamlet_q <= 1'b0;
        end else begin
            beamlet_q <= transfer & (transfer_column[1:0] == 2'd2);
        end
    end

    // The lane copies take a new word one advance after the capture, and the deconvolution's
    // edge and corner weights one advance later still. Each unit gets its own enable
    // registers, as it gets its own advance copy.
    (* keep *) reg offset_load_q;
    (* keep *) reg coefficient_load_q;
    (* keep *) reg weight_load_q;

    always @(posedge clk) begin
        if (reset) begin
            offset_load_q <= 1'b0;
            coefficient_load_q <= 1'b0;
            weight_load_q <= 1'b0;
        end else begin
            offset_load_q <= transfer & (transfer_column[1:0] == 2'd3);
            coefficient_load_q <= transfer & (transfer_column[1:0] == 2'd3);
            weight_load_q <= transfer & (transfer_column[1:0] == 2'd0);
        end
    end

    // Capture the word straight from the macro once a beamlet. A macro is clocked only
    // when accessed, so its read data holds through a stall.
    wire        beamlet_clk;
    reg  [37:0] capture_q;
    reg  [23:0] lane0_capture_q;
    reg  [23:0] coefficient_previous_q;
    reg  [23:0] lane0_previous_q;

    bpc_clock_gate u_beamlet_gate (
        .clk         (clk),
        .enable      (beamlet_q | reset),
        .test_enable (scan_en),
        .gated_clk   (beamlet_clk)
    );

    // The coefficients are needed four advances after the offsets, which is the previous
    // beamlet's word while the capture holds the next one.
    always @(posedge beamlet_clk) begin
        capture_q <= pipe_data;
        lane0_capture_q <= lane0_data;
        coefficient_previous_q <= capture_q[37:14];
        lane0_previous_q <= lane0_capture_q;
    end

    // saturate the offsets to plus or minus 32
    wire [6:0] raw_x;
    wire [6:0] raw_y;

    assign raw_x = capture_q[6:0];
    assign raw_y = capture_q[13:7];

    assign offset_x = (~raw_x[6] & raw_x[5] & (|raw_x[4:0])) ? 7'b0100000 : (raw_x[6] & ~raw_x[5]) ? 7'b1100000 : raw_x;
    assign offset_y = (~raw_y[6] & raw_y[5] & (|raw_y[4:0])) ? 7'b0100000 : (raw_y[6] & ~raw_y[5]) ? 7'b1100000 : raw_y;
    assign coefficients = coefficient_previous_q;
    assign lane0_coefficients = lane0_previous_q;
    assign offset_load = offset_load_q;
    assign coefficient_load = coefficient_load_q;
    assign weight_load = weight_load_q;

    // capture register-port reads
    wire        port_capture_clk;
    reg  [31:0] port_capture_q;
    wire [63:0] port_word;

    assign port_word = read_data[port_data_select_q];

    bpc_clock_gate u_port_capture_gate (
        .clk         (clk),
        .enable      (port_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (port_capture_clk)
    );

    always @(posedge port_capture_clk) begin
        port_capture_q <= port_data_high_q ? port_word[63:32] : port_word[31:0];
    end

    assign cal_rdata = port_capture_q;
    assign swap_pending = swap_pending_q | swapping;
    assign active = active_q;

endmodule
