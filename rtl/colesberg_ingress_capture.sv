// Ingress input registers, reference counter, per-port framers and alignment FIFOs.
module colesberg_ingress_capture #(
  parameter int ALIGN_DEPTH = 64
) (
  input  logic            lclk,
  input  logic            cclk,
  input  logic            test_mode,
  input  logic            scan_en,         // from the pad; 0 in functional mode
  input  logic            lclk_rst_n,      // rst_n only
  input  logic            line_rst_n,
  input  logic            fifo_lclk_rst_n,
  input  logic            fifo_cclk_rst_n,
  input  logic            cclk_rst_n,
  input  logic            ing_fp,          // from the pad
  input  logic [31:0]     ing_data,        // from the pads
  input  logic            fifo_rd_strobe,  // CCLK, from the timing unit
  input  logic            frame_read,      // CCLK
  input  logic            hold_window,     // CCLK
  output logic [3:0][7:0] align_byte,      // CCLK, byte taken by the previous cycle's strobe
  output logic [3:0]      align_locked,    // CCLK, qualifies align_byte
  output logic [3:0]      align_slip,      // CCLK pulse
  output logic [3:0]      port_in_frame,   // CCLK level
  output logic [3:0]      port_lof,        // CCLK pulse
  output logic            anchor_toggle,   // LCLK register, to the timing unit's synchronizer
  output logic            frame_pulse      // LCLK, captured ing_fp, to the egress framer
);

  localparam int FRAME_CYCLES = 9720;
  localparam int READ_OFFSET  = ALIGN_DEPTH / 2;
  localparam int ANCHOR_REF   = READ_OFFSET + 2;

  // INPUT REGISTERS
  logic [31:0] data_q;
  logic        fp_q;

  // While scan shifts, ing_data[k] is chain k's scan input on the chain's own clock, which for
  // most chains is not lclk. The functional inputs of these registers are held at 0 then, so that
  // no tester-driven bus pad reaches a register of another clock through a deselected input.
  // In functional and capture mode (scan_en low) the pads pass unchanged.
  always_ff @(posedge lclk) begin
    data_q <= ing_data & {32{!scan_en}};
  end

  always_ff @(posedge lclk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      fp_q <= 1'b0;
    end else begin
      fp_q <= ing_fp;
    end
  end

  assign frame_pulse = fp_q;

  // REFERENCE COUNTER
  // ref_count is 0 in the cycle in which the framers' first byte register holds column 0 of a port
  // with zero skew, two cycles after ing_fp is high at its pad. Framing and the anchor wait for
  // the first frame pulse after reset, so that a free-running count never places the core timing.
  logic [13:0] ref_count;
  logic        ref_valid;

  always_ff @(posedge lclk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      ref_count <= '0;
      ref_valid <= 1'b0;
    end else begin
      if (fp_q || ref_count == 14'(FRAME_CYCLES - 1)) begin
        ref_count <= '0;
      end else begin
        ref_count <= ref_count + 1'b1;
      end
      if (fp_q) begin
        ref_valid <= 1'b1;
      end
    end
  end

  // ANCHOR
  // anchor_toggle flips at the lclk edge at which ref_count steps from ANCHOR_REF - 1 to
  // ANCHOR_REF (ALIGN_DEPTH/2 + 2, so 26 at depth 48), which is the start of LCLK cycle
  // ANCHOR_REF + 2 counted from the cycle in which ing_fp is high at its pad.
  // The timing unit passes it through colesberg_sync, and the first CCLK cycle in which the
  // synchronizer output differs from its value in the cycle before must be core cycle 0 of row 0,
  // so frame_read is high 18 cycles later. Both skew ends then keep about 2 CCLK cycles of
  // margin in the alignment FIFOs, so a placement up to two cycles earlier or later still works.
  // The toggle is reset by rst_n alone. A soft line reset that cleared it would hand the
  // core a false anchor at the wrong time, and the core timing would relock.
  logic anchor_q;

  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      anchor_q <= 1'b0;
    end else if (ref_valid && !fp_q && ref_count == 14'(ANCHOR_REF - 1)) begin
      anchor_q <= !anchor_q;
    end
  end

  assign anchor_toggle = anchor_q;

  // PORTS
  logic [3:0] in_frame;
  logic [3:0] frame_lost;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [8:0] frame_data;

    colesberg_framer #(
      .ALIGN_DEPTH (ALIGN_DEPTH)
    ) u_framer (
      .lclk       (lclk),
      .line_rst_n (line_rst_n),
      .line_byte  (data_q[8*p+7:8*p]),
      .ref_count  (ref_count),
      .ref_valid  (ref_valid),
      .frame_data (frame_data),
      .in_frame   (in_frame[p]),
      .frame_lost (frame_lost[p])
    );

    colesberg_align_fifo #(
      .DEPTH (ALIGN_DEPTH)
    ) u_align_fifo (
      .lclk            (lclk),
      .cclk            (cclk),
      .test_mode       (test_mode),
      .fifo_lclk_rst_n (fifo_lclk_rst_n),
      .fifo_cclk_rst_n (fifo_cclk_rst_n),
      .write_data      (frame_data),
      .fifo_rd_strobe  (fifo_rd_strobe),
      .frame_read      (frame_read),
      .hold_window     (hold_window),
      .align_byte      (align_byte[p]),
      .align_locked    (align_locked[p]),
      .align_slip      (align_slip[p])
    );
  end

  // STATUS CROSSINGS
  // A lost-frame pulse becomes a toggle, and both ends are cleared by every reset, so that a
  // reset never shows up as an event.
  logic [3:0] lost_toggle;
  logic [3:0] lost_toggle_sync;
  logic [3:0] lost_toggle_seen;

  always_ff @(posedge lclk or negedge fifo_lclk_rst_n) begin
    if (!fifo_lclk_rst_n) begin
      lost_toggle <= '0;
    end else begin
      lost_toggle <= lost_toggle ^ frame_lost;
    end
  end

  colesberg_sync #(
    .WIDTH (4)
  ) u_lost_sync (
    .clk   (cclk),
    .rst_n (fifo_cclk_rst_n),
    .d     (lost_toggle),
    .q     (lost_toggle_sync)
  );

  always_ff @(posedge cclk or negedge fifo_cclk_rst_n) begin
    if (!fifo_cclk_rst_n) begin
      lost_toggle_seen <= '0;
      port_lof         <= '0;
    end else begin
      lost_toggle_seen <= lost_toggle_sync;
      port_lof         <= lost_toggle_sync ^ lost_toggle_seen;
    end
  end

  colesberg_sync #(
    .WIDTH (4)
  ) u_in_frame_sync (
    .clk   (cclk),
    .rst_n (cclk_rst_n),
    .d     (in_frame),
    .q     (port_in_frame)
  );

endmodule
