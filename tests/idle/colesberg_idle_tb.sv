// Release 1.3 beside release 1.2 while IDLE is rewritten at times swept across the slots of the switch.
`timescale 1ns/1ps
module colesberg_idle_tb;

  import colesberg_tb_pkg::*;
  import colesberg_sram_preload::*;

  localparam logic [15:0] ADDRESS_ID     = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL   = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_LOCK   = 16'h0005;
  localparam logic [15:0] ADDRESS_IDLE   = 16'h0008;

  localparam int DEPTH           = 64;
  localparam int FP_DELAY        = 2 * COLUMNS + DEPTH / 2 + 20;
  localparam int CORE_LAG        = DEPTH / 2 + 3;    // LCLK cycles from an ingress row start to its core row start
  localparam int EDGE_6_CYCLE    = 32 + 6;           // core cycle of edge 6 for byte 0 of slot 0
  localparam int RESET_CYCLES    = 24;
  localparam int WATCHDOG_FRAMES = 8;
  localparam int GROUPS          = 8;
  localparam int PRINT_LIMIT     = 12;

  // PADS
  logic        lclk = 1'b0;
  logic        cclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        page_sel = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         ing_fp;
  wire  [31:0] ing_data;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;

  wire         chip_egr_clk;
  wire         chip_egr_fp;
  wire  [31:0] chip_egr_data;
  wire         chip_spi_miso;
  wire         chip_irq_n;
  wire         ref_egr_clk;
  wire         ref_egr_fp;
  wire  [31:0] ref_egr_data;
  wire         ref_spi_miso;
  wire         ref_irq_n;

  pullup (chip_spi_miso);
  pullup (ref_spi_miso);

  colesberg_chip u_chip (
    .lclk      (lclk),
    .ing_fp    (ing_fp),
    .ing_data  (ing_data),
    .egr_clk   (chip_egr_clk),
    .egr_fp    (chip_egr_fp),
    .egr_data  (chip_egr_data),
    .cclk      (cclk),
    .page_sel  (page_sel),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (chip_spi_miso),
    .scan_en   (scan_en),
    .irq_n     (chip_irq_n)
  );

  ref12_colesberg_chip u_ref (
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

  colesberg_tb_ingress u_ingress (
    .lclk     (lclk),
    .ing_fp   (ing_fp),
    .ing_data (ing_data)
  );

  colesberg_tb_spi u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (chip_spi_miso)
  );

  // RUN STATE
  real     period_ns = 9.645;
  int      cclk_phase_ps = 3217;
  longint  cclk_period_ps = 9645;
  longint  cclk_origin_ps = 1000;
  longint  lclk_origin_ps = 1000;
  bit      clocks_run = 0;
  int      setup_faults = 0;
  bit      memories_copied = 0;
  bit      reset_seen = 0;
  bit      armed = 0;
  realtime armed_at = 0.0;
  int      armed_cycle = 0;

  function automatic void setup_fault(string text);
    setup_faults++;
    $display("IDLE_CASE SETUP %s", text);
  endfunction

  function automatic int at(int frame, int row, int column);
    return bench_n0 + frame * FRAME + row * COLUMNS + column;
  endfunction

  task automatic wait_cycle(input int cycle);
    while (lclk_count < cycle) @(posedge lclk);
  endtask

  // MAP
  // Port 0 takes every slot below 336 and port 1 only the odd ones, while the ECM fields of both name slot T'
  // for tributary T', so the even slots are named by port 1 and given to no port. Port 3 names slots 336 to
  // 479, whose ICM words are uncorrectable (336 to 399) or enable no port (400 to 479), three or two
  // tributaries to a slot. Port 2 names slot T' with its ECM field disabled.
  localparam int FIRST_CLEAN_SPARE = 400;

  bit slot_taken [PORTS][SLOTS];
  bit field_enabled [PORTS][TRIBS];
  int field_slot [PORTS][TRIBS];
  bit named_free [SLOTS];
  bit slot_uncorrectable [SLOTS];
  int named_free_slots = 0;
  int named_free_fields = 0;

  function automatic logic [63:0] icm_word(int slot);
    int          trib [4];
    int          source [4];
    bit          enable [4];
    logic [63:0] word;
    for (int port = 0; port < PORTS; port++) begin
      trib[port] = slot % TRIBS;
      source[port] = port;
      enable[port] = 0;
    end
    if (slot < TRIBS) begin
      enable[0] = 1;
      enable[1] = slot % 2 == 1;
    end
    word = secded_encode(icm_data(trib, source, enable));

    // Two flipped data bits that no field uses leave the syndrome nonzero and the parity even.
    if (slot >= TRIBS && slot < FIRST_CLEAN_SPARE) word[56:55] = ~word[56:55];
    return word;
  endfunction

  function automatic logic [63:0] ecm_word(int trib);
    logic [56:0] data;
    data = '0;
    data[0 +: 9] = 9'(trib);
    data[9] = 1'b1;
    data[10 +: 9] = 9'(trib);
    data[19] = 1'b1;
    data[20 +: 9] = 9'(trib);
    data[29] = 1'b0;
    data[30 +: 9] = 9'(TRIBS + trib % (SLOTS - TRIBS));
    data[39] = 1'b1;
    return secded_encode(data);
  endfunction

  // Both pages get the same map. The tables below come from the bench's own decode of the images.
  task automatic preload_map();
    logic [56:0] data;
    int          status;
    for (int word = 0; word < 512; word++) begin
      image[0][word] = word < SLOTS ? icm_word(word) : 64'd0;
      image[1][word] = image[0][word];
      image[2][word] = word < TRIBS ? ecm_word(word) : 64'd0;
      image[3][word] = image[2][word];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      secded_decode(image[0][slot], data, status);
      slot_uncorrectable[slot] = status == WORD_UNCORRECTABLE;
      for (int port = 0; port < PORTS; port++) begin
        slot_taken[port][slot] = status != WORD_UNCORRECTABLE && data[36 + 3 * port + 2];
      end
      named_free[slot] = 0;
    end
    for (int trib = 0; trib < TRIBS; trib++) begin
      secded_decode(image[2][trib], data, status);
      for (int port = 0; port < PORTS; port++) begin
        field_enabled[port][trib] = status != WORD_UNCORRECTABLE && data[10 * port + 9];
        field_slot[port][trib] = int'(data[10 * port +: 9]);
        if (field_enabled[port][trib] && !slot_taken[port][field_slot[port][trib]]) begin
          named_free[field_slot[port][trib]] = 1;
          named_free_fields++;
        end
      end
    end
    foreach (named_free[slot]) if (named_free[slot]) named_free_slots++;
    $display("IDLE_CASE MAP %0d slots given to no port and named by an enabled ECM field, %0d such fields",
             named_free_slots, named_free_fields);
    if (named_free_slots == 0) setup_fault("the map names no slot that is given to no port");
    load_count = load_count + 1;
    #1;
  endtask

  // SAME POWER-UP MEMORY CONTENTS
  // The reference models start from zero and take the chip's random contents before the first clock edge.
  `define IDLE_COPY_1P(name) \
    u_ref.u_core.name.u_macro.memory = u_chip.u_core.name.u_macro.memory; \
    u_ref.u_core.name.u_macro.read_data = u_chip.u_core.name.u_macro.read_data;
  `define IDLE_COPY_2P(name) \
    u_ref.u_core.name.u_macro.memory = u_chip.u_core.name.u_macro.memory; \
    u_ref.u_core.name.u_macro.a_read_data = u_chip.u_core.name.u_macro.a_read_data; \
    u_ref.u_core.name.u_macro.b_read_data = u_chip.u_core.name.u_macro.b_read_data;

  initial begin
    #0.001;
    `IDLE_COPY_1P(icm0)
    `IDLE_COPY_1P(icm1)
    `IDLE_COPY_1P(ecm0)
    `IDLE_COPY_1P(ecm1)
    `IDLE_COPY_2P(ib0)
    `IDLE_COPY_2P(ib1)
    `IDLE_COPY_2P(ib2)
    `IDLE_COPY_2P(ib3)
    `IDLE_COPY_2P(eb0)
    `IDLE_COPY_2P(eb1)
    `IDLE_COPY_2P(eb2)
    `IDLE_COPY_2P(eb3)
    memories_copied = 1;
  end

  `undef IDLE_COPY_1P
  `undef IDLE_COPY_2P

  // CLOCKS
  // Both clocks are placed on absolute picosecond times, so that LCLK stays exactly 4/3 of the CCLK period.
  initial begin : cclk_source
    longint edge_ps;
    longint last_ps;
    wait (clocks_run);
    last_ps = longint'($realtime * 1000.0);
    for (longint count = 0; ; count++) begin
      edge_ps = cclk_origin_ps + count * cclk_period_ps;
      #(real'(edge_ps - last_ps) / 1000.0);
      cclk = 1'b1;
      last_ps = edge_ps;
      edge_ps = edge_ps + cclk_period_ps / 2;
      #(real'(edge_ps - last_ps) / 1000.0);
      cclk = 1'b0;
      last_ps = edge_ps;
    end
  end

  initial begin : lclk_source
    longint edge_ps;
    longint next_ps;
    longint last_ps;
    wait (clocks_run);
    last_ps = longint'($realtime * 1000.0);
    for (longint count = 0; ; count++) begin
      edge_ps = lclk_origin_ps + (count * 4 * cclk_period_ps) / 3;
      next_ps = lclk_origin_ps + ((count + 1) * 4 * cclk_period_ps) / 3;
      #(real'(edge_ps - last_ps) / 1000.0);
      lclk_count = int'(count);
      lclk = 1'b1;
      last_ps = edge_ps;
      edge_ps = edge_ps + (next_ps - edge_ps) / 2;
      #(real'(edge_ps - last_ps) / 1000.0);
      lclk = 1'b0;
      last_ps = edge_ps;
    end
  end

  // FRAME PULSE DELAY
  // Egress positions are counted from ing_fp with the specification's fixed delay, which the reference's
  // egr_fp must show.
  int fp_ingress_cycle = -1;
  int fp_egress_seen = 0;

  always @(posedge lclk) begin
    if (ing_fp === 1'b1) fp_ingress_cycle = lclk_count - 1;
  end

  always @(posedge ref_egr_clk) begin
    if (armed && ref_egr_fp === 1'b1) begin
      fp_egress_seen++;
      if (lclk_count - 1 - fp_ingress_cycle != FP_DELAY) begin
        setup_fault($sformatf("egr_fp %0d LCLK cycles after ing_fp, not %0d", lclk_count - 1 - fp_ingress_cycle,
                              FP_DELAY));
      end
    end
  end

  // PREDICTED DIFFERENCES
  // At each CCLK edge the reference's egress bank registers take the idle byte for slot_n[5], byte_n[5] (edge 6).
  // Release 1.3 writes a slot that it gives to no port once, with the byte 0 sample in lanes 0 to 2, so a later
  // sample of the same slot that differs from it is a byte that the two releases send differently. That byte
  // leaves in column base_k + T' of every tributary T' whose enabled ECM field names the slot, in the egress
  // row that carries the switched ingress row.
  logic [7:0] expected_chip [longint];   // key: LCLK cycle * 4 + port
  logic [7:0] expected_ref [longint];
  bit         expected_seen [longint];
  longint     last_expected_cycle = 0;
  int         predicted_bytes = 0;
  int         predicted_slots = 0;
  real        row_offset_worst = 0.0;

  int         writes = 0;
  int         landed [3][3];             // [slot kind][byte at which the new value was first taken]
  int         idle_register_faults = 0;

  logic [7:0] edge_sample [3];
  int         edge_sample_slot = -1;
  logic [7:0] last_sample = 8'hFF;

  function automatic void predict(int slot);
    real position;
    int  row;
    int  cycle;
    longint key;
    bit  any;
    position = (real'(lclk_count - bench_n0 - CORE_LAG) - 0.75 * real'(EDGE_6_CYCLE + 3 * slot + 2)) / real'(COLUMNS)
               - 1.0;
    row = $rtoi(position + 1000.5) - 1000;
    if (position - real'(row) > row_offset_worst) row_offset_worst = position - real'(row);
    if (real'(row) - position > row_offset_worst) row_offset_worst = real'(row) - position;
    if (position - real'(row) > 0.05 || real'(row) - position > 0.05) begin
      setup_fault($sformatf("slot %0d switched %0.3f rows away from a row start", slot, position - real'(row)));
    end
    any = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (slot_taken[port][slot]) continue;
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (!field_enabled[port][trib] || field_slot[port][trib] != slot) continue;
        for (int k = 1; k < 3; k++) begin
          if (edge_sample[k] === edge_sample[0]) continue;
          cycle = bench_n0 + FP_DELAY + row * COLUMNS + block_base(k) + trib;
          key = longint'(cycle) * 4 + longint'(port);
          expected_chip[key] = edge_sample[0];
          expected_ref[key] = edge_sample[k];
          predicted_bytes++;
          any = 1;
          if (cycle > last_expected_cycle) last_expected_cycle = cycle;
        end
      end
    end
    if (any) predicted_slots++;
  endfunction

  always @(posedge cclk) begin
    int         slot;
    int         position;
    logic [7:0] value;
    int         kind;
    if (armed && u_chip.u_core.idle_byte !== u_ref.u_core.idle_byte) idle_register_faults++;
    if (armed && u_ref.u_core.u_switch.valid_n[5] === 1'b1) begin
      slot = int'(u_ref.u_core.u_switch.slot_n[5]);
      position = int'(u_ref.u_core.u_switch.byte_n[5]);
      value = u_ref.u_core.idle_byte;
      if (value !== last_sample) begin
        kind = !named_free[slot] ? 0 : slot_uncorrectable[slot] ? 2 : 1;
        landed[kind][position]++;
        $display("IDLE_CASE LANDED 0x%02h to 0x%02h at slot %0d byte %0d, %s", last_sample, value, slot, position,
                 kind == 0 ? "not named or given to a port" : kind == 1 ? "named, enable at 0" : "named, uncorrectable");
      end
      last_sample = value;
      if (position == 0) edge_sample_slot = slot;
      edge_sample[position] = value;
      if (position == 2 && edge_sample_slot == slot
          && (edge_sample[1] !== edge_sample[0] || edge_sample[2] !== edge_sample[0])) begin
        predict(slot);
      end
    end
  end

  // PIN COMPARISON
  // Values in Verilator carry no Z, so spi_miso is taken at its tristate pad as the enable and the data.
  wire chip_miso_en = u_chip.u_pad_spi_miso.c2p_en;
  wire chip_miso    = u_chip.u_pad_spi_miso.c2p;
  wire ref_miso_en  = u_ref.u_pad_spi_miso.c2p_en;
  wire ref_miso     = u_ref.u_pad_spi_miso.c2p;

  wire [36:0] chip_pins = {chip_egr_clk, chip_egr_fp, chip_egr_data, chip_irq_n, chip_miso_en,
                           chip_miso_en & chip_miso};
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

  function automatic string place_text(longint cycle);
    int offset;
    int row;
    int column;
    int block;
    offset = int'(cycle) - bench_n0 - FP_DELAY;
    row = floor_div(offset, COLUMNS);
    column = offset - row * COLUMNS;
    block = column_block(column);
    if (block < 0) return $sformatf("row %0d column %0d (overhead)", row, column);
    return $sformatf("row %0d column %0d tributary %0d byte %0d", row, column, column - block_base(block), block);
  endfunction

  bit          cclk_held = 1'b0;
  realtime     held_time = -1.0;
  logic [36:0] held_chip;
  logic [36:0] held_ref;
  int          held_cycle = 0;
  bit          held_armed = 0;
  int          last_reported [GROUPS];
  bit          differing_cycles [int];
  bit          other_cycles [int];
  bit          idle_cycles [int];
  int          pin_differences = 0;
  int          idle_printed = 0;
  int          other_printed = 0;

  initial begin
    for (int group = 0; group < GROUPS; group++) last_reported[group] = -1;
  end

  function automatic void classify(int group, logic [7:0] chip_value, logic [7:0] ref_value);
    longint key;
    bit     allowed;
    allowed = 0;
    key = longint'(held_cycle) * 4 + longint'(group - 2);
    if (group >= 2 && group <= 5 && expected_chip.exists(key)) begin
      allowed = chip_value === expected_chip[key] && ref_value === expected_ref[key];
    end
    differing_cycles[held_cycle] = 1;
    if (allowed) begin
      expected_seen[key] = 1;
      idle_cycles[held_cycle] = 1;
      if (idle_printed < PRINT_LIMIT) begin
        idle_printed++;
        $display("IDLE_CASE IDLE cycle %0d %s %s: 1.3 0x%02h (old IDLE), 1.2 0x%02h (new IDLE)", held_cycle,
                 group_name(group), place_text(held_cycle), chip_value, ref_value);
      end
    end else begin
      other_cycles[held_cycle] = 1;
      if (other_printed < PRINT_LIMIT) begin
        other_printed++;
        $display("IDLE_CASE OTHER time %0.3f ns cycle %0d %s %s: 1.3 0x%02h, 1.2 0x%02h%s", held_time, held_cycle,
                 group_name(group), place_text(held_cycle), chip_value, ref_value,
                 expected_chip.exists(key) && group >= 2 && group <= 5
                   ? $sformatf(" where 0x%02h and 0x%02h were predicted", expected_chip[key], expected_ref[key]) : "");
      end
    end
  endfunction

  // The process wakes on every change of either chip's pins and of the clocks. Its last wake in a time step
  // holds the settled values, which are judged when time moves on, each group at most once per LCLK cycle.
  function automatic void judge_held();
    logic [7:0] chip_value;
    logic [7:0] ref_value;
    if (!held_armed) return;
    for (int group = 0; group < GROUPS; group++) begin
      chip_value = group_value(held_chip, group);
      ref_value = group_value(held_ref, group);
      if (chip_value !== ref_value && last_reported[group] != held_cycle) begin
        last_reported[group] = held_cycle;
        pin_differences++;
        classify(group, chip_value, ref_value);
      end
    end
  endfunction

  always @(chip_pins or ref_pins or cclk or lclk or rst_n) begin
    if ($realtime != held_time) judge_held();
    if (rst_n === 1'b0) reset_seen = 1;
    if (!armed && reset_seen && rst_n === 1'b1) begin
      armed = 1;
      armed_at = $realtime;
      armed_cycle = lclk_count;
    end
    held_time = $realtime;
    held_chip = chip_pins;
    held_ref = ref_pins;
    held_cycle = lclk_count;
    held_armed = armed;
  end

  // REGISTER ACCESS
  task automatic reg_write(input logic [15:0] address, input logic [7:0] value);
    u_spi.write_byte(address, value);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [7:0] expected, input logic [7:0] mask,
                            input string what);
    logic [7:0] value;
    u_spi.read_byte(address, value);
    if ((value & mask) !== (expected & mask)) begin
      setup_fault($sformatf("%s: 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h", what, address, value,
                            expected, mask));
    end
  endtask

  // REPORT
  task automatic finish_run();
    int          idle_only;
    int          missed;
    int          window;
    int          elsewhere;
    string       reasons;
    judge_held();
    idle_only = 0;
    foreach (idle_cycles[cycle]) if (!other_cycles.exists(cycle)) idle_only++;
    missed = 0;
    foreach (expected_chip[key]) begin
      if (!expected_seen.exists(key)) begin
        missed++;
        if (missed <= PRINT_LIMIT) begin
          $display("IDLE_CASE MISSED cycle %0d %s %s: 1.3 0x%02h and 1.2 0x%02h predicted, pins equal", key / 4,
                   group_name(int'(key % 4) + 2), place_text(key / 4), expected_chip[key], expected_ref[key]);
        end
      end
    end
    window = landed[1][1] + landed[1][2] + landed[2][1] + landed[2][2];
    elsewhere = landed[1][0] + landed[2][0] + landed[0][0] + landed[0][1] + landed[0][2];

    $display("IDLE_CASE WRITES %0d IDLE writes, %0d landed in the IDLE case, %0d elsewhere", writes, window, elsewhere);
    $display("IDLE_CASE LANDED AT byte 0/1/2: named slot with en at 0 %0d/%0d/%0d, named uncorrectable slot %0d/%0d/%0d, other slot %0d/%0d/%0d",
             landed[1][0], landed[1][1], landed[1][2], landed[2][0], landed[2][1], landed[2][2], landed[0][0],
             landed[0][1], landed[0][2]);
    $display("IDLE_CASE PREDICTED %0d bytes in %0d slots, %0d seen, %0d missed, switched rows within %0.4f of a row start",
             predicted_bytes, predicted_slots, predicted_bytes - missed, missed, row_offset_worst);
    $display("IDLE_CASE SUMMARY compared from %0.3f ns to %0.3f ns, %0d LCLK cycles, %0d differing cycles, %0d IDLE-case cycles, %0d other cycles, %0d pin differences",
             armed_at, $realtime, lclk_count - armed_cycle, differing_cycles.num(), idle_only, other_cycles.num(),
             pin_differences);

    reasons = "";
    if (!memories_copied) reasons = {reasons, " memories not copied;"};
    if (!armed) reasons = {reasons, " rst_n never released;"};
    if (setup_faults > 0) reasons = {reasons, $sformatf(" %0d setup faults;", setup_faults)};
    if (fp_egress_seen < 2) reasons = {reasons, $sformatf(" %0d egress frame pulses;", fp_egress_seen)};
    if (u_spi.miso_faults > 0) reasons = {reasons, $sformatf(" %0d spi_miso faults;", u_spi.miso_faults)};
    if (idle_register_faults > 0) reasons = {reasons, $sformatf(" IDLE registers differ in %0d cycles;", idle_register_faults)};
    if (other_cycles.num() > 0) reasons = {reasons, $sformatf(" %0d cycles with other differences;", other_cycles.num())};
    if (idle_only == 0) reasons = {reasons, " no IDLE-case difference seen;"};
    if (missed > 0) reasons = {reasons, $sformatf(" %0d predicted IDLE-case bytes not seen;", missed)};
    if (window == 0) reasons = {reasons, " no write landed between byte 0 and byte 2 of a named slot given to no port;"};
    if (elsewhere == 0) reasons = {reasons, " every write landed in the IDLE case;"};
    if (reasons == "") $display("IDLE_CASE RESULT PASS");
    else $display("IDLE_CASE RESULT FAIL:%s", reasons);
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_run);
    #(real'(WATCHDOG_FRAMES) * 125000.0);
    setup_fault("watchdog: the run did not finish");
    finish_run();
  end

  // MAIN
  initial begin : main
    realtime sweep_start;
    realtime step_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cclk_phase_ps=%d", cclk_phase_ps));
    cclk_period_ps = longint'(period_ns * 1000.0);
    cclk_origin_ps = 1000 + longint'(cclk_phase_ps) % cclk_period_ps;
    lclk_origin_ps = 1000;
    bench_n0 = 200;
    align_depth = DEPTH;
    $timeformat(-9, 3, " ns", 14);
    $display("IDLE_CASE START CCLK %0d ps, phase %0d ps, frame 0 at LCLK cycle %0d", cclk_period_ps,
             cclk_origin_ps - lclk_origin_ps, bench_n0);
    clocks_run = 1;

    // POWER-UP RESET
    // rst_n starts high and falls with spi_cs_n low, as in the bench, so that every asynchronous reset sees an edge.
    #2;
    rst_n = 1'b0;
    #2;
    u_spi.deselect();
    wait_cycle(RESET_CYCLES);
    #5.3;
    rst_n = 1'b1;
    preload_map();
    #60;
    reg_expect(ADDRESS_ID, 8'hC5, 8'hFF, "ID");

    // MAP ON
    wait_cycle(at(0, 2, 0));
    reg_write(ADDRESS_CTRL, 8'h01);
    wait_cycle(at(1, 3, 0));
    reg_expect(ADDRESS_STATUS, 8'h18, 8'h7F, "STATUS with the map active");
    reg_expect(ADDRESS_LOCK, 8'hFF, 8'hFF, "LOCK");

    // IDLE SWEEP
    // Writes start 3.6 us plus a ninth of a CCLK period apart, so that they take effect at every byte of a slot
    // and at slots spread over the row. Each value differs from the one before and from every payload byte.
    wait_cycle(at(1, 4, 0));
    sweep_start = $realtime;
    step_ns = 3600.0 + period_ns / 9.0;
    while (lclk_count < at(3, 7, 0)) begin
      if (sweep_start + real'(writes) * step_ns > $realtime) #(sweep_start + real'(writes) * step_ns - $realtime);
      reg_write(ADDRESS_IDLE, 8'hE1 + 8'(writes % 30));
      writes++;
    end

    // The last write reaches the switch within a row and leaves the pins within three more.
    wait_cycle(lclk_count + 2 * COLUMNS);
    wait_cycle(int'(last_expected_cycle) + COLUMNS);
    reg_expect(ADDRESS_STATUS, 8'h18, 8'h7F, "STATUS at the end");
    finish_run();
  end

endmodule
