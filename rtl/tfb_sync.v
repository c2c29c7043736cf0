// Two-flop synchronizer for single bits that cross into the clk domain.
module tfb_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 1'b0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= {WIDTH{RESET_VALUE}};
            stage2 <= {WIDTH{RESET_VALUE}};
        end else begin
            stage1 <= async_in;
            stage2 <= stage1;
        end
    end

    assign sync_out = stage2;

endmodule
