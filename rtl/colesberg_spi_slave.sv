// SPI mode 0 slave: shift logic, command decode and the request side of the handoff to CCLK.
module colesberg_spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,            // raw pin, asynchronous
  input  logic        test_mode,
  input  logic        spi_block,        // CCLK, block flag set by rst_n
  output logic        spi_clocked,      // this transfer has had a rising edge
  output logic        spi_miso,
  output logic        spi_miso_en,

  // HANDOFF TO CCLK
  output logic        spi_req_toggle,
  output logic [15:0] spi_req_addr,
  output logic [7:0]  spi_req_wdata,
  output logic        spi_req_write,
  output logic        spi_req_first,    // first read of a transfer
  input  logic        spi_rsp_toggle,
  input  logic [7:0]  spi_rsp_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  logic        shift_rst_n;
  logic        clocked_rst_n;
  logic        clocked;
  logic [2:0]  bit_count;
  logic [2:0]  byte_index;        // 0 command, 1 and 2 address, 3 on data; holds at 4
  logic        transfer_valid;    // the block flag was clear at the first edge
  logic [7:0]  shift_in;
  logic        command_write;
  logic        command_read;
  logic [15:0] address;           // next address to request
  logic [7:0]  transmit_data;
  logic        miso_bit;
  logic        response_toggle;
  logic        first_edge;
  logic        first_bit;
  logic        last_bit;
  logic        data_byte;
  logic        read_start;
  logic        read_next;
  logic        write_byte;
  logic        response_ready;

  // SHIFT LOGIC RESET
  // A simulation from random flop values resets the shift logic only once shift_rst_n has fallen.
  assign shift_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);
  assign spi_miso_en = ~spi_cs_n;

  // BYTE AND BIT POSITION
  assign first_edge     = (byte_index == 3'd0) & (bit_count == 3'd0);
  assign first_bit      = (bit_count == 3'd0);
  assign last_bit       = (bit_count == 3'd7);
  assign data_byte      = (byte_index >= 3'd3);
  assign read_start     = command_read & first_bit & (byte_index == 3'd3);
  assign read_next      = command_read & last_bit & data_byte;
  assign write_byte     = command_write & last_bit & data_byte;
  assign response_ready = (response_toggle == spi_req_toggle);

  // spi_mosi goes straight into the shift register, or through one mux into the held write data,
  // because it arrives only a few nanoseconds before the rising edge.
  always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count  <= 3'd0;
      byte_index <= 3'd0;
      shift_in   <= 8'd0;
    end else begin
      bit_count <= bit_count + 3'd1;
      shift_in  <= {shift_in[6:0], spi_mosi};
      if (last_bit && byte_index != 3'd4) begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // TRANSFER CLOCKED
  // rst_n leaves this flop alone, so the block flag can tell that a transfer was clocked before rst_n
  // rose. Only a high spi_cs_n clears it. Its output enters a two-flop CCLK synchronizer, and the
  // functional SDC disables its clear-to-output arc, so spi_cs_n takes no crossing bound through it. As
  // with the shift logic, a simulation clears it only once clocked_rst_n has fallen.
  assign clocked_rst_n = test_mode ? rst_n : ~spi_cs_n;

  always_ff @(posedge spi_sclk or negedge clocked_rst_n) begin
    if (!clocked_rst_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  assign spi_clocked = clocked;

  // TRANSFER VALID
  // spi_block is a CCLK register taken here by structure, without a synchronizer. rst_n sets it while this
  // logic is held in reset, and it clears within five CCLK cycles of rst_n rising unless the transfer has
  // been clocked, so it has settled by the first edge of a transfer that starts 50 ns after rst_n rises.
  // The path is bounded by the set_max_delay of the clock crossings. A transfer that starts blocked is
  // ignored.
  always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      transfer_valid <= 1'b0;
    end else if (first_edge) begin
      transfer_valid <= ~spi_block;
    end
  end

  // COMMAND AND ADDRESS
  // Each header byte is decoded at the first edge of the byte after it.
  always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      command_write <= 1'b0;
      command_read  <= 1'b0;
      address       <= 16'd0;
    end else begin
      if (first_bit && byte_index == 3'd1) begin
        command_write <= transfer_valid & (shift_in == COMMAND_WRITE);
        command_read  <= transfer_valid & (shift_in == COMMAND_READ);
      end
      if (first_bit && byte_index == 3'd2) begin
        address[15:8] <= shift_in;
      end
      if (first_bit && byte_index == 3'd3) begin
        address <= {address[15:8], shift_in} + {15'd0, command_read};
      end else if (read_next || write_byte) begin
        address <= address + 16'd1;
      end
    end
  end

  // HELD COMMAND AND REQUEST TOGGLE
  // These registers survive spi_cs_n so that the toggle seen in CCLK never moves between transfers.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      spi_req_toggle <= 1'b0;
      spi_req_addr   <= 16'd0;
      spi_req_wdata  <= 8'd0;
      spi_req_write  <= 1'b0;
      spi_req_first  <= 1'b0;
    end else begin
      if (read_start) begin
        spi_req_toggle <= ~spi_req_toggle;
        spi_req_addr   <= {address[15:8], shift_in};
        spi_req_write  <= 1'b0;
        spi_req_first  <= 1'b1;
      end else if (read_next) begin
        spi_req_toggle <= ~spi_req_toggle;
        spi_req_addr   <= address;
        spi_req_write  <= 1'b0;
        spi_req_first  <= 1'b0;
      end else if (write_byte) begin
        spi_req_toggle <= ~spi_req_toggle;
        spi_req_addr   <= address;
        spi_req_wdata  <= {shift_in[6:0], spi_mosi};
        spi_req_write  <= 1'b1;
        spi_req_first  <= 1'b0;
      end
    end
  end

  // RESPONSE
  colesberg_sync #(
    .WIDTH (1)
  ) u_response_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (spi_rsp_toggle),
    .q     (response_toggle)
  );

  // The held response is taken at the last edge of the byte before it. The first read byte is requested
  // at the start of the dummy byte and every later one at the end of the byte before it, so the CCLK side
  // has seven SPI periods to answer.
  always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      transmit_data <= 8'd0;
    end else if (read_next) begin
      transmit_data <= response_ready ? spi_rsp_rdata : 8'd0;
    end else begin
      transmit_data <= {transmit_data[6:0], 1'b0};
    end
  end

  // MISO REGISTER BESIDE THE PAD
  always_ff @(negedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= transmit_data[7];
    end
  end

  assign spi_miso = miso_bit;

endmodule
