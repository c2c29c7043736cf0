// LLRF receiver: phase increment assembly and its reciprocal.
module tfb_llrf_rx #(
    parameter LLRF_DELAY = 16              // samples from the fourth byte to the new increment
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        datapath_reset,

    input  wire        sample_valid,       // t0 of every sample
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [24:0] sample_word,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [31:0] increment,          // active inc
    output reg  [19:0] reciprocal,         // active recip, changes with inc
    output reg         event_llrf_word     // pulse when a new increment takes effect
);

    // one restoring step of 2^30 / divisor, {quotient bit, remainder}
    function [16:0] divide_step;
        input [15:0] remainder;
        input        dividend_bit;
        input [15:0] divisor;
        reg   [16:0] shifted;
        begin
            shifted = {remainder, dividend_bit};
            if (shifted >= {1'b0, divisor}) begin
                divide_step = {1'b1, shifted[15:0] - divisor};
            end else begin
                divide_step = {1'b0, shifted[15:0]};
            end
        end
    endfunction

    wire       sample_strobe = sample_word[23];
    wire [7:0] sample_byte = sample_word[22:15];

    // BYTE ASSEMBLY
    reg  [1:0]  byte_count;
    reg  [23:0] byte_shift;
    wire        byte_clk;

    wire byte_taken = sample_valid & sample_strobe;
    wire word_complete = byte_taken & (byte_count == 2'd3);
    wire [31:0] new_word = {byte_shift, sample_byte};

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            byte_count <= 2'd0;
        end else if (datapath_reset) begin
            byte_count <= 2'd0;
        end else if (sample_valid) begin
            byte_count <= sample_strobe ? byte_count + 2'd1 : 2'd0;
        end
    end

    tfb_clock_gate u_byte_gate (
        .clk         (core_clk),
        .enable      (byte_taken),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
    );

    always @(posedge byte_clk) begin
        byte_shift <= new_word[23:0];
    end

    // WAITING WORD
    // The word takes effect at the sample LLRF_DELAY after its fourth byte, so
    // the registers load at the end of the sample before that one. A word
    // that completes on that sample replaces the waiting one.
    reg  [31:0] pending_word;
    reg         pending;
    reg  [3:0]  wait_count;
    wire        word_clk;

    localparam [3:0] LAST_WAIT = LLRF_DELAY[3:0] - 4'd2;

    wire take_effect = sample_valid & pending & (wait_count == LAST_WAIT) & ~word_complete;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending <= 1'b0;
            wait_count <= 4'd0;
        end else if (datapath_reset) begin
            pending <= 1'b0;
            wait_count <= 4'd0;
        end else if (word_complete) begin
            pending <= 1'b1;
            wait_count <= 4'd0;
        end else if (take_effect) begin
            pending <= 1'b0;
        end else if (sample_valid & pending) begin
            wait_count <= wait_count + 4'd1;
        end
    end

    tfb_clock_gate u_word_gate (
        .clk         (core_clk),
        .enable      (word_complete),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        pending_word <= new_word;
    end

    // RECIPROCAL DIVIDER
    // Two quotient bits per cycle over the 32 dividend bits of 2^30, done 16
    // cycles after the word, well before the 30 cycles of the delay run out.
    // Quotient bits above 19 shift out, which keeps recip at 20 bits.
    reg         divide_busy;
    reg         divide_first;
    reg  [3:0]  divide_count;
    reg  [15:0] divisor;
    reg  [15:0] remainder;
    reg  [19:0] quotient;
    wire        divide_clk;

    wire [16:0] step_high = divide_step(remainder, 1'b0, divisor);
    wire [16:0] step_low = divide_step(step_high[15:0], divide_first, divisor);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            divide_busy <= 1'b0;
            divide_first <= 1'b0;
            divide_count <= 4'd0;
        end else if (word_complete) begin
            divide_busy <= 1'b1;
            divide_first <= 1'b1;
            divide_count <= 4'd0;
        end else if (divide_busy) begin
            divide_busy <= (divide_count != 4'd15);
            divide_first <= 1'b0;
            divide_count <= divide_count + 4'd1;
        end
    end

    tfb_clock_gate u_divide_gate (
        .clk         (core_clk),
        .enable      (word_complete | divide_busy),
        .test_enable (scan_en),
        .gated_clk   (divide_clk)
    );

    always @(posedge divide_clk) begin
        if (word_complete) begin
            divisor <= new_word[31:16];
            remainder <= 16'd0;
        end else begin
            remainder <= step_low[15:0];
            quotient <= {quotient[17:0], step_high[16], step_low[16]};
        end
    end

    // ACTIVE INCREMENT
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            increment <= 32'd0;
            reciprocal <= 20'd0;
            event_llrf_word <= 1'b0;
        end else begin
            event_llrf_word <= take_effect;
            if (take_effect) begin
                increment <= pending_word;
                reciprocal <= (divisor == 16'd0) ? 20'd0 : quotient;
            end
        end
    end

endmodule
