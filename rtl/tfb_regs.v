// Register file, SRAM command port and interrupt.
module tfb_regs #(
    parameter FIR_TAPS = 12
) (
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire                   bus_write,
    input  wire                   bus_read,
    input  wire [6:0]             bus_address,
    input  wire [15:0]            bus_write_data,
    output reg  [15:0]            bus_read_data,
    output wire                   out_enable,
    output wire                   datapath_reset_request,
    output wire                   align_edge,
    output wire                   arm,
    input  wire                   change_apply,
    output wire [7:0]             harmonic,
    output wire [7:0]             next_harmonic,
    output wire [9:0]             map_ratio,
    output wire                   map_bank,
    output wire                   epoch,
    output wire                   delay_half,
    output wire                   delay_half_old,
    output wire [7:0]             kick_offset_int,
    output wire [15:0]            kick_offset_frac,
    output wire [3:0]             offset_turns,
    output wire [7:0]             next_kick_offset_int,
    output wire [15:0]            next_kick_offset_frac,
    output wire [3:0]             next_offset_turns,
    output wire [15:0]            gain,
    output wire [FIR_TAPS*16-1:0] fir_coef,
    input  wire                   status_aligned,
    input  wire                   status_sweep_done,
    input  wire                   status_blank,
    input  wire                   event_fifo_slip,
    input  wire                   event_tag_miss,
    input  wire                   event_change_done,
    input  wire                   event_adc_ovr,
    input  wire                   event_llrf_word,
    input  wire [15:0]            turn,
    input  wire [31:0]            increment,
    output reg                    irq,
    output reg                    sram_request,
    output reg                    sram_write,
    output reg  [3:0]             sram_target,
    output reg  [7:0]             sram_address,
    output reg                    sram_map_bank,
    output reg  [127:0]           sram_write_data,
    input  wire                   sram_done,
    input  wire [127:0]           sram_read_data
);

    // ADDRESSES
    localparam [6:0] ADDRESS_ID = 7'h00;
    localparam [6:0] ADDRESS_CTRL = 7'h01;
    localparam [6:0] ADDRESS_STATUS = 7'h02;
    localparam [6:0] ADDRESS_IRQ_MASK = 7'h03;
    localparam [6:0] ADDRESS_HARMONIC = 7'h04;
    localparam [6:0] ADDRESS_NEXT_HARMONIC = 7'h05;
    localparam [6:0] ADDRESS_MAP_RATIO = 7'h06;
    localparam [6:0] ADDRESS_MAP_BANK = 7'h07;
    localparam [6:0] ADDRESS_KICK_OFFSET_INT = 7'h08;
    localparam [6:0] ADDRESS_KICK_OFFSET_FRAC = 7'h09;
    localparam [6:0] ADDRESS_OFFSET_TURNS = 7'h0A;
    localparam [6:0] ADDRESS_NEXT_KICK_OFFSET_INT = 7'h0B;
    localparam [6:0] ADDRESS_NEXT_KICK_OFFSET_FRAC = 7'h0C;
    localparam [6:0] ADDRESS_NEXT_OFFSET_TURNS = 7'h0D;
    localparam [6:0] ADDRESS_GAIN = 7'h0E;
    localparam [6:0] ADDRESS_TURN = 7'h0F;
    localparam [6:0] ADDRESS_FIR_COEF = 7'h10;
    localparam [6:0] ADDRESS_STAGE = 7'h20;
    localparam [6:0] ADDRESS_SRAM_ADDR = 7'h28;
    localparam [6:0] ADDRESS_SRAM_CMD = 7'h29;
    localparam [6:0] ADDRESS_SRAM_STREAM = 7'h2A;
    localparam [6:0] ADDRESS_INC_HI = 7'h2C;
    localparam [6:0] ADDRESS_INC_LO = 7'h2D;

    localparam [15:0] CHIP_ID = 16'h7FB1;

    function [6:0] coef_address;
        input integer tap;
        begin
            coef_address = ADDRESS_FIR_COEF + tap[6:0];
        end
    endfunction

    // Staged words per streamed SRAM word, by target
    function [3:0] stream_words;
        input [3:0] target;
        begin
            case (target)
                4'd1, 4'd3, 4'd4, 4'd5: stream_words = 4'd4;
                4'd2: stream_words = 4'd1;
                4'd6: stream_words = 4'd2;
                default: stream_words = 4'd8;
            endcase
        end
    endfunction

    // WRITE DECODE
    wire write_ctrl = bus_write && (bus_address == ADDRESS_CTRL);
    wire write_status = bus_write && (bus_address == ADDRESS_STATUS);
    wire write_irq_mask = bus_write && (bus_address == ADDRESS_IRQ_MASK);
    wire write_harmonic = bus_write && (bus_address == ADDRESS_HARMONIC);
    wire write_next_harmonic = bus_write && (bus_address == ADDRESS_NEXT_HARMONIC);
    wire write_map_ratio = bus_write && (bus_address == ADDRESS_MAP_RATIO);
    wire write_map_bank = bus_write && (bus_address == ADDRESS_MAP_BANK);
    wire write_kick_offset_int = bus_write && (bus_address == ADDRESS_KICK_OFFSET_INT);
    wire write_kick_offset_frac = bus_write && (bus_address == ADDRESS_KICK_OFFSET_FRAC);
    wire write_offset_turns = bus_write && (bus_address == ADDRESS_OFFSET_TURNS);
    wire write_next_kick_offset_int = bus_write && (bus_address == ADDRESS_NEXT_KICK_OFFSET_INT);
    wire write_next_kick_offset_frac = bus_write && (bus_address == ADDRESS_NEXT_KICK_OFFSET_FRAC);
    wire write_next_offset_turns = bus_write && (bus_address == ADDRESS_NEXT_OFFSET_TURNS);
    wire write_gain = bus_write && (bus_address == ADDRESS_GAIN);
    wire write_stage = bus_write && (bus_address[6:3] == ADDRESS_STAGE[6:3]);
    wire write_sram_addr = bus_write && (bus_address == ADDRESS_SRAM_ADDR);
    wire write_sram_cmd = bus_write && (bus_address == ADDRESS_SRAM_CMD);
    wire write_stream = bus_write && (bus_address == ADDRESS_SRAM_STREAM);

    // CONTROL
    reg ctrl_out_enable;
    reg ctrl_align_edge;
    reg ctrl_arm;
    reg dp_reset_pulse;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ctrl_out_enable <= 1'b0;
            ctrl_align_edge <= 1'b0;
            ctrl_arm <= 1'b0;
            dp_reset_pulse <= 1'b0;
        end else begin
            dp_reset_pulse <= write_ctrl && bus_write_data[1];

            if (write_ctrl) begin
                ctrl_out_enable <= bus_write_data[0];
                ctrl_align_edge <= bus_write_data[2];
            end

            // the change that applies consumes an ARM written in the same cycle
            if (change_apply) begin
                ctrl_arm <= 1'b0;
            end else if (write_ctrl && bus_write_data[3]) begin
                ctrl_arm <= 1'b1;
            end
        end
    end

    assign out_enable = ctrl_out_enable;
    assign align_edge = ctrl_align_edge;
    assign arm = ctrl_arm;
    assign datapath_reset_request = dp_reset_pulse;

    // STATUS AND INTERRUPT
    reg  [4:0] sticky;                          // STATUS[7:3]
    reg  [4:0] irq_mask;                        // IRQ_MASK[7:3]
    wire [4:0] sticky_events = {event_llrf_word, event_adc_ovr, event_change_done, event_tag_miss, event_fifo_slip};
    wire [4:0] sticky_clear = write_status ? bus_write_data[7:3] : 5'd0;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sticky <= 5'd0;
            irq_mask <= 5'd0;
            irq <= 1'b0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_events;

            if (write_irq_mask) begin
                irq_mask <= bus_write_data[7:3];
            end

            irq <= |(sticky & irq_mask);
        end
    end

    // HARMONIC, OFFSETS AND GAIN
    reg [7:0]  harmonic_reg;
    reg [7:0]  next_harmonic_reg;
    reg [9:0]  map_ratio_reg;
    reg        map_bank_reg;
    reg        epoch_reg;
    reg        delay_half_reg;              // delay address bit 7, current epoch
    reg        delay_half_old_reg;          // and the epoch before
    reg [7:0]  kick_offset_int_reg;
    reg [15:0] kick_offset_frac_reg;
    reg [3:0]  offset_turns_reg;
    reg [7:0]  next_kick_offset_int_reg;
    reg [15:0] next_kick_offset_frac_reg;
    reg [3:0]  next_offset_turns_reg;
    reg [15:0] gain_reg;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            harmonic_reg <= 8'hFF;
            next_harmonic_reg <= 8'hFF;
            map_ratio_reg <= 10'h100;
            map_bank_reg <= 1'b0;
            epoch_reg <= 1'b0;
            delay_half_reg <= 1'b0;
            delay_half_old_reg <= 1'b0;
            kick_offset_int_reg <= 8'd0;
            kick_offset_frac_reg <= 16'd0;
            offset_turns_reg <= 4'd0;
            next_kick_offset_int_reg <= 8'd0;
            next_kick_offset_frac_reg <= 16'd0;
            next_offset_turns_reg <= 4'd0;
            gain_reg <= 16'h0100;
        end else begin
            // active values: the change wins over a write in the same cycle
            if (change_apply) begin
                harmonic_reg <= next_harmonic_reg;
                kick_offset_int_reg <= next_kick_offset_int_reg;
                kick_offset_frac_reg <= next_kick_offset_frac_reg;
                offset_turns_reg <= next_offset_turns_reg;
                map_bank_reg <= !map_bank_reg;
                epoch_reg <= !epoch_reg;
                delay_half_reg <= delay_half_reg ^ (next_harmonic_reg > harmonic_reg);
                delay_half_old_reg <= delay_half_reg;
            end else begin
                if (write_harmonic) begin
                    harmonic_reg <= bus_write_data[7:0];
                end
                if (write_kick_offset_int) begin
                    kick_offset_int_reg <= bus_write_data[7:0];
                end
                if (write_kick_offset_frac) begin
                    kick_offset_frac_reg <= bus_write_data;
                end
                if (write_offset_turns) begin
                    offset_turns_reg <= bus_write_data[3:0];
                end
                if (write_map_bank) begin
                    map_bank_reg <= bus_write_data[0];
                end
            end

            // next values
            if (write_next_harmonic) begin
                next_harmonic_reg <= bus_write_data[7:0];
            end
            if (write_map_ratio) begin
                map_ratio_reg <= bus_write_data[9:0];
            end
            if (write_next_kick_offset_int) begin
                next_kick_offset_int_reg <= bus_write_data[7:0];
            end
            if (write_next_kick_offset_frac) begin
                next_kick_offset_frac_reg <= bus_write_data;
            end
            if (write_next_offset_turns) begin
                next_offset_turns_reg <= bus_write_data[3:0];
            end
            if (write_gain) begin
                gain_reg <= bus_write_data;
            end
        end
    end

    assign harmonic = harmonic_reg;
    assign next_harmonic = next_harmonic_reg;
    assign map_ratio = map_ratio_reg;
    assign map_bank = map_bank_reg;
    assign epoch = epoch_reg;
    assign delay_half = delay_half_reg;
    assign delay_half_old = delay_half_old_reg;
    assign kick_offset_int = kick_offset_int_reg;
    assign kick_offset_frac = kick_offset_frac_reg;
    assign offset_turns = offset_turns_reg;
    assign next_kick_offset_int = next_kick_offset_int_reg;
    assign next_kick_offset_frac = next_kick_offset_frac_reg;
    assign next_offset_turns = next_offset_turns_reg;
    assign gain = gain_reg;

    // FIR COEFFICIENTS
    reg [FIR_TAPS*16-1:0] fir_coef_reg;
    integer tap;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fir_coef_reg <= {FIR_TAPS*16{1'b0}};
        end else begin
            for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin
                if (bus_write && (bus_address == coef_address(tap))) begin
                    fir_coef_reg[16*tap +: 16] <= bus_write_data;
                end
            end
        end
    end

    assign fir_coef = fir_coef_reg;

    // SRAM STAGING AND COMMANDS
    // SRAM_ADDR and the staging word drive the command port directly and stay
    // stable from sram_request to sram_done.
    reg  [2:0] stream_count;
    reg        stream_due;
    reg        stream_in_flight;
    reg        read_in_flight;
    reg  [7:0] stage_locked;                    // written by SPI during a read command
    wire       stream_last = write_stream && ({1'b0, stream_count} == stream_words(sram_target) - 4'd1);
    wire       command_write = write_sram_cmd && (bus_write_data == 16'd1);
    wire       command_read = write_sram_cmd && (bus_write_data == 16'd2);
    wire       read_finish = sram_done && read_in_flight;
    integer    stage;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sram_write_data <= 128'd0;
            stage_locked <= 8'd0;
        end else begin
            for (stage = 0; stage < 8; stage = stage + 1) begin
                if ((write_stage && (bus_address[2:0] == stage[2:0])) || (write_stream && (stream_count == stage[2:0]))) begin
                    sram_write_data[16*stage +: 16] <= bus_write_data;
                end else if (read_finish && !stage_locked[stage]) begin
                    sram_write_data[16*stage +: 16] <= sram_read_data[16*stage +: 16];
                end
            end

            if (command_read) begin
                stage_locked <= 8'd0;
            end else if (read_in_flight) begin
                for (stage = 0; stage < 8; stage = stage + 1) begin
                    if ((write_stage && (bus_address[2:0] == stage[2:0])) || (write_stream && (stream_count == stage[2:0]))) begin
                        stage_locked[stage] <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sram_address <= 8'd0;
            sram_target <= 4'd0;
            sram_map_bank <= 1'b0;
            stream_count <= 3'd0;
            stream_due <= 1'b0;
            stream_in_flight <= 1'b0;
            read_in_flight <= 1'b0;
            sram_request <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_request <= 1'b0;

            // the streamed word's last part lands in the staging now, so its
            // write request follows one cycle later
            stream_due <= stream_last;

            if (write_stream) begin
                stream_count <= stream_last ? 3'd0 : stream_count + 3'd1;
            end

            if (command_write || command_read || stream_due) begin
                sram_request <= 1'b1;
                sram_write <= !command_read;
                stream_in_flight <= stream_due;
                read_in_flight <= command_read;
            end else if (sram_done) begin
                stream_in_flight <= 1'b0;
                read_in_flight <= 1'b0;
            end

            if (write_sram_addr) begin
                sram_address <= bus_write_data[7:0];
                sram_target <= bus_write_data[11:8];
                sram_map_bank <= bus_write_data[12];
                stream_count <= 3'd0;
            end else if (sram_done && stream_in_flight) begin
                sram_address <= sram_address + 8'd1;
            end
        end
    end

    // READ MUX
    reg [15:0] read_value;
    integer    read_tap;

    always @(*) begin
        read_value = 16'd0;
        case (bus_address)
            ADDRESS_ID: read_value = CHIP_ID;
            ADDRESS_CTRL: read_value = {12'd0, ctrl_arm, ctrl_align_edge, 1'b0, ctrl_out_enable};
            ADDRESS_STATUS: read_value = {8'd0, sticky, status_blank, status_sweep_done, status_aligned};
            ADDRESS_IRQ_MASK: read_value = {8'd0, irq_mask, 3'd0};
            ADDRESS_HARMONIC: read_value = {8'd0, harmonic_reg};
            ADDRESS_NEXT_HARMONIC: read_value = {8'd0, next_harmonic_reg};
            ADDRESS_MAP_RATIO: read_value = {6'd0, map_ratio_reg};
            ADDRESS_MAP_BANK: read_value = {13'd0, delay_half_reg, epoch_reg, map_bank_reg};
            ADDRESS_KICK_OFFSET_INT: read_value = {8'd0, kick_offset_int_reg};
            ADDRESS_KICK_OFFSET_FRAC: read_value = kick_offset_frac_reg;
            ADDRESS_OFFSET_TURNS: read_value = {12'd0, offset_turns_reg};
            ADDRESS_NEXT_KICK_OFFSET_INT: read_value = {8'd0, next_kick_offset_int_reg};
            ADDRESS_NEXT_KICK_OFFSET_FRAC: read_value = next_kick_offset_frac_reg;
            ADDRESS_NEXT_OFFSET_TURNS: read_value = {12'd0, next_offset_turns_reg};
            ADDRESS_GAIN: read_value = gain_reg;
            ADDRESS_TURN: read_value = turn;
            ADDRESS_INC_HI: read_value = increment[31:16];
            ADDRESS_INC_LO: read_value = increment[15:0];
            ADDRESS_SRAM_ADDR: read_value = {3'd0, sram_map_bank, sram_target, sram_address};
            default: read_value = 16'd0;
        endcase

        if (bus_address[6:3] == ADDRESS_STAGE[6:3]) begin
            read_value = sram_write_data[16*bus_address[2:0] +: 16];
        end

        for (read_tap = 0; read_tap < FIR_TAPS; read_tap = read_tap + 1) begin
            if (bus_address == coef_address(read_tap)) begin
                read_value = fir_coef_reg[16*read_tap +: 16];
            end
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bus_read_data <= 16'd0;
        end else if (bus_read) begin
            bus_read_data <= read_value;
        end
    end

endmodule
