// Self-checking top-level testbench of Colesberg-TST, driving only the chip's pads.
`timescale 1ns/1ps
module colesberg_tb;

  import colesberg_tb_pkg::*;
  import colesberg_sram_preload::*;

  // REGISTERS
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_REV        = 8'h01;
  localparam logic [7:0] REG_CTRL       = 8'h02;
  localparam logic [7:0] REG_COMMAND    = 8'h03;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_LOCK       = 8'h05;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h06;
  localparam logic [7:0] REG_IRQ_EN     = 8'h07;
  localparam logic [7:0] REG_IDLE       = 8'h08;
  localparam logic [7:0] REG_ICM_CE     = 8'h09;
  localparam logic [7:0] REG_ICM_UE     = 8'h0A;
  localparam logic [7:0] REG_ECM_CE     = 8'h0B;
  localparam logic [7:0] REG_ECM_UE     = 8'h0C;
  localparam logic [7:0] REG_PORT_ALARM = 8'h0D;

  localparam logic [7:0] CTRL_MAP_EN   = 8'h01;
  localparam logic [7:0] CTRL_PAGE_SRC = 8'h02;
  localparam logic [7:0] CTRL_CM_RAW   = 8'h04;

  localparam logic [7:0] COMMAND_SWAP     = 8'h01;
  localparam logic [7:0] COMMAND_CORE_RST = 8'h02;
  localparam logic [7:0] COMMAND_LINE_RST = 8'h04;

  localparam logic [7:0] STATUS_ICM_PAGE   = 8'h01;
  localparam logic [7:0] STATUS_ECM_PAGE   = 8'h02;
  localparam logic [7:0] STATUS_PENDING    = 8'h04;
  localparam logic [7:0] STATUS_MAP_ACTIVE = 8'h08;
  localparam logic [7:0] STATUS_LOCKED     = 8'h10;

  localparam logic [7:0] IRQ_CM_UE   = 8'h01;
  localparam logic [7:0] IRQ_LOF     = 8'h02;
  localparam logic [7:0] IRQ_SLIP    = 8'h04;
  localparam logic [7:0] IRQ_TIMING  = 8'h08;
  localparam logic [7:0] IRQ_REFUSED = 8'h10;
  localparam logic [7:0] IRQ_CM_CE   = 8'h20;

  localparam int RESET_CYCLES = 24;     // LCLK cycles of the power-up reset
  localparam int RESET_MIN_CYCLES = 16;   // shortest rst_n low time, in LCLK cycles
  localparam int WATCHDOG_FRAMES = 11;

  // PADS
  logic        lclk = 1'b0;
  logic        cclk = 1'b0;
  wire         ing_fp;
  wire  [31:0] ing_data;
  wire         egr_clk;
  wire         egr_fp;
  wire  [31:0] egr_data;
  logic        page_sel = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq_n;

  pullup (spi_miso);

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

  colesberg_tb_ingress u_ingress (
    .lclk     (lclk),
    .ing_fp   (ing_fp),
    .ing_data (ing_data)
  );

  colesberg_tb_egress u_egress (
    .egr_clk  (egr_clk),
    .egr_fp   (egr_fp),
    .egr_data (egr_data)
  );

  colesberg_tb_spi u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int          seed = 1;
  real         period_ns = 9.645;
  int unsigned random_state = 32'h1234_5678;
  longint      cclk_period_ps = 9645;
  longint      lclk_period_ps = 12860;
  longint      cclk_origin_ps = 1000;
  longint      lclk_origin_ps = 1000;
  bit          clocks_run = 0;
  longint      cclk_count = 0;
  int          release_cycle = 0;
  int          core_lag = 27;          // LCLK cycles from an ingress row start to the core row start, nominal
  bit          icm_page_now = 0;       // page state as the bench has scheduled it
  bit          ecm_page_now = 0;
  int          bench_errors = 0;
  real         first_gap = 50.0;       // ns from the rst_n release to the first transfer
  real         spi_gap = 60.0;         // ns from the rst_n release to a transfer that must be taken

  localparam int IRQ_FREE = 0;
  localparam int IRQ_HIGH = 1;
  localparam int IRQ_LOW  = 2;

  int          irq_rule = IRQ_FREE;
  int          irq_faults = 0;
  int          reset_faults = 0;
  realtime     reset_fell_at = 0.0;    // last fall of rst_n, set where the bench drives it

  // HELPERS
  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 10) $error("%s", text);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic int fp_delay();
    return 2 * COLUMNS + align_depth / 2 + 20;
  endfunction

  function automatic int at(int frame, int row, int column);
    return bench_n0 + frame * FRAME + row * COLUMNS + column;
  endfunction

  // Ingress row whose egress is on the bus in an LCLK cycle. Egress row R of a frame carries ingress row R.
  function automatic int egress_row_at(int cycle);
    return floor_div(cycle - bench_n0 - fp_delay(), COLUMNS);
  endfunction

  // Last LCLK cycle of the egress row that carries an ingress row.
  function automatic int egress_end(int row_abs);
    return bench_n0 + fp_delay() + (row_abs + 1) * COLUMNS + 2;
  endfunction

  function automatic int core_row_cycle(int frame, int row);
    return at(frame, row, 0) + core_lag;
  endfunction

  function automatic int icm_switch_cycle(int frame);
    return core_row_cycle(frame, 1) + 24;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int cycle_at(realtime when);
    longint offset_ps;
    offset_ps = longint'(when * 1000.0) - lclk_origin_ps;
    return int'((offset_ps * 3) / (4 * cclk_period_ps));
  endfunction

  task automatic wait_cycle(input int cycle);
    while (lclk_count < cycle) @(posedge lclk);
  endtask

  task automatic wait_at(input int frame, input int row, input int column);
    wait_cycle(at(frame, row, column));
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [7:0] address, input logic [7:0] value);
    u_spi.write_byte({8'h00, address}, value);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [7:0] value);
    u_spi.read_byte({8'h00, address}, value);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask,
                            input string what);
    logic [7:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h", what, address, value,
                     expected, mask));
    end
  endtask

  // LCLK cycle by which the last write of the transfer just ended has taken effect (16 CCLK cycles).
  function automatic int landed_cycle();
    return cycle_at(u_spi.last_rise) + 13;
  endfunction

  // CONNECTION MEMORY ACCESS
  function automatic logic [15:0] cm_address(bit ecm, int word);
    return (ecm ? 16'h2000 : 16'h1000) + 16'(8 * word);
  endfunction

  task automatic cm_write(input bit ecm, input int word, input logic [63:0] value);
    logic [7:0] data [80];
    for (int offset = 0; offset < 8; offset++) data[offset] = value[63 - 8 * offset -: 8];
    u_spi.write(cm_address(ecm, word), 8, data);
  endtask

  task automatic cm_read(input bit ecm, input int word, output logic [63:0] value);
    logic [7:0] data [80];
    u_spi.read(cm_address(ecm, word), 8, data);
    for (int offset = 0; offset < 8; offset++) value[63 - 8 * offset -: 8] = data[offset];
  endtask

  // What a normal-mode write stores: the codeword of the data bits that the CM uses.
  function automatic logic [63:0] normal_store(bit ecm, logic [63:0] staged);
    logic [56:0] data;
    data = '0;
    if (ecm) data[39:0] = staged[39:0];
    else data[47:0] = staged[47:0];
    return secded_encode(data);
  endfunction

  function automatic int standby_memory(bit ecm);
    return ecm ? 2 + int'(!ecm_page_now) : int'(!icm_page_now);
  endfunction

  // PRELOAD
  task automatic preload(input string folder);
    logic [63:0] page [512];
    string       names [4];
    names[0] = "icm0";
    names[1] = "icm1";
    names[2] = "ecm0";
    names[3] = "ecm1";
    for (int memory = 0; memory < 4; memory++) begin
      for (int word = 0; word < 512; word++) page[word] = 64'hDEAD_BEEF_DEAD_BEEF;
      $readmemh({folder, "/", names[memory], ".hex"}, page);
      for (int word = 0; word < 512; word++) begin
        if (page[word] == 64'hDEAD_BEEF_DEAD_BEEF) begin
          fail($sformatf("%s/%s.hex: word %0d missing", folder, names[memory], word));
        end
        image[memory][word] = page[word];
        cm_update(memory, word, page[word]);
      end
    end
    load_count = load_count + 1;
    #1;
  endtask

  // Route of egress port q, tributary T through a page, from the bench's own decode of the words.
  function automatic void route_of(input int page, input int port, input int trib, output bit enable,
                                   output int source, output int source_trib);
    logic [56:0] data;
    int          slot;
    enable = 0;
    source = 0;
    source_trib = 0;
    data = cm_data[2 + page][trib];
    if (cm_status[2 + page][trib] == WORD_UNCORRECTABLE || !data[10 * port + 9]) return;
    slot = int'(data[10 * port +: 9]);
    if (slot >= SLOTS) return;
    data = cm_data[page][slot];
    if (cm_status[page][slot] == WORD_UNCORRECTABLE || !data[36 + 3 * port + 2]) return;
    source = int'(data[36 + 3 * port +: 2]);
    source_trib = int'(data[9 * source +: 9]);
    enable = 1;
  endfunction

  int last_time_shared = 0;
  int last_space_shared = 0;

  // The case's own map file against the bench's decode of the images.
  task automatic check_case_map(input string file, input int page);
    logic [11:0] map [PORTS * TRIBS];
    bit          enable;
    int          source;
    int          source_trib;
    int          faults;
    int          time_shared;
    int          space_shared;
    int          users [PORTS][SLOTS];
    faults = 0;
    for (int line = 0; line < PORTS * TRIBS; line++) map[line] = 12'hFFF;
    $readmemh(file, map);
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < SLOTS; slot++) users[port][slot] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        route_of(page, port, trib, enable, source, source_trib);
        if (map[port * TRIBS + trib] !== {enable, 2'(enable ? source : 0), 9'(enable ? source_trib : 0)}) faults++;
        if (enable) users[port][int'(cm_data[2 + page][trib][10 * port +: 9])]++;
      end
    end
    if (faults > 0) fail($sformatf("%s: %0d routes differ from the decoded page %0d images", file, faults, page));
    time_shared = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < SLOTS; slot++) if (users[port][slot] > 1) time_shared++;
    end
    space_shared = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int other = port + 1; other < PORTS; other++) begin
          if (cm_data[page][slot][36 + 3 * port + 2] && cm_data[page][slot][36 + 3 * other + 2]
              && cm_data[page][slot][36 + 3 * port +: 2] == cm_data[page][slot][36 + 3 * other +: 2]) space_shared++;
        end
      end
    end
    $display("%t  page %0d: %0d slots read by several tributaries, %0d slot pairs sharing a source", $realtime, page,
             time_shared, space_shared);
    last_time_shared = time_shared;
    last_space_shared = space_shared;
  endtask

  // SCOREBOARD EDITS
  // Rows switched from the first ICM switch point after a write lands take the new map or page.
  // The write lands up to 13 LCLK cycles before landed, and the switch point is known to about 8 cycles.
  function automatic int switch_frame(int landed, int locked_frame);
    int frame;
    frame = locked_frame;
    while (icm_switch_cycle(frame) <= landed + 10) frame++;
    if (frame > locked_frame && icm_switch_cycle(frame - 1) > landed - 23) begin
      fail($sformatf("bench schedule: write landing at cycle %0d is too close to a switch point", landed));
    end
    return frame;
  endfunction

  // First frame whose ing_fp is captured after a reset of the LCLK side ends.
  function automatic int frame_after(int cycle);
    return floor_div(cycle - bench_n0 + FRAME - 1, FRAME);
  endfunction

  // Egress frame pulses after a reset of the LCLK side asserted at first and released at last.
  function automatic void line_reset_pulses(int first, int last);
    int restart;
    int pulse;
    int ingress;
    restart = frame_after(last + 6);
    for (int frame = -FRAME_BASE; frame < FRAME_COUNT - FRAME_BASE; frame++) begin
      ingress = at(frame, 0, 0);
      pulse = ingress + fp_delay();
      if (pulse < first - 2) continue;
      if (frame >= restart) fp_rule[frame_index(frame)] = FP_REQUIRED;
      else if (pulse <= first + 2 || ingress >= last - 2) fp_rule[frame_index(frame)] = FP_FREE;
      else fp_rule[frame_index(frame)] = FP_FORBIDDEN;
    end
  endfunction

  // Rows that are on the bus while a reset acts are not judged. This is set before the reset starts.
  function automatic void skip_rows(int first, int last);
    set_egress_rows(egress_row_at(first - 1), egress_row_at(last + 8), EGRESS_SKIP);
    line_reset_pulses(first, last);
  endfunction

  // Time of the last rising spi_sclk edge of a transfer of this many bits that starts now.
  function automatic int transfer_edge(int bits);
    return lclk_count + ((bits - 1) * 100 + 50) * 1000 / int'(lclk_period_ps) + 1;
  endfunction

  // rst_n from first to last: output undefined around it, then the idle byte with the map disabled.
  function automatic void chip_reset_rows(int first, int last);
    int from;
    int to;
    from = egress_row_at(first - 1);
    to = egress_row_at(last + 8);
    set_egress_rows(from, to, EGRESS_SKIP);
    set_egress(to + 1, EGRESS_IDLE);
    set_map(to + 1, 0, 0);
    set_pages(to + 1, 0, 0);
    set_idle(from, 8'hFF, 8'hFF);
    icm_page_now = 0;
    ecm_page_now = 0;
    line_reset_pulses(first, last);
  endfunction

  // Recovery after a reset of the data path: rows of the locking frame may be idle, the next are data.
  function automatic void recover_rows(int frame);
    set_egress(ROWS * frame, EGRESS_EITHER);
    set_egress(ROWS * (frame + 1), EGRESS_DATA);
    for (int port = 0; port < PORTS; port++) begin
      set_source(ROWS * frame, port, SOURCE_EITHER);
      set_source(ROWS * (frame + 1), port, SOURCE_DATA);
    end
  endfunction

  function automatic void map_rows(int landed, int locked_frame, bit enable);
    set_map(ROWS * switch_frame(landed, locked_frame), enable, enable);
  endfunction

  function automatic void swap_rows(int landed, int locked_frame);
    icm_page_now = !icm_page_now;
    ecm_page_now = !ecm_page_now;
    set_pages(ROWS * switch_frame(landed, locked_frame), icm_page_now, ecm_page_now);
  endfunction

  // IDLE byte: rows in flight may carry either value. The table is set before the transfer that changes it.
  function automatic void idle_rows(int landed, logic [7:0] old_idle, logic [7:0] new_idle);
    int row;
    row = egress_row_at(landed);
    set_idle(row - 2, new_idle, old_idle);
    set_idle(row + 4, new_idle, new_idle);
  endfunction

  task automatic idle_write(input logic [7:0] old_idle, input logic [7:0] new_idle);
    idle_rows(lclk_count + 4 * 8 * 100 * 1000 / int'(lclk_period_ps), old_idle, new_idle);
    reg_write(REG_IDLE, new_idle);
  endtask

  // RESET PIN
  // rst_n falls at an arbitrary point and stays low for the specification's minimum of 16 LCLK cycles.
  task automatic pulse_reset(output int first, output int last);
    longint low_ps;
    low_ps = RESET_MIN_CYCLES * lclk_period_ps + 100;
    first = lclk_count;
    skip_rows(first, first + RESET_MIN_CYCLES + 2);
    reset_fell_at = $realtime;
    rst_n = 1'b0;
    #(real'(low_ps) / 1000.0);
    rst_n = 1'b1;
    last = lclk_count;
  endtask

  // While rst_n is low, egr_fp and egr_data are low and irq_n is high, from the instant it falls, because
  // rst_n clears the output registers through the asynchronous side of the reset synchronizers. Only a fall
  // at the same instant as an lclk edge leaves that edge's sample to the cycle before.
  int reset_edges = 0;

  always @(posedge lclk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (judging && (reset_edges > 1 || (reset_edges == 1 && $realtime > reset_fell_at))) begin
      if (egr_data !== 32'h0 || egr_fp !== 1'b0 || irq_n !== 1'b1) begin
        reset_faults++;
        if (reset_faults <= 3) begin
          fail($sformatf("while rst_n is low: egr_data 0x%08h, egr_fp %b, irq_n %b", egr_data, egr_fp, irq_n));
        end
      end
    end
  end

  // egr_clk is lclk forwarded, not inverted.
  always @(lclk) begin
    #1;
    if (judging && egr_clk !== lclk) fail($sformatf("egr_clk %b 1 ns after lclk changed to %b", egr_clk, lclk));
  end

  always @(posedge cclk) begin
    if (judging && rst_n && irq_rule == IRQ_HIGH && irq_n !== 1'b1) begin
      irq_faults++;
      if (irq_faults == 1) fail("irq_n low where no enabled interrupt event is expected");
    end
    if (judging && rst_n && irq_rule == IRQ_LOW && irq_n !== 1'b0) begin
      irq_faults++;
      if (irq_faults == 1) fail("irq_n high while an enabled interrupt status bit is set");
    end
  end

  // CLOCKS
  // Both clocks are placed on absolute picosecond times, so that LCLK stays exactly 4/3 of the CCLK period.
  initial begin : cclk_source
    longint edge_ps;
    longint last_ps;
    wait (clocks_run);
    last_ps = now_ps();
    for (longint count = 0; ; count++) begin
      edge_ps = cclk_origin_ps + count * cclk_period_ps;
      #(real'(edge_ps - last_ps) / 1000.0);
      cclk = 1'b1;
      cclk_count = count + 1;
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
    last_ps = now_ps();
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

  // START
  // The power-up reset ends at an arbitrary point, and the first SPI transfer starts 5 ns later.
  task automatic start_chip(input string folder, input bit load_now, input bit first_read = 1);
    wait_cycle(RESET_CYCLES);
    #(real'(pick(100, int'(lclk_period_ps) - 100)) / 1000.0);
    rst_n = 1'b1;
    release_cycle = lclk_count;
    fork
      begin
        wait_cycle(release_cycle + 8);
        judging = 1;
      end
    join_none
    if (load_now) preload(folder);
    if (first_read) first_access();
  endtask

  // The SPI interface leaves reset at most 50 ns after rst_n rises, and a transfer that starts then is taken.
  task automatic first_access();
    logic [7:0] value;
    #(first_gap);
    reg_read(REG_ID, value);
    if (value !== 8'hC5) fail($sformatf("first transfer, %0.1f ns after rst_n rose: ID reads 0x%02h", first_gap, value));
  endtask

  task automatic enable_map_at(input int frame, input int row);
    wait_at(frame, row, 0);
    reg_write(REG_CTRL, CTRL_MAP_EN);
    map_rows(landed_cycle(), 0, 1);
  endtask

  // FRAME PULSE DELAY AT THE PADS
  // Both pulses are sampled at the edge that ends their cycle, so each is counted in the cycle it was on the pad.
  int fp_ingress_cycle = -1;
  int fp_delays [$];

  always @(posedge lclk) begin
    if (ing_fp === 1'b1) fp_ingress_cycle = lclk_count - 1;
  end

  always @(posedge egr_clk) begin
    if (judging && egr_fp === 1'b1 && fp_ingress_cycle >= 0) fp_delays.push_back(lclk_count - 1 - fp_ingress_cycle);
  end

  task automatic report_fp_delay();
    if (fp_delays.size() < 2) begin
      fail($sformatf("%0d egress frame pulses measured, too few for the frame pulse delay", fp_delays.size()));
      return;
    end
    foreach (fp_delays[index]) begin
      if (fp_delays[index] != fp_delays[0]) begin
        fail($sformatf("ing_fp to egr_fp: %0d LCLK cycles in frame %0d, %0d in the first", fp_delays[index], index,
                       fp_delays[0]));
      end
    end
    $display("FIGURE fp_to_fp_lclk %0d", fp_delays[0]);
  endtask

  // SWITCH PIPELINE LATENCY
  // The SRAM models record every ICM read and every egress bank write. A write of lane 0 is byte 0 of the slot
  // in the low bits of its word, and the ICM read of that slot before it is edge 0 of its pipeline. Writes with
  // no ICM read of their slot in the window come from rows in which the map is disabled and are not measured.
  localparam int LATENCY_WINDOW = 16;   // CCLK cycles searched back from a write
  localparam int SWITCH_LATENCY = 7;

  task automatic report_switch_latency(input int least_slots);
    int     last_read [SLOTS];
    int     read_next;
    int     measured [PORTS];
    int     latency [PORTS];
    int     faults;
    longint elapsed_ps;
    int     slot;
    int     cycles;
    for (int port = 0; port < PORTS; port++) begin
      measured[port] = 0;
      latency[port] = -1;
    end
    faults = 0;
    read_next = 0;
    for (int address = 0; address < SLOTS; address++) last_read[address] = -1;
    foreach (bank_write_ps[write]) begin
      while (read_next < cm_read_ps.size() && cm_read_ps[read_next] <= bank_write_ps[write]) begin
        if (cm_read_index[read_next] < 2 && cm_read_address[read_next] < SLOTS) begin
          last_read[cm_read_address[read_next]] = read_next;
        end
        read_next++;
      end
      slot = bank_write_address[write] % 512;
      if (!bank_write_lanes[write][0] || slot >= SLOTS || last_read[slot] < 0) continue;
      elapsed_ps = bank_write_ps[write] - cm_read_ps[last_read[slot]];
      if (elapsed_ps > LATENCY_WINDOW * cclk_period_ps) continue;
      cycles = int'((elapsed_ps + cclk_period_ps / 2) / cclk_period_ps);
      if (cycles * cclk_period_ps != elapsed_ps || cycles != SWITCH_LATENCY) begin
        faults++;
        if (faults <= 3) begin
          fail($sformatf("eb%0d wrote slot %0d byte 0 %0d ps after its ICM read, not %0d CCLK cycles",
                         bank_write_index[write], slot, elapsed_ps, SWITCH_LATENCY));
        end
      end
      if (latency[bank_write_index[write]] < 0 || cycles > latency[bank_write_index[write]]) begin
        latency[bank_write_index[write]] = cycles;
      end
      measured[bank_write_index[write]]++;
    end
    for (int port = 0; port < PORTS; port++) begin
      $display("FIGURE cm_to_eb_cycles_bank%0d %0d", port, latency[port]);
      $display("%t  eb%0d: %0d slot writes timed from their ICM read", $realtime, port, measured[port]);
      if (measured[port] < least_slots) begin
        fail($sformatf("eb%0d: %0d slot writes timed, %0d expected", port, measured[port], least_slots));
      end
      if (latency[port] != latency[0]) fail("the egress banks differ in switch latency");
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int   requested;
    int   measured;
    measured = 3 * ROWS;
    set_measured(ROWS, 4 * ROWS - 1);
    recording = 1;
    start_chip("tests/cases/workload", 1);
    for (int page = 0; page < 2; page++) begin
      check_case_map($sformatf("tests/cases/workload/map_page%0d.hex", page), page);
      if (last_time_shared == 0 || last_space_shared == 0) fail($sformatf("workload page %0d has no multicast", page));
    end
    reg_write(REG_IRQ_EN, 8'h3F);
    irq_rule = IRQ_HIGH;
    enable_map_at(0, 2);
    wait_at(0, 5, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED, 8'h7F, "frame 0, timing locked and map not yet active");
    wait_at(1, 3, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "frame 1, map active");
    reg_expect(REG_LOCK, 8'hFF, 8'hFF, "frame 1, every port locked");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "frame 1, no interrupt event");

    wait_at(2, 4, 0);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    requested = landed_cycle();
    swap_rows(requested, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_PENDING, 8'h7F, "swap pending");

    wait_at(3, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_ICM_PAGE | STATUS_ECM_PAGE, 8'h7F,
               "after the swap");
    reg_expect(REG_ICM_CE, 8'h00, 8'hFF, "ICM_CE");
    reg_expect(REG_ICM_UE, 8'h00, 8'hFF, "ICM_UE");
    reg_expect(REG_ECM_CE, 8'h00, 8'hFF, "ECM_CE");
    reg_expect(REG_ECM_UE, 8'h00, 8'hFF, "ECM_UE");
    reg_expect(REG_PORT_ALARM, 8'h00, 8'hFF, "PORT_ALARM");

    wait_cycle(egress_end(4 * ROWS - 1));
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "end of workload, no interrupt event");
    $display("FIGURE vt15_delivered %0d", u_egress.delivered(measured));
    if (u_egress.delivered(measured) != PORTS * TRIBS) begin
      fail($sformatf("%0d of %0d VT1.5 delivered with every byte right", u_egress.delivered(measured), PORTS * TRIBS));
    end
    $display("%t  ing_fp to egr_fp: %0d LCLK cycles in each of %0d frames, first pulse in cycle %0d", $realtime,
             fp_delay(), u_egress.fp_seen, u_egress.first_fp_cycle);
    report_fp_delay();
    recording = 0;
    report_switch_latency(3 * ROWS * SLOTS);
  endtask

  // SCAN CAPTURE
  // test_mode changes half a cycle away from the egr_clk edges at which the checker samples. While it is high,
  // egr_data[15:0] carry the scan chain ends and are left out, and ports 2 and 3 are judged as usual.
  task automatic scan_capture(input int cycles);
    @(negedge lclk);
    scan_outputs = 1;
    test_mode = 1'b1;
    wait_cycle(lclk_count + cycles);
    @(negedge lclk);
    test_mode = 1'b0;
    scan_outputs = 0;
  endtask

  // POWER-UP
  task automatic test_powerup();
    start_chip("", 0);
    reg_write(REG_IRQ_EN, 8'h3F);
    irq_rule = IRQ_HIGH;

    // Scan capture before the first egress frame. Nothing is held in reset, so ports 2 and 3 keep sending
    // the idle byte of their unlocked output FIFOs. The window holds no FIFO marker, so no port loses lock.
    wait_at(0, 1, 100);
    scan_capture(400);
    reg_expect(REG_IRQ_EN, 8'h3F, 8'hFF, "register file kept through scan capture");

    wait_at(0, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED, 8'h7F, "random CMs, map disabled");
    reg_expect(REG_ICM_CE, 8'h00, 8'hFF, "random CMs, ICM_CE");
    reg_expect(REG_ICM_UE, 8'h00, 8'hFF, "random CMs, ICM_UE");
    reg_expect(REG_ECM_CE, 8'h00, 8'hFF, "random CMs, ECM_CE");
    reg_expect(REG_ECM_UE, 8'h00, 8'hFF, "random CMs, ECM_UE");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "random CMs, IRQ_STATUS");
    preload("tests/cases/workload");
    enable_map_at(0, 5);
    wait_at(1, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "map enabled");
    reg_expect(REG_ICM_CE, 8'h00, 8'hFF, "map enabled, ICM_CE");
    reg_expect(REG_ECM_CE, 8'h00, 8'hFF, "map enabled, ECM_CE");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "map enabled, IRQ_STATUS");
    reg_write(REG_CTRL, 8'h00);
    map_rows(landed_cycle(), 0, 0);
    wait_at(2, 3, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED, 8'h7F, "map disabled again");
    wait_cycle(egress_end(2 * ROWS + 1));
  endtask

  // SOFT RESETS
  // The write lands within 16 CCLK cycles of its last edge, and the reset then lasts a fixed time.
  // The egress data registers are not reset by LINE_RST, so the row on the bus turns from data to IDLE.
  task automatic line_reset(output int first, output int last);
    first = transfer_edge(32);
    last = first + 13 + 48;
    set_egress_rows(egress_row_at(first - 1), egress_row_at(last + 8), EGRESS_EITHER);
    line_reset_pulses(first, last);
    set_egress(egress_row_at(last + 8) + 1, EGRESS_IDLE);
    recover_line(frame_after(last + 6));
    reg_write(REG_COMMAND, COMMAND_LINE_RST);
  endtask

  // After a line reset the framers take up the next frame, and its rows are the first data again.
  function automatic void recover_line(int frame);
    set_egress(ROWS * frame, EGRESS_DATA);
    for (int port = 0; port < PORTS; port++) begin
      set_source(ROWS * frame, port, SOURCE_DATA);
    end
  endfunction

  // A core reset relocks at the next anchor. Rows written before it leave idle, the locking frame may be idle.
  task automatic core_reset(input logic [7:0] command, output int first, output int last);
    first = transfer_edge(32);
    last = first + 13 + 48;
    set_egress_rows(egress_row_at(first - 1), egress_row_at(last + 8), EGRESS_EITHER);
    if ((command & COMMAND_LINE_RST) != 0) line_reset_pulses(first, last);
    set_egress(egress_row_at(last + 8) + 1, EGRESS_IDLE);
    recover_rows(frame_after(last));
    reg_write(REG_COMMAND, command);
  endtask

  task automatic test_line_reset();
    int first;
    int last;
    start_chip("tests/cases/workload", 1);
    reg_write(REG_IRQ_EN, 8'h3F);
    irq_rule = IRQ_HIGH;
    idle_write(8'hFF, 8'hE5);
    enable_map_at(0, 2);
    wait_at(1, 4, 0);
    line_reset(first, last);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "after the line reset, timing kept");
    wait_at(1, 6, 0);
    reg_expect(REG_LOCK, 8'h00, 8'hFF, "line reset, ports and output FIFOs unlocked");
    reg_expect(REG_IDLE, 8'hE5, 8'hFF, "line reset keeps IDLE");
    wait_at(2, 4, 0);
    reg_expect(REG_LOCK, 8'hFF, 8'hFF, "frame after the line reset, every port locked");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "line reset raises no event");
    reg_expect(REG_PORT_ALARM, 8'h00, 8'hFF, "line reset raises no alarm");
    wait_cycle(egress_end(2 * ROWS + 1));
  endtask

  task automatic test_resets();
    int first;
    int last;
    int restart;
    logic [63:0] word;
    start_chip("tests/cases/workload", 1);
    reg_write(REG_IRQ_EN, 8'h3F);
    irq_rule = IRQ_HIGH;
    enable_map_at(0, 2);

    // line reset alone
    wait_at(1, 4, pick(0, 200));
    line_reset(first, last);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "first access after the line reset");

    // core reset alone
    wait_at(2, 4, pick(0, 200));
    core_reset(COMMAND_CORE_RST, first, last);
    reg_expect(REG_STATUS, STATUS_MAP_ACTIVE, 8'h7F, "first access after the core reset, timing unlocked");
    cm_write(0, 510, 64'h0000_0102_0304_0506);
    cm_read(0, 510, word);
    if (word !== normal_store(0, 64'h0000_0102_0304_0506)) begin
      fail($sformatf("CM access after a core reset: 0x%016h", word));
    end
    wait_at(3, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "core reset, timing relocked");

    // rst_n alone
    wait_at(4, 4, pick(0, 200));
    pulse_reset(first, last);
    chip_reset_rows(first, last);
    restart = frame_after(last + 6);
    first_access();
    reg_write(REG_CTRL, CTRL_MAP_EN);
    map_rows(landed_cycle(), restart, 1);
    recover_rows(restart);
    reg_expect(REG_IRQ_EN, 8'h00, 8'hFF, "IRQ_EN after rst_n");
    reg_write(REG_IRQ_EN, 8'h3F);

    // all together: both soft resets written at once, and rst_n while they run
    wait_at(6, 4, pick(0, 200));
    fork
      core_reset(COMMAND_CORE_RST | COMMAND_LINE_RST, first, last);
      begin
        #(real'((4 * 8 - 1) * 100 + 50 + pick(0, 150)));
        pulse_reset(first, last);
      end
    join
    chip_reset_rows(first, last);
    restart = frame_after(last + 6);
    #(spi_gap);
    reg_write(REG_CTRL, CTRL_MAP_EN);
    map_rows(landed_cycle(), restart, 1);
    recover_rows(restart);
    reg_write(REG_IRQ_EN, 8'h3F);
    wait_at(restart + 1, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "after every reset");
    reg_expect(REG_LOCK, 8'hFF, 8'hFF, "after every reset, every port locked");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "resets raise no event");
    wait_cycle(egress_end(ROWS * (restart + 1) + 1));
  endtask

  // RESETS ACROSS CLOCK CROSSINGS
  // rst_n is pulsed at each CCLK cycle after the last edge of a soft reset command, which covers the SPI
  // handoff, the soft reset and the FIFO release handshake. Then rst_n is pulsed in each cycle of the
  // response handoff of a register read.
  task automatic test_reset_cdc();
    int         first;
    int         last;
    int         restart;
    logic [7:0] value;
    real        edge_ns;
    start_chip("tests/cases/workload", 1);
    enable_map_at(0, 1);
    wait_at(0, 3, 0);
    u_spi.short_end = 1;
    for (int step = 0; step < 64; step++) begin
      edge_ns = real'(8 * 4 - 1) * 100.0 + 50.0;
      skip_rows(transfer_edge(32), transfer_edge(32) + 13 + 48 + step);
      fork
        reg_write(REG_COMMAND, COMMAND_CORE_RST | COMMAND_LINE_RST);
        begin
          #(edge_ns + real'(step) * real'(cclk_period_ps) / 1000.0);
          pulse_reset(first, last);
        end
      join
      if (cycle_at(u_spi.last_rise) < first) first = cycle_at(u_spi.last_rise);
      chip_reset_rows(first, last);
      #(spi_gap);
    end
    for (int step = 0; step < 16; step++) begin
      edge_ns = real'(8 * 3) * 100.0 - 50.0;
      fork
        reg_read(REG_ID, value);
        begin
          #(edge_ns + real'(step) * real'(cclk_period_ps) / 1000.0);
          pulse_reset(first, last);
        end
      join
      chip_reset_rows(first, last);
      if (value !== 8'h00) fail($sformatf("read with rst_n low inside it returned 0x%02h", value));
      #(spi_gap);
    end
    u_spi.short_end = 0;

    // a last reset away from ing_fp, so that the frame in which the timing locks is known
    while ((lclk_count - bench_n0) % FRAME < 300 || (lclk_count - bench_n0) % FRAME > FRAME - 300) @(posedge lclk);
    pulse_reset(first, last);
    chip_reset_rows(first, last);
    restart = frame_after(last + 6);
    first_access();
    reg_expect(REG_STATUS, 8'h00, 8'h6F, "STATUS after the reset sweep");
    reg_expect(REG_CTRL, 8'h00, 8'hFF, "CTRL after the reset sweep");
    reg_write(REG_CTRL, CTRL_MAP_EN);
    map_rows(landed_cycle(), restart, 1);
    recover_rows(restart);
    reg_write(REG_IRQ_EN, 8'h3F);
    irq_rule = IRQ_HIGH;
    wait_at(restart + 1, 3, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "after the reset sweep, running");
    reg_expect(REG_LOCK, 8'hFF, 8'hFF, "after the reset sweep, every port locked");
    wait_cycle(egress_end(ROWS * (restart + 1) + 1));
  endtask

  // SKEW WINDOW
  // Ports 0 and 1 sit at the two ends of the window. Port 2 leads by one cycle too many from the start and
  // never comes into frame. Port 3 starts inside and moves one cycle beyond the lagging end. Last, ing_fp
  // and every stream move by a few cycles, which relocks the core timing.
  task automatic test_skew();
    int window;
    int change;
    int shift;
    window = align_depth / 2 - 3;
    skew[0] = window;
    skew[1] = -window;
    skew[2] = -window - 1;
    skew[3] = pick(-window + 1, window - 1);
    $display("%t  skew window +/-%0d, port skews %0d %0d %0d %0d", $realtime, window, skew[0], skew[1], skew[2],
             skew[3]);
    set_source(-ROW_BASE, 2, SOURCE_IDLE);
    start_chip("tests/cases/unicast", 1);
    reg_write(REG_IRQ_EN, IRQ_LOF);
    irq_rule = IRQ_HIGH;
    idle_write(8'hFF, 8'hE5);
    enable_map_at(0, 2);
    wait_at(1, 3, 0);
    reg_expect(REG_LOCK, 8'hFB, 8'hFF, "ports at both ends of the window locked, port 2 outside");
    reg_expect(REG_PORT_ALARM, 8'h00, 8'hFF, "no alarm for a port never in frame");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "no event for a port never in frame");

    // port 3 moves out at its own frame boundary
    change = at(2, 0, 0) + skew[3];
    wait_cycle(change);
    skew[3] = window + 1;
    set_source(2 * ROWS, 3, SOURCE_IDLE);
    irq_rule = IRQ_FREE;
    wait_at(2, 1, 200);
    irq_rule = IRQ_LOW;
    wait_at(2, 2, 0);
    reg_expect(REG_LOCK, 8'hF3, 8'hFF, "port 3 outside the window");
    reg_expect(REG_PORT_ALARM, 8'h08, 8'hFF, "port 3 alarm");
    reg_expect(REG_IRQ_STATUS, IRQ_LOF | IRQ_SLIP, 8'hFF, "port 3 lost frame and its FIFO lock");
    irq_rule = IRQ_FREE;
    reg_write(REG_IRQ_STATUS, IRQ_LOF | IRQ_SLIP);
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "events cleared");
    irq_rule = IRQ_HIGH;
    reg_write(REG_PORT_ALARM, 8'h08);
    reg_expect(REG_PORT_ALARM, 8'h00, 8'hFF, "alarm cleared");
    wait_at(2, 6, 0);
    reg_expect(REG_LOCK, 8'hF3, 8'hFF, "port 3 stays out of frame");

    // the frame pulse moves: the framers keep their frame, the core timing relocks
    shift = pick(0, 1) == 1 ? pick(3, 8) : -pick(3, 8);
    reg_write(REG_IRQ_EN, IRQ_TIMING);
    irq_rule = IRQ_FREE;
    set_egress_rows(3 * ROWS - 3, 3 * ROWS - 1, EGRESS_SKIP);
    recover_rows(3);
    set_source(-ROW_BASE, 2, SOURCE_IDLE);
    set_source(2 * ROWS, 3, SOURCE_IDLE);
    wait_cycle(at(3, 0, 0) + (shift < 0 ? shift : 0));
    bench_n0 = bench_n0 + shift;
    $display("%t  ing_fp moves by %0d cycles", $realtime, shift);
    wait_at(3, 2, 0);
    irq_rule = IRQ_LOW;
    reg_expect(REG_IRQ_STATUS, IRQ_TIMING, IRQ_TIMING | IRQ_LOF, "timing relock raises TIMING, no LOF");
    reg_expect(REG_PORT_ALARM, 8'h00, 8'h0F, "no ingress alarm when ing_fp moves");
    wait_at(4, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "timing locked again");
    reg_expect(REG_LOCK, 8'hF3, 8'hFF, "after the relock");
    wait_cycle(egress_end(4 * ROWS + 1));
  endtask

  // PAGE_SEL
  task automatic test_page_sel();
    page_sel = 1'b1;
    drop_fp_frame = 3;
    start_chip("tests/cases/workload", 1);
    reg_write(REG_IRQ_EN, 8'h3F);
    irq_rule = IRQ_HIGH;
    wait_at(0, 2, 0);
    reg_write(REG_CTRL, CTRL_MAP_EN | CTRL_PAGE_SRC);
    map_rows(landed_cycle(), 0, 1);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    wait_at(0, 7, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED, 8'h7F, "reset with page_sel high starts no swap, SWAP ignored");

    // early edge of the change window
    wait_at(1, 0, 1);
    #(real'(pick(1000, 5000)) / 1000.0);
    page_sel = 1'b0;
    icm_page_now = 1;
    ecm_page_now = 1;
    set_pages(2 * ROWS, 1, 1);
    wait_at(1, 7, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_PENDING, 8'h7F, "pin swap pending");

    // late edge, with the source rewritten while the pin change waits for row 6
    wait_at(2, 0, 300);
    reg_write(REG_CTRL, CTRL_MAP_EN);
    wait_at(2, 3, COLUMNS - 2);
    #(real'(pick(1000, 5000)) / 1000.0);
    page_sel = 1'b1;
    wait_at(2, 4, 0);
    reg_write(REG_CTRL, CTRL_MAP_EN | CTRL_PAGE_SRC);
    icm_page_now = 0;
    ecm_page_now = 0;
    set_pages(3 * ROWS, 0, 0);
    wait_at(2, 7, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_PENDING | STATUS_ICM_PAGE | STATUS_ECM_PAGE,
               8'h7F, "second pin swap pending");

    // change in row 8, requested at row 6 of the next frame and swapped one frame later
    wait_at(2, 8, pick(0, COLUMNS - 1));
    #(real'(pick(1000, 5000)) / 1000.0);
    page_sel = 1'b0;
    icm_page_now = 1;
    ecm_page_now = 1;
    set_pages(4 * ROWS, 1, 1);
    wait_at(3, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "back on page 0, ing_fp of frame 3 missing");
    wait_at(3, 5, 300);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "row 8 change not requested before row 6");
    wait_at(3, 7, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_PENDING, 8'h7F, "row 8 change pending");
    wait_at(4, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_ICM_PAGE | STATUS_ECM_PAGE, 8'h7F,
               "row 8 change swapped at the second frame boundary");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "pin swaps and a missing anchor raise no event");
    wait_cycle(egress_end(4 * ROWS + 1));
  endtask

  // SEC-DED
  // Nominal LCLK cycle of the k = 0 read of a bad word in a core row, for the counter ranges.
  function automatic int error_read_cycle(int frame, int row, bit ecm, int word);
    int core_cycle;
    core_cycle = ecm ? 4 + (48 + word) + (48 + word) / 3 : 32 + 3 * word;
    return core_row_cycle(frame, row) + core_cycle * 3 / 4;
  endfunction

  int bad_memory [16];
  int bad_word [16];
  int bad_outcome [16];
  int bad_count = 0;
  int bad_from_frame = 0;

  // Counter range for reads between two uncertain times: sure counts and possible counts.
  function automatic void count_range(input bit ecm, input int outcome, input int from_low, input int from_high,
                                      input int to_low, input int to_high, output int low, output int high);
    int read;
    low = 0;
    high = 0;
    for (int entry = 0; entry < bad_count; entry++) begin
      if (bad_memory[entry] != int'(ecm) || bad_outcome[entry] != outcome) continue;
      for (int frame = bad_from_frame; frame < bad_from_frame + 3; frame++) begin
        for (int row = 0; row < ROWS; row++) begin
          // ingress row 0 of the swap frame is switched in core row 1 and read out in core row 2
          if (frame == bad_from_frame && row < (ecm ? 2 : 1)) continue;
          read = error_read_cycle(frame, row, ecm, bad_word[entry]);
          if (read - 12 > from_high && read + 12 < to_low) low++;
          if (read + 12 > from_low && read - 12 < to_high) high++;
        end
      end
    end
  endfunction

  task automatic counter_expect(input logic [7:0] address, input int low, input int high, input string what);
    logic [7:0] value;
    reg_read(address, value);
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s: register 0x%02h reads %0d, expected %0d to %0d", what, address, value, low, high));
    end
  endtask

  task automatic test_secded();
    logic [99:0] inject [16];
    logic [63:0] value;
    int          start;
    int          low;
    int          high;
    int          cleared;
    start_chip("tests/cases/secded", 1);
    check_case_map("tests/cases/secded/map_page1.hex", 1);
    for (int entry = 0; entry < 16; entry++) inject[entry] = '1;
    $readmemh("tests/cases/secded/inject.hex", inject);
    reg_write(REG_IRQ_EN, IRQ_CM_UE);
    irq_rule = IRQ_HIGH;
    wait_at(0, 1, 0);
    reg_write(REG_CTRL, CTRL_MAP_EN | CTRL_CM_RAW);
    map_rows(landed_cycle(), 0, 1);
    for (int entry = 0; entry < 16; entry++) begin
      if (inject[entry] === '1) break;
      bad_memory[bad_count] = int'(inject[entry][99:96]);
      bad_outcome[bad_count] = int'(inject[entry][95:92]);
      bad_word[bad_count] = int'(inject[entry][91:80]);
      cm_write(bad_memory[bad_count] == 1, bad_word[bad_count], inject[entry][63:0]);
      cm_update(standby_memory(bad_memory[bad_count] == 1), bad_word[bad_count], inject[entry][63:0]);
      cm_read(bad_memory[bad_count] == 1, bad_word[bad_count], value);
      if (value !== inject[entry][63:0]) begin
        fail($sformatf("raw CM word read back 0x%016h, written 0x%016h", value, inject[entry][63:0]));
      end
      if (cm_status[standby_memory(bad_memory[bad_count] == 1)][bad_word[bad_count]] != bad_outcome[bad_count]) begin
        fail($sformatf("bench decode of injected word %0d disagrees with the case", entry));
      end
      bad_count++;
    end
    check_case_map("tests/cases/secded/expect_injected.hex", 1);
    reg_write(REG_CTRL, CTRL_MAP_EN);
    wait_at(0, 8, 0);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_rows(landed_cycle(), 0);
    bad_from_frame = switch_frame(landed_cycle(), 0);
    irq_rule = IRQ_FREE;
    wait_at(bad_from_frame, 1, 0);
    if (irq_n !== 1'b1) fail("irq_n low before the first uncorrectable word is read");
    wait_at(bad_from_frame, 3, 0);
    irq_rule = IRQ_LOW;

    // counts since the swap
    start = at(bad_from_frame, 0, 0);
    wait_at(bad_from_frame, 4, 400);
    for (int address = 9; address <= 12; address++) begin
      int capture;
      capture = lclk_count + 4 * 8 * 100 * 1000 / int'(lclk_period_ps);
      count_range(address >= 11, address[0] ? 1 : 2, start, start, capture - 70, capture + 16, low, high);
      counter_expect(8'(address), low, high, "errors since the swap");
    end
    reg_expect(REG_IRQ_STATUS, IRQ_CM_UE | IRQ_CM_CE, 8'hFF, "uncorrectable words raise CM_UE, corrected ones CM_CE");

    // write-to-clear, then counts over about two rows
    wait_at(bad_from_frame, 5, 400);
    begin
      logic [7:0] zeros [80];
      for (int index = 0; index < 80; index++) zeros[index] = 8'h00;
      u_spi.write({8'h00, REG_ICM_CE}, 4, zeros);
    end
    cleared = cycle_at(u_spi.last_rise);
    wait_at(bad_from_frame, 7, 400);
    for (int address = 9; address <= 12; address++) begin
      int capture;
      int clear;
      capture = lclk_count + 4 * 8 * 100 * 1000 / int'(lclk_period_ps);
      clear = cleared - (12 - address) * 8 * 100 * 1000 / int'(lclk_period_ps);
      count_range(address >= 11, address[0] ? 1 : 2, clear - 2, clear + 13, capture - 70, capture + 16, low, high);
      counter_expect(8'(address), low, high, "errors since the clear");
    end

    // CM_UE: the enable masks irq_n, and an event after write-1-to-clear sets the bit again
    irq_rule = IRQ_FREE;
    reg_write(REG_IRQ_EN, 8'h00);
    #200;
    if (irq_n !== 1'b1) fail("irq_n low with IRQ_EN clear");
    reg_write(REG_IRQ_STATUS, IRQ_CM_UE);
    reg_write(REG_IRQ_EN, IRQ_CM_UE);
    wait_at(bad_from_frame + 1, 1, 400);
    reg_expect(REG_IRQ_STATUS, IRQ_CM_UE | IRQ_CM_CE, 8'hFF, "CM_UE set again by the next uncorrectable word");
    if (irq_n !== 1'b0) fail("irq_n high with CM_UE set and enabled");
    wait_cycle(egress_end(ROWS * (bad_from_frame + 1)));
  endtask

  // SPI
  task automatic test_spi();
    logic [7:0]  data [80];
    logic [7:0]  bytes [80];
    logic [63:0] word;
    logic [63:0] staged;
    logic [123:0] vector [32];
    int          first;
    int          last;
    int          used_slot;
    int          used_trib;
    int          swap_frame_at;
    int          edge_index;
    int          position;
    real         release_ns;
    logic [31:0] pattern;

    // A write that starts while rst_n is low and runs past its release is ignored.
    wait_cycle(RESET_CYCLES - 6);
    fork
      begin
        for (int index = 0; index < 80; index++) data[index] = 8'h00;
        data[0] = 8'h11;
        u_spi.write({8'h00, REG_IDLE}, 1, data);
      end
      start_chip("tests/cases/workload", 1, 0);
    join
    reg_expect(REG_IDLE, 8'hFF, 8'hFF, "write across the rst_n release ignored");

    // reset values, burst read with auto-increment
    u_spi.read(16'h0000, 14, bytes);
    if (bytes[0] !== 8'hC5 || bytes[1] !== 8'h02) fail($sformatf("ID, REV read 0x%02h 0x%02h", bytes[0], bytes[1]));
    if (bytes[2] !== 8'h00 || bytes[3] !== 8'h00) fail("CTRL or COMMAND not 0 after reset");
    if ((bytes[4] & 8'h6F) !== 8'h00) fail($sformatf("STATUS after reset 0x%02h", bytes[4]));
    if (bytes[6] !== 8'h00 || bytes[7] !== 8'h00 || bytes[8] !== 8'hFF) fail("IRQ_STATUS, IRQ_EN or IDLE reset value");
    for (int index = 9; index < 14; index++) begin
      if (bytes[index] !== 8'h00) fail($sformatf("register 0x%02h after reset", index));
    end

    // read and write registers
    reg_write(REG_CTRL, 8'hF9);
    reg_expect(REG_CTRL, CTRL_MAP_EN, 8'hFF, "CTRL reserved bits");
    map_rows(landed_cycle(), 0, 1);
    reg_write(REG_CTRL, CTRL_MAP_EN | CTRL_PAGE_SRC | CTRL_CM_RAW);
    reg_expect(REG_CTRL, CTRL_MAP_EN | CTRL_PAGE_SRC | CTRL_CM_RAW, 8'hFF, "CTRL");
    reg_write(REG_CTRL, CTRL_MAP_EN);
    reg_write(REG_IRQ_EN, 8'hFF);
    reg_expect(REG_IRQ_EN, 8'h3F, 8'hFF, "IRQ_EN reserved bits");
    irq_rule = IRQ_HIGH;
    idle_write(8'hFF, 8'hE5);
    reg_expect(REG_IDLE, 8'hE5, 8'hFF, "IDLE");
    reg_expect(REG_COMMAND, 8'h00, 8'hFF, "COMMAND reads 0");
    reg_write(REG_ID, 8'h00);
    reg_write(REG_REV, 8'h00);
    reg_write(REG_ICM_CE, 8'h55);
    reg_write(REG_IRQ_STATUS, 8'hFF);
    reg_write(REG_PORT_ALARM, 8'hFF);
    u_spi.read(16'h0000, 2, bytes);
    if (bytes[0] !== 8'hC5 || bytes[1] !== 8'h02) fail("ID or REV written");
    reg_expect(REG_ICM_CE, 8'h00, 8'hFF, "counter write");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "IRQ_STATUS write 1 with nothing set");

    // unused addresses, wrap of the address
    for (int index = 0; index < 80; index++) data[index] = 8'h5A;
    u_spi.write(16'h000E, 2, data);
    u_spi.write(16'h0080, 1, data);
    u_spi.write(16'h00FF, 1, data);
    u_spi.read(16'h000E, 2, bytes);
    if (bytes[0] !== 8'h00 || bytes[1] !== 8'h00) fail("unused registers 0x0E, 0x0F not 0");
    reg_expect(8'h80, 8'h00, 8'hFF, "unused register 0x80");
    reg_expect(8'hFF, 8'h00, 8'hFF, "unused register 0xFF");
    u_spi.read(16'h0FFF, 1, bytes);
    if (bytes[0] !== 8'h00) fail("address 0x0FFF not 0");
    u_spi.read(16'h3000, 1, bytes);
    if (bytes[0] !== 8'h00) fail("address 0x3000 not 0");
    u_spi.read(16'hFFFF, 2, bytes);
    if (bytes[0] !== 8'h00 || bytes[1] !== 8'hC5) begin
      fail($sformatf("address wrap 0xFFFF: 0x%02h 0x%02h", bytes[0], bytes[1]));
    end

    // two registers in one write, the second byte cut short
    data[0] = 8'h1F;
    data[1] = 8'h33;
    idle_rows(lclk_count + 5 * 8 * 100 * 1000 / int'(lclk_period_ps), 8'hE5, 8'h33);
    u_spi.write(16'h0007, 2, data);
    reg_expect(REG_IDLE, 8'h33, 8'hFF, "IDLE from a two-byte write");
    data[0] = 8'h02;
    data[1] = 8'h00;
    data[2] = 8'h07;
    data[3] = 8'h0F;
    data[4] = 8'h44;
    u_spi.raw(8 * 4 + 7, 8 * 5, data);
    reg_expect(REG_IRQ_EN, 8'h0F, 8'hFF, "complete byte of a cut transfer");
    reg_expect(REG_IDLE, 8'h33, 8'hFF, "cut byte dropped");

    // unknown commands
    data[0] = 8'h01;
    data[1] = 8'h00;
    data[2] = 8'h08;
    data[3] = 8'h66;
    u_spi.raw(8 * 4, 8 * 4, data);
    data[0] = 8'h0B;
    u_spi.raw(8 * 6, 8 * 6, data);
    reg_expect(REG_IDLE, 8'h33, 8'hFF, "unknown commands ignored");
    u_spi.short_end = 1;
    reg_write(REG_IRQ_EN, 8'h15);
    u_spi.short_end = 0;
    reg_expect(REG_IRQ_EN, 8'h15, 8'hFF, "byte completed half a period before spi_cs_n rises");
    reg_write(REG_IRQ_EN, 8'h3F);

    // standby CM access, normal mode: the SRAM gets the codeword of the used data bits
    for (int entry = 0; entry < 32; entry++) vector[entry] = '1;
    $readmemh("tests/cases/secded/encode.hex", vector);
    for (int entry = 0; entry < 32; entry++) begin
      if (vector[entry] === '1) break;
      if (secded_encode(vector[entry][120:64]) !== vector[entry][63:0]) begin
        fail($sformatf("bench encoder, vector %0d", entry));
      end
    end
    staged = {8'hAB, 8'hCD, vector[8][111:64]};
    cm_write(0, 500, staged);
    cm_update(standby_memory(0), 500, normal_store(0, staged));
    cm_read(0, 500, word);
    if (word !== vector[8][63:0] || word !== normal_store(0, staged)) begin
      fail($sformatf("ICM normal write stored 0x%016h, expected 0x%016h", word, normal_store(0, staged)));
    end
    staged = {24'hFEDCBA, vector[12][103:64]};
    cm_write(1, 400, staged);
    cm_update(standby_memory(1), 400, normal_store(1, staged));
    cm_read(1, 400, word);
    if (word !== normal_store(1, staged)) fail($sformatf("ECM normal write stored 0x%016h", word));

    // raw mode, and a word staged over two transfers with the mode changed between them
    reg_write(REG_CTRL, CTRL_MAP_EN | CTRL_CM_RAW);
    cm_write(0, 501, 64'h0123_4567_89AB_CDEF);
    cm_update(standby_memory(0), 501, 64'h0123_4567_89AB_CDEF);
    cm_write(1, 401, 64'hFFFF_0000_5555_AAAA);
    cm_update(standby_memory(1), 401, 64'hFFFF_0000_5555_AAAA);
    reg_write(REG_CTRL, CTRL_MAP_EN);
    for (int offset = 0; offset < 7; offset++) data[offset] = 8'h10 + 8'(offset);
    u_spi.write(cm_address(0, 502), 7, data);
    reg_write(REG_CTRL, CTRL_MAP_EN | CTRL_CM_RAW);
    data[0] = 8'h77;
    u_spi.write(cm_address(0, 502) + 16'd7, 1, data);
    cm_update(standby_memory(0), 502, 64'h1011_1213_1415_1677);
    reg_write(REG_CTRL, CTRL_MAP_EN);

    // read from inside a word: the rest of it, then the next word fetched at its offset 0
    u_spi.read(cm_address(0, 500) + 16'd3, 13, bytes);
    for (int index = 0; index < 13; index++) begin
      int w;
      int offset;
      w = index < 5 ? 500 : 501;
      offset = index < 5 ? index + 3 : index - 5;
      if (bytes[index] !== cm_word[standby_memory(0)][w][63 - 8 * offset -: 8]) begin
        fail($sformatf("CM read of word %0d offset %0d: 0x%02h", w, offset, bytes[index]));
      end
    end
    cm_read(0, 502, word);
    if (word !== 64'h1011_1213_1415_1677) fail($sformatf("word staged over two transfers stored 0x%016h", word));
    cm_read(1, 401, word);
    if (word !== 64'hFFFF_0000_5555_AAAA) fail($sformatf("ECM raw word stored 0x%016h", word));

    // staged bytes for a word that is completed after the swap
    for (int offset = 0; offset < 7; offset++) data[offset] = 8'h20 + 8'(offset);
    u_spi.write(cm_address(0, 503), 7, data);

    // refused access while a swap is pending
    swap_frame_at = floor_div(lclk_count - at(0, 4, 0), FRAME) + 1;
    wait_at(swap_frame_at, 4, 0);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_rows(landed_cycle(), 0);
    swap_frame_at = switch_frame(landed_cycle(), 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_PENDING, 8'h7F, "swap pending");
    irq_rule = IRQ_FREE;
    used_trib = 0;
    used_slot = int'(cm_data[3][0][8:0]);
    cm_write(0, used_slot, 64'h0);
    cm_write(1, used_trib, 64'h0);
    for (int offset = 0; offset < 7; offset++) data[offset] = 8'hEE;
    u_spi.write(cm_address(0, 503), 7, data);
    cm_read(0, 500, word);
    if (word !== 64'h0) fail($sformatf("refused CM read returned 0x%016h", word));
    reg_expect(REG_IRQ_STATUS, IRQ_REFUSED, 8'hFF, "refused access");
    if (irq_n !== 1'b0) fail("irq_n high with REFUSED set and enabled");
    reg_write(REG_IRQ_STATUS, IRQ_REFUSED);
    irq_rule = IRQ_HIGH;

    // after the ECM flip the old page is the standby page and takes the staged word
    wait_at(swap_frame_at, 3, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_ICM_PAGE | STATUS_ECM_PAGE, 8'h7F, "after swap");
    data[0] = 8'h27;
    u_spi.write(cm_address(0, 503) + 16'd7, 1, data);
    cm_update(standby_memory(0), 503, normal_store(0, 64'h2021_2223_2425_2627));
    cm_read(0, 503, word);
    if (word !== normal_store(0, 64'h2021_2223_2425_2627)) begin
      fail($sformatf("word staged before the refusal stored 0x%016h, expected 0x%016h", word,
                     normal_store(0, 64'h2021_2223_2425_2627)));
    end

    // rst_n pulsed inside a write transfer: ignored to its end. rst_n rises 50 to 90 ns before a rising
    // edge, and the bits from that edge on form a complete write of IDLE. The shift logic takes them as a
    // new transfer, so only the block flag keeps the write out.
    wait_at(swap_frame_at, 4, 0);
    edge_index = pick(3, 20);
    release_ns = 50.0 + 100.0 * real'(edge_index) - real'(pick(50, 90));
    pattern = {8'h02, 8'h00, REG_IDLE, 8'h22};
    for (int index = 0; index < 80; index++) data[index] = 8'h00;
    for (int index = 0; index < edge_index + 32; index++) begin
      position = index < edge_index ? index : index - edge_index;
      data[index / 8][7 - index % 8] = pattern[31 - position];
    end
    fork
      u_spi.raw(edge_index + 32, edge_index + 32, data);
      begin
        #(release_ns - real'(RESET_MIN_CYCLES * lclk_period_ps + 100) / 1000.0);
        pulse_reset(first, last);
      end
    join
    chip_reset_rows(first, last);
    reg_expect(REG_IDLE, 8'hFF, 8'hFF, "write with rst_n pulsed inside it ignored");
    reg_expect(REG_STATUS, 8'h00, 8'h0F, "page state after rst_n");
    wait_cycle(egress_end(egress_row_at(last) + 3));
  endtask

  // CORE RESET BETWEEN THE ICM AND THE ECM SWAP
  task automatic test_core_reset_swap();
    int          first;
    int          last;
    int          frame;
    logic [63:0] word;
    start_chip("tests/cases/workload", 1);
    reg_write(REG_IRQ_EN, 8'h3F);
    irq_rule = IRQ_HIGH;
    enable_map_at(0, 1);
    wait_at(0, 3, 0);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_rows(landed_cycle(), 0);
    frame = switch_frame(landed_cycle(), 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_PENDING, 8'h7F, "swap pending");

    // The command lands in the middle of core row 1, after the ICM flip and before the ECM flip.
    wait_cycle(core_row_cycle(frame, 1) + 540 - 250);
    core_reset(COMMAND_CORE_RST, first, last);
    reg_expect(REG_STATUS, STATUS_ICM_PAGE | STATUS_ECM_PAGE | STATUS_MAP_ACTIVE, 8'h7F,
               "core reset between the flips: ECM page follows, request cleared");
    cm_read(0, 0, word);
    if (word !== cm_word[0][0]) fail($sformatf("standby ICM word 0 after the core reset reads 0x%016h", word));
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "no refusal and no event after the core reset");
    wait_at(frame + 1, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_ICM_PAGE | STATUS_ECM_PAGE, 8'h7F,
               "relocked on the new pages");

    // A swap written with a core reset is served at the first ICM switch point after the relock.
    wait_at(frame + 1, 5, 0);
    core_reset(COMMAND_SWAP | COMMAND_CORE_RST, first, last);
    icm_page_now = 0;
    ecm_page_now = 0;
    set_pages(ROWS * (frame + 2), 0, 0);
    reg_expect(REG_STATUS, STATUS_ICM_PAGE | STATUS_ECM_PAGE | STATUS_MAP_ACTIVE | STATUS_PENDING, 8'h7F,
               "swap kept through the core reset");
    wait_at(frame + 2, 4, 0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, 8'h7F, "swap served after the relock");
    reg_expect(REG_IRQ_STATUS, 8'h00, 8'hFF, "core resets raise no event");
    wait_cycle(egress_end(ROWS * (frame + 3) + 1));
  endtask

  // CORRECTED-WORD INTERRUPT
  // Page 1 holds corrected ICM words in a run of slots and one corrected ECM word, page 0 one of each
  // elsewhere. Slot reads come every third CCLK cycle, so CM_CE cleared among them is set again within
  // three cycles.
  localparam int CE_SLOT        = 96;     // first slot of the run, page 1
  localparam int CE_SLOTS       = 32;
  localparam int CE_TRIB        = 330;    // page 1
  localparam int CE_SLOT_OTHER  = 400;    // page 0
  localparam int CE_TRIB_OTHER  = 20;     // page 0
  localparam int CLEAR_ATTEMPTS = 6;

  // TRANSFER PROCESS
  // The SPI tasks are large, and a simulator that inlines tasks copies them into every place that calls
  // them. This test therefore hands its transfers to one process, which keeps the build time down.
  bit          transfer_write;
  logic [15:0] transfer_address;
  int          transfer_count;
  logic [7:0]  transfer_data [80];
  event        transfer_start;
  event        transfer_done;

  initial begin : transfer_process
    forever begin
      @(transfer_start);
      if (transfer_write) u_spi.write(transfer_address, transfer_count, transfer_data);
      else u_spi.read(transfer_address, transfer_count, transfer_data);
      ->transfer_done;
    end
  end

  task automatic transfer(input bit write, input logic [15:0] address, input int count);
    transfer_write = write;
    transfer_address = address;
    transfer_count = count;
    ->transfer_start;
    @(transfer_done);
  endtask

  task automatic ce_write(input logic [7:0] address, input logic [7:0] value);
    transfer_data[0] = value;
    transfer(1, {8'h00, address}, 1);
  endtask

  task automatic ce_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
    transfer(0, {8'h00, address}, 1);
    if (transfer_data[0] !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, address, transfer_data[0], expected));
    end
  endtask

  // IRQ_STATUS, ICM_CE and ECM_CE in one burst from 0x06
  task automatic ce_expect_counts(input logic [7:0] status, input int icm, input int ecm, input string what);
    transfer(0, {8'h00, REG_IRQ_STATUS}, 6);
    if (transfer_data[0] !== status || int'(transfer_data[3]) != icm || int'(transfer_data[5]) != ecm) begin
      fail($sformatf("%s: IRQ_STATUS 0x%02h, ICM_CE %0d, ECM_CE %0d, expected 0x%02h, %0d, %0d", what,
                     transfer_data[0], transfer_data[3], transfer_data[5], status, icm, ecm));
    end
  endtask

  // IRQ_N HIGH TIME
  bit irq_watch = 0;
  int irq_high_cycles = 0;
  int irq_high_run = 0;
  int irq_high_longest = 0;

  always @(posedge cclk) begin
    if (irq_watch) begin
      irq_high_run = irq_n === 1'b1 ? irq_high_run + 1 : 0;
      if (irq_n === 1'b1) irq_high_cycles++;
      if (irq_high_run > irq_high_longest) irq_high_longest = irq_high_run;
    end
  end

  // The host writes standby ICM words from slot on and one ECM word in normal mode, from its copy of the
  // map, which holds the corrected data. ICM words go eight to a transfer.
  task automatic host_rewrite(input int slot, input int slots, input int trib);
    bit ecm;
    int memory;
    int first;
    int words;
    for (int done = 0; done <= slots; done += words) begin
      ecm = done == slots;
      first = ecm ? trib : slot + done;
      words = ecm ? 1 : slots - done < 8 ? slots - done : 8;
      memory = standby_memory(ecm);
      for (int index = 0; index < words; index++) begin
        for (int offset = 0; offset < 8; offset++) begin
          transfer_data[8 * index + offset] = 8'({7'd0, cm_data[memory][first + index]} >> (56 - 8 * offset));
        end
        cm_update(memory, first + index, normal_store(ecm, {7'd0, cm_data[memory][first + index]}));
      end
      transfer(1, cm_address(ecm, first), 8 * words);
    end
  endtask

  task automatic wait_until(input int cycle, input string what);
    if (lclk_count > cycle) fail($sformatf("bench schedule: %s due in LCLK cycle %0d, now %0d", what, cycle, lclk_count));
    wait_cycle(cycle);
  endtask

  // LCLK cycle at which a one-byte register write starts so that it lands in a given cycle.
  function automatic int write_start(int landing);
    return landing - ((8 * 4 - 1) * 100 + 50) * 1000 / int'(lclk_period_ps) - 8;
  endfunction

  // CM_CE is set by the slot reads of a row while the ICM half is on, and irq_n follows.
  task automatic slot_reads(input int row);
    wait_until(error_read_cycle(0, row, 0, CE_SLOT) - 12, "slot reads");
    irq_rule = IRQ_FREE;
    wait_cycle(error_read_cycle(0, row, 0, CE_SLOT + CE_SLOTS - 1) + 12);
    irq_rule = IRQ_LOW;
  endtask

  task automatic test_cm_ce_irq();
    int frame;
    int row;
    int first;
    int last;
    int restart;
    int corrected;
    int held;
    int cleared;

    // one bit inverted in each word of the run and in the single words
    start_chip("tests/cases/workload", 1);
    for (int slot = CE_SLOT; slot < CE_SLOT + CE_SLOTS; slot++) image[1][slot][slot % 64] = ~image[1][slot][slot % 64];
    image[3][CE_TRIB][40] = ~image[3][CE_TRIB][40];
    image[0][CE_SLOT_OTHER][7] = ~image[0][CE_SLOT_OTHER][7];
    image[2][CE_TRIB_OTHER][63] = ~image[2][CE_TRIB_OTHER][63];
    corrected = 0;
    for (int index = 0; index < 4 * 512; index++) begin
      cm_update(index / 512, index % 512, image[index / 512][index % 512]);
      if (cm_status[index / 512][index % 512] == WORD_CORRECT) corrected++;
    end
    if (corrected != CE_SLOTS + 3) fail($sformatf("%0d corrected words in the images, expected %0d", corrected, CE_SLOTS + 3));
    load_count = load_count + 1;
    #1;

    // reset values and the new bits
    transfer(0, 16'h0000, 8);
    if (transfer_data[1] !== 8'h02 || transfer_data[6] !== 8'h00 || transfer_data[7] !== 8'h00) begin
      fail($sformatf("after power-up: REV 0x%02h, IRQ_STATUS 0x%02h, IRQ_EN 0x%02h", transfer_data[1], transfer_data[6],
                     transfer_data[7]));
    end
    ce_write(REG_IRQ_EN, 8'hFF);
    ce_expect(REG_IRQ_EN, 8'h3F, "IRQ_EN bits");
    ce_write(REG_IRQ_EN, IRQ_CM_CE);
    ce_expect(REG_IRQ_EN, IRQ_CM_CE, "IRQ_EN with CM_CE alone");
    ce_write(REG_IRQ_STATUS, 8'hFF);
    irq_rule = IRQ_HIGH;

    // map disabled: the corrected words of the active page are not seen
    wait_at(0, 4, 0);
    ce_expect(REG_IRQ_STATUS, 8'h00, "map disabled, page 0");
    ce_write(REG_COMMAND, COMMAND_SWAP);
    swap_rows(landed_cycle(), 0);
    ce_write(REG_CTRL, CTRL_MAP_EN);
    map_rows(landed_cycle(), 0, 1);
    frame = switch_frame(landed_cycle(), 0);

    // the ICM half starts a row before the ECM half
    slot_reads(ROWS * frame + 1);
    ce_expect_counts(IRQ_CM_CE, CE_SLOTS, 0, "ICM half alone");

    // enables
    irq_rule = IRQ_FREE;
    ce_write(REG_IRQ_EN, 8'h1F);
    irq_rule = IRQ_HIGH;
    ce_expect(REG_IRQ_STATUS, IRQ_CM_CE, "CM_CE masked");
    ce_write(REG_IRQ_EN, 8'h00);
    irq_rule = IRQ_FREE;
    ce_write(REG_IRQ_EN, IRQ_CM_CE);
    irq_rule = IRQ_LOW;

    // a write of 0 to bit 5 away from every read leaves it set
    wait_until(error_read_cycle(0, ROWS * frame + 3, 1, CE_TRIB) + 20, "write of the other bits");
    ce_write(REG_IRQ_STATUS, 8'h1F);
    ce_expect(REG_IRQ_STATUS, IRQ_CM_CE, "CM_CE after a write of 1 to the other bits");

    // clearing writes among the slot reads, one CCLK cycle later in its row each time
    held = 0;
    cleared = 0;
    for (int attempt = 0; attempt < CLEAR_ATTEMPTS; attempt++) begin
      row = ROWS * frame + 5 + attempt;
      wait_until(write_start(error_read_cycle(0, row, 0, CE_SLOT + CE_SLOTS / 2)), "clearing write");
      #(real'(attempt * cclk_period_ps) / 1000.0);
      irq_rule = IRQ_FREE;
      irq_high_cycles = 0;
      irq_high_run = 0;
      irq_high_longest = 0;
      irq_watch = 1;
      ce_write(REG_IRQ_STATUS, IRQ_CM_CE);
      wait_until(error_read_cycle(0, row, 0, CE_SLOT + CE_SLOTS - 1) + 12, "end of the slot reads");
      irq_watch = 0;
      irq_rule = IRQ_LOW;
      $display("%t  clearing write %0d: irq_n high for %0d CCLK cycles", $realtime, attempt, irq_high_cycles);
      if (irq_high_longest > 2) begin
        fail($sformatf("CM_CE cleared among the slot reads stayed clear for %0d CCLK cycles", irq_high_longest));
      end
      if (irq_high_cycles == 0) held++;
      else cleared++;
    end
    if (held == 0) fail("no clearing write met a corrected word and left CM_CE set");
    if (cleared == 0) fail("no clearing write among the slot reads cleared CM_CE");

    // ICM_CE saturated, and CM_CE still set by every read
    row = ROWS * frame + 11;
    ce_expect(REG_ICM_CE, 8'hFF, "ICM_CE saturated");
    wait_until(error_read_cycle(0, row, 1, CE_TRIB) + 20, "clear between two rows");
    irq_rule = IRQ_FREE;
    ce_write(REG_IRQ_STATUS, IRQ_CM_CE);
    ce_expect(REG_IRQ_STATUS, 8'h00, "CM_CE cleared between two rows' reads");
    slot_reads(row + 1);
    ce_expect(REG_IRQ_STATUS, IRQ_CM_CE, "CM_CE set again with ICM_CE at 0xFF");
    ce_expect(REG_ICM_CE, 8'hFF, "ICM_CE stays saturated");

    // the ICM half stops a row before the ECM half
    wait_at(frame + 1, 4, 0);
    ce_write(REG_CTRL, 8'h00);
    map_rows(landed_cycle(), 0, 0);
    frame = switch_frame(landed_cycle(), 0);
    row = ROWS * frame;
    wait_until(error_read_cycle(0, row, 1, CE_TRIB) + 20, "clear before the last ECM row");
    irq_rule = IRQ_FREE;
    for (int index = 0; index < 4; index++) transfer_data[index] = 8'h00;
    transfer(1, {8'h00, REG_ICM_CE}, 4);
    ce_write(REG_IRQ_STATUS, IRQ_CM_CE);
    wait_until(error_read_cycle(0, row + 1, 0, CE_SLOT) - 12, "ICM stop");
    wait_until(error_read_cycle(0, row + 1, 1, CE_TRIB) + 20, "last ECM row");
    irq_rule = IRQ_LOW;
    ce_expect_counts(IRQ_CM_CE, 0, 1, "ECM half alone");

    // soft resets keep the register file
    wait_at(frame, 3, 0);
    ce_write(REG_IRQ_EN, 8'h3F);
    core_reset(COMMAND_CORE_RST | COMMAND_LINE_RST, first, last);
    transfer(0, {8'h00, REG_IRQ_STATUS}, 2);
    if (transfer_data[0] !== IRQ_CM_CE || transfer_data[1] !== 8'h3F) begin
      fail($sformatf("after the soft resets: IRQ_STATUS 0x%02h, IRQ_EN 0x%02h", transfer_data[0], transfer_data[1]));
    end

    // rst_n clears both
    wait_at(frame, 5, 0);
    irq_rule = IRQ_FREE;
    pulse_reset(first, last);
    chip_reset_rows(first, last);
    irq_rule = IRQ_HIGH;
    restart = frame_after(last + 6);
    first_access();
    transfer(0, 16'h0000, 8);
    if (transfer_data[1] !== 8'h02 || transfer_data[6] !== 8'h00 || transfer_data[7] !== 8'h00) begin
      fail($sformatf("after rst_n: REV 0x%02h, IRQ_STATUS 0x%02h, IRQ_EN 0x%02h", transfer_data[1], transfer_data[6],
                     transfer_data[7]));
    end

    // back on page 1 with the map enabled
    ce_write(REG_IRQ_EN, IRQ_CM_CE);
    ce_write(REG_COMMAND, COMMAND_SWAP);
    swap_rows(landed_cycle(), restart);
    ce_write(REG_CTRL, CTRL_MAP_EN);
    map_rows(landed_cycle(), restart, 1);
    recover_rows(restart);
    frame = switch_frame(landed_cycle(), restart);
    slot_reads(ROWS * frame + 1);

    // RECOVERY
    // Mask CM_CE, load the standby page, swap, rewrite the new standby page, clear and unmask. The bench
    // writes only the words that differ from the host's copy.
    wait_at(frame, 3, 0);
    irq_rule = IRQ_FREE;
    ce_write(REG_IRQ_EN, 8'h00);
    irq_rule = IRQ_HIGH;
    host_rewrite(CE_SLOT_OTHER, 1, CE_TRIB_OTHER);
    ce_write(REG_COMMAND, COMMAND_SWAP);
    swap_rows(landed_cycle(), 0);
    frame = switch_frame(landed_cycle(), 0);
    wait_at(frame, 3, 0);
    ce_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE, "recovery swap done");
    ce_expect(REG_IRQ_STATUS, IRQ_CM_CE, "CM_CE masked during the recovery");
    host_rewrite(CE_SLOT, CE_SLOTS, CE_TRIB);
    for (int index = 0; index < 4; index++) transfer_data[index] = 8'h00;
    transfer(1, {8'h00, REG_ICM_CE}, 4);
    ce_write(REG_IRQ_STATUS, IRQ_CM_CE);
    ce_write(REG_IRQ_EN, IRQ_CM_CE);
    wait_cycle(lclk_count + 5 * COLUMNS);
    ce_expect_counts(8'h00, 0, 0, "five rows after the recovery");

    // the rewritten page taken back into use
    ce_write(REG_COMMAND, COMMAND_SWAP);
    swap_rows(landed_cycle(), 0);
    frame = switch_frame(landed_cycle(), 0);
    wait_at(frame + 1, 0, 0);
    ce_expect(REG_STATUS, STATUS_LOCKED | STATUS_MAP_ACTIVE | STATUS_ICM_PAGE | STATUS_ECM_PAGE, "rewritten page active");
    ce_expect_counts(8'h00, 0, 0, "rewritten page in use");
    wait_cycle(egress_end(ROWS * (frame + 1) + 1));
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_run);
    #(real'(WATCHDOG_FRAMES) * 125000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    int faults;
    judging = 0;
    faults = bench_errors + mismatch_count + u_spi.miso_faults + u_egress.fp_faults;
    $display("%t  %s: %0d egress bytes checked (%0d idle, %0d data), %0d frame pulses, %0d SPI transfers",
             $realtime, test_name, checked_bytes, u_egress.idle_bytes, u_egress.data_bytes, u_egress.fp_seen,
             u_spi.transfers);
    $display("FIGURE cycles %0d", cclk_count);
    if (faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench, %0d egress, %0d spi_miso faults in test=%s", bench_errors, mismatch_count,
               u_spi.miso_faults, test_name);
    end
    $finish;
  endtask

  // MAIN
  initial begin : main
    scoreboard_clear();
    set_source(-ROW_BASE, 0, SOURCE_EITHER);
    for (int port = 0; port < PORTS; port++) set_source(ROWS, port, SOURCE_DATA);
    set_egress(ROWS, EGRESS_DATA);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("align_depth=%d", align_depth));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int index = 0; index < test_name.len(); index++) random_state = random_state * 31 + 32'(test_name[index]);
    if (random_state == 0) random_state = 1;
    void'(next_random());

    cclk_period_ps = longint'(period_ns * 1000.0);
    lclk_period_ps = (4 * cclk_period_ps) / 3;
    cclk_origin_ps = 1000 + longint'(pick(0, int'(cclk_period_ps) - 1));
    lclk_origin_ps = 1000;
    core_lag = align_depth / 2 + 3;
    bench_n0 = 120 + pick(0, 120);
    for (int port = 0; port <= PORTS; port++) u_ingress.input_delay[port] = real'(pick(1000, 5800)) / 1000.0;
    $timeformat(-9, 3, " ns", 14);
    $display("%t  test=%s seed=%0d align_depth=%0d CCLK %0d ps, LCLK %0d ps, CCLK phase %0d ps, frame 0 at cycle %0d",
             $realtime, test_name, seed, align_depth, cclk_period_ps, lclk_period_ps, cclk_origin_ps - lclk_origin_ps,
             bench_n0);
    clocks_run = 1;

    // POWER-UP RESET
    // Asynchronous resets act only on an edge, in RTL as in the gate models, so rst_n starts high and
    // falls with spi_cs_n low. That also gives the shift reset (rst_n and not spi_cs_n) its falling edge.
    #2;
    reset_fell_at = $realtime;
    rst_n = 1'b0;
    #2;
    u_spi.deselect();

    case (test_name)
      "workload":        test_workload();
      "powerup":         test_powerup();
      "resets":          test_resets();
      "reset_cdc":       test_reset_cdc();
      "line_reset":      test_line_reset();
      "skew":            test_skew();
      "page_sel":        test_page_sel();
      "secded":          test_secded();
      "spi":             test_spi();
      "core_reset_swap": test_core_reset_swap();
      "cm_ce_irq":       test_cm_ce_irq();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
