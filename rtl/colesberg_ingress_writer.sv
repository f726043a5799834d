// Ingress bank writes: payload bytes of each port collected into words, IDLE while the port is unlocked.
module colesberg_ingress_writer (
  input  logic                  cclk,
  input  logic                  core_rst_n,
  input  logic [7:0]            idle_byte,

  // TIMING
  input  logic                  fifo_rd_strobe,
  input  logic                  rd_payload,
  input  logic                  rd_row_start,
  input  logic                  rd_half,

  // ALIGNMENT FIFO READ SIDE (one cycle after the strobe)
  input  logic [3:0][7:0]       align_byte,
  input  logic [3:0]            align_locked,

  // INGRESS BANK WRITE PORTS
  output logic [3:0]            ib_wr_en,
  output logic [3:0][8:0]       ib_wr_addr,
  output logic [3:0][31:0]      ib_wr_data,
  output logic [3:0][31:0]      ib_wr_mask
);

  // STROBE DELAY
  // align_byte holds the byte of the previous cycle's strobe.
  logic payload_d;
  logic row_start_d;
  logic half_d;

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      payload_d   <= 1'b0;
      row_start_d <= 1'b0;
    end else begin
      payload_d   <= fifo_rd_strobe && rd_payload;
      row_start_d <= fifo_rd_strobe && rd_row_start;
    end
  end

  always_ff @(posedge cclk) begin
    half_d <= rd_half;
  end

  // PAYLOAD POSITION
  // Byte p of the row goes to word p/4, lane p mod 4 of the half.
  logic [7:0] word;
  logic [1:0] lane;
  logic       word_done;

  assign word_done = payload_d && (lane == 2'd3);

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
      lane <= '0;
    end else if (row_start_d) begin
      word <= '0;
      lane <= '0;
    end else if (payload_d) begin
      lane <= lane + 2'd1;
      if (lane == 2'd3) begin
        word <= word + 8'd1;
      end
    end
  end

  // BANK INPUT REGISTERS
  // Each byte is held in its lane of the bank's data register, and the word is written once, with
  // every lane, at its fourth byte. A word cut short by a row start or a core reset is not written.
  // The address register follows the word count, so it changes only between writes. Address and
  // enable are equal for all banks. Each bank keeps its own copy beside it, and the copies are kept
  // so that synthesis does not merge them.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        wr_en_q;
    logic [8:0]  wr_addr_q;
    logic [31:0] wr_data_q;
    logic [7:0]  wr_byte;

    assign wr_byte = align_locked[b] ? align_byte[b] : idle_byte;

    (* keep *)
    always_ff @(posedge cclk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        wr_en_q <= 1'b0;
      end else begin
        wr_en_q <= word_done;
      end
    end

    (* keep *)
    always_ff @(posedge cclk) begin
      wr_addr_q <= {half_d, word};
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        if (payload_d && lane == byte_lane[1:0]) begin
          wr_data_q[8*byte_lane +: 8] <= wr_byte;
        end
      end
    end

    assign ib_wr_en[b]   = wr_en_q;
    assign ib_wr_addr[b] = wr_addr_q;
    assign ib_wr_data[b] = wr_data_q;
    assign ib_wr_mask[b] = '1;
  end

endmodule
