// Synchronizer whose first stage samples on the falling clk edge.
module tfb_sync_fall #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 1'b0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    reg [WIDTH-1:0] fall_stage;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_stage <= {WIDTH{RESET_VALUE}};
        end else begin
            fall_stage <= async_in;
        end
    end

    // Two rising stages follow, so that an input edge in the first half of the
    // clock period comes out on the same rising edge as through tfb_sync.
    tfb_sync #(
        .WIDTH       (WIDTH),
        .RESET_VALUE (RESET_VALUE)
    ) u_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (fall_stage),
        .sync_out (sync_out)
    );

endmodule
