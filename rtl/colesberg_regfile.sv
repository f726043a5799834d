// Control and status registers, error counters and the interrupt output.
module colesberg_regfile (
  input  logic       cclk,
  input  logic       cclk_rst_n,

  // ACCESS FROM THE SPI BRIDGE
  input  logic       reg_write,
  input  logic       reg_read,
  input  logic [7:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata,

  // STATUS AND EVENTS
  input  logic       timing_locked,
  input  logic       timing_relock,
  input  logic [3:0] align_locked,
  input  logic [3:0] align_slip,
  input  logic [3:0] port_in_frame,
  input  logic [3:0] port_lof,
  input  logic [3:0] egress_locked,
  input  logic [3:0] out_slip,
  input  logic       swap_pending,
  input  logic       icm_page,
  input  logic       ecm_page,
  input  logic       icm_map_active,
  input  logic       cm_refused,
  input  logic       icm_ce,
  input  logic       icm_ue,
  input  logic       ecm_ce,
  input  logic       ecm_ue,
  input  logic       core_reset_busy,
  input  logic       line_reset_busy,

  // CONTROLS
  output logic       map_enable,
  output logic       page_src,
  output logic       cm_raw,
  output logic       swap_request,
  output logic       core_reset_start,
  output logic       line_reset_start,
  output logic [7:0] idle_byte,
  output logic       idle_update,
  output logic       irq_n
);

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_REV        = 8'h01;
  localparam logic [7:0] ADDRESS_CTRL       = 8'h02;
  localparam logic [7:0] ADDRESS_COMMAND    = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h04;
  localparam logic [7:0] ADDRESS_LOCK       = 8'h05;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_IRQ_EN     = 8'h07;
  localparam logic [7:0] ADDRESS_IDLE       = 8'h08;
  localparam logic [7:0] ADDRESS_ICM_CE     = 8'h09;
  localparam logic [7:0] ADDRESS_ICM_UE     = 8'h0A;
  localparam logic [7:0] ADDRESS_ECM_CE     = 8'h0B;
  localparam logic [7:0] ADDRESS_ECM_UE     = 8'h0C;
  localparam logic [7:0] ADDRESS_PORT_ALARM = 8'h0D;

  localparam logic [7:0] VALUE_ID  = 8'hC5;
  localparam logic [7:0] VALUE_REV = 8'h02;

  logic [4:0] irq_event;          // CM_UE, LOF, SLIP, TIMING, REFUSED
  logic [7:0] alarm_event;
  logic [3:0] count_event;        // ICM_CE, ICM_UE, ECM_CE, ECM_UE
  logic [5:0] irq_status;         // CM_CE, then as irq_event
  logic [5:0] irq_enable;
  logic [7:0] port_alarm;
  logic [7:0] error_count [4];
  logic [5:0] irq_clear;
  logic [7:0] alarm_clear;
  logic [3:0] count_clear;
  logic       write_ctrl;
  logic       write_command;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_idle;
  logic       write_port_alarm;
  logic [7:0] read_value;

  // EVENT INPUT REGISTERS
  // Event pulses come from units across the die, so they are registered before they are used.
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      irq_event   <= 5'd0;
      alarm_event <= 8'd0;
      count_event <= 4'd0;
    end else begin
      irq_event   <= {cm_refused,
                      timing_relock,
                      (|align_slip) | (|out_slip),
                      |port_lof,
                      icm_ue | ecm_ue};
      alarm_event <= {out_slip, port_lof};
      count_event <= {ecm_ue, ecm_ce, icm_ue, icm_ce};
    end
  end

  // WRITE DECODE
  assign write_ctrl       = reg_write & (reg_addr == ADDRESS_CTRL);
  assign write_command    = reg_write & (reg_addr == ADDRESS_COMMAND);
  assign write_irq_status = reg_write & (reg_addr == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = reg_write & (reg_addr == ADDRESS_IRQ_EN);
  assign write_idle       = reg_write & (reg_addr == ADDRESS_IDLE);
  assign write_port_alarm = reg_write & (reg_addr == ADDRESS_PORT_ALARM);

  assign count_clear[0] = reg_write & (reg_addr == ADDRESS_ICM_CE);
  assign count_clear[1] = reg_write & (reg_addr == ADDRESS_ICM_UE);
  assign count_clear[2] = reg_write & (reg_addr == ADDRESS_ECM_CE);
  assign count_clear[3] = reg_write & (reg_addr == ADDRESS_ECM_UE);

  assign irq_clear   = write_irq_status ? reg_wdata[5:0] : 6'd0;
  assign alarm_clear = write_port_alarm ? reg_wdata : 8'd0;

  // CONTROL REGISTERS
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      map_enable  <= 1'b0;
      page_src    <= 1'b0;
      cm_raw      <= 1'b0;
      irq_enable  <= 6'd0;
      idle_byte   <= 8'hFF;
      idle_update <= 1'b0;
    end else begin
      if (write_ctrl) begin
        map_enable <= reg_wdata[0];
        page_src   <= reg_wdata[1];
        cm_raw     <= reg_wdata[2];
      end
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[5:0];
      end
      if (write_idle) begin
        idle_byte   <= reg_wdata;
        idle_update <= ~idle_update;
      end
    end
  end

  // COMMAND PULSES
  // A soft reset request while the same reset is busy is dropped here, so that page control and the
  // reset controller see the same requests.
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      swap_request     <= 1'b0;
      core_reset_start <= 1'b0;
      line_reset_start <= 1'b0;
    end else begin
      swap_request     <= write_command & reg_wdata[0];
      core_reset_start <= write_command & reg_wdata[1] & ~core_reset_busy;
      line_reset_start <= write_command & reg_wdata[2] & ~line_reset_busy;
    end
  end

  // STICKY STATUS
  // An event in the cycle of a clearing write leaves its bit set, so no event is lost.
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      irq_status <= 6'd0;
      port_alarm <= 8'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {count_event[0] | count_event[2], irq_event};
      port_alarm <= (port_alarm & ~alarm_clear) | alarm_event;
    end
  end

  // ERROR COUNTERS
  // A clearing write wins over an error in the same cycle, which is then not counted.
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      for (int counter = 0; counter < 4; counter++) begin
        error_count[counter] <= 8'd0;
      end
    end else begin
      for (int counter = 0; counter < 4; counter++) begin
        if (count_clear[counter]) begin
          error_count[counter] <= 8'd0;
        end else if (count_event[counter] && error_count[counter] != 8'hFF) begin
          error_count[counter] <= error_count[counter] + 8'd1;
        end
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= ~|(irq_status & irq_enable);
    end
  end

  // READ
  always_comb begin
    case (reg_addr)
      ADDRESS_ID:         read_value = VALUE_ID;
      ADDRESS_REV:        read_value = VALUE_REV;
      ADDRESS_CTRL:       read_value = {5'd0, cm_raw, page_src, map_enable};
      ADDRESS_STATUS:     read_value = {1'b0,
                                        line_reset_busy,
                                        core_reset_busy,
                                        timing_locked,
                                        icm_map_active,
                                        swap_pending,
                                        ecm_page,
                                        icm_page};
      ADDRESS_LOCK:       read_value = {egress_locked, port_in_frame & align_locked};
      ADDRESS_IRQ_STATUS: read_value = {2'd0, irq_status};
      ADDRESS_IRQ_EN:     read_value = {2'd0, irq_enable};
      ADDRESS_IDLE:       read_value = idle_byte;
      ADDRESS_ICM_CE:     read_value = error_count[0];
      ADDRESS_ICM_UE:     read_value = error_count[1];
      ADDRESS_ECM_CE:     read_value = error_count[2];
      ADDRESS_ECM_UE:     read_value = error_count[3];
      ADDRESS_PORT_ALARM: read_value = port_alarm;
      default:            read_value = 8'd0;
    endcase
  end

  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      reg_rdata <= 8'd0;
    end else if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
