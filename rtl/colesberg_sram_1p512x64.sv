// Connection-memory page: kit single-port 512x64 SRAM. The read data is the macro's output, one
// cycle after the address is sampled; colesberg_cm_read selects the page and registers it beside the
// pins.
module colesberg_sram_1p512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,        // 1 writes, 0 reads
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data    // macro output, one cycle after addr is sampled, held until the next read
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & wr),
    .A_REN       (en & ~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
