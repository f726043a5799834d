// Four-state reset check of Colesberg-TST: no control or data output is unknown once rst_n has acted.
`timescale 1ns/1ps
module colesberg_reset_tb;

  localparam int FRAME = 9720;
  localparam int FRAME_START = 150;       // LCLK cycle of the first ing_fp
  localparam int RELEASE = 24;            // LCLK cycle of the rst_n release
  localparam int CHECK_FROM = 4;          // LCLK edges after rst_n falls
  localparam int CYCLES = 2700;           // past the first egr_fp

  logic        lclk = 1'b0;
  logic        cclk = 1'b0;
  logic        ing_fp = 1'b0;
  logic [31:0] ing_data = 32'h0;
  wire         egr_clk;
  wire         egr_fp;
  wire  [31:0] egr_data;
  logic        page_sel = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq_n;

  integer      cycle = 0;
  integer      faults = 0;
  integer      fp_seen = 0;
  reg   [7:0]  read_value = 8'h00;

  colesberg_chip dut (
    .lclk      (lclk),
    .ing_fp    (ing_fp),
    .ing_data  (ing_data),
    .egr_clk   (egr_clk),
    .egr_fp    (egr_fp),
    .egr_data  (egr_data),
    .cclk      (cclk),
    .page_sel  (page_sel),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .irq_n     (irq_n)
  );

  // CLOCKS
  // CCLK is 3/4 of the LCLK period, here 9.645 and 12.86 ns with an arbitrary phase.
  always #6.43 lclk = ~lclk;

  initial begin
    #3.1;
    forever #4.8225 cclk = ~cclk;
  end

  // INGRESS BUS
  // A1/A2 in row 0 and a counting pattern elsewhere, changed 2 ns after the lclk edge.
  always @(posedge lclk) begin
    integer offset;
    cycle <= cycle + 1;
    offset = (cycle - FRAME_START) % FRAME;
    #2;
    ing_fp = cycle >= FRAME_START && offset == 0;
    if (cycle >= FRAME_START && offset < 12) ing_data = {4{8'hF6}};
    else if (cycle >= FRAME_START && offset < 24) ing_data = {4{8'h28}};
    else ing_data = {4{8'h40 + cycle[5:0]}};
  end

  // CHECKS
  // While spi_cs_n is high, spi_miso must be released (its enable known and 0); while low, driven and known.
  always @(posedge lclk) begin
    if (cycle >= CHECK_FROM) begin
      if ((^egr_data) === 1'bx || (^egr_fp) === 1'bx || (^irq_n) === 1'bx || (^egr_clk) === 1'bx) begin
        faults = faults + 1;
        if (faults <= 10) begin
          $display("%t  unknown output in LCLK cycle %0d: egr_fp %b irq_n %b egr_clk %b egr_data %h",
                   $realtime, cycle, egr_fp, irq_n, egr_clk, egr_data);
        end
      end
      if (spi_cs_n === 1'b1 && spi_miso !== 1'bz) begin
        faults = faults + 1;
        if (faults <= 10) $display("%t  spi_miso %b with spi_cs_n high", $realtime, spi_miso);
      end
      if (!rst_n && (egr_data !== 32'h0 || egr_fp !== 1'b0 || irq_n !== 1'b1)) begin
        faults = faults + 1;
        if (faults <= 10) $display("%t  outputs not at their reset levels while rst_n is low", $realtime);
      end
    end
    if (egr_fp === 1'b1) fp_seen = fp_seen + 1;
  end

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0 && spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
      faults = faults + 1;
      if (faults <= 10) $display("%t  spi_miso %b while spi_cs_n is low", $realtime, spi_miso);
    end
  end

  // SPI TRANSFERS, MODE 0
  task spi_read;
    input [7:0] address;
    reg   [31:0] command;
    integer      index;
    begin
      command = {8'h03, 8'h00, address, 8'h00};
      spi_cs_n = 1'b0;
      for (index = 0; index < 40; index = index + 1) begin
        #20;
        spi_mosi = index < 32 ? command[31 - index] : 1'b0;
        #30;
        spi_sclk = 1'b1;
        if (index >= 32) read_value[39 - index] = spi_miso;
        #50;
        spi_sclk = 1'b0;
      end
      #50;
      spi_cs_n = 1'b1;
    end
  endtask

  task spi_write_idle;
    input [7:0] value;
    reg   [31:0] command;
    integer      index;
    begin
      command = {8'h02, 16'h0008, value};
      spi_cs_n = 1'b0;
      for (index = 0; index < 32; index = index + 1) begin
        #20;
        spi_mosi = command[31 - index];
        #30;
        spi_sclk = 1'b1;
        #50;
        spi_sclk = 1'b0;
      end
      #50;
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
    end
  endtask

  // IDLE BYTE ON THE BUS
  // The map is disabled after reset, so once the new idle byte has crossed into LCLK every egress byte is it.
  localparam [7:0] IDLE_VALUE = 8'h5A;
  integer idle_from = CYCLES;
  integer idle_faults = 0;

  always @(posedge lclk) begin
    if (cycle >= idle_from && egr_data !== {4{IDLE_VALUE}}) begin
      idle_faults = idle_faults + 1;
      if (idle_faults <= 3) $display("%t  egr_data %h after the IDLE write, not %h", $realtime, egr_data, {4{IDLE_VALUE}});
    end
  end

  // POWER-UP RESET
  // Asynchronous resets act only on an edge, so rst_n starts high and falls with spi_cs_n low, which also
  // gives the shift reset (rst_n and not spi_cs_n) its falling edge. spi_cs_n rises while rst_n is low.
  initial begin
    #2;
    rst_n = 1'b0;
    #2;
    spi_cs_n = 1'b1;
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    wait (cycle == RELEASE);
    #3;
    rst_n = 1'b1;
    #200;
    repeat (2) begin
      spi_read(8'h00);
      if (read_value !== 8'hC5) begin
        faults = faults + 1;
        $display("%t  ID reads %h after reset", $realtime, read_value);
      end
      #200;
    end

    // REV, IRQ_STATUS and IRQ_EN
    spi_read(8'h01);
    if (read_value !== 8'h02) begin
      faults = faults + 1;
      $display("%t  REV reads %h after reset", $realtime, read_value);
    end
    #200;
    spi_read(8'h06);
    if (read_value !== 8'h00) begin
      faults = faults + 1;
      $display("%t  IRQ_STATUS reads %h after reset", $realtime, read_value);
    end
    #200;
    spi_read(8'h07);
    if (read_value !== 8'h00) begin
      faults = faults + 1;
      $display("%t  IRQ_EN reads %h after reset", $realtime, read_value);
    end
    #200;
    spi_write_idle(IDLE_VALUE);
    idle_from = cycle + 20;
    wait (cycle == CYCLES);
    faults = faults + idle_faults;
    if (idle_from >= CYCLES) begin
      faults = faults + 1;
      $display("%t  the IDLE write ended too late to be checked", $realtime);
    end
    if (fp_seen != 1) begin
      faults = faults + 1;
      $display("%t  %0d egress frame pulses, expected 1", $realtime, fp_seen);
    end
    if (faults == 0) $display("RESET 4-STATE PASS: outputs known from LCLK cycle %0d to %0d", CHECK_FROM, CYCLES);
    else $display("RESET 4-STATE FAIL: %0d faults", faults);
    $finish;
  end

endmodule
