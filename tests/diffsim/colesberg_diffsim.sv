// Release 1.2 reference chip run beside the chip under test, with every output pin compared.
module colesberg_diffsim #(
  parameter int ALIGN_DEPTH = 64
) (
  input wire        lclk,
  input wire        ing_fp,
  input wire [31:0] ing_data,
  input wire        egr_clk,
  input wire        egr_fp,
  input wire [31:0] egr_data,
  input wire        cclk,
  input wire        page_sel,
  input wire        rst_n,
  input wire        test_mode,
  input wire        spi_sclk,
  input wire        spi_cs_n,
  input wire        spi_mosi,
  input wire        scan_en,
  input wire        irq_n
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GROUPS = 8;
  localparam int PRINT_LIMIT = 2000;

  // COMPARE STATE
  bit          memories_copied = 1'b0;
  bit          reset_seen = 1'b0;
  bit          armed = 1'b0;
  realtime     armed_at = 0.0;
  longint      cycle = 0;
  logic        cclk_held = 1'b0;
  realtime     held_time = -1.0;
  logic [36:0] held_chip;
  logic [36:0] held_ref;
  longint      held_cycle = 0;
  bit          held_armed = 1'b0;

  longint      differing_cycles = 0;
  longint      differences = 0;
  longint      printed = 0;
  longint      last_differing_cycle = -1;
  longint      last_reported [GROUPS];

  initial begin
    for (int group = 0; group < GROUPS; group++) last_reported[group] = -1;
  end

  // REFERENCE CHIP
  wire        ref_egr_clk;
  wire        ref_egr_fp;
  wire [31:0] ref_egr_data;
  wire        ref_spi_miso;
  wire        ref_irq_n;

  ref12_colesberg_chip #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_ref (
    .lclk      (lclk),
    .ing_fp    (ing_fp),
    .ing_data  (ing_data),
    .egr_clk   (ref_egr_clk),
    .egr_fp    (ref_egr_fp),
    .egr_data  (ref_egr_data),
    .cclk      (cclk),
    .page_sel  (page_sel),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (ref_spi_miso),
    .scan_en   (scan_en),
    .irq_n     (ref_irq_n)
  );

  // SAME POWER-UP MEMORY CONTENTS
  // The kit models fill their arrays and read registers from $urandom at time 0. The reference models
  // start from zero, and the chip's contents are copied into them before the first clock edge. A
  // preload by the bench later reaches both chips through the same package.
  `define DIFFSIM_COPY_1P(name) \
    u_ref.u_core.name.u_macro.memory = u_core.name.u_macro.memory; \
    u_ref.u_core.name.u_macro.read_data = u_core.name.u_macro.read_data;
  `define DIFFSIM_COPY_2P(name) \
    u_ref.u_core.name.u_macro.memory = u_core.name.u_macro.memory; \
    u_ref.u_core.name.u_macro.a_read_data = u_core.name.u_macro.a_read_data; \
    u_ref.u_core.name.u_macro.b_read_data = u_core.name.u_macro.b_read_data;

  initial begin
    #0.001;
    `DIFFSIM_COPY_1P(icm0)
    `DIFFSIM_COPY_1P(icm1)
    `DIFFSIM_COPY_1P(ecm0)
    `DIFFSIM_COPY_1P(ecm1)
    `DIFFSIM_COPY_2P(ib0)
    `DIFFSIM_COPY_2P(ib1)
    `DIFFSIM_COPY_2P(ib2)
    `DIFFSIM_COPY_2P(ib3)
    `DIFFSIM_COPY_2P(eb0)
    `DIFFSIM_COPY_2P(eb1)
    `DIFFSIM_COPY_2P(eb2)
    `DIFFSIM_COPY_2P(eb3)
    memories_copied = 1'b1;
  end

  `undef DIFFSIM_COPY_1P
  `undef DIFFSIM_COPY_2P

  // PIN VECTORS
  // Values in Verilator carry no Z, so spi_miso is taken at its tristate pad as the enable and the
  // data. A disabled pad reads as z, whatever its data input carries.
  wire chip_miso_en = u_pad_spi_miso.c2p_en;
  wire chip_miso    = u_pad_spi_miso.c2p;
  wire ref_miso_en  = u_ref.u_pad_spi_miso.c2p_en;
  wire ref_miso     = u_ref.u_pad_spi_miso.c2p;

  wire [36:0] chip_pins = {egr_clk, egr_fp, egr_data, irq_n, chip_miso_en, chip_miso_en & chip_miso};
  wire [36:0] ref_pins  = {ref_egr_clk, ref_egr_fp, ref_egr_data, ref_irq_n, ref_miso_en, ref_miso_en & ref_miso};

  function automatic string group_name(int group);
    case (group)
      0:       return "egr_clk";
      1:       return "egr_fp";
      2:       return "egr_data[7:0]";
      3:       return "egr_data[15:8]";
      4:       return "egr_data[23:16]";
      5:       return "egr_data[31:24]";
      6:       return "irq_n";
      default: return "spi_miso";
    endcase
  endfunction

  function automatic logic [7:0] group_value(logic [36:0] pins, int group);
    case (group)
      0:       return {7'd0, pins[36]};
      1:       return {7'd0, pins[35]};
      2:       return pins[10:3];
      3:       return pins[18:11];
      4:       return pins[26:19];
      5:       return pins[34:27];
      6:       return {7'd0, pins[2]};
      default: return {6'd0, pins[1:0]};
    endcase
  endfunction

  function automatic string group_text(logic [36:0] pins, int group);
    logic [7:0] value;
    value = group_value(pins, group);
    if (group >= 2 && group <= 5) return $sformatf("0x%02h", value);
    if (group == 7) return value[1] ? $sformatf("%b", value[0]) : "z";
    return $sformatf("%b", value[0]);
  endfunction

  // SETTLED VALUES
  // The process wakes on every change of either chip's pins, of cclk and of rst_n. Its last wake in a
  // time step holds the settled values, which are judged when time moves on, so that two chips that
  // reach the same value through different numbers of delta cycles are not reported.
  function automatic void judge_held();
    bit any;
    if (!held_armed) return;
    any = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_value(held_chip, group) !== group_value(held_ref, group)) begin
        any = 1;
        if (last_reported[group] != held_cycle) begin
          last_reported[group] = held_cycle;
          differences++;
          if (printed < PRINT_LIMIT) begin
            printed++;
            $display("DIFFSIM DIFF time %0.3f ns cycle %0d pin %s chip %s reference %s", held_time, held_cycle,
                     group_name(group), group_text(held_chip, group), group_text(held_ref, group));
          end
        end
      end
    end
    if (any && last_differing_cycle != held_cycle) begin
      last_differing_cycle = held_cycle;
      differing_cycles++;
    end
  endfunction

  always @(chip_pins or ref_pins or cclk or rst_n) begin
    if ($realtime != held_time) judge_held();

    // Cycle 0 starts at the first release of rst_n, and each rising cclk edge after it starts the next.
    if (rst_n === 1'b0) reset_seen = 1'b1;
    if (!armed && reset_seen && rst_n === 1'b1) begin
      armed = 1'b1;
      armed_at = $realtime;
      cycle = 0;
      $display("DIFFSIM ARMED time %0.3f ns", armed_at);
    end
    if (armed && cclk === 1'b1 && cclk_held === 1'b0) cycle++;
    cclk_held = cclk;

    held_time = $realtime;
    held_chip = chip_pins;
    held_ref = ref_pins;
    held_cycle = cycle;
    held_armed = armed;
  end

  // IDLE WRITES
  // The one difference that release 1.3 may show follows an IDLE write, so each change is listed.
  always @(u_ref.u_core.idle_byte) begin
    if (armed) $display("DIFFSIM IDLE time %0.3f ns cycle %0d value 0x%02h", $realtime, cycle, u_ref.u_core.idle_byte);
  end

  // SUMMARY
  final begin
    judge_held();
    if (!memories_copied) begin
      $display("DIFFSIM SUMMARY not run: the memory contents were never copied");
    end else if (!armed) begin
      $display("DIFFSIM SUMMARY not run: rst_n was never released after being low");
    end else begin
      $display("DIFFSIM SUMMARY compared from %0.3f ns to %0.3f ns, %0d cycles, %0d differing cycles, %0d pin differences, %0d listed",
               armed_at, $realtime, cycle, differing_cycles, differences, printed);
    end
  end

endmodule

bind colesberg_chip colesberg_diffsim #(
  .ALIGN_DEPTH (ALIGN_DEPTH)
) u_diffsim (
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
  .scan_en   (scan_en),
  .irq_n     (irq_n)
);
