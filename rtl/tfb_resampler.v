// Input resampler: 8-tap 64-phase polyphase interpolator, one value per bucket.
module tfb_resampler (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         datapath_reset,

    input  wire         sample_valid,       // t0 of every sample
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [24:0]  sample_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         bucket_valid,       // t0+4, coef read
    input  wire [5:0]   bucket_fraction,

    output reg          resample_valid,     // t0+12
    output reg  [15:0]  resample_value,     // v, held until the next bucket's t0+12

    // SRAM command port, target 0
    input  wire         cmd_request,
    input  wire         cmd_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   cmd_target,
    input  wire         cmd_map_bank,
    input  wire [7:0]   cmd_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0] cmd_write_data,
    output wire         cmd_done,
    output wire [127:0] cmd_read_data
);

    // SAMPLE WINDOW
    // window[i] holds x[m-i] after sample m. Samples before the first one
    // after a datapath reset count as zero, so the window is cleared.
    reg  [97:0] window;                     // window[i] in bits [14i+13:14i]
    wire        window_clk;

    tfb_clock_gate u_window_gate (
        .clk         (core_clk),
        .enable      (sample_valid | datapath_reset),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (datapath_reset) begin
            window <= 98'd0;
        end else begin
            window <= {window[83:0], sample_word[13:0]};
        end
    end

    // BUCKET STAGES
    // stage[i] is high i cycles after the coefficient read, that is at
    // t0+4+i. Taps k and k+4 are multiplied together at t0+6+k.
    reg [7:1] stage;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage <= 7'd0;
            resample_valid <= 1'b0;
        end else if (datapath_reset) begin
            stage <= 7'd0;
            resample_valid <= 1'b0;
        end else begin
            stage <= {stage[6:1], bucket_valid};
            resample_valid <= stage[7];
        end
    end

    // COMMAND LATCH
    reg         command_pending;
    reg         command_write;
    reg  [5:0]  command_address;
    reg  [127:0] command_data;
    wire        command_clk;

    tfb_clock_gate u_command_gate (
        .clk         (core_clk),
        .enable      (cmd_request),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_write <= cmd_write;
        command_address <= cmd_address[5:0];
        command_data <= cmd_write_data;
    end

    // COEF A AND B ACCESS
    // A phase entry spans both macros, and a command writes both in one cycle.
    wire       read_go = bucket_valid & ~datapath_reset;
    wire       command_go = command_pending & ~read_go;
    wire       sram_enable = read_go | command_go;
    wire       sram_write = command_go & command_write;
    wire [5:0] sram_address = read_go ? bucket_fraction : command_address;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_pending <= 1'b0;
        end else if (cmd_request) begin
            command_pending <= 1'b1;
        end else if (command_go) begin
            command_pending <= 1'b0;
        end
    end

    wire [63:0] macro_data_a;
    wire [63:0] macro_data_b;

    tfb_sram_64x64 u_coef_a (
        .clk        (core_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (command_data[63:0]),
        .write_mask (64'hFFFF_FFFF_FFFF_FFFF),
        .read_data  (macro_data_a)
    );

    tfb_sram_64x64 u_coef_b (
        .clk        (core_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (command_data[127:64]),
        .write_mask (64'hFFFF_FFFF_FFFF_FFFF),
        .read_data  (macro_data_b)
    );

    // OUTPUT REGISTERS AT THE MACROS
    // The datapath holds its entry from t0+6 to t0+9 and the next bucket
    // reloads it at once, so commands capture into their own registers.
    reg         command_issued;
    reg         command_read1;
    reg         command_read2;
    reg         command_stage1;
    reg         command_stage2;
    reg  [63:0] coef_a;
    reg  [63:0] coef_b;
    reg  [127:0] captured_entry;
    wire        coef_clk;
    wire        captured_clk;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_issued <= 1'b0;
            command_read1 <= 1'b0;
            command_read2 <= 1'b0;
            command_stage1 <= 1'b0;
            command_stage2 <= 1'b0;
        end else begin
            command_issued <= command_go & ~command_write;
            command_read1 <= command_go & ~command_write;
            command_read2 <= command_read1;
            command_stage1 <= command_go;
            command_stage2 <= command_stage1;
        end
    end

    tfb_clock_gate u_coef_gate (
        .clk         (core_clk),
        .enable      (stage[1] | stage[2] | stage[3] | stage[4]),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    tfb_clock_gate u_captured_gate (
        .clk         (core_clk),
        .enable      (command_issued),
        .test_enable (scan_en),
        .gated_clk   (captured_clk)
    );

    // The entry is loaded at t0+5 and shifts down by one coefficient after
    // each tap multiply, so the multipliers always read bits [15:0] and no
    // coefficient select sits in front of them.
    always @(posedge coef_clk) begin
        if (stage[1]) begin
            coef_a <= macro_data_a;
            coef_b <= macro_data_b;
        end else begin
            coef_a <= {16'd0, coef_a[63:16]};
            coef_b <= {16'd0, coef_b[63:16]};
        end
    end

    always @(posedge captured_clk) begin
        captured_entry <= {macro_data_b, macro_data_a};
    end

    assign cmd_done = command_stage2;
    assign cmd_read_data = captured_entry & {128{command_read2}};

    // TAP MULTIPLIERS (t0+6 to t0+9)
    // The window shifts at t0+6 and t0+8, so x[n-4+k] sits in window[6] for
    // the first two taps and in window[5] for the last two. The sample select
    // is registered a cycle ahead, once for each multiplier pair, so that it
    // leaves a register and not a decode of the stage counter.
    (* keep *) reg early_first;
    (* keep *) reg early_second;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            early_first <= 1'b0;
            early_second <= 1'b0;
        end else if (datapath_reset) begin
            early_first <= 1'b0;
            early_second <= 1'b0;
        end else begin
            early_first <= stage[1] | stage[2];
            early_second <= stage[1] | stage[2];
        end
    end

    wire [13:0] sample_first = early_first ? window[97:84] : window[83:70];
    wire [13:0] sample_second = early_second ? window[41:28] : window[27:14];
    wire [15:0] coef_first = coef_a[15:0];
    wire [15:0] coef_second = coef_b[15:0];

    // The sample is split at bit 7 and the partial products are summed a
    // cycle later, because the whole 16x14 multiply behind the coefficient
    // select does not fit a cycle.
    reg  signed [22:0] first_high;          // coef * sample[13:7]
    reg  signed [23:0] first_low;           // coef * sample[6:0]
    reg  signed [22:0] second_high;
    reg  signed [23:0] second_low;
    wire               product_clk;

    tfb_clock_gate u_product_gate (
        .clk         (core_clk),
        .enable      (stage[2] | stage[3] | stage[4] | stage[5]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        first_high <= $signed(coef_first) * $signed(sample_first[13:7]);
        first_low <= $signed(coef_first) * $signed({1'b0, sample_first[6:0]});
        second_high <= $signed(coef_second) * $signed(sample_second[13:7]);
        second_low <= $signed(coef_second) * $signed({1'b0, sample_second[6:0]});
    end

    // PAIR SUM (t0+7 to t0+10)
    reg  signed [30:0] pair_sum;
    wire               pair_clk;
    wire signed [23:0] high_sum = {first_high[22], first_high} + {second_high[22], second_high};
    wire signed [30:0] low_sum = {{7{first_low[23]}}, first_low} + {{7{second_low[23]}}, second_low};

    tfb_clock_gate u_pair_gate (
        .clk         (core_clk),
        .enable      (stage[3] | stage[4] | stage[5] | stage[6]),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_sum <= {high_sum, 7'd0} + low_sum;
    end

    // ACCUMULATOR (t0+8 to t0+10)
    // The last pair is added in the saturation cycle and never stored.
    reg  signed [33:0] accumulator;
    wire               accumulate_clk;
    wire signed [33:0] pair_wide = {{3{pair_sum[30]}}, pair_sum};

    tfb_clock_gate u_accumulate_gate (
        .clk         (core_clk),
        .enable      (stage[4] | stage[5] | stage[6]),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        if (stage[4]) begin
            accumulator <= pair_wide;
        end else begin
            accumulator <= accumulator + pair_wide;
        end
    end

    // SHIFT AND SATURATION (t0+11)
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] total = accumulator + pair_wide;
    wire signed [20:0] total_shifted = total[33:13];
    /* verilator lint_on UNUSEDSIGNAL */
    wire               value_high = (total_shifted > 21'sd32767);
    wire               value_low = (total_shifted < -21'sd32768);
    wire               value_clk;

    tfb_clock_gate u_value_gate (
        .clk         (core_clk),
        .enable      (stage[7]),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    always @(posedge value_clk) begin
        if (value_high) begin
            resample_value <= 16'h7FFF;
        end else if (value_low) begin
            resample_value <= 16'h8000;
        end else begin
            resample_value <= total_shifted[15:0];
        end
    end

endmodule
