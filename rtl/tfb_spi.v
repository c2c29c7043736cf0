// SPI slave, mode 0, with word handshakes into the core domain.
module tfb_spi (
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg         bus_write,
    output reg         bus_read,
    output reg  [6:0]  bus_address,
    output reg  [15:0] bus_write_data,
    input  wire [15:0] bus_read_data
);

    localparam [1:0] PHASE_COMMAND = 2'd0;
    localparam [1:0] PHASE_DUMMY = 2'd1;
    localparam [1:0] PHASE_DATA = 2'd2;
    localparam [6:0] STREAM_ADDRESS = 7'h2A;

    // SPI DOMAIN RESETS
    // The frame reset is asserted and released asynchronously because spi_sck
    // is stopped whenever it changes. Scan drives it from rst_n alone.
    wire frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

    // FRAME RECEIVER
    reg  [14:0] shift_in;
    reg  [3:0]  bit_count;
    reg  [1:0]  phase;
    reg         frame_read;
    reg  [6:0]  frame_address;

    wire [15:0] received_word = {shift_in, spi_mosi};
    wire        read_command = shift_in[6];
    wire [6:0]  command_address = {shift_in[5:0], spi_mosi};
    wire        command_done = (phase == PHASE_COMMAND) && (bit_count == 4'd7);
    wire        dummy_done = (phase == PHASE_DUMMY) && (bit_count == 4'd7);
    wire        word_start = (phase == PHASE_DATA) && (bit_count == 4'd0);
    wire        word_done = (phase == PHASE_DATA) && (bit_count == 4'd15);

    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_in <= 15'd0;
            bit_count <= 4'd0;
            phase <= PHASE_COMMAND;
            frame_read <= 1'b0;
            frame_address <= 7'd0;
        end else begin
            shift_in <= received_word[14:0];
            bit_count <= bit_count + 4'd1;

            if (command_done) begin
                bit_count <= 4'd0;
                frame_read <= read_command;
                phase <= read_command ? PHASE_DUMMY : PHASE_DATA;
                frame_address <= read_command ? command_address + 7'd1 : command_address;
            end

            if (dummy_done) begin
                bit_count <= 4'd0;
                phase <= PHASE_DATA;
            end

            // a read fetches the next word while the current one shifts out
            if (word_start && frame_read) begin
                frame_address <= frame_address + 7'd1;
            end

            if (word_done && !frame_read && frame_address != STREAM_ADDRESS) begin
                frame_address <= frame_address + 7'd1;
            end
        end
    end

    // REQUEST TOGGLE AND HELD WORD
    reg         request_toggle;
    reg         held_write;
    reg  [6:0]  held_address;
    reg  [15:0] held_write_data;
    wire        acknowledge_synced;
    reg         acknowledge_toggle;
    reg  [15:0] read_word;

    // A word that completes while the previous transfer is still open is
    // dropped, because a second toggle would cancel the first. This cannot
    // happen at 20 MHz.
    wire transfer_open = request_toggle ^ acknowledge_synced;
    wire issue_read = (command_done && read_command) || (word_start && frame_read);
    wire issue_write = word_done && !frame_read;
    wire issue = (issue_read || issue_write) && !transfer_open;

    always @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            held_write <= 1'b0;
            held_address <= 7'd0;
            held_write_data <= 16'd0;
        end else if (issue) begin
            request_toggle <= !request_toggle;
            held_write <= issue_write;
            held_address <= command_done ? command_address : frame_address;
            if (issue_write) begin
                held_write_data <= received_word;
            end
        end
    end

    tfb_sync u_acknowledge_sync (
        .clk      (spi_sck),
        .rst_n    (rst_n),
        .async_in (acknowledge_toggle),
        .sync_out (acknowledge_synced)
    );

    // MISO
    reg [15:0] shift_out;

    always @(negedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= 16'd0;
        end else if (word_start && frame_read) begin
            shift_out <= transfer_open ? 16'd0 : read_word;
        end else begin
            shift_out <= {shift_out[14:0], 1'b0};
        end
    end

    assign spi_miso = shift_out[15];

    // CORE SIDE
    wire request_synced;
    wire chip_select_synced;
    reg  request_seen;
    reg  accepting;                             // spi_cs_n seen high since rst_n
    reg  access_issued;
    reg  access_returning;
    reg  read_returning;
    wire request_pending = request_synced ^ request_seen;

    tfb_sync u_request_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (request_toggle),
        .sync_out (request_synced)
    );

    // resets low, so a frame cut by rst_n is ignored until spi_cs_n rises
    tfb_sync #(
        .RESET_VALUE (1'b0)
    ) u_chip_select_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (spi_cs_n),
        .sync_out (chip_select_synced)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
            accepting <= 1'b0;
            access_issued <= 1'b0;
            access_returning <= 1'b0;
            read_returning <= 1'b0;
            acknowledge_toggle <= 1'b0;
            read_word <= 16'd0;
            bus_write <= 1'b0;
            bus_read <= 1'b0;
            bus_address <= 7'd0;
            bus_write_data <= 16'd0;
        end else begin
            bus_write <= 1'b0;
            bus_read <= 1'b0;

            if (chip_select_synced) begin
                accepting <= 1'b1;
            end

            // held_* are stable here, since they changed with the toggle
            if (request_pending) begin
                request_seen <= request_synced;
                if (accepting) begin
                    bus_write <= held_write;
                    bus_read <= !held_write;
                    bus_address <= held_address;
                end
                if (accepting && held_write) begin
                    bus_write_data <= held_write_data;
                end
            end

            // acknowledge two cycles later, with the read word
            access_issued <= request_pending;
            access_returning <= access_issued;
            read_returning <= bus_read;

            if (read_returning) begin
                read_word <= bus_read_data;
            end

            if (access_returning) begin
                acknowledge_toggle <= request_seen;
            end
        end
    end

endmodule
