// Pad input register on the ADC clock.
module tfb_capture (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [13:0] adc_data,
    input  wire        adc_ovr,
    input  wire [7:0]  llrf_data,
    input  wire        llrf_strobe,
    input  wire        llrf_turn,
    output reg  [24:0] capture_word
);

    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            capture_word <= 25'd0;
        end else begin
            capture_word <= {llrf_turn, llrf_strobe, llrf_data, adc_ovr, adc_data};
        end
    end

endmodule
