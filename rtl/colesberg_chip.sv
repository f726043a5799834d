// Colesberg-TST chip: the pad ring in the previous part's order around colesberg_core.
module colesberg_chip #(
  parameter int ALIGN_DEPTH = 64   // alignment FIFO entries, 24 to 64
) (
  input  logic        lclk,
  input  logic        ing_fp,
  input  logic [31:0] ing_data,
  output wire         egr_clk,
  output wire         egr_fp,
  output wire  [31:0] egr_data,
  input  logic        cclk,
  input  logic        page_sel,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic        scan_en,
  output wire         irq_n
);

  logic        lclk_core;
  logic        ing_fp_core;
  logic [31:0] ing_data_core;
  logic        egr_fp_core;
  logic [31:0] egr_data_core;
  logic        cclk_core;
  logic        page_sel_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        spi_miso_en_core;
  logic        scan_en_core;
  logic        irq_n_core;

  colesberg_core #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_core (
    .cclk        (cclk_core),
    .lclk        (lclk_core),
    .spi_sclk    (spi_sclk_core),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .ing_fp      (ing_fp_core),
    .ing_data    (ing_data_core),
    .egr_fp      (egr_fp_core),
    .egr_data    (egr_data_core),
    .page_sel    (page_sel_core),
    .spi_cs_n    (spi_cs_n_core),
    .spi_mosi    (spi_mosi_core),
    .spi_miso    (spi_miso_core),
    .spi_miso_en (spi_miso_en_core),
    .irq_n       (irq_n_core)
  );

  // WEST, NORTH TO SOUTH
  sg13g2_IOPadIn u_pad_ing_data7 (.pad(ing_data[7]), .p2c(ing_data_core[7]));
  sg13g2_IOPadIn u_pad_ing_data6 (.pad(ing_data[6]), .p2c(ing_data_core[6]));
  sg13g2_IOPadIn u_pad_ing_data5 (.pad(ing_data[5]), .p2c(ing_data_core[5]));
  sg13g2_IOPadIn u_pad_ing_data4 (.pad(ing_data[4]), .p2c(ing_data_core[4]));
  sg13g2_IOPadIn u_pad_ing_data3 (.pad(ing_data[3]), .p2c(ing_data_core[3]));
  sg13g2_IOPadIn u_pad_ing_data2 (.pad(ing_data[2]), .p2c(ing_data_core[2]));
  sg13g2_IOPadIn u_pad_ing_data1 (.pad(ing_data[1]), .p2c(ing_data_core[1]));
  sg13g2_IOPadIn u_pad_ing_data0 (.pad(ing_data[0]), .p2c(ing_data_core[0]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  sg13g2_IOPadIn u_pad_ing_data15 (.pad(ing_data[15]), .p2c(ing_data_core[15]));
  sg13g2_IOPadIn u_pad_ing_data14 (.pad(ing_data[14]), .p2c(ing_data_core[14]));
  sg13g2_IOPadIn u_pad_ing_data13 (.pad(ing_data[13]), .p2c(ing_data_core[13]));
  sg13g2_IOPadIn u_pad_ing_data12 (.pad(ing_data[12]), .p2c(ing_data_core[12]));
  sg13g2_IOPadIn u_pad_ing_data11 (.pad(ing_data[11]), .p2c(ing_data_core[11]));
  sg13g2_IOPadIn u_pad_ing_data10 (.pad(ing_data[10]), .p2c(ing_data_core[10]));
  sg13g2_IOPadIn u_pad_ing_data9 (.pad(ing_data[9]), .p2c(ing_data_core[9]));
  sg13g2_IOPadIn u_pad_ing_data8 (.pad(ing_data[8]), .p2c(ing_data_core[8]));
  sg13g2_IOPadIn u_pad_ing_fp (.pad(ing_fp), .p2c(ing_fp_core));
  sg13g2_IOPadIn u_pad_lclk (.pad(lclk), .p2c(lclk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  sg13g2_IOPadIn u_pad_ing_data23 (.pad(ing_data[23]), .p2c(ing_data_core[23]));
  sg13g2_IOPadIn u_pad_ing_data22 (.pad(ing_data[22]), .p2c(ing_data_core[22]));
  sg13g2_IOPadIn u_pad_ing_data21 (.pad(ing_data[21]), .p2c(ing_data_core[21]));
  sg13g2_IOPadIn u_pad_ing_data20 (.pad(ing_data[20]), .p2c(ing_data_core[20]));
  sg13g2_IOPadIn u_pad_ing_data19 (.pad(ing_data[19]), .p2c(ing_data_core[19]));
  sg13g2_IOPadIn u_pad_ing_data18 (.pad(ing_data[18]), .p2c(ing_data_core[18]));
  sg13g2_IOPadIn u_pad_ing_data17 (.pad(ing_data[17]), .p2c(ing_data_core[17]));
  sg13g2_IOPadIn u_pad_ing_data16 (.pad(ing_data[16]), .p2c(ing_data_core[16]));
  sg13g2_IOPadIn u_pad_ing_data31 (.pad(ing_data[31]), .p2c(ing_data_core[31]));
  sg13g2_IOPadIn u_pad_ing_data30 (.pad(ing_data[30]), .p2c(ing_data_core[30]));
  sg13g2_IOPadIn u_pad_ing_data29 (.pad(ing_data[29]), .p2c(ing_data_core[29]));
  sg13g2_IOPadIn u_pad_ing_data28 (.pad(ing_data[28]), .p2c(ing_data_core[28]));
  sg13g2_IOPadIn u_pad_ing_data27 (.pad(ing_data[27]), .p2c(ing_data_core[27]));
  sg13g2_IOPadIn u_pad_ing_data26 (.pad(ing_data[26]), .p2c(ing_data_core[26]));
  sg13g2_IOPadIn u_pad_ing_data25 (.pad(ing_data[25]), .p2c(ing_data_core[25]));
  sg13g2_IOPadIn u_pad_ing_data24 (.pad(ing_data[24]), .p2c(ing_data_core[24]));

  // EAST, NORTH TO SOUTH
  sg13g2_IOPadOut30mA u_pad_egr_data7 (.pad(egr_data[7]), .c2p(egr_data_core[7]));
  sg13g2_IOPadOut30mA u_pad_egr_data6 (.pad(egr_data[6]), .c2p(egr_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_egr_data5 (.pad(egr_data[5]), .c2p(egr_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_egr_data4 (.pad(egr_data[4]), .c2p(egr_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_egr_data3 (.pad(egr_data[3]), .c2p(egr_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_egr_data2 (.pad(egr_data[2]), .c2p(egr_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_egr_data1 (.pad(egr_data[1]), .c2p(egr_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_egr_data0 (.pad(egr_data[0]), .c2p(egr_data_core[0]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  sg13g2_IOPadOut30mA u_pad_egr_data15 (.pad(egr_data[15]), .c2p(egr_data_core[15]));
  sg13g2_IOPadOut30mA u_pad_egr_data14 (.pad(egr_data[14]), .c2p(egr_data_core[14]));
  sg13g2_IOPadOut30mA u_pad_egr_data13 (.pad(egr_data[13]), .c2p(egr_data_core[13]));
  sg13g2_IOPadOut30mA u_pad_egr_data12 (.pad(egr_data[12]), .c2p(egr_data_core[12]));
  sg13g2_IOPadOut30mA u_pad_egr_data11 (.pad(egr_data[11]), .c2p(egr_data_core[11]));
  sg13g2_IOPadOut30mA u_pad_egr_data10 (.pad(egr_data[10]), .c2p(egr_data_core[10]));
  sg13g2_IOPadOut30mA u_pad_egr_data9 (.pad(egr_data[9]), .c2p(egr_data_core[9]));
  sg13g2_IOPadOut30mA u_pad_egr_data8 (.pad(egr_data[8]), .c2p(egr_data_core[8]));
  sg13g2_IOPadOut30mA u_pad_egr_fp (.pad(egr_fp), .c2p(egr_fp_core));
  // The forwarded clock leaves through the same pad type as the data it times.
  sg13g2_IOPadOut30mA u_pad_egr_clk (.pad(egr_clk), .c2p(lclk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  sg13g2_IOPadOut30mA u_pad_egr_data23 (.pad(egr_data[23]), .c2p(egr_data_core[23]));
  sg13g2_IOPadOut30mA u_pad_egr_data22 (.pad(egr_data[22]), .c2p(egr_data_core[22]));
  sg13g2_IOPadOut30mA u_pad_egr_data21 (.pad(egr_data[21]), .c2p(egr_data_core[21]));
  sg13g2_IOPadOut30mA u_pad_egr_data20 (.pad(egr_data[20]), .c2p(egr_data_core[20]));
  sg13g2_IOPadOut30mA u_pad_egr_data19 (.pad(egr_data[19]), .c2p(egr_data_core[19]));
  sg13g2_IOPadOut30mA u_pad_egr_data18 (.pad(egr_data[18]), .c2p(egr_data_core[18]));
  sg13g2_IOPadOut30mA u_pad_egr_data17 (.pad(egr_data[17]), .c2p(egr_data_core[17]));
  sg13g2_IOPadOut30mA u_pad_egr_data16 (.pad(egr_data[16]), .c2p(egr_data_core[16]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  sg13g2_IOPadOut30mA u_pad_egr_data31 (.pad(egr_data[31]), .c2p(egr_data_core[31]));
  sg13g2_IOPadOut30mA u_pad_egr_data30 (.pad(egr_data[30]), .c2p(egr_data_core[30]));
  sg13g2_IOPadOut30mA u_pad_egr_data29 (.pad(egr_data[29]), .c2p(egr_data_core[29]));
  sg13g2_IOPadOut30mA u_pad_egr_data28 (.pad(egr_data[28]), .c2p(egr_data_core[28]));
  sg13g2_IOPadOut30mA u_pad_egr_data27 (.pad(egr_data[27]), .c2p(egr_data_core[27]));
  sg13g2_IOPadOut30mA u_pad_egr_data26 (.pad(egr_data[26]), .c2p(egr_data_core[26]));
  sg13g2_IOPadOut30mA u_pad_egr_data25 (.pad(egr_data[25]), .c2p(egr_data_core[25]));
  sg13g2_IOPadOut30mA u_pad_egr_data24 (.pad(egr_data[24]), .c2p(egr_data_core[24]));

  // NORTH, WEST TO EAST
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  sg13g2_IOPadIn u_pad_cclk (.pad(cclk), .p2c(cclk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  sg13g2_IOPadIn u_pad_page_sel (.pad(page_sel), .p2c(page_sel_core));

  // SOUTH, WEST TO EAST
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadTriOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(spi_miso_en_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  // Before the scan chains are stitched, scan_en loads only the ingress input gates; its pad is kept.
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadOut16mA u_pad_irq_n (.pad(irq_n), .c2p(irq_n_core));

endmodule
