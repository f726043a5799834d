// SRAM access counts per core row, bound to the SRAM wrappers and to the core.
module colesberg_access_monitor #(
  parameter int PORTS = 2          // 2: port A writes and port B reads, 1: one port, 0: row lines only
) (
  input logic clk,
  input logic a_men,
  input logic a_wen,
  input logic a_ren,
  input logic b_men,
  input logic b_wen,
  input logic b_ren
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROW_CYCLES = 1440;

  // ROW AND MAP STATE OF THE DESIGN
  // Values read at a clock edge are those before the edge, so an edge belongs to the cycle that it ends.
  wire       row_last   = colesberg_core.u_timing.last_cycle;
  wire       row_load   = colesberg_core.u_timing.load;
  wire [3:0] frame_row  = colesberg_core.u_timing.row;
  wire       locked     = colesberg_core.timing_locked;
  wire       icm_active = colesberg_core.icm_map_active;
  wire       ecm_active = colesberg_core.ecm_map_active;
  wire       icm_page   = colesberg_core.icm_page;
  wire       ecm_page   = colesberg_core.ecm_page;

  // NAMES
  string inst;
  string port_name [2];

  // %m may name a block inside the monitor, so the path is cut before the monitor's own name.
  initial begin
    string path;
    path = $sformatf("%m");
    inst = path;
    for (int position = path.len() - 17; position >= 0; position--) begin
      if (path.substr(position, position + 16) == ".u_access_monitor") begin
        inst = path.substr(0, position - 1);
        break;
      end
    end
    port_name[0] = (PORTS == 1) ? "rw" : "wr";
    port_name[1] = "rd";
  end

  // COUNTERS
  // Per port: enabled edges, and among them reads (REN without WEN) and writes (WEN).
  longint row_index = 0;
  int     row_cycles = 0;
  string  row_start = "reset";
  bit     row_locked = 1;
  int     count [2] = '{0, 0};
  int     reads [2] = '{0, 0};
  int     writes [2] = '{0, 0};
  longint total_count [2] = '{0, 0};
  longint total_reads [2] = '{0, 0};
  longint total_writes [2] = '{0, 0};
  longint total_edges = 0;
  bit     previous_locked = 0;
  bit     previous_full = 0;
  bit     previous_icm = 0;
  bit     previous_ecm = 0;

  function automatic void take(int port, logic men, logic wen, logic ren);
    if (men !== 1'b1) return;
    count[port]++;
    total_count[port]++;
    if (wen === 1'b1) begin
      writes[port]++;
      total_writes[port]++;
    end else if (ren === 1'b1) begin
      reads[port]++;
      total_reads[port]++;
    end
  endfunction

  // A row is full when it ran from cycle 0 to cycle 1439 with the timing locked throughout. It is steady
  // when it is full, the row before was full too, and both map halves had one state for the
  // pipelines started in both rows, since each pipeline runs a few cycles into the next row.
  function automatic void end_row(string row_end, bit icm_now, bit ecm_now, bit [3:0] frame_row_now,
                                  bit icm_page_now, bit ecm_page_now);
    bit full;
    bit steady;
    bit map_on;
    full = row_start == "zero" && row_end == "row" && row_cycles == ROW_CYCLES && row_locked;
    steady = full && previous_full && icm_now == ecm_now && previous_icm == icm_now && previous_ecm == ecm_now;
    map_on = icm_now && ecm_now;
    if (PORTS == 0) begin
      $write("ROW row=%0d frame_row=%0d cycles=%0d start=%s end=%s locked=%0d ", row_index, frame_row_now, row_cycles,
             row_start, row_end, row_locked);
      $display("icm_active=%0d ecm_active=%0d icm_page=%0d ecm_page=%0d map_on=%0d steady=%0d", icm_now, ecm_now,
               icm_page_now, ecm_page_now, map_on, steady);
    end
    for (int port = 0; port < PORTS; port++) begin
      $display("ACCESS row=%0d inst=%s port=%s count=%0d reads=%0d writes=%0d map_on=%0d steady=%0d", row_index, inst,
               port_name[port], count[port], reads[port], writes[port], map_on, steady);
      count[port] = 0;
      reads[port] = 0;
      writes[port] = 0;
    end
    previous_locked = row_locked;
    previous_full = full;
    previous_icm = icm_now;
    previous_ecm = ecm_now;
    row_index++;
    row_cycles = 0;
    row_locked = 1;
  endfunction

  always @(posedge clk) begin
    row_cycles++;
    total_edges++;
    if (locked !== 1'b1) row_locked = 0;
    if (PORTS >= 1) take(0, a_men, a_wen, a_ren);
    if (PORTS >= 2) take(1, b_men, b_wen, b_ren);
    if (row_load === 1'b1) begin
      end_row("load", icm_active, ecm_active, frame_row, icm_page, ecm_page);
      row_start = "load";
    end else if (row_last === 1'b1) begin
      end_row("row", icm_active, ecm_active, frame_row, icm_page, ecm_page);
      row_start = "zero";
    end
  end

  // PIN DUTY AND DENSITY
  // Time high and toggles of each enable pin from time 0, as sign-off's activity counts them.
  logic [5:0] pins;
  logic [5:0] pins_last = '0;
  realtime    high_time [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  realtime    high_since [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  longint     toggles [6] = '{0, 0, 0, 0, 0, 0};
  longint     high_edges [6] = '{0, 0, 0, 0, 0, 0};
  string      pin_name [6] = '{"A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"};

  assign pins = {b_ren, b_wen, b_men, a_ren, a_wen, a_men};

  always @(pins) begin
    for (int pin = 0; pin < 6; pin++) begin
      if (pins[pin] !== pins_last[pin]) begin
        if (pins_last[pin] === 1'b1) high_time[pin] += $realtime - high_since[pin];
        if (pins[pin] === 1'b1) high_since[pin] = $realtime;
        toggles[pin]++;
      end
    end
    pins_last = pins;
  end

  always @(posedge clk) begin
    for (int pin = 0; pin < 6; pin++) begin
      if (pins[pin] === 1'b1) high_edges[pin]++;
    end
  end

  // TOTALS
  final begin
    realtime window;
    realtime high;
    end_row("final", icm_active, ecm_active, frame_row, icm_page, ecm_page);
    window = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      $display("ACCESS_TOTAL inst=%s port=%s count=%0d reads=%0d writes=%0d edges=%0d", inst, port_name[port],
               total_count[port], total_reads[port], total_writes[port], total_edges);
    end
    for (int pin = 0; pin < 3 * PORTS; pin++) begin
      high = high_time[pin] + ((pins_last[pin] === 1'b1) ? window - high_since[pin] : 0.0);
      $display("PIN inst=%s pin=%s duty=%.6f density=%.6g high_edges=%0d edges=%0d window_ns=%.3f", inst,
               pin_name[pin], (window > 0.0) ? high / window : 0.0,
               (window > 0.0) ? toggles[pin] / (window * 1.0e-9) : 0.0, high_edges[pin], total_edges, window);
    end
  end

endmodule

// BINDINGS
// Every instance of a wrapper gets a monitor on its macro's enable pins.
bind colesberg_sram_2p512x32 colesberg_access_monitor #(
  .PORTS (2)
) u_access_monitor (
  .clk   (clk),
  .a_men (u_macro.A_MEN),
  .a_wen (u_macro.A_WEN),
  .a_ren (u_macro.A_REN),
  .b_men (u_macro.B_MEN),
  .b_wen (u_macro.B_WEN),
  .b_ren (u_macro.B_REN)
);

bind colesberg_sram_2p1024x32 colesberg_access_monitor #(
  .PORTS (2)
) u_access_monitor (
  .clk   (clk),
  .a_men (u_macro.A_MEN),
  .a_wen (u_macro.A_WEN),
  .a_ren (u_macro.A_REN),
  .b_men (u_macro.B_MEN),
  .b_wen (u_macro.B_WEN),
  .b_ren (u_macro.B_REN)
);

bind colesberg_sram_1p512x64 colesberg_access_monitor #(
  .PORTS (1)
) u_access_monitor (
  .clk   (clk),
  .a_men (u_macro.A_MEN),
  .a_wen (u_macro.A_WEN),
  .a_ren (u_macro.A_REN),
  .b_men (1'b0),
  .b_wen (1'b0),
  .b_ren (1'b0)
);

// One monitor in the core prints the row lines.
bind colesberg_core colesberg_access_monitor #(
  .PORTS (0)
) u_access_monitor (
  .clk   (cclk),
  .a_men (1'b0),
  .a_wen (1'b0),
  .a_ren (1'b0),
  .b_men (1'b0),
  .b_wen (1'b0),
  .b_ren (1'b0)
);
