// Chip top: the pad ring of 73 IHP sg13g2_io pads around tfb_core.
module tfb_chip (
    input  wire        core_clk,
    input  wire        adc_clk,
    input  wire        spi_sck,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [13:0] adc_data,
    input  wire        adc_ovr,
    input  wire [7:0]  llrf_data,
    input  wire        llrf_strobe,
    input  wire        llrf_turn,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    output wire [15:0] dac_data,
    output wire        dac_clk,
    output wire        kick_blank
);

    // CORE SIDE OF THE PADS
    wire        core_clk_in;
    wire        adc_clk_in;
    wire        spi_sck_in;
    wire        rst_n_in;
    wire        test_mode_in;
    wire        scan_en_in;
    wire [13:0] adc_data_in;
    wire        adc_ovr_in;
    wire [7:0]  llrf_data_in;
    wire        llrf_strobe_in;
    wire        llrf_turn_in;
    wire        spi_cs_n_in;
    wire        spi_mosi_in;
    wire        spi_miso_out;
    wire        irq_out;
    wire [15:0] dac_data_out;
    wire        dac_clk_out;
    wire        kick_blank_out;

    // Pad supply pins are left open here. The pad ring stage connects them
    // to VDD, VSS, IOVDD and IOVSS by name.
    /* verilator lint_off PINMISSING */

    // WEST PADS, NORTH TO SOUTH
    (* keep *) sg13g2_IOPadIOVdd u_pad_w01_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_w02_iovss ();

    sg13g2_IOPadIn u_pad_w03_llrf_turn (
        .pad (llrf_turn),
        .p2c (llrf_turn_in)
    );

    sg13g2_IOPadIn u_pad_w04_llrf_strobe (
        .pad (llrf_strobe),
        .p2c (llrf_strobe_in)
    );

    sg13g2_IOPadIn u_pad_w05_llrf_data7 (
        .pad (llrf_data[7]),
        .p2c (llrf_data_in[7])
    );

    sg13g2_IOPadIn u_pad_w06_llrf_data6 (
        .pad (llrf_data[6]),
        .p2c (llrf_data_in[6])
    );

    sg13g2_IOPadIn u_pad_w07_llrf_data5 (
        .pad (llrf_data[5]),
        .p2c (llrf_data_in[5])
    );

    sg13g2_IOPadIn u_pad_w08_llrf_data4 (
        .pad (llrf_data[4]),
        .p2c (llrf_data_in[4])
    );

    sg13g2_IOPadIn u_pad_w09_llrf_data3 (
        .pad (llrf_data[3]),
        .p2c (llrf_data_in[3])
    );

    sg13g2_IOPadIn u_pad_w10_llrf_data2 (
        .pad (llrf_data[2]),
        .p2c (llrf_data_in[2])
    );

    sg13g2_IOPadIn u_pad_w11_llrf_data1 (
        .pad (llrf_data[1]),
        .p2c (llrf_data_in[1])
    );

    sg13g2_IOPadIn u_pad_w12_llrf_data0 (
        .pad (llrf_data[0]),
        .p2c (llrf_data_in[0])
    );

    (* keep *) sg13g2_IOPadVdd u_pad_w13_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_w14_vss ();

    sg13g2_IOPadIn u_pad_w15_adc_data13 (
        .pad (adc_data[13]),
        .p2c (adc_data_in[13])
    );

    sg13g2_IOPadIn u_pad_w16_adc_data12 (
        .pad (adc_data[12]),
        .p2c (adc_data_in[12])
    );

    sg13g2_IOPadIn u_pad_w17_adc_data11 (
        .pad (adc_data[11]),
        .p2c (adc_data_in[11])
    );

    sg13g2_IOPadIn u_pad_w18_adc_data10 (
        .pad (adc_data[10]),
        .p2c (adc_data_in[10])
    );

    sg13g2_IOPadIn u_pad_w19_adc_data9 (
        .pad (adc_data[9]),
        .p2c (adc_data_in[9])
    );

    sg13g2_IOPadIn u_pad_w20_adc_data8 (
        .pad (adc_data[8]),
        .p2c (adc_data_in[8])
    );

    sg13g2_IOPadIn u_pad_w21_adc_data7 (
        .pad (adc_data[7]),
        .p2c (adc_data_in[7])
    );

    sg13g2_IOPadIn u_pad_w22_adc_clk (
        .pad (adc_clk),
        .p2c (adc_clk_in)
    );

    sg13g2_IOPadIn u_pad_w23_adc_data6 (
        .pad (adc_data[6]),
        .p2c (adc_data_in[6])
    );

    sg13g2_IOPadIn u_pad_w24_adc_data5 (
        .pad (adc_data[5]),
        .p2c (adc_data_in[5])
    );

    sg13g2_IOPadIn u_pad_w25_adc_data4 (
        .pad (adc_data[4]),
        .p2c (adc_data_in[4])
    );

    sg13g2_IOPadIn u_pad_w26_adc_data3 (
        .pad (adc_data[3]),
        .p2c (adc_data_in[3])
    );

    sg13g2_IOPadIn u_pad_w27_adc_data2 (
        .pad (adc_data[2]),
        .p2c (adc_data_in[2])
    );

    sg13g2_IOPadIn u_pad_w28_adc_data1 (
        .pad (adc_data[1]),
        .p2c (adc_data_in[1])
    );

    sg13g2_IOPadIn u_pad_w29_adc_data0 (
        .pad (adc_data[0]),
        .p2c (adc_data_in[0])
    );

    sg13g2_IOPadIn u_pad_w30_adc_ovr (
        .pad (adc_ovr),
        .p2c (adc_ovr_in)
    );

    // EAST PADS, NORTH TO SOUTH
    (* keep *) sg13g2_IOPadIOVdd u_pad_e01_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_e02_iovss ();
    (* keep *) sg13g2_IOPadVdd u_pad_e03_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_e04_vss ();

    sg13g2_IOPadOut30mA u_pad_e05_kick_blank (
        .c2p (kick_blank_out),
        .pad (kick_blank)
    );

    sg13g2_IOPadOut30mA u_pad_e06_dac_data15 (
        .c2p (dac_data_out[15]),
        .pad (dac_data[15])
    );

    sg13g2_IOPadOut30mA u_pad_e07_dac_data14 (
        .c2p (dac_data_out[14]),
        .pad (dac_data[14])
    );

    sg13g2_IOPadOut30mA u_pad_e08_dac_data13 (
        .c2p (dac_data_out[13]),
        .pad (dac_data[13])
    );

    sg13g2_IOPadOut30mA u_pad_e09_dac_data12 (
        .c2p (dac_data_out[12]),
        .pad (dac_data[12])
    );

    sg13g2_IOPadOut30mA u_pad_e10_dac_data11 (
        .c2p (dac_data_out[11]),
        .pad (dac_data[11])
    );

    sg13g2_IOPadOut30mA u_pad_e11_dac_data10 (
        .c2p (dac_data_out[10]),
        .pad (dac_data[10])
    );

    sg13g2_IOPadOut30mA u_pad_e12_dac_data9 (
        .c2p (dac_data_out[9]),
        .pad (dac_data[9])
    );

    sg13g2_IOPadOut30mA u_pad_e13_dac_data8 (
        .c2p (dac_data_out[8]),
        .pad (dac_data[8])
    );

    sg13g2_IOPadOut30mA u_pad_e14_dac_clk (
        .c2p (dac_clk_out),
        .pad (dac_clk)
    );

    sg13g2_IOPadOut30mA u_pad_e15_dac_data7 (
        .c2p (dac_data_out[7]),
        .pad (dac_data[7])
    );

    sg13g2_IOPadOut30mA u_pad_e16_dac_data6 (
        .c2p (dac_data_out[6]),
        .pad (dac_data[6])
    );

    sg13g2_IOPadOut30mA u_pad_e17_dac_data5 (
        .c2p (dac_data_out[5]),
        .pad (dac_data[5])
    );

    sg13g2_IOPadOut30mA u_pad_e18_dac_data4 (
        .c2p (dac_data_out[4]),
        .pad (dac_data[4])
    );

    sg13g2_IOPadOut30mA u_pad_e19_dac_data3 (
        .c2p (dac_data_out[3]),
        .pad (dac_data[3])
    );

    sg13g2_IOPadOut30mA u_pad_e20_dac_data2 (
        .c2p (dac_data_out[2]),
        .pad (dac_data[2])
    );

    sg13g2_IOPadOut30mA u_pad_e21_dac_data1 (
        .c2p (dac_data_out[1]),
        .pad (dac_data[1])
    );

    sg13g2_IOPadOut30mA u_pad_e22_dac_data0 (
        .c2p (dac_data_out[0]),
        .pad (dac_data[0])
    );

    (* keep *) sg13g2_IOPadVdd u_pad_e23_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_e24_vss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_e25_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_e26_iovss ();

    // NORTH PADS, WEST TO EAST
    (* keep *) sg13g2_IOPadIOVdd u_pad_n01_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_n02_iovss ();

    sg13g2_IOPadIn u_pad_n03_rst_n (
        .pad (rst_n),
        .p2c (rst_n_in)
    );

    sg13g2_IOPadOut16mA u_pad_n04_irq (
        .c2p (irq_out),
        .pad (irq)
    );

    sg13g2_IOPadIn u_pad_n05_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_in)
    );

    sg13g2_IOPadIn u_pad_n06_core_clk (
        .pad (core_clk),
        .p2c (core_clk_in)
    );

    sg13g2_IOPadIn u_pad_n07_spi_sck (
        .pad (spi_sck),
        .p2c (spi_sck_in)
    );

    sg13g2_IOPadIn u_pad_n08_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_in)
    );

    sg13g2_IOPadOut16mA u_pad_n09_spi_miso (
        .c2p (spi_miso_out),
        .pad (spi_miso)
    );

    (* keep *) sg13g2_IOPadVdd u_pad_n10_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_n11_vss ();

    // SOUTH PADS, WEST TO EAST
    (* keep *) sg13g2_IOPadIOVdd u_pad_s01_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_s02_iovss ();

    sg13g2_IOPadIn u_pad_s03_test_mode (
        .pad (test_mode),
        .p2c (test_mode_in)
    );

    sg13g2_IOPadIn u_pad_s04_scan_en (
        .pad (scan_en),
        .p2c (scan_en_in)
    );

    (* keep *) sg13g2_IOPadVdd u_pad_s05_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_s06_vss ();

    /* verilator lint_on PINMISSING */

    // CORE
    tfb_core u_core (
        .core_clk    (core_clk_in),
        .adc_clk     (adc_clk_in),
        .spi_sck     (spi_sck_in),
        .rst_n       (rst_n_in),
        .test_mode   (test_mode_in),
        .scan_en     (scan_en_in),
        .adc_data    (adc_data_in),
        .adc_ovr     (adc_ovr_in),
        .llrf_data   (llrf_data_in),
        .llrf_strobe (llrf_strobe_in),
        .llrf_turn   (llrf_turn_in),
        .spi_cs_n    (spi_cs_n_in),
        .spi_mosi    (spi_mosi_in),
        .spi_miso    (spi_miso_out),
        .irq         (irq_out),
        .dac_data    (dac_data_out),
        .dac_clk     (dac_clk_out),
        .kick_blank  (kick_blank_out)
    );

endmodule
