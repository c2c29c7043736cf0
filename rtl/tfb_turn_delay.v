// Turn delay: per-bucket kick store read by the kicker with a turn tag check.
module tfb_turn_delay (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         datapath_reset,

    // hardware sweep
    input  wire         sweep_active,
    input  wire [7:0]   sweep_address,

    // kick from the FIR at t0+17
    input  wire         kick_write_valid,
    input  wire [7:0]   kick_write_slot,
    input  wire [15:0]  kick_write_value,
    input  wire [3:0]   kick_write_tag,
    input  wire         kick_write_epoch,

    // kicker read at t0+4
    input  wire         kick_read_valid,
    input  wire [7:0]   kick_read_slot,
    input  wire [3:0]   kick_read_tag,
    input  wire         kick_read_old,      // read at the old slot in the old epoch
    input  wire [7:0]   kick_read_old_slot,
    input  wire         epoch,
    input  wire         delay_half,         // address bit 7 in the current epoch
    input  wire         delay_half_old,     // and in the one before
    input  wire         blank,              // blanking of the kicker sample, at t0+7
    output reg  [15:0]  kick_value,         // at t0+8, zero unless the word matched
    output reg          event_tag_miss,     // pulse at t0+8

    // SRAM command port, target 6
    input  wire         cmd_request,
    input  wire         cmd_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   cmd_target,
    input  wire         cmd_map_bank,
    input  wire [127:0] cmd_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   cmd_address,
    output wire         cmd_done,
    output wire [127:0] cmd_read_data
);

    // COMMAND LATCH
    reg        command_pending;
    reg        command_write;
    reg [7:0]  command_address;
    reg [31:0] command_data;
    wire       command_clk;

    tfb_clock_gate u_command_gate (
        .clk         (core_clk),
        .enable      (cmd_request),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_write <= cmd_write;
        command_address <= cmd_address;
        command_data <= cmd_write_data[31:0];
    end

    // ACCESS SELECT
    // The kicker read and the FIR write sit on opposite cycle parity, and the
    // sweep runs before alignment, so the datapath never asks for two slots at
    // once. A command takes the first cycle left free.
    wire read_go = kick_read_valid & ~datapath_reset;
    wire write_go = kick_write_valid & ~datapath_reset & ~read_go;
    wire sweep_go = sweep_active & ~read_go & ~write_go;
    wire command_go = command_pending & ~read_go & ~write_go & ~sweep_go;

    // DATAPATH ADDRESSES
    wire [7:0] read_slot = kick_read_old ? kick_read_old_slot : kick_read_slot;
    wire       read_half = kick_read_old ? delay_half_old : delay_half;
    wire       write_half = (kick_write_epoch == epoch) ? delay_half : delay_half_old;
    wire [7:0] read_address = {read_slot[7] ^ read_half, read_slot[6:0]};
    wire [7:0] write_address = {kick_write_slot[7] ^ write_half, kick_write_slot[6:0]};

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_pending <= 1'b0;
        end else if (cmd_request) begin
            command_pending <= 1'b1;
        end else if (command_go) begin
            command_pending <= 1'b0;
        end
    end

    // WRITE BUFFER
    // A kick waits here until the second kick after it arrives and only then
    // goes to the SRAM, so the word that it replaces stays readable for two
    // more crossings. A kicker read that comes on or after the sample on which
    // the next pass of its slot lands still finds the previous pass. A command
    // write to a waiting word drops it from the buffer.
    reg        newer_valid;
    reg        older_valid;
    reg [7:0]  newer_address;
    reg [7:0]  older_address;
    reg [20:0] newer_word;                  // {epoch, tag, kick}
    reg [20:0] older_word;
    wire       entry_clk;
    wire       flush_go = write_go & older_valid;
    wire       command_hit_newer = newer_valid & (newer_address == command_address);
    wire       command_hit_older = older_valid & (older_address == command_address);
    wire       command_drop = command_go & command_write;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            newer_valid <= 1'b0;
            older_valid <= 1'b0;
        end else if (datapath_reset) begin
            newer_valid <= 1'b0;
            older_valid <= 1'b0;
        end else if (write_go) begin
            newer_valid <= 1'b1;
            older_valid <= newer_valid;
        end else if (command_drop) begin
            newer_valid <= newer_valid & ~command_hit_newer;
            older_valid <= older_valid & ~command_hit_older;
        end
    end

    tfb_clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (write_go),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        newer_address <= write_address;
        newer_word <= {kick_write_epoch, kick_write_tag, kick_write_value};
        older_address <= newer_address;
        older_word <= newer_word;
    end

    // MACRO INPUT REGISTERS
    reg        sram_enable;
    reg        sram_write;
    reg [7:0]  sram_address;
    reg [31:0] sram_write_data;
    wire       access_go = read_go | flush_go | sweep_go | command_go;
    wire       access_clk;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_enable <= access_go;
            sram_write <= flush_go | sweep_go | (command_go & command_write);
        end
    end

    tfb_clock_gate u_access_gate (
        .clk         (core_clk),
        .enable      (access_go),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    // a swept word is all zero, so its valid bit is clear
    always @(posedge access_clk) begin
        if (read_go) begin
            sram_address <= read_address;
        end else if (flush_go) begin
            sram_address <= older_address;
        end else if (sweep_go) begin
            sram_address <= sweep_address;
        end else begin
            sram_address <= command_address;
        end

        if (flush_go) begin
            sram_write_data <= {10'd0, 1'b1, older_word};
        end else if (sweep_go) begin
            sram_write_data <= 32'd0;
        end else begin
            sram_write_data <= command_data;
        end
    end

    // DELAY SRAM
    wire [31:0] macro_read_data;

    tfb_sram_256x32 u_delay (
        .clk        (core_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (macro_read_data)
    );

    // OUTPUT REGISTER AT THE MACRO
    reg        read_issued;
    reg [31:0] read_word;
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
        read_word <= macro_read_data;
    end

    // KICKER PIPELINE
    reg       read_stage5;
    reg       read_stage6;
    reg       read_stage7;
    reg [7:0] address_stage5;
    reg [3:0] tag_stage5;
    reg [3:0] tag_stage6;
    reg       epoch_stage5;
    reg       epoch_stage6;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_stage5 <= 1'b0;
            read_stage6 <= 1'b0;
            read_stage7 <= 1'b0;
        end else if (datapath_reset) begin
            read_stage5 <= 1'b0;
            read_stage6 <= 1'b0;
            read_stage7 <= 1'b0;
        end else begin
            read_stage5 <= read_go;
            read_stage6 <= read_stage5;
            read_stage7 <= read_stage6;
        end
    end

    always @(posedge core_clk) begin
        if (read_go) begin
            address_stage5 <= read_address;
            tag_stage5 <= kick_read_tag;
            epoch_stage5 <= epoch ^ kick_read_old;
        end
        if (read_stage5) begin
            tag_stage6 <= tag_stage5;
            epoch_stage6 <= epoch_stage5;
        end
    end

    // BUFFER LOOKUP
    // The buffer is compared one cycle after the read is issued. No write or
    // command follows a read in its own cycle, so the buffer then holds what
    // it held when the SRAM took the read. Every kicker read is at least four
    // cycles after the one before, so the result holds until the tag check.
    wire [4:0]  read_flags = {epoch_stage5, tag_stage5};
    wire        read_hit_newer = newer_valid & (newer_address == address_stage5)
                               & (newer_word[20:16] == read_flags);
    wire        read_hit_older = older_valid & (older_address == address_stage5)
                               & (older_word[20:16] == read_flags);
    reg         buffer_hit;
    reg  [15:0] buffer_kick;
    wire        lookup_clk;

    tfb_clock_gate u_lookup_gate (
        .clk         (core_clk),
        .enable      (read_stage5),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        buffer_hit <= read_hit_newer | read_hit_older;
        buffer_kick <= read_hit_newer ? newer_word[15:0] : older_word[15:0];
    end

    // TAG CHECK
    wire word_valid = read_word[21];
    wire word_epoch = read_word[20];
    wire [3:0] word_tag = read_word[19:16];
    wire sram_match = word_valid & (word_tag == tag_stage6) & (word_epoch == epoch_stage6);
    wire word_match = buffer_hit | sram_match;

    always @(posedge core_clk) begin
        if (read_stage7) begin
            if (buffer_hit) begin
                kick_value <= buffer_kick;
            end else begin
                kick_value <= sram_match ? read_word[15:0] : 16'd0;
            end
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            event_tag_miss <= 1'b0;
        end else if (datapath_reset) begin
            event_tag_miss <= 1'b0;
        end else begin
            event_tag_miss <= read_stage7 & ~word_match & ~blank;
        end
    end

    // COMMAND COMPLETION
    // A command read returns the newest word of its address, from the buffer
    // where a kick still waits there.
    reg [3:1]  command_stage;              // bit k: command access decided k cycles ago
    reg [3:1]  command_read;
    reg        command_hit;
    reg [20:0] command_entry;
    wire       command_lookup_clk;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_stage <= 3'd0;
            command_read <= 3'd0;
        end else begin
            command_stage <= {command_stage[2:1], command_go};
            command_read <= {command_read[2:1], command_go & ~command_write};
        end
    end

    tfb_clock_gate u_command_lookup_gate (
        .clk         (core_clk),
        .enable      (command_read[1]),
        .test_enable (scan_en),
        .gated_clk   (command_lookup_clk)
    );

    always @(posedge command_lookup_clk) begin
        command_hit <= command_hit_newer | command_hit_older;
        command_entry <= command_hit_newer ? newer_word : older_word;
    end

    wire [31:0] command_word = command_hit ? {10'd0, 1'b1, command_entry} : read_word;

    assign cmd_done = command_stage[3];
    assign cmd_read_data = {96'd0, command_word & {32{command_read[3]}}};

endmodule
