// Line banks and error row

module bpc_line_buffer #(
    parameter LANES = 10
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        bank_enable,
    input  wire        bank_advance,
    input  wire        bank_reset,
    input  wire        error_enable,
    input  wire        error_reset,
    input  wire        transfer,
    input  wire [9:0]  transfer_column,
    input  wire        band_frame,
    input  wire [9:0]  column,
    input  wire [39:0] stored_coverage,
    input  wire [19:0] stored_resampled,
    output wire [39:0] previous_coverage,
    output wire [19:0] previous_resampled,
    input  wire [5:0]  last_error,
    output wire [5:0]  error_above,
    output wire [5:0]  error_above_left,
    output wire        first_column,
    input  wire        mbist_select,
    input  wire        mbist_enable,
    input  wire        mbist_write,
    input  wire [7:0]  mbist_address,
    input  wire        mbist_data,
    input  wire        mbist_background,
    output wire [4:0]  mbist_fail
);

    // The last lane's error for column x is collected at the advance of transfer x + ERROR_LAG - 8,
    // so its word is complete for a write at the advance of transfer 8w + ERROR_LAG.
    localparam integer ERROR_LAG_COLUMNS = 19 + LANES;
    localparam [9:0] ERROR_LAG = ERROR_LAG_COLUMNS[9:0];
    localparam [2:0] ERROR_WRITE_PHASE = ERROR_LAG[2:0];

    // Each advance reads column n+2 and writes column n-8. The two are ten columns apart,
    // so they never fall in the same bank.
    wire [9:0] read_column;
    wire [1:0] read_bank;
    wire [7:0] read_word;
    wire [1:0] write_bank;
    wire [7:0] write_word;

    assign read_column = transfer_column + 10'd2;
    assign read_bank = read_column[1:0];
    assign read_word = read_column[9:2];
    assign write_bank = transfer_column[1:0];
    assign write_word = transfer_column[9:2] - 8'd2;

    reg [3:0] bank_select_q;
    reg [3:0] bank_write_q;
    reg [7:0] bank_address_q [0:3];
    reg [1:0] bank_read_select_q;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_control
            always @(posedge clk) begin
                if (bank_reset) begin
                    bank_select_q[bank] <= 1'b0;
                end else begin
                    bank_select_q[bank] <= transfer & ((read_bank == bank) | (write_bank == bank));
                end
            end

            always @(posedge clk) begin
                bank_write_q[bank] <= (write_bank == bank);
                bank_address_q[bank] <= (write_bank == bank) ? write_word : read_word;
            end
        end
    endgenerate

    always @(posedge clk) begin
        bank_read_select_q <= read_bank;
    end

    // gate the bank pipeline clock
    wire bank_clk;

    bpc_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // assemble the record of column n - 8
    reg [39:0] coverage_delay_q;
    reg [59:0] bank_write_data_q;

    always @(posedge bank_clk) begin
        coverage_delay_q <= stored_coverage;
        bank_write_data_q <= {stored_resampled, coverage_delay_q};
    end

    // place the four banks
    wire [63:0] bank_read_data [0:3];

    bpc_sram_256x64 u_bank0 (
        .reset            (bank_reset),
        .mbist_select     (mbist_select),
        .mbist_enable     (mbist_enable),
        .mbist_write      (mbist_write),
        .mbist_address    (mbist_address),
        .mbist_data       (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail       (mbist_fail[0]),
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (bank_select_q[0]),
        .write_enable (bank_write_q[0]),
        .address      (bank_address_q[0]),
        .write_data   ({4'd0, bank_write_data_q}),
        .read_data    (bank_read_data[0])
    );

    bpc_sram_256x64 u_bank1 (
        .reset            (bank_reset),
        .mbist_select     (mbist_select),
        .mbist_enable     (mbist_enable),
        .mbist_write      (mbist_write),
        .mbist_address    (mbist_address),
        .mbist_data       (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail       (mbist_fail[1]),
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (bank_select_q[1]),
        .write_enable (bank_write_q[1]),
        .address      (bank_address_q[1]),
        .write_data   ({4'd0, bank_write_data_q}),
        .read_data    (bank_read_data[1])
    );

    bpc_sram_256x64 u_bank2 (
        .reset            (bank_reset),
        .mbist_select     (mbist_select),
        .mbist_enable     (mbist_enable),
        .mbist_write      (mbist_write),
        .mbist_address    (mbist_address),
        .mbist_data       (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail       (mbist_fail[2]),
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (bank_select_q[2]),
        .write_enable (bank_write_q[2]),
        .address      (bank_address_q[2]),
        .write_data   ({4'd0, bank_write_data_q}),
        .read_data    (bank_read_data[2])
    );

    bpc_sram_256x64 u_bank3 (
        .reset            (bank_reset),
        .mbist_select     (mbist_select),
        .mbist_enable     (mbist_enable),
        .mbist_write      (mbist_write),
        .mbist_address    (mbist_address),
        .mbist_data       (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail       (mbist_fail[3]),
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (bank_select_q[3]),
        .write_enable (bank_write_q[3]),
        .address      (bank_address_q[3]),
        .write_data   ({4'd0, bank_write_data_q}),
        .read_data    (bank_read_data[3])
    );

    // register the bank of each read, since every advance reads one
    reg [1:0] bank_data_select_q;

    always @(posedge clk) begin
        if (bank_advance) begin
            bank_data_select_q <= bank_read_select_q;
        end
    end

    wire [63:0] bank_data;
    wire [3:0]  bank_data_unused;

    assign bank_data = bank_read_data[bank_data_select_q];
    assign bank_data_unused = bank_data[63:60];

    // Capture the record straight from the bank at the next advance. A bank is clocked
    // only when accessed, so its read data holds through any stall before that advance.
    reg [59:0] bank_capture_q;

    always @(posedge bank_clk) begin
        bank_capture_q <= bank_data[59:0];
    end

    // zero the previous band at a frame start
    assign previous_coverage = bank_capture_q[39:0] & {40{~band_frame}};
    assign previous_resampled = bank_capture_q[59:40] & {20{~band_frame}};

    // Reads fall on column phase 0 and writes on phase ERROR_LAG mod 8, which differ for 6 to 10 lanes.
    wire [6:0] error_read_word;
    wire [6:0] error_write_word;
    wire       error_read;
    wire       error_write;

    assign error_read_word = transfer_column[9:3] - 7'd1;
    assign error_write_word = transfer_column[9:3] - ERROR_LAG[9:3];
    assign error_read = (transfer_column[2:0] == 3'd0);
    assign error_write = (transfer_column[2:0] == ERROR_WRITE_PHASE);

    reg       error_select_q;
    reg       error_write_q;
    reg [6:0] error_address_q;

    always @(posedge clk) begin
        if (error_reset) begin
            error_select_q <= 1'b0;
        end else begin
            error_select_q <= transfer & (error_read | error_write);
        end
    end

    always @(posedge clk) begin
        error_write_q <= error_write;
        error_address_q <= error_write ? error_write_word : error_read_word;
    end

    // gate the error pipeline clock
    wire error_clk;

    bpc_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (error_enable),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    // collect the last lane's errors
    reg [47:0] error_collect_q;

    always @(posedge error_clk) begin
        error_collect_q <= {last_error, error_collect_q[47:6]};
    end

    // place the error row
    wire [63:0] error_read_data;
    wire [15:0] error_data_unused;

    // choose the 128-word macro for the compact derivative
`ifdef BPC_ERROR_ROW_128X64
    bpc_sram_128x64 u_error_row (
        .reset            (error_reset),
        .mbist_select     (mbist_select),
        .mbist_enable     (mbist_enable),
        .mbist_write      (mbist_write),
        .mbist_address    (mbist_address),
        .mbist_data       (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail       (mbist_fail[4]),
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (error_select_q),
        .write_enable (error_write_q),
        .address      (error_address_q),
        .write_data   ({16'd0, error_collect_q}),
        .read_data    (error_read_data)
    );
`else
    bpc_sram_256x64 u_error_row (
        .reset            (error_reset),
        .mbist_select     (mbist_select),
        .mbist_enable     (mbist_enable),
        .mbist_write      (mbist_write),
        .mbist_address    (mbist_address),
        .mbist_data       (mbist_data),
        .mbist_background (mbist_background),
        .mbist_fail       (mbist_fail[4]),
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (error_select_q),
        .write_enable (error_write_q),
        .address      ({1'b0, error_address_q}),
        .write_data   ({16'd0, error_collect_q}),
        .read_data    (error_read_data)
    );
`endif

    assign error_data_unused = error_read_data[63:48];

    // carry the frame flag to the error-row load
    reg [8:0] frame_delay_q;
    reg       first_column_q;

    always @(posedge error_clk) begin
        if (error_reset) begin
            frame_delay_q <= 9'h1ff;
            first_column_q <= 1'b0;
        end else begin
            frame_delay_q <= {frame_delay_q[7:0], band_frame};
            first_column_q <= (column == 10'd9);
        end
    end

    // The word of columns 8w to 8w+7 loads at the advance of transfer 8w + 9, while the
    // error of column 8w - 1 moves on from the old word in the same edge.
    reg [47:0] error_shift_q;
    reg [5:0]  error_above_q;
    reg [5:0]  error_above_left_q;
    wire       error_load;

    assign error_load = (column[2:0] == 3'd0);

    always @(posedge error_clk) begin
        if (error_load) begin
            error_shift_q <= error_read_data[47:0] & {48{~frame_delay_q[8]}};
        end else begin
            error_shift_q <= {6'd0, error_shift_q[47:6]};
        end
        error_above_q <= error_shift_q[5:0];
        error_above_left_q <= error_above_q;
    end

    assign error_above = error_above_q;
    assign error_above_left = error_above_left_q;
    assign first_column = first_column_q;

endmodule
