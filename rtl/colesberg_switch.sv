// Space stage: ingress bank reads from the ICM fields, lane select, crossbar and egress bank writes.
module colesberg_switch (
  input  logic                  cclk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic [7:0]            idle_byte,

  // ICM WORD FROM THE CM READ PATH
  input  logic                  icm_valid,
  input  logic                  icm_active,
  input  logic                  icm_half,
  input  logic [1:0]            icm_byte,
  input  logic [8:0]            icm_slot,
  input  logic [47:0]           icm_word,
  input  logic                  icm_uncorrectable,

  // INGRESS BANK READ PORTS
  output logic [3:0]            ib_rd_en,
  output logic [3:0][8:0]       ib_rd_addr,
  input  logic [3:0][31:0]      ib_rd_data,

  // EGRESS BANK WRITE PORTS
  output logic [3:0]            eb_wr_en,
  output logic [3:0][9:0]       eb_wr_addr,
  output logic [3:0][31:0]      eb_wr_data,
  output logic [3:0][31:0]      eb_wr_mask
);

  // ICM FIELDS
  // trib[b] at 9b, src[q] at 36 + 3q, en[q] at 38 + 3q
  localparam int TRIB_PITCH  = 9;
  localparam int PORT_LSB    = 36;
  localparam int PORT_PITCH  = 3;
  localparam int ENABLE_BIT  = 2;

  // Byte k of tributary T sits 84k words above byte 0 (336 bytes per block, four per word).
  localparam int BLOCK_WORDS = 84;

  // FIELD CLOCK
  // The ICM fields load only for active reads, so they hold while the map is disabled.
  logic field_load;
  logic field_clock;

  assign field_load = icm_valid && icm_active;

  colesberg_clock_gate u_field_gate (
    .clk       (cclk),
    .enable    (field_load),
    .test_mode (test_mode),
    .gclk      (field_clock)
  );

  // EDGE 2 AT EACH INGRESS BANK
  // Byte 0 takes its word address straight from the corrected field (84k is 0), and bytes 1 and 2
  // step the held address by 84 words, so the bank address pins are driven from this register with
  // no adder behind the decoder. All three bytes of a slot come from the same ICM word.
  // Registers at a bank are kept, so that synthesis does not merge equal bits of different banks
  // and each copy can be placed beside its own bank.
  logic            first_byte;
  logic [3:0][7:0] bank_byte_5;

  assign first_byte = icm_byte == 2'd0;

  for (genvar b = 0; b < 4; b++) begin : g_ingress_bank
    logic [8:0]      trib;
    logic [8:0]      rd_addr_q;
    logic [1:0]      lane_q;
    logic            rd_en_q;
    logic [3:0][1:0] source_q;
    logic [3:0]      enable_q;
    logic            taken;

    assign trib = icm_word[TRIB_PITCH*b +: 9];

    (* keep *)
    always_ff @(posedge field_clock) begin
      if (first_byte) begin
        rd_addr_q <= {icm_half, 1'b0, trib[8:2]};
        lane_q    <= trib[1:0];
      end else begin
        rd_addr_q <= {rd_addr_q[8], rd_addr_q[7:0] + 8'(BLOCK_WORDS)};
      end
      for (int q = 0; q < 4; q++) begin
        source_q[q] <= icm_word[PORT_LSB + PORT_PITCH*q +: 2];
        enable_q[q] <= icm_word[PORT_LSB + PORT_PITCH*q + ENABLE_BIT];
      end
    end

    (* keep *)
    always_ff @(posedge cclk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rd_en_q <= 1'b0;
      end else begin
        rd_en_q <= field_load;
      end
    end

    // READ ENABLE
    // The bank is read only for a slot that some enabled egress field takes from it. The enable comes
    // from this bank's own copy of the fields, not from the decoder, and an uncorrectable word still
    // reads, since the crossbar sends the idle byte for it.
    always_comb begin
      taken = 1'b0;
      for (int q = 0; q < 4; q++) begin
        taken |= enable_q[q] && (source_q[q] == 2'(b));
      end
    end

    assign ib_rd_en[b]   = rd_en_q && taken;
    assign ib_rd_addr[b] = rd_addr_q;

    // EDGES 3 AND 4 AT THE BANK, EDGE 5 AT THE CROSSBAR
    logic [1:0] lane_3;
    logic [1:0] lane_4;

    always_ff @(posedge cclk) begin
      lane_3         <= lane_q;
      lane_4         <= lane_3;
      bank_byte_5[b] <= ib_rd_data[b][8*lane_4 +: 8];
    end
  end

  // EDGE 2 AT THE CROSSBAR
  logic [3:0][1:0] source_2;
  logic [3:0]      enable_2;

  (* keep *)
  always_ff @(posedge field_clock) begin
    for (int q = 0; q < 4; q++) begin
      source_2[q] <= icm_word[PORT_LSB + PORT_PITCH*q +: 2];
      enable_2[q] <= icm_word[PORT_LSB + PORT_PITCH*q + ENABLE_BIT];
    end
  end

  // SLOT PIPELINE, EDGES 2 TO 5
  // good_N is the word's usable state: valid, map active and correctable.
  logic [5:2]      valid_n;
  logic [5:2]      good_n;
  logic [5:2]      half_n;
  logic [5:2][1:0] byte_n;
  logic [5:2][8:0] slot_n;

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_n <= '0;
      good_n  <= '0;
    end else begin
      valid_n <= {valid_n[4:2], icm_valid};
      good_n  <= {good_n[4:2], icm_valid && icm_active && !icm_uncorrectable};
    end
  end

  always_ff @(posedge cclk) begin
    half_n <= {half_n[4:2], icm_half};
    byte_n <= {byte_n[4:2], icm_byte};
    slot_n <= {slot_n[4:2], icm_slot};
  end

  // CROSSBAR SELECTS, EDGES 3 TO 5
  logic [3:0][1:0] source_3;
  logic [3:0][1:0] source_4;
  logic [3:0][1:0] source_5;
  logic [3:0]      enable_3;
  logic [3:0]      enable_4;
  logic [3:0]      enable_5;

  always_ff @(posedge cclk) begin
    source_3 <= source_2;
    source_4 <= source_3;
    source_5 <= source_4;
    enable_3 <= enable_2;
    enable_4 <= enable_3;
    enable_5 <= enable_4;
  end

  // EDGE 6 AT EACH EGRESS BANK
  // Slot i, byte k is written to word i, lane k of the half. Address, lane and enable are the same
  // for every bank, and each bank keeps its own copy.
  // A slot that the port does not take gets the idle byte in lanes 0 to 2 with one write at byte 0,
  // and no write at bytes 1 and 2. A slot whose byte 0 was taken writes the idle byte lane by lane.
  for (genvar q = 0; q < 4; q++) begin : g_egress_bank
    logic       wr_en_q;
    logic [9:0] wr_addr_q;
    logic [3:0] wr_lane_q;
    logic [7:0] wr_byte_q;
    logic       idle_slot_q;
    logic       taken;
    logic       write;

    assign taken = good_n[5] && enable_5[q];
    assign write = valid_n[5] && (taken || byte_n[5] == 2'd0 || !idle_slot_q);

    (* keep *)
    always_ff @(posedge cclk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        wr_en_q     <= 1'b0;
        idle_slot_q <= 1'b0;
      end else begin
        wr_en_q <= write;
        if (byte_n[5] == 2'd0) begin
          idle_slot_q <= valid_n[5] && !taken;
        end
      end
    end

    (* keep *)
    always_ff @(posedge cclk) begin
      wr_addr_q <= {half_n[5], slot_n[5]};
      if (write) begin
        if (taken) begin
          wr_lane_q <= 4'b0001 << byte_n[5];
          wr_byte_q <= bank_byte_5[source_5[q]];
        end else begin
          wr_lane_q <= (byte_n[5] == 2'd0) ? 4'b0111 : 4'b0001 << byte_n[5];
          wr_byte_q <= idle_byte;
        end
      end
    end

    assign eb_wr_en[q]   = wr_en_q;
    assign eb_wr_addr[q] = wr_addr_q;
    assign eb_wr_data[q] = {4{wr_byte_q}};
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign eb_wr_mask[q][8*lane +: 8] = {8{wr_lane_q[lane]}};
    end
  end

endmodule
