// SPI master of the Colesberg-TST testbench: mode 0, MSB first, 100 ns clock.
module colesberg_tb_spi (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  localparam int MAX_BYTES = 80;

  logic [7:0] tx [MAX_BYTES];
  logic [7:0] rx [MAX_BYTES];
  int         miso_faults = 0;    // MISO not released, not settled or not 0 where it must be
  int         transfers = 0;
  bit         short_end = 0;     // raise spi_cs_n with the last falling edge, half a period after the last rise
  realtime    last_rise = 0.0;
  realtime    started_at = 0.0;
  bit         trace = 0;

  // MISO AT THE MASTER
  // Zero-delay RTL turns the pad driver on with spi_cs_n, but the constraints time that path to the
  // second rising edge, which allows it 67 ns (two periods less the half period, input delay, output
  // delay and uncertainty). The master therefore takes spi_miso as settled 67 ns after spi_cs_n falls,
  // or at its last change, and from the second rising edge on needs it settled for its 40 ns setup.
  localparam realtime ENABLE_NS = 67.0;
  localparam realtime SETUP_NS = 40.0;
  localparam int      VALID_BIT = 1;      // first rising edge, counted from 0, at which spi_miso is checked

  realtime    settled_at = 0.0;

  always @(spi_miso) begin
    if ($realtime > settled_at) settled_at = $realtime;
  end

  always @(negedge spi_cs_n) settled_at = $realtime + ENABLE_NS;

  initial begin
    trace = $test$plusargs("trace");
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
  end

  // spi_cs_n is low from power-up until the chip is in reset.
  task automatic deselect();
    spi_cs_n = 1'b1;
  endtask

  // BIT LEVEL
  // MOSI changes 20 ns after each falling edge, within the 40 ns input delay, and MISO is read at the
  // rising edge. The pull-up on spi_miso reads 1 while the pad is released. quiet_bits is the number of
  // leading bits in which MISO must be 0, from VALID_BIT on.
  function automatic void miso_fault(string text);
    miso_faults++;
    if (miso_faults == 1) $error("spi_miso %s, in the transfer started at %t", text, started_at);
    else if (miso_faults <= 5) $display("%t  spi_miso fault: %s", $realtime, text);
  endfunction

  task automatic shift(input int bits, input int quiet_bits);
    started_at = $realtime;
    if (spi_miso !== 1'b1) miso_fault("driven before spi_cs_n falls");
    spi_cs_n = 1'b0;
    for (int index = 0; index < bits; index++) begin
      #20;
      spi_mosi = tx[index / 8][7 - index % 8];
      #30;
      spi_sclk = 1'b1;
      last_rise = $realtime;
      rx[index / 8][7 - index % 8] = spi_miso;
      if (index >= VALID_BIT) begin
        if (last_rise - settled_at < SETUP_NS) begin
          miso_fault($sformatf("not settled for the master's setup at the rising edge of bit %0d", index));
        end else if (index < quiet_bits && spi_miso !== 1'b0) begin
          miso_fault($sformatf("not 0 in bit %0d", index));
        end
      end
      #50;
      spi_sclk = 1'b0;
    end
    if (!short_end) #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #10;
    if (spi_miso !== 1'b1) miso_fault("still driven 10 ns after spi_cs_n rises");
    #190;
    transfers++;
    if (trace) begin
      string text;
      text = "";
      for (int index = 0; index < (bits + 7) / 8 && index < 16; index++) begin
        text = {text, $sformatf(" %02h/%02h", tx[index], rx[index])};
      end
      $display("%t  spi %0d bits from %t, mosi/miso%s", $realtime, bits, started_at, text);
    end
  endtask

  // TRANSFERS
  task automatic write(input logic [15:0] address, input int count, input logic [7:0] data [MAX_BYTES]);
    tx[0] = 8'h02;
    tx[1] = address[15:8];
    tx[2] = address[7:0];
    for (int index = 0; index < count; index++) tx[3 + index] = data[index];
    shift(8 * (3 + count), 8 * (3 + count));
  endtask

  task automatic read(input logic [15:0] address, input int count, output logic [7:0] data [MAX_BYTES]);
    tx[0] = 8'h03;
    tx[1] = address[15:8];
    tx[2] = address[7:0];
    for (int index = 3; index < 4 + count; index++) tx[index] = 8'h00;
    shift(8 * (4 + count), 32);
    for (int index = 0; index < count; index++) data[index] = rx[4 + index];
  endtask

  task automatic write_byte(input logic [15:0] address, input logic [7:0] value);
    logic [7:0] data [MAX_BYTES];
    data[0] = value;
    write(address, 1, data);
  endtask

  task automatic read_byte(input logic [15:0] address, output logic [7:0] value);
    logic [7:0] data [MAX_BYTES];
    read(address, 1, data);
    value = data[0];
  endtask

  // Any other bit pattern, such as an unknown command or a transfer cut inside a byte.
  task automatic raw(input int bits, input int quiet_bits, input logic [7:0] data [MAX_BYTES]);
    for (int index = 0; index < MAX_BYTES; index++) tx[index] = data[index];
    shift(bits, quiet_bits);
  endtask

endmodule
