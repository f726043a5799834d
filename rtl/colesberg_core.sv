// Colesberg-TST core below the pads: line side, data path, control and the twelve SRAMs.
module colesberg_core #(
  parameter int ALIGN_DEPTH = 64   // alignment FIFO entries, 24 to 64
) (
  input  logic        cclk,
  input  logic        lclk,
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ing_fp,
  input  logic [31:0] ing_data,
  output logic        egr_fp,
  output logic [31:0] egr_data,
  input  logic        page_sel,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        irq_n
);

  // Scan enable reaches the scan flops only after scan insertion. In the RTL it holds the ingress
  // input registers' functional inputs at 0 while scan shifts (colesberg_ingress_capture).

  // RESETS
  logic cclk_rst_n;
  logic core_rst_n;
  logic line_rst_n;
  logic lclk_rst_n;
  logic fifo_cclk_rst_n;
  logic fifo_lclk_rst_n;
  logic core_reset_busy;
  logic line_reset_busy;
  logic hold_off_start;
  logic core_reset_start;
  logic line_reset_start;

  colesberg_reset_ctrl u_reset_ctrl (
    .cclk             (cclk),
    .lclk             (lclk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .core_reset_start (core_reset_start),
    .line_reset_start (line_reset_start),
    .cclk_rst_n       (cclk_rst_n),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n),
    .lclk_rst_n       (lclk_rst_n),
    .fifo_cclk_rst_n  (fifo_cclk_rst_n),
    .fifo_lclk_rst_n  (fifo_lclk_rst_n),
    .core_reset_busy  (core_reset_busy),
    .line_reset_busy  (line_reset_busy),
    .hold_off_start   (hold_off_start)
  );

  // TIMING
  logic        anchor_toggle;
  logic        fifo_rd_strobe;
  logic        rd_half;
  logic        rd_payload;
  logic        rd_row_start;
  logic        frame_read;
  logic        hold_window;
  logic        sw_valid;
  logic [8:0]  sw_slot;
  logic [1:0]  sw_byte;
  logic        sw_half;
  logic        icm_switch_point;
  logic        er_valid;
  logic [1:0]  er_byte;
  logic [8:0]  er_trib;
  logic        er_payload;
  logic        er_half;
  logic        er_row_start;
  logic        er_marker;
  logic        ecm_switch_point;
  logic        row6_start;
  logic        timing_locked;
  logic        timing_relock;

  colesberg_timing #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_timing (
    .cclk             (cclk),
    .core_rst_n       (core_rst_n),
    .anchor_toggle    (anchor_toggle),
    .fifo_rd_strobe   (fifo_rd_strobe),
    .rd_half          (rd_half),
    .rd_payload       (rd_payload),
    .rd_row_start     (rd_row_start),
    .frame_read       (frame_read),
    .hold_window      (hold_window),
    .sw_valid         (sw_valid),
    .sw_slot          (sw_slot),
    .sw_byte          (sw_byte),
    .sw_half          (sw_half),
    .icm_switch_point (icm_switch_point),
    .er_valid         (er_valid),
    .er_byte          (er_byte),
    .er_trib          (er_trib),
    .er_payload       (er_payload),
    .er_half          (er_half),
    .er_row_start     (er_row_start),
    .er_marker        (er_marker),
    .ecm_switch_point (ecm_switch_point),
    .row6_start       (row6_start),
    .timing_locked    (timing_locked),
    .timing_relock    (timing_relock)
  );

  // INGRESS CAPTURE AND ALIGNMENT
  logic [3:0][7:0] align_byte;
  logic [3:0]      align_locked;
  logic [3:0]      align_slip;
  logic [3:0]      port_in_frame;
  logic [3:0]      port_lof;
  logic            frame_pulse;

  colesberg_ingress_capture #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_ingress_capture (
    .lclk            (lclk),
    .cclk            (cclk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lclk_rst_n      (lclk_rst_n),
    .line_rst_n      (line_rst_n),
    .fifo_lclk_rst_n (fifo_lclk_rst_n),
    .fifo_cclk_rst_n (fifo_cclk_rst_n),
    .cclk_rst_n      (cclk_rst_n),
    .ing_fp          (ing_fp),
    .ing_data        (ing_data),
    .fifo_rd_strobe  (fifo_rd_strobe),
    .frame_read      (frame_read),
    .hold_window     (hold_window),
    .align_byte      (align_byte),
    .align_locked    (align_locked),
    .align_slip      (align_slip),
    .port_in_frame   (port_in_frame),
    .port_lof        (port_lof),
    .anchor_toggle   (anchor_toggle),
    .frame_pulse     (frame_pulse)
  );

  // CONTROL
  logic        spi_req_toggle;
  logic [15:0] spi_req_addr;
  logic [7:0]  spi_req_wdata;
  logic        spi_req_write;
  logic        spi_req_first;
  logic        spi_rsp_toggle;
  logic [7:0]  spi_rsp_rdata;
  logic        spi_block;
  logic        spi_clocked;
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [7:0]  reg_wdata;
  logic [7:0]  reg_rdata;
  logic        window_valid;
  logic        window_ecm;
  logic        window_write;
  logic [11:0] window_addr;
  logic [7:0]  window_wdata;
  logic        window_first;
  logic        window_done;
  logic [7:0]  window_rdata;
  logic        map_enable;
  logic        page_src;
  logic        cm_raw;
  logic        swap_request;
  logic [7:0]  idle_byte;
  logic        idle_update;
  logic        icm_page;
  logic        ecm_page;
  logic        icm_map_active;
  logic        ecm_map_active;
  logic        swap_pending;
  logic        cm_refused;
  logic        cm_req;
  logic        cm_req_ecm;
  logic        cm_req_write;
  logic [8:0]  cm_req_addr;
  logic [63:0] cm_req_wdata;
  logic        cm_rsp_valid;
  logic [63:0] cm_rsp_rdata;
  logic        icm_ce;
  logic        icm_ue;
  logic        ecm_ce;
  logic        ecm_ue;
  logic [3:0]  egress_locked;
  logic [3:0]  out_slip;

  colesberg_spi_slave u_spi_slave (
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .spi_block      (spi_block),
    .spi_clocked    (spi_clocked),
    .spi_miso       (spi_miso),
    .spi_miso_en    (spi_miso_en),
    .spi_req_toggle (spi_req_toggle),
    .spi_req_addr   (spi_req_addr),
    .spi_req_wdata  (spi_req_wdata),
    .spi_req_write  (spi_req_write),
    .spi_req_first  (spi_req_first),
    .spi_rsp_toggle (spi_rsp_toggle),
    .spi_rsp_rdata  (spi_rsp_rdata)
  );

  colesberg_spi_bridge u_spi_bridge (
    .cclk           (cclk),
    .cclk_rst_n     (cclk_rst_n),
    .spi_clocked    (spi_clocked),
    .spi_block      (spi_block),
    .spi_req_toggle (spi_req_toggle),
    .spi_req_addr   (spi_req_addr),
    .spi_req_wdata  (spi_req_wdata),
    .spi_req_write  (spi_req_write),
    .spi_req_first  (spi_req_first),
    .spi_rsp_toggle (spi_rsp_toggle),
    .spi_rsp_rdata  (spi_rsp_rdata),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .window_valid   (window_valid),
    .window_ecm     (window_ecm),
    .window_write   (window_write),
    .window_addr    (window_addr),
    .window_wdata   (window_wdata),
    .window_first   (window_first),
    .window_done    (window_done),
    .window_rdata   (window_rdata)
  );

  colesberg_regfile u_regfile (
    .cclk             (cclk),
    .cclk_rst_n       (cclk_rst_n),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .timing_locked    (timing_locked),
    .timing_relock    (timing_relock),
    .align_locked     (align_locked),
    .align_slip       (align_slip),
    .port_in_frame    (port_in_frame),
    .port_lof         (port_lof),
    .egress_locked    (egress_locked),
    .out_slip         (out_slip),
    .swap_pending     (swap_pending),
    .icm_page         (icm_page),
    .ecm_page         (ecm_page),
    .icm_map_active   (icm_map_active),
    .cm_refused       (cm_refused),
    .icm_ce           (icm_ce),
    .icm_ue           (icm_ue),
    .ecm_ce           (ecm_ce),
    .ecm_ue           (ecm_ue),
    .core_reset_busy  (core_reset_busy),
    .line_reset_busy  (line_reset_busy),
    .map_enable       (map_enable),
    .page_src         (page_src),
    .cm_raw           (cm_raw),
    .swap_request     (swap_request),
    .core_reset_start (core_reset_start),
    .line_reset_start (line_reset_start),
    .idle_byte        (idle_byte),
    .idle_update      (idle_update),
    .irq_n            (irq_n)
  );

  colesberg_page_ctrl u_page_ctrl (
    .cclk             (cclk),
    .cclk_rst_n       (cclk_rst_n),
    .icm_switch_point (icm_switch_point),
    .ecm_switch_point (ecm_switch_point),
    .row6_start       (row6_start),
    .page_sel         (page_sel),
    .swap_request     (swap_request),
    .page_src         (page_src),
    .map_enable       (map_enable),
    .core_reset_start (core_reset_start),
    .icm_page         (icm_page),
    .ecm_page         (ecm_page),
    .icm_map_active   (icm_map_active),
    .ecm_map_active   (ecm_map_active),
    .swap_pending     (swap_pending)
  );

  colesberg_cm_access u_cm_access (
    .cclk         (cclk),
    .cclk_rst_n   (cclk_rst_n),
    .window_valid (window_valid),
    .window_ecm   (window_ecm),
    .window_write (window_write),
    .window_addr  (window_addr),
    .window_wdata (window_wdata),
    .window_first (window_first),
    .window_done  (window_done),
    .window_rdata (window_rdata),
    .cm_raw       (cm_raw),
    .swap_pending (swap_pending),
    .cm_refused   (cm_refused),
    .cm_req       (cm_req),
    .cm_req_ecm   (cm_req_ecm),
    .cm_req_write (cm_req_write),
    .cm_req_addr  (cm_req_addr),
    .cm_req_wdata (cm_req_wdata),
    .cm_rsp_valid (cm_rsp_valid),
    .cm_rsp_rdata (cm_rsp_rdata)
  );

  // CONNECTION MEMORY READ PATHS
  logic [1:0]       icm_sram_en;
  logic [1:0]       icm_sram_wr;
  logic [1:0][8:0]  icm_sram_addr;
  logic [63:0]      icm_sram_wdata;
  logic [1:0][63:0] icm_sram_rdata;
  logic [1:0]       ecm_sram_en;
  logic [1:0]       ecm_sram_wr;
  logic [1:0][8:0]  ecm_sram_addr;
  logic [63:0]      ecm_sram_wdata;
  logic [1:0][63:0] ecm_sram_rdata;
  logic             icm_valid;
  logic             icm_active;
  logic             icm_half;
  logic [1:0]       icm_byte;
  logic [8:0]       icm_slot;
  logic [47:0]      icm_word;
  logic             icm_uncorrectable;
  logic             ecm_valid;
  logic             ecm_payload;
  logic             ecm_active;
  logic             ecm_half;
  logic [1:0]       ecm_byte;
  logic             ecm_row_start;
  logic             ecm_marker;
  logic [39:0]      ecm_word;
  logic             ecm_uncorrectable;

  colesberg_cm_read u_cm_read (
    .cclk              (cclk),
    .cclk_rst_n        (cclk_rst_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .sw_valid          (sw_valid),
    .sw_slot           (sw_slot),
    .sw_byte           (sw_byte),
    .sw_half           (sw_half),
    .er_valid          (er_valid),
    .er_payload        (er_payload),
    .er_trib           (er_trib),
    .er_byte           (er_byte),
    .er_half           (er_half),
    .er_row_start      (er_row_start),
    .er_marker         (er_marker),
    .icm_page          (icm_page),
    .ecm_page          (ecm_page),
    .icm_map_active    (icm_map_active),
    .ecm_map_active    (ecm_map_active),
    .cm_req            (cm_req),
    .cm_req_ecm        (cm_req_ecm),
    .cm_req_write      (cm_req_write),
    .cm_req_addr       (cm_req_addr),
    .cm_req_wdata      (cm_req_wdata),
    .cm_rsp_valid      (cm_rsp_valid),
    .cm_rsp_rdata      (cm_rsp_rdata),
    .icm_sram_en       (icm_sram_en),
    .icm_sram_wr       (icm_sram_wr),
    .icm_sram_addr     (icm_sram_addr),
    .icm_sram_wdata    (icm_sram_wdata),
    .icm_sram_rdata    (icm_sram_rdata),
    .ecm_sram_en       (ecm_sram_en),
    .ecm_sram_wr       (ecm_sram_wr),
    .ecm_sram_addr     (ecm_sram_addr),
    .ecm_sram_wdata    (ecm_sram_wdata),
    .ecm_sram_rdata    (ecm_sram_rdata),
    .icm_valid         (icm_valid),
    .icm_active        (icm_active),
    .icm_half          (icm_half),
    .icm_byte          (icm_byte),
    .icm_slot          (icm_slot),
    .icm_word          (icm_word),
    .icm_uncorrectable (icm_uncorrectable),
    .ecm_valid         (ecm_valid),
    .ecm_payload       (ecm_payload),
    .ecm_active        (ecm_active),
    .ecm_half          (ecm_half),
    .ecm_byte          (ecm_byte),
    .ecm_row_start     (ecm_row_start),
    .ecm_marker        (ecm_marker),
    .ecm_word          (ecm_word),
    .ecm_uncorrectable (ecm_uncorrectable),
    .icm_ce            (icm_ce),
    .icm_ue            (icm_ue),
    .ecm_ce            (ecm_ce),
    .ecm_ue            (ecm_ue)
  );

  colesberg_sram_1p512x64 icm0 (
    .clk     (cclk),
    .en      (icm_sram_en[0]),
    .wr      (icm_sram_wr[0]),
    .addr    (icm_sram_addr[0]),
    .wr_data (icm_sram_wdata),
    .rd_data (icm_sram_rdata[0])
  );

  colesberg_sram_1p512x64 icm1 (
    .clk     (cclk),
    .en      (icm_sram_en[1]),
    .wr      (icm_sram_wr[1]),
    .addr    (icm_sram_addr[1]),
    .wr_data (icm_sram_wdata),
    .rd_data (icm_sram_rdata[1])
  );

  colesberg_sram_1p512x64 ecm0 (
    .clk     (cclk),
    .en      (ecm_sram_en[0]),
    .wr      (ecm_sram_wr[0]),
    .addr    (ecm_sram_addr[0]),
    .wr_data (ecm_sram_wdata),
    .rd_data (ecm_sram_rdata[0])
  );

  colesberg_sram_1p512x64 ecm1 (
    .clk     (cclk),
    .en      (ecm_sram_en[1]),
    .wr      (ecm_sram_wr[1]),
    .addr    (ecm_sram_addr[1]),
    .wr_data (ecm_sram_wdata),
    .rd_data (ecm_sram_rdata[1])
  );

  // INGRESS WRITE
  logic [3:0]       ib_wr_en;
  logic [3:0][8:0]  ib_wr_addr;
  logic [3:0][31:0] ib_wr_data;
  logic [3:0][31:0] ib_wr_mask;
  logic [3:0]       ib_rd_en;
  logic [3:0][8:0]  ib_rd_addr;
  logic [3:0][31:0] ib_rd_data;

  colesberg_ingress_writer u_ingress_writer (
    .cclk           (cclk),
    .core_rst_n     (core_rst_n),
    .idle_byte      (idle_byte),
    .fifo_rd_strobe (fifo_rd_strobe),
    .rd_payload     (rd_payload),
    .rd_row_start   (rd_row_start),
    .rd_half        (rd_half),
    .align_byte     (align_byte),
    .align_locked   (align_locked),
    .ib_wr_en       (ib_wr_en),
    .ib_wr_addr     (ib_wr_addr),
    .ib_wr_data     (ib_wr_data),
    .ib_wr_mask     (ib_wr_mask)
  );

  // INGRESS BANKS
  colesberg_sram_2p512x32 ib0 (
    .clk     (cclk),
    .wr_en   (ib_wr_en[0]),
    .wr_addr (ib_wr_addr[0]),
    .wr_data (ib_wr_data[0]),
    .wr_mask (ib_wr_mask[0]),
    .rd_en   (ib_rd_en[0]),
    .rd_addr (ib_rd_addr[0]),
    .rd_data (ib_rd_data[0])
  );

  colesberg_sram_2p512x32 ib1 (
    .clk     (cclk),
    .wr_en   (ib_wr_en[1]),
    .wr_addr (ib_wr_addr[1]),
    .wr_data (ib_wr_data[1]),
    .wr_mask (ib_wr_mask[1]),
    .rd_en   (ib_rd_en[1]),
    .rd_addr (ib_rd_addr[1]),
    .rd_data (ib_rd_data[1])
  );

  colesberg_sram_2p512x32 ib2 (
    .clk     (cclk),
    .wr_en   (ib_wr_en[2]),
    .wr_addr (ib_wr_addr[2]),
    .wr_data (ib_wr_data[2]),
    .wr_mask (ib_wr_mask[2]),
    .rd_en   (ib_rd_en[2]),
    .rd_addr (ib_rd_addr[2]),
    .rd_data (ib_rd_data[2])
  );

  colesberg_sram_2p512x32 ib3 (
    .clk     (cclk),
    .wr_en   (ib_wr_en[3]),
    .wr_addr (ib_wr_addr[3]),
    .wr_data (ib_wr_data[3]),
    .wr_mask (ib_wr_mask[3]),
    .rd_en   (ib_rd_en[3]),
    .rd_addr (ib_rd_addr[3]),
    .rd_data (ib_rd_data[3])
  );

  // SWITCH
  logic [3:0]       eb_wr_en;
  logic [3:0][9:0]  eb_wr_addr;
  logic [3:0][31:0] eb_wr_data;
  logic [3:0][31:0] eb_wr_mask;
  logic [3:0]       eb_rd_en;
  logic [3:0][9:0]  eb_rd_addr;
  logic [3:0][31:0] eb_rd_data;

  colesberg_switch u_switch (
    .cclk              (cclk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .idle_byte         (idle_byte),
    .icm_valid         (icm_valid),
    .icm_active        (icm_active),
    .icm_half          (icm_half),
    .icm_byte          (icm_byte),
    .icm_slot          (icm_slot),
    .icm_word          (icm_word),
    .icm_uncorrectable (icm_uncorrectable),
    .ib_rd_en          (ib_rd_en),
    .ib_rd_addr        (ib_rd_addr),
    .ib_rd_data        (ib_rd_data),
    .eb_wr_en          (eb_wr_en),
    .eb_wr_addr        (eb_wr_addr),
    .eb_wr_data        (eb_wr_data),
    .eb_wr_mask        (eb_wr_mask)
  );

  // EGRESS BANKS
  colesberg_sram_2p1024x32 eb0 (
    .clk     (cclk),
    .wr_en   (eb_wr_en[0]),
    .wr_addr (eb_wr_addr[0]),
    .wr_data (eb_wr_data[0]),
    .wr_mask (eb_wr_mask[0]),
    .rd_en   (eb_rd_en[0]),
    .rd_addr (eb_rd_addr[0]),
    .rd_data (eb_rd_data[0])
  );

  colesberg_sram_2p1024x32 eb1 (
    .clk     (cclk),
    .wr_en   (eb_wr_en[1]),
    .wr_addr (eb_wr_addr[1]),
    .wr_data (eb_wr_data[1]),
    .wr_mask (eb_wr_mask[1]),
    .rd_en   (eb_rd_en[1]),
    .rd_addr (eb_rd_addr[1]),
    .rd_data (eb_rd_data[1])
  );

  colesberg_sram_2p1024x32 eb2 (
    .clk     (cclk),
    .wr_en   (eb_wr_en[2]),
    .wr_addr (eb_wr_addr[2]),
    .wr_data (eb_wr_data[2]),
    .wr_mask (eb_wr_mask[2]),
    .rd_en   (eb_rd_en[2]),
    .rd_addr (eb_rd_addr[2]),
    .rd_data (eb_rd_data[2])
  );

  colesberg_sram_2p1024x32 eb3 (
    .clk     (cclk),
    .wr_en   (eb_wr_en[3]),
    .wr_addr (eb_wr_addr[3]),
    .wr_data (eb_wr_data[3]),
    .wr_mask (eb_wr_mask[3]),
    .rd_en   (eb_rd_en[3]),
    .rd_addr (eb_rd_addr[3]),
    .rd_data (eb_rd_data[3])
  );

  // EGRESS READ
  logic            out_wr_en;
  logic [3:0][8:0] out_wr_data;

  colesberg_egress_reader u_egress_reader (
    .cclk              (cclk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .idle_byte         (idle_byte),
    .hold_off_start    (hold_off_start),
    .timing_relock     (timing_relock),
    .timing_locked     (timing_locked),
    .rd_row_start      (rd_row_start),
    .ecm_valid         (ecm_valid),
    .ecm_payload       (ecm_payload),
    .ecm_active        (ecm_active),
    .ecm_half          (ecm_half),
    .ecm_byte          (ecm_byte),
    .ecm_row_start     (ecm_row_start),
    .ecm_marker        (ecm_marker),
    .ecm_word          (ecm_word),
    .ecm_uncorrectable (ecm_uncorrectable),
    .eb_rd_en          (eb_rd_en),
    .eb_rd_addr        (eb_rd_addr),
    .eb_rd_data        (eb_rd_data),
    .out_wr_en         (out_wr_en),
    .out_wr_data       (out_wr_data)
  );

  // EGRESS FRAMING AND OUTPUT
  colesberg_egress_framer #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_egress_framer (
    .lclk            (lclk),
    .cclk            (cclk),
    .test_mode       (test_mode),
    .line_rst_n      (line_rst_n),
    .lclk_rst_n      (lclk_rst_n),
    .fifo_lclk_rst_n (fifo_lclk_rst_n),
    .fifo_cclk_rst_n (fifo_cclk_rst_n),
    .cclk_rst_n      (cclk_rst_n),
    .frame_pulse     (frame_pulse),
    .out_wr_en       (out_wr_en),
    .out_wr_data     (out_wr_data),
    .idle_byte       (idle_byte),
    .idle_update     (idle_update),
    .egr_fp          (egr_fp),
    .egr_data        (egr_data),
    .egress_locked   (egress_locked),
    .out_slip        (out_slip)
  );

endmodule
