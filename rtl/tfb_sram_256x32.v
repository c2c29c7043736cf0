// Single-port 256x32 SRAM wrapper around the kit macro.
module tfb_sram_256x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    input  wire [31:0] write_mask,
    output wire [31:0] read_data
);

    // BIST port unused, A_DLY tied high as the datasheet asks
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
