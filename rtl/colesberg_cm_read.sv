// Connection-memory ports: active-page reads for the data path, standby-page access for SPI, decode.
module colesberg_cm_read (
  input  logic                  cclk,
  input  logic                  cclk_rst_n,
  input  logic                  core_rst_n,
  input  logic                  test_mode,

  // SWITCH TIMING
  input  logic                  sw_valid,
  input  logic [8:0]            sw_slot,
  input  logic [1:0]            sw_byte,
  input  logic                  sw_half,

  // EGRESS TIMING
  input  logic                  er_valid,
  input  logic                  er_payload,
  input  logic [8:0]            er_trib,
  input  logic [1:0]            er_byte,
  input  logic                  er_half,
  input  logic                  er_row_start,
  input  logic                  er_marker,

  // PAGES
  input  logic                  icm_page,
  input  logic                  ecm_page,
  input  logic                  icm_map_active,
  input  logic                  ecm_map_active,

  // STANDBY PAGE ACCESS
  input  logic                  cm_req,
  input  logic                  cm_req_ecm,
  input  logic                  cm_req_write,
  input  logic [8:0]            cm_req_addr,
  input  logic [63:0]           cm_req_wdata,
  output logic                  cm_rsp_valid,
  output logic [63:0]           cm_rsp_rdata,

  // SRAM PORTS (index = page)
  output logic [1:0]            icm_sram_en,
  output logic [1:0]            icm_sram_wr,
  output logic [1:0][8:0]       icm_sram_addr,
  output logic [63:0]           icm_sram_wdata,
  input  logic [1:0][63:0]      icm_sram_rdata,
  output logic [1:0]            ecm_sram_en,
  output logic [1:0]            ecm_sram_wr,
  output logic [1:0][8:0]       ecm_sram_addr,
  output logic [63:0]           ecm_sram_wdata,
  input  logic [1:0][63:0]      ecm_sram_rdata,

  // ICM WORD, ONE CYCLE BEFORE EDGE 2
  output logic                  icm_valid,
  output logic                  icm_active,
  output logic                  icm_half,
  output logic [1:0]            icm_byte,
  output logic [8:0]            icm_slot,
  output logic [47:0]           icm_word,
  output logic                  icm_uncorrectable,

  // ECM WORD, ONE CYCLE BEFORE EDGE 2
  output logic                  ecm_valid,
  output logic                  ecm_payload,
  output logic                  ecm_active,
  output logic                  ecm_half,
  output logic [1:0]            ecm_byte,
  output logic                  ecm_row_start,
  output logic                  ecm_marker,
  output logic [39:0]           ecm_word,
  output logic                  ecm_uncorrectable,

  // ERROR EVENTS
  output logic                  icm_ce,
  output logic                  icm_ue,
  output logic                  ecm_ce,
  output logic                  ecm_ue
);

  // DATA PATH READ REQUESTS
  // The ICM word of a slot is read once, at byte 0, and the macro output and the wrapper register hold it
  // for bytes 1 and 2. Nothing is read while the map half is disabled.
  logic icm_read;
  logic ecm_read;
  logic icm_spi;
  logic ecm_spi;

  assign icm_read = sw_valid && icm_map_active && (sw_byte == 2'd0);
  assign ecm_read = er_valid && er_payload && ecm_map_active;
  assign icm_spi  = cm_req && !cm_req_ecm;
  assign ecm_spi  = cm_req && cm_req_ecm;

  // SRAM INPUT REGISTERS
  // The active page takes the data path, the standby page takes SPI.
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      icm_sram_en <= '0;
      icm_sram_wr <= '0;
      ecm_sram_en <= '0;
      ecm_sram_wr <= '0;
    end else begin
      for (int page = 0; page < 2; page++) begin
        if (icm_page == page[0]) begin
          icm_sram_en[page] <= icm_read;
          icm_sram_wr[page] <= 1'b0;
        end else begin
          icm_sram_en[page] <= icm_spi;
          icm_sram_wr[page] <= icm_spi && cm_req_write;
        end
        if (ecm_page == page[0]) begin
          ecm_sram_en[page] <= ecm_read;
          ecm_sram_wr[page] <= 1'b0;
        end else begin
          ecm_sram_en[page] <= ecm_spi;
          ecm_sram_wr[page] <= ecm_spi && cm_req_write;
        end
      end
    end
  end

  always_ff @(posedge cclk) begin
    for (int page = 0; page < 2; page++) begin
      if (icm_page == page[0]) begin
        if (icm_read) begin
          icm_sram_addr[page] <= sw_slot;
        end
      end else if (icm_spi) begin
        icm_sram_addr[page] <= cm_req_addr;
      end
      if (ecm_page == page[0]) begin
        if (ecm_read) begin
          ecm_sram_addr[page] <= er_trib;
        end
      end else if (ecm_spi) begin
        ecm_sram_addr[page] <= cm_req_addr;
      end
    end
  end

  // WRITE DATA
  // Only SPI writes load these, so each pair's data register is clocked only then.
  logic icm_wdata_clock;
  logic ecm_wdata_clock;

  colesberg_clock_gate u_icm_wdata_gate (
    .clk       (cclk),
    .enable    (icm_spi && cm_req_write),
    .test_mode (test_mode),
    .gclk      (icm_wdata_clock)
  );

  colesberg_clock_gate u_ecm_wdata_gate (
    .clk       (cclk),
    .enable    (ecm_spi && cm_req_write),
    .test_mode (test_mode),
    .gclk      (ecm_wdata_clock)
  );

  always_ff @(posedge icm_wdata_clock) begin
    icm_sram_wdata <= cm_req_wdata;
  end

  always_ff @(posedge ecm_wdata_clock) begin
    ecm_sram_wdata <= cm_req_wdata;
  end

  // SPI RESPONSE
  // Each read is followed to its SRAM, so a page flip after the request cannot redirect it. Writes get
  // no response.
  logic [2:0]       response_valid;
  logic [2:0][1:0]  response_sram;  // bit 1 ECM, bit 0 page

  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      response_valid <= '0;
      response_sram  <= '0;
    end else begin
      response_valid <= {response_valid[1:0], cm_req && !cm_req_write};
      response_sram  <= {response_sram[1:0], {cm_req_ecm, cm_req_ecm ? !ecm_page : !icm_page}};
    end
  end

  assign cm_rsp_valid = response_valid[2];

  // The macro output of the read is selected and registered at the edge after the macro sample,
  // beside the pins of its CM pair (one register for the ICM pages, one for the ECM pages, since
  // the pairs stand on opposite sides of the die), so the response is valid with response_valid[2].
  logic [63:0] icm_response;
  logic [63:0] ecm_response;
  logic        response_ecm;

  always_ff @(posedge cclk) begin
    icm_response <= response_sram[1][0] ? icm_sram_rdata[1] : icm_sram_rdata[0];
    ecm_response <= response_sram[1][0] ? ecm_sram_rdata[1] : ecm_sram_rdata[0];
  end

  assign response_ecm = response_sram[2][1];
  assign cm_rsp_rdata = response_ecm ? ecm_response : icm_response;

  // ICM TAG PIPELINE
  // Edge -1 with the SRAM inputs, edge 0 with the macro sample, edge 1 with the word register.
  logic [2:0]      icm_tag_valid;
  logic [2:0]      icm_tag_active;
  logic [1:0]      icm_tag_page;
  logic [2:0]      icm_tag_half;
  logic [2:0][1:0] icm_tag_byte;
  logic [2:0][8:0] icm_tag_slot;

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      icm_tag_valid  <= '0;
      icm_tag_active <= '0;
    end else begin
      icm_tag_valid  <= {icm_tag_valid[1:0], sw_valid};
      icm_tag_active <= {icm_tag_active[1:0], icm_map_active};
    end
  end

  always_ff @(posedge cclk) begin
    icm_tag_page <= {icm_tag_page[0], icm_page};
    icm_tag_half <= {icm_tag_half[1:0], sw_half};
    icm_tag_byte <= {icm_tag_byte[1:0], sw_byte};
    icm_tag_slot <= {icm_tag_slot[1:0], sw_slot};
  end

  assign icm_valid  = icm_tag_valid[2];
  assign icm_active = icm_tag_active[2];
  assign icm_half   = icm_tag_half[2];
  assign icm_byte   = icm_tag_byte[2];
  assign icm_slot   = icm_tag_slot[2];

  // ECM TAG PIPELINE
  logic [2:0]      ecm_tag_valid;
  logic [2:0]      ecm_tag_payload;
  logic [2:0]      ecm_tag_active;
  logic [1:0]      ecm_tag_page;
  logic [2:0]      ecm_tag_half;
  logic [2:0][1:0] ecm_tag_byte;
  logic [2:0]      ecm_tag_row_start;
  logic [2:0]      ecm_tag_marker;

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ecm_tag_valid     <= '0;
      ecm_tag_payload   <= '0;
      ecm_tag_active    <= '0;
      ecm_tag_row_start <= '0;
      ecm_tag_marker    <= '0;
    end else begin
      ecm_tag_valid     <= {ecm_tag_valid[1:0], er_valid};
      ecm_tag_payload   <= {ecm_tag_payload[1:0], er_payload};
      ecm_tag_active    <= {ecm_tag_active[1:0], ecm_map_active};
      ecm_tag_row_start <= {ecm_tag_row_start[1:0], er_row_start};
      ecm_tag_marker    <= {ecm_tag_marker[1:0], er_marker};
    end
  end

  always_ff @(posedge cclk) begin
    ecm_tag_page <= {ecm_tag_page[0], ecm_page};
    ecm_tag_half <= {ecm_tag_half[1:0], er_half};
    ecm_tag_byte <= {ecm_tag_byte[1:0], er_byte};
  end

  assign ecm_valid     = ecm_tag_valid[2];
  assign ecm_payload   = ecm_tag_payload[2];
  assign ecm_active    = ecm_tag_active[2];
  assign ecm_half      = ecm_tag_half[2];
  assign ecm_byte      = ecm_tag_byte[2];
  assign ecm_row_start = ecm_tag_row_start[2];
  assign ecm_marker    = ecm_tag_marker[2];

  // WORD REGISTERS (EDGE 1)
  // The active page is selected at the macro outputs by the page of the read (tag edge 0) and
  // registered beside the pins, so the edge-1 register drives the decoder with no page select
  // in front of it. Between reads the macro holds its output, so the register holds the word for
  // bytes 1 and 2 of an ICM slot.
  logic [63:0] icm_raw;
  logic [63:0] ecm_raw;
  logic        icm_corrected;
  logic        ecm_corrected;

  always_ff @(posedge cclk) begin
    icm_raw <= icm_tag_page[1] ? icm_sram_rdata[1] : icm_sram_rdata[0];
    ecm_raw <= ecm_tag_page[1] ? ecm_sram_rdata[1] : ecm_sram_rdata[0];
  end

  // DECODE

  colesberg_secded_decode #(
    .DATA_BITS (48)
  ) u_icm_decode (
    .codeword      (icm_raw),
    .data          (icm_word),
    .corrected     (icm_corrected),
    .uncorrectable (icm_uncorrectable)
  );

  colesberg_secded_decode #(
    .DATA_BITS (40)
  ) u_ecm_decode (
    .codeword      (ecm_raw),
    .data          (ecm_word),
    .corrected     (ecm_corrected),
    .uncorrectable (ecm_uncorrectable)
  );

  // ERROR EVENTS
  // One count per ICM slot (byte 0) and per ECM tributary and row (block 0), only while active.
  logic icm_counted;
  logic ecm_counted;

  assign icm_counted = icm_valid && icm_active && (icm_byte == 2'd0);
  assign ecm_counted = ecm_valid && ecm_payload && ecm_active && (ecm_byte == 2'd0);

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      icm_ce <= 1'b0;
      icm_ue <= 1'b0;
      ecm_ce <= 1'b0;
      ecm_ue <= 1'b0;
    end else begin
      icm_ce <= icm_counted && icm_corrected;
      icm_ue <= icm_counted && icm_uncorrectable;
      ecm_ce <= ecm_counted && ecm_corrected;
      ecm_ue <= ecm_counted && ecm_uncorrectable;
    end
  end

endmodule
