// Output interpolator: overlap-add of each kick into four DAC samples, DAC registers and dac_clk.
module tfb_out_interp (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         datapath_reset,

    input  wire         sample_valid,       // t0 of every sample
    input  wire         kick_read_valid,    // t0+4
    input  wire [5:0]   kick_read_fraction,
    input  wire [15:0]  kick_value,         // t0+8, held for two cycles
    input  wire         slot_blank,         // blanking of the slot at t0+11

    output reg  [15:0]  dac_data,
    output reg          kick_blank,
    output reg          dac_clk,

    // SRAM command port, target 1
    input  wire         cmd_request,
    input  wire         cmd_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   cmd_target,
    input  wire         cmd_map_bank,
    input  wire [7:0]   cmd_address,
    input  wire [127:0] cmd_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         cmd_done,
    output wire [127:0] cmd_read_data
);

    // COMMAND LATCH
    reg        command_pending;
    reg        command_write;
    reg [5:0]  command_address;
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
        command_address <= cmd_address[5:0];
        command_data <= cmd_write_data[63:0];
    end

    // COEF C ACCESS
    // The kicker read is presented straight from the tracker's registers so
    // that it lands on t0+4. A command takes any other cycle.
    wire read_go = kick_read_valid & ~datapath_reset;
    wire command_go = command_pending & ~read_go;
    wire sram_enable = read_go | command_go;
    wire sram_write = command_go & command_write;
    wire [5:0] sram_address = read_go ? kick_read_fraction : command_address;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_pending <= 1'b0;
        end else if (cmd_request) begin
            command_pending <= 1'b1;
        end else if (command_go) begin
            command_pending <= 1'b0;
        end
    end

    wire [63:0] macro_read_data;

    tfb_sram_64x64 u_coef_c (
        .clk        (core_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (command_data),
        .write_mask (64'hFFFF_FFFF_FFFF_FFFF),
        .read_data  (macro_read_data)
    );

    // OUTPUT REGISTER AT THE MACRO
    reg        read_issued;
    reg [63:0] coef_word;
    wire       read_clk;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= sram_enable & ~sram_write;
        end
    end

    tfb_clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        coef_word <= macro_read_data;
    end

    // COMMAND COMPLETION
    reg command_stage1;
    reg command_stage2;
    reg command_read1;
    reg command_read2;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_stage1 <= 1'b0;
            command_stage2 <= 1'b0;
            command_read1 <= 1'b0;
            command_read2 <= 1'b0;
        end else begin
            command_stage1 <= command_go;
            command_stage2 <= command_stage1;
            command_read1 <= command_go & ~command_write;
            command_read2 <= command_read1;
        end
    end

    assign cmd_done = command_stage2;
    assign cmd_read_data = {64'd0, coef_word & {64{command_read2}}};

    // SAMPLE AND KICK CADENCE
    reg [11:1] sample_stage;              // bit k: sample_valid k cycles ago
    reg [11:5] kick_stage;                // bit k: kicker read k cycles ago

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_stage <= 11'd0;
            kick_stage <= 7'd0;
        end else if (datapath_reset) begin
            sample_stage <= 11'd0;
            kick_stage <= 7'd0;
        end else begin
            sample_stage <= {sample_stage[10:1], sample_valid};
            kick_stage <= {kick_stage[10:5], read_go};
        end
    end

    // COEFFICIENT HOLD
    // A command read may reuse the macro register from t0+7 on, and the next
    // kick may read again at t0+6, so the word is copied at t0+6. The
    // multipliers then take taps 0 and 1 at t0+8 and taps 2 and 3 at t0+9
    // from one operand register, to keep the tap select out of the product.
    reg [63:0] coef_hold;
    reg [31:0] coef_operand;
    wire       hold_clk;
    wire       operand_clk;

    tfb_clock_gate u_hold_gate (
        .clk         (core_clk),
        .enable      (kick_stage[6]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        coef_hold <= coef_word;
    end

    tfb_clock_gate u_operand_gate (
        .clk         (core_clk),
        .enable      (kick_stage[7] | kick_stage[8]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        coef_operand <= kick_stage[7] ? coef_hold[31:0] : coef_hold[63:32];
    end

    // TAP PRODUCTS
    // Two multipliers serve the four taps. Each product takes two cycles: the
    // kick times each byte of the tap, then the sum of the halves. The low
    // half is cut to bits 23 to 7 at once, because its low 7 bits cannot
    // change the result.
    wire [15:0] coef_first = coef_operand[15:0];
    wire [15:0] coef_second = coef_operand[31:16];

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] low_product_first = $signed(kick_value) * $signed({1'b0, coef_first[7:0]});
    wire signed [24:0] low_product_second = $signed(kick_value) * $signed({1'b0, coef_second[7:0]});
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [23:0] high_product_first = $signed(kick_value) * $signed(coef_first[15:8]);
    wire signed [23:0] high_product_second = $signed(kick_value) * $signed(coef_second[15:8]);

    reg signed [23:0] high_first;
    reg signed [23:0] high_second;
    reg signed [16:0] low_first;
    reg signed [16:0] low_second;
    wire              half_clk;

    tfb_clock_gate u_half_gate (
        .clk         (core_clk),
        .enable      (kick_stage[8] | kick_stage[9]),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always @(posedge half_clk) begin
        high_first <= high_product_first;
        high_second <= high_product_second;
        low_first <= low_product_first[23:7];
        low_second <= low_product_second[23:7];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] sum_first = {high_first, 1'b0} + {{8{low_first[16]}}, low_first};
    wire signed [24:0] sum_second = {high_second, 1'b0} + {{8{low_second[16]}}, low_second};
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [16:0] term_first;
    reg signed [16:0] term_second;
    wire              term_clk;

    tfb_clock_gate u_term_gate (
        .clk         (core_clk),
        .enable      (kick_stage[9] | kick_stage[10]),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always @(posedge term_clk) begin
        term_first <= sum_first[24:8];
        term_second <= sum_second[24:8];
    end

    // OVERLAP-ADD
    // Before sample n steps, the partial sums hold y[n], y[n+1] and y[n+2].
    // Taps 0 and 1 are added at t0+10 and taps 2 and 3 at t0+11.
    reg signed [18:0] partial_current;
    reg signed [18:0] partial_next;
    reg signed [18:0] partial_later;
    reg        [15:0] out_word;

    wire signed [18:0] add_first = kick_stage[10] ? {{2{term_first[16]}}, term_first} : 19'sd0;
    wire signed [18:0] add_second = kick_stage[10] ? {{2{term_second[16]}}, term_second} : 19'sd0;
    wire signed [18:0] add_third = kick_stage[11] ? {{2{term_first[16]}}, term_first} : 19'sd0;
    wire signed [18:0] add_fourth = kick_stage[11] ? {{2{term_second[16]}}, term_second} : 19'sd0;
    wire signed [18:0] slot_sum = partial_current + add_first;

    always @(posedge core_clk) begin
        if (datapath_reset) begin
            partial_current <= 19'sd0;
            partial_next <= 19'sd0;
            partial_later <= 19'sd0;
        end else begin
            if (sample_stage[10]) begin
                partial_current <= partial_next + add_second;
            end
            if (sample_stage[11]) begin
                partial_next <= partial_later + add_third;
                partial_later <= add_fourth;
            end
        end
    end

    // SATURATION
    always @(posedge core_clk) begin
        if (sample_stage[10]) begin
            if (slot_sum > 19'sd32767) begin
                out_word <= 16'h7FFF;
            end else if (slot_sum < -19'sd32768) begin
                out_word <= 16'h8000;
            end else begin
                out_word <= slot_sum[15:0];
            end
        end
    end

    // DAC REGISTERS AND DIVIDER
    // Every slot is loaded on a falling edge of dac_clk. When an alignment
    // finds dac_clk already low, it is held low for one more cycle instead.
    // Without slots the falling edges load the blanked zero code.
    wire slot_load = sample_stage[11];

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dac_clk <= 1'b0;
            dac_data <= 16'd0;
            kick_blank <= 1'b1;
        end else begin
            dac_clk <= ~dac_clk & ~slot_load;
            if (slot_load) begin
                dac_data <= slot_blank ? 16'd0 : out_word;
                kick_blank <= slot_blank;
            end else if (dac_clk) begin
                dac_data <= 16'd0;
                kick_blank <= 1'b1;
            end
        end
    end

endmodule
