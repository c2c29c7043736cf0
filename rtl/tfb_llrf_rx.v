// LLRF receiver: phase increment assembly, two reciprocal dividers for the waiting words, and the active increment.
module tfb_llrf_rx #(
    parameter LLRF_DELAY = 16              // samples from the fourth byte to the new increment, 10 to 16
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
    output reg  [31:0] increment_next,     // inc of the next sample, for the kicker
    output reg  [19:0] reciprocal_next,    // and its recip
    output reg         event_llrf_word     // pulse when a new increment takes effect
);

    // one restoring step of 2^30 / divisor below dividend bit 28, {quotient bit, remainder}
    function [16:0] divide_step;
        input [15:0] remainder;
        input [15:0] divisor;
        reg   [16:0] shifted;
        begin
            shifted = {remainder, 1'b0};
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

    // WAITING WORDS
    // Every word takes effect at the sample LLRF_DELAY after its fourth byte.
    // A word takes four strobed samples, so at most four wait at once, one in
    // each slot in turn. A slot hands its word to the next pair at the end of
    // the sample two before that one, LLRF_DELAY - 3 samples after it filled,
    // and the active pair takes the next pair one sample later.
    localparam SLOTS = 4;
    localparam [3:0] AHEAD_WAIT = LLRF_DELAY[3:0] - 4'd3;
    localparam [3:0] START_WAIT = LLRF_DELAY[3:0] - 4'd11;
    localparam       START_AT_FILL = (LLRF_DELAY == 10);

    reg  [1:0]  fill_slot;                  // slot of the next completed word

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fill_slot <= 2'd0;
        end else if (datapath_reset) begin
            fill_slot <= 2'd0;
        end else if (word_complete) begin
            fill_slot <= fill_slot + 2'd1;
        end
    end

    wire [SLOTS-1:0] slot_hand;             // the slot's word goes to the next pair
    wire [SLOTS-1:0] slot_start;            // the slot's divider starts
    wire [31:0]      slot_word [0:SLOTS-1];

    genvar i;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
            wire       fill = word_complete & (fill_slot == i);
            reg        waiting;
            reg  [3:0] wait_count;
            reg [31:0] word;
            wire       word_clk;

            assign slot_hand[i] = sample_valid & waiting & (wait_count == AHEAD_WAIT);

            // eight samples before the hand-over, which is the fill itself at LLRF_DELAY 10
            if (START_AT_FILL) begin : g_start_fill
                assign slot_start[i] = ~datapath_reset & fill;
            end else begin : g_start_wait
                assign slot_start[i] = ~datapath_reset & sample_valid & waiting & (wait_count == START_WAIT);
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    waiting <= 1'b0;
                    wait_count <= 4'd0;
                end else if (datapath_reset) begin
                    waiting <= 1'b0;
                    wait_count <= 4'd0;
                end else if (fill) begin
                    waiting <= 1'b1;
                    wait_count <= 4'd0;
                end else if (slot_hand[i]) begin
                    waiting <= 1'b0;
                end else if (sample_valid & waiting) begin
                    wait_count <= wait_count + 4'd1;
                end
            end

            tfb_clock_gate u_word_gate (
                .clk         (core_clk),
                .enable      (fill),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= new_word;
            end

            assign slot_word[i] = word;
        end
    endgenerate

    // RECIPROCAL DIVIDERS
    // Divider 0 serves slots 0 and 2, divider 1 slots 1 and 3. A start sets the
    // count to 15, the next cycle loads the remainder, and 14 cycles of two
    // steps follow, so the quotient is complete in the cycle of the hand-over,
    // which reads it. This holds only while sample_valid comes at most every
    // second cycle, as the sample FIFO delivers it. The next start of the same
    // divider is then at the earliest in that hand-over cycle.
    wire [19:0] divider_quotient [0:1];

    genvar j;
    generate
        for (j = 0; j < 2; j = j + 1) begin : g_divider
            reg         upper_slot;             // serving slot j + 2
            reg  [3:0]  divide_count;           // 15 load, 14 to 1 steps
            reg  [15:0] remainder;
            reg  [19:0] quotient;
            wire        divide_clk;

            wire [15:0] divisor = upper_slot ? slot_word[j + 2][31:16] : slot_word[j][31:16];
            wire        load = (divide_count == 4'd15);

            // Dividend bits 31 to 28 of 2^30 leave 4 mod divisor and give
            // quotient bits above 19 only, so the divider starts from there.
            wire [15:0] first_remainder = {13'd0, divisor > 16'd4, 1'b0, divisor == 16'd3};

            wire [16:0] step_high = divide_step(remainder, divisor);
            wire [16:0] step_low = divide_step(step_high[15:0], divisor);

            always @(posedge core_clk) begin
                if (slot_start[j] | slot_start[j + 2]) begin
                    upper_slot <= slot_start[j + 2];
                end
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    divide_count <= 4'd0;
                end else if (slot_start[j] | slot_start[j + 2]) begin
                    divide_count <= 4'd15;
                end else if (divide_count != 4'd0) begin
                    divide_count <= divide_count - 4'd1;
                end
            end

            tfb_clock_gate u_divide_gate (
                .clk         (core_clk),
                .enable      (divide_count != 4'd0),
                .test_enable (scan_en),
                .gated_clk   (divide_clk)
            );

            // the load shifts a spare pair into the quotient, which drops out again
            always @(posedge divide_clk) begin
                remainder <= load ? first_remainder : step_low[15:0];
                quotient <= {quotient[17:0], step_high[16], step_low[16]};
            end

            assign divider_quotient[j] = quotient;
        end
    endgenerate

    // the one slot that hands over in this sample, if any
    reg  [31:0] hand_word;
    integer k;

    always @(*) begin
        hand_word = 32'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            hand_word = hand_word | (slot_word[k] & {32{slot_hand[k]}});
        end
    end

    wire [19:0] hand_quotient = (slot_hand[0] | slot_hand[2]) ? divider_quotient[0] : divider_quotient[1];
    wire [19:0] hand_reciprocal = (hand_word[31:16] == 16'd0) ? 20'd0 : hand_quotient;

    // NEXT AND ACTIVE INCREMENT
    // The next pair is what the active pair holds from the next sample on.
    // The datapath reset drops a word that has not yet become active.
    reg next_fresh;                         // the next pair holds a word not yet active

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            increment <= 32'd0;
            reciprocal <= 20'd0;
            increment_next <= 32'd0;
            reciprocal_next <= 20'd0;
            next_fresh <= 1'b0;
            event_llrf_word <= 1'b0;
        end else if (datapath_reset) begin
            increment_next <= increment;
            reciprocal_next <= reciprocal;
            next_fresh <= 1'b0;
            event_llrf_word <= 1'b0;
        end else begin
            event_llrf_word <= sample_valid & next_fresh;
            if (sample_valid) begin
                increment <= increment_next;
                reciprocal <= reciprocal_next;
                next_fresh <= |slot_hand;
                if (|slot_hand) begin
                    increment_next <= hand_word;
                    reciprocal_next <= hand_reciprocal;
                end
            end
        end
    end

endmodule
