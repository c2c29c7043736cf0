// Placeholders for the scan chain outputs until the chains are stitched.
module tfb_scan_tie (
    output wire [7:0] scan_out
);

    // the stitching stage reconnects each mux input from its tie cell to a chain tail
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_tie
            (* keep *) sg13g2_tielo u_tie (
                .L_LO (scan_out[index])
            );
        end
    endgenerate

endmodule
