// Per-bunch FIR over the bucket's past turns, with gain and saturation.
module tfb_fir #(
    parameter FIR_TAPS = 12
) (
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire                   scan_en,
    input  wire                   datapath_reset,

    // bucket from the tracker, t0+5
    input  wire                   history_read,
    input  wire [7:0]             history_row,
    input  wire [7:0]             bucket_home,
    input  wire [7:0]             bucket_slot,
    input  wire [3:0]             bucket_tag,
    input  wire                   epoch,

    // newest tap from the resampler, t0+12
    input  wire                   resample_valid,
    input  wire [15:0]            resample_value,

    input  wire [FIR_TAPS*16-1:0] fir_coef,
    input  wire [15:0]            gain,

    // hardware sweep
    input  wire                   sweep_active,
    input  wire [7:0]             sweep_address,

    // kick to the turn delay, t0+17
    output reg                    kick_write_valid,
    output reg  [7:0]             kick_write_slot,
    output reg  [15:0]            kick_write_value,
    output reg  [3:0]             kick_write_tag,
    output reg                    kick_write_epoch,

    // SRAM command port, targets 3 to 5
    input  wire                   cmd_request,
    input  wire                   cmd_write,
    input  wire [3:0]             cmd_target,
    input  wire [7:0]             cmd_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                   cmd_map_bank,
    input  wire [127:0]           cmd_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                   cmd_done,
    output wire [127:0]           cmd_read_data
);

    localparam SRAMS = FIR_TAPS / 4;
    localparam LAST = SRAMS - 1;

    // BUCKET STAGES
    // stage[i] is high i cycles after the history read, that is at t0+5+i.
    // Lanes enter the multipliers at t0+7 to t0+10 in the order 0, 3, 1, 2.
    // Lane 3 of the last SRAM holds no tap, so its multiplier takes the
    // newest tap of the bucket before in that slot (t0+12 of that bucket).
    reg [11:1] stage;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage <= 11'd0;
        end else if (datapath_reset) begin
            stage <= 11'd0;
        end else begin
            stage <= {stage[10:1], history_read};
        end
    end

    wire lane0_cycle = stage[2];
    wire lane3_cycle = stage[3];
    wire lane1_cycle = stage[4];
    wire lane2_cycle = stage[5];

    // BUCKET FIELDS
    reg  [7:0] home_early;
    reg  [7:0] slot_early;
    reg  [3:0] tag_early;
    reg        epoch_early;
    reg  [7:0] home_late;
    reg  [7:0] slot_late;
    reg  [3:0] tag_late;
    reg        epoch_late;
    reg  [7:0] slot_final;
    reg  [3:0] tag_final;
    reg        epoch_final;
    wire       field_clk1;
    wire       field_clk2;
    wire       field_clk3;

    tfb_clock_gate u_field_gate1 (
        .clk         (core_clk),
        .enable      (history_read),
        .test_enable (scan_en),
        .gated_clk   (field_clk1)
    );

    tfb_clock_gate u_field_gate2 (
        .clk         (core_clk),
        .enable      (stage[3]),
        .test_enable (scan_en),
        .gated_clk   (field_clk2)
    );

    tfb_clock_gate u_field_gate3 (
        .clk         (core_clk),
        .enable      (stage[7]),
        .test_enable (scan_en),
        .gated_clk   (field_clk3)
    );

    always @(posedge field_clk1) begin
        home_early <= bucket_home;
        slot_early <= bucket_slot;
        tag_early <= bucket_tag;
        epoch_early <= epoch;
    end

    always @(posedge field_clk2) begin
        home_late <= home_early;
        slot_late <= slot_early;
        tag_late <= tag_early;
        epoch_late <= epoch_early;
    end

    always @(posedge field_clk3) begin
        slot_final <= slot_late;
        tag_final <= tag_late;
        epoch_final <= epoch_late;
    end

    // COMMAND LATCH
    reg        command_pending;
    reg        command_write;
    reg [3:0]  command_target;
    reg [7:0]  command_address;
    reg [63:0] command_data;
    wire       command_clk;

    tfb_clock_gate u_command_gate (
        .clk         (core_clk),
        .enable      (cmd_request),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_write <= cmd_write;
        command_target <= cmd_target;
        command_address <= cmd_address;
        command_data <= cmd_write_data[63:0];
    end

    // ACCESS SELECT
    // Reads sit at t0+5 and write-backs at t0+12, on opposite parity. The
    // sweep runs before alignment. A command takes the first cycle left free.
    wire read_go = history_read & ~datapath_reset;
    wire write_go = stage[7] & ~datapath_reset;
    wire sweep_go = sweep_active & ~read_go & ~write_go;
    wire command_free = command_pending & ~read_go & ~write_go & ~sweep_go;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_pending <= 1'b0;
        end else if (cmd_request) begin
            command_pending <= 1'b1;
        end else if (command_free) begin
            command_pending <= 1'b0;
        end
    end

    // COMMAND COMPLETION
    reg command_stage1;
    reg command_stage2;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_stage1 <= 1'b0;
            command_stage2 <= 1'b0;
        end else begin
            command_stage1 <= command_free;
            command_stage2 <= command_stage1;
        end
    end

    assign cmd_done = command_stage2;

    // HISTORY SRAMS
    /* verilator lint_off UNUSEDSIGNAL */
    wire [64*SRAMS-1:0] history_words;      // macro output registers
    /* verilator lint_on UNUSEDSIGNAL */
    wire [64*SRAMS-1:0] command_words;
    wire [SRAMS-1:0]    command_read2;
    wire [24*SRAMS-1:0] tap_products_high;
    wire [25*SRAMS-1:0] tap_products_low;
    reg  [63:0]         read_data_or;

    wire operand_clk;

    tfb_clock_gate u_operand_gate (
        .clk         (core_clk),
        .enable      (stage[1] | stage[2] | stage[3] | stage[4]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    genvar k;
    generate
        for (k = 0; k < SRAMS; k = k + 1) begin : g_history
            localparam [3:0] OWN_TARGET = 3 + k;

            wire       command_go = command_free & (command_target == OWN_TARGET);
            wire       sram_enable = read_go | write_go | sweep_go | command_go;
            wire       sram_write = write_go | sweep_go | (command_go & command_write);
            wire [7:0] sram_address;
            wire [63:0] sram_write_data;
            wire [63:0] write_word;
            wire [63:0] macro_read_data;
            reg  [63:0] datapath_word;

            // WRITE-BACK ROW
            // The row shifted by one turn is copied at t0+10, after its last
            // lane multiply and before the next bucket's row arrives.
            wire shift_clk;

            tfb_clock_gate u_shift_gate (
                .clk         (core_clk),
                .enable      (lane2_cycle),
                .test_enable (scan_en),
                .gated_clk   (shift_clk)
            );

            if (k == 0) begin : g_first
                reg [47:0] shifted_row;

                always @(posedge shift_clk) begin
                    shifted_row <= datapath_word[47:0];
                end

                assign write_word = {shifted_row, resample_value};
            end else begin : g_next
                reg [63:0] shifted_row;

                always @(posedge shift_clk) begin
                    shifted_row <= {datapath_word[47:0], history_words[64*k-16 +: 16]};
                end

                assign write_word = shifted_row;
            end

            assign sram_address = read_go ? history_row : (write_go ? home_late : (sweep_go ? sweep_address : command_address));
            assign sram_write_data = write_go ? write_word : (sweep_go ? 64'd0 : command_data);

            tfb_sram_256x64 u_history (
                .clk        (core_clk),
                .enable     (sram_enable),
                .write      (sram_write),
                .address    (sram_address),
                .write_data (sram_write_data),
                .write_mask (64'hFFFF_FFFF_FFFF_FFFF),
                .read_data  (macro_read_data)
            );

            // OUTPUT REGISTERS AT THE MACRO
            // Commands capture into their own register, because at the full
            // bucket rate the datapath register is never free.
            reg        datapath_issued;
            reg        command_issued;
            reg        command_read1;
            reg        command_read_done;
            reg [63:0] captured_word;
            wire       datapath_clk;
            wire       captured_clk;

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    datapath_issued <= 1'b0;
                    command_issued <= 1'b0;
                    command_read1 <= 1'b0;
                    command_read_done <= 1'b0;
                end else begin
                    datapath_issued <= read_go;
                    command_issued <= command_go & ~command_write;
                    command_read1 <= command_go & ~command_write;
                    command_read_done <= command_read1;
                end
            end

            tfb_clock_gate u_datapath_gate (
                .clk         (core_clk),
                .enable      (datapath_issued),
                .test_enable (scan_en),
                .gated_clk   (datapath_clk)
            );

            tfb_clock_gate u_captured_gate (
                .clk         (core_clk),
                .enable      (command_issued),
                .test_enable (scan_en),
                .gated_clk   (captured_clk)
            );

            always @(posedge datapath_clk) begin
                datapath_word <= macro_read_data;
            end

            always @(posedge captured_clk) begin
                captured_word <= macro_read_data;
            end

            assign history_words[64*k +: 64] = datapath_word;
            assign command_words[64*k +: 64] = captured_word;
            assign command_read2[k] = command_read_done;

            // TAP OPERANDS
            // The coefficient and the value of every lane are registered a
            // cycle ahead, lane 0's value straight from the macro's output
            // beside the datapath register, so only the newest tap's select
            // sits in front of the multiplier. A coefficient write therefore
            // reaches a lane one cycle earlier, which the free order for
            // buckets in flight allows.
            wire [15:0] lane0_coef = fir_coef[16*(4*k+1) +: 16];
            wire [15:0] lane1_coef = fir_coef[16*(4*k+2) +: 16];
            wire [15:0] lane2_coef = fir_coef[16*(4*k+3) +: 16];
            reg  [15:0] coef_ahead;
            reg  [15:0] value_ahead;
            wire [15:0] lane_value = value_ahead;
            wire [15:0] tap_coef;
            wire [15:0] tap_value;

            if (k == LAST) begin : g_newest
                always @(posedge operand_clk) begin
                    if (stage[1]) begin
                        coef_ahead <= lane0_coef;
                    end else if (stage[3]) begin
                        coef_ahead <= lane1_coef;
                    end else begin
                        coef_ahead <= lane2_coef;
                    end
                end

                assign tap_coef = resample_valid ? fir_coef[15:0] : coef_ahead;
                assign tap_value = resample_valid ? resample_value : lane_value;
            end else begin : g_lanes
                wire [15:0] lane3_coef = fir_coef[16*(4*k+4) +: 16];

                always @(posedge operand_clk) begin
                    if (stage[1]) begin
                        coef_ahead <= lane0_coef;
                    end else if (stage[2]) begin
                        coef_ahead <= lane3_coef;
                    end else if (stage[3]) begin
                        coef_ahead <= lane1_coef;
                    end else begin
                        coef_ahead <= lane2_coef;
                    end
                end

                assign tap_coef = coef_ahead;
                assign tap_value = lane_value;
            end

            always @(posedge operand_clk) begin
                if (stage[1]) begin
                    value_ahead <= macro_read_data[15:0];
                end else if (stage[2]) begin
                    value_ahead <= datapath_word[63:48];
                end else if (stage[3]) begin
                    value_ahead <= datapath_word[31:16];
                end else begin
                    value_ahead <= datapath_word[47:32];
                end
            end

            // The value is split at bit 8 and the two partial products are
            // summed a cycle later, because a whole 16x16 multiply behind the
            // lane select does not fit a cycle.
            reg  signed [23:0] product_high;     // coef * value[15:8]
            reg  signed [24:0] product_low;      // coef * value[7:0]
            wire               product_clk;
            wire               product_enable = lane0_cycle | lane3_cycle | lane1_cycle | lane2_cycle | resample_valid;

            tfb_clock_gate u_product_gate (
                .clk         (core_clk),
                .enable      (product_enable),
                .test_enable (scan_en),
                .gated_clk   (product_clk)
            );

            always @(posedge product_clk) begin
                product_high <= $signed(tap_coef) * $signed(tap_value[15:8]);
                product_low <= $signed(tap_coef) * $signed({1'b0, tap_value[7:0]});
            end

            assign tap_products_high[24*k +: 24] = product_high;
            assign tap_products_low[25*k +: 25] = product_low;
        end
    endgenerate

    // COMMAND READ DATA
    integer index;

    always @(*) begin
        read_data_or = 64'd0;
        for (index = 0; index < SRAMS; index = index + 1) begin
            read_data_or = read_data_or | (command_words[64*index +: 64] & {64{command_read2[index]}});
        end
    end

    assign cmd_read_data = {64'd0, read_data_or};

    // PARTIAL PRODUCT SUMS (t0+8 to t0+11)
    // The last multiplier's partial products at t0+9 belong to another bucket.
    reg  signed [27:0] partial_high;
    reg  signed [27:0] partial_low;
    reg  signed [27:0] sum_high;
    reg  signed [27:0] sum_low;
    wire               partial_clk;

    always @(*) begin
        partial_high = 28'sd0;
        partial_low = 28'sd0;
        for (index = 0; index < SRAMS; index = index + 1) begin
            if (index != LAST || !stage[4]) begin
                partial_high = partial_high + {{4{tap_products_high[24*index+23]}}, tap_products_high[24*index +: 24]};
                partial_low = partial_low + {{3{tap_products_low[25*index+24]}}, tap_products_low[25*index +: 25]};
            end
        end
    end

    tfb_clock_gate u_partial_gate (
        .clk         (core_clk),
        .enable      (stage[3] | stage[4] | stage[5] | stage[6]),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        sum_high <= partial_high;
        sum_low <= partial_low;
    end

    // TAP ACCUMULATOR (t0+9 to t0+12)
    reg  signed [35:0] tap_accumulator;
    wire               accumulate_clk;
    wire signed [35:0] lane_sum = {sum_high, 8'd0} + {{8{sum_low[27]}}, sum_low};

    tfb_clock_gate u_accumulate_gate (
        .clk         (core_clk),
        .enable      (stage[4] | stage[5] | stage[6] | stage[7]),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        if (stage[4]) begin
            tap_accumulator <= lane_sum;
        end else begin
            tap_accumulator <= tap_accumulator + lane_sum;
        end
    end

    // NEWEST TAP, GAIN AND SATURATION (t0+13 to t0+16)
    // The gain is split at bit 8 in the same way as the tap products.
    reg  signed [20:0] filter_scaled;       // acc >>> 15, t0+14
    /* verilator lint_off UNUSEDSIGNAL */
    reg  signed [29:0] gain_high;           // filter * gain[15:8], t0+15
    reg  signed [29:0] gain_low;            // filter * gain[7:0]
    /* verilator lint_on UNUSEDSIGNAL */
    reg  signed [28:0] gain_shifted;        // >>> 8, t0+16
    wire               total_clk;
    wire               gain_clk;
    wire               round_clk;

    tfb_clock_gate u_total_gate (
        .clk         (core_clk),
        .enable      (stage[8]),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    tfb_clock_gate u_gain_gate (
        .clk         (core_clk),
        .enable      (stage[9]),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    tfb_clock_gate u_round_gate (
        .clk         (core_clk),
        .enable      (stage[10]),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    wire signed [23:0] newest_high = tap_products_high[24*LAST +: 24];
    wire signed [24:0] newest_low = tap_products_low[25*LAST +: 25];
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] filter_sum = tap_accumulator + {{4{newest_high[23]}}, newest_high, 8'd0} + {{11{newest_low[24]}}, newest_low};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [28:0] gain_sum = gain_high[28:0] + {{7{gain_low[29]}}, gain_low[29:8]};
    wire               gain_above = (gain_shifted > 29'sd32767);
    wire               gain_below = (gain_shifted < -29'sd32768);

    always @(posedge total_clk) begin
        filter_scaled <= filter_sum[35:15];
    end

    always @(posedge gain_clk) begin
        gain_high <= filter_scaled * $signed({1'b0, gain[15:8]});
        gain_low <= filter_scaled * $signed({1'b0, gain[7:0]});
    end

    always @(posedge round_clk) begin
        gain_shifted <= gain_sum;
    end

    // KICK OUTPUT (t0+17)
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            kick_write_valid <= 1'b0;
        end else if (datapath_reset) begin
            kick_write_valid <= 1'b0;
        end else begin
            kick_write_valid <= stage[11];
        end
    end

    wire output_clk;

    tfb_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (stage[11]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        kick_write_slot <= slot_final;
        kick_write_tag <= tag_final;
        kick_write_epoch <= epoch_final;
        if (gain_above) begin
            kick_write_value <= 16'h7FFF;
        end else if (gain_below) begin
            kick_write_value <= 16'h8000;
        end else begin
            kick_write_value <= gain_shifted[15:0];
        end
    end

endmodule
