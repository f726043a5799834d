# CLOCKS
create_clock -name cclk -period 9.645 [get_ports cclk]
create_clock -name lclk -period 12.86 [get_ports lclk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# The egress clock is lclk forwarded through an output pad, and the egress
# budgets count from it at the egr_clk pin.
create_generated_clock -name egr_clk -source [get_ports lclk] -divide_by 1 [get_ports egr_clk]

set_clock_uncertainty -setup 0.29 [get_clocks cclk]
set_clock_uncertainty -setup 0.386 [get_clocks {lclk egr_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks {cclk lclk egr_clk spi_sclk}]

# MODE
# Functional mode: the scan muxes, reset bypasses and clock-gate test pins are off.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::colesberg_scan_enable_free]} {
  # Functional mode: every scan flop takes its functional input.
  set_case_analysis 0 [get_ports scan_en]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# The egress bus and egr_clk drive 10 pF; spi_miso and irq_n drive one host pin
# and a short trace on the same card.
set_load 10.0 [all_outputs]
set_load 8.0 [get_ports {spi_miso irq_n}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# INGRESS BUS (LCLK AT THE PIN)
set ingress_ports [get_ports {ing_data[*] ing_fp}]
set_input_delay -clock lclk -max 5.8 $ingress_ports
set_input_delay -clock lclk -min 1.0 $ingress_ports

# EGRESS BUS (FORWARDED CLOCK AT THE PIN)
set egress_ports [get_ports {egr_data[*] egr_fp}]
set_output_delay -clock egr_clk -max 5.1 $egress_ports
set_output_delay -clock egr_clk -min -1.0 $egress_ports

# SPI
# The master drives MOSI and CS on the falling edge and samples MISO on the rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
# The falling spi_cs_n turns the MISO driver on. The master does not sample MISO
# at the first rising edge of a transfer, so the enable is timed to the second,
# which leaves 67 ns from the latest spi_cs_n to the master's setup. The
# testbench's SPI master allows the enable those 67 ns and checks MISO from the
# second rising edge on.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# The hold check of the enable path stays on its first edge.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# ASYNCHRONOUS PINS
# rst_n asserts asynchronously and is released through the reset synchronizers, so only its spread is bounded.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so the hold side of its bound is cut.
set_false_path -hold -from [get_ports rst_n]
# page_sel enters a two-flop synchronizer and may change only in rows 0 to 3,
# far from its sampling point. Its input delay only names the clock that
# samples it, and the bound below replaces the setup check.
set_input_delay -clock cclk 0.0 [get_ports page_sel]
# page_sel is asynchronous to cclk, so only its spread is bounded.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports page_sel]
# page_sel is asynchronous, so the hold side of its bound is cut.
set_false_path -hold -from [get_ports page_sel]
# irq_n is a level that the host reads without a clock, so only the delay from its CCLK register is bounded.
set_max_delay 9.6 -to [get_ports irq_n]

# CLOCK CROSSINGS
# cclk and lclk meet in the alignment and output FIFOs, the reset handshakes
# and the status bits; cclk and spi_sclk in the SPI handoff. The lclk bus
# pads also reach the scan inputs of chains 0 to 9 (cclk) and of chain 15
# (spi_sclk), which scan_en holds off in this mode. Each crossing is bounded
# to one CCLK period, and its hold side is cut because the clocks have no
# phase relation.
foreach {launch capture} {lclk cclk cclk lclk spi_sclk cclk cclk spi_sclk lclk spi_sclk} {
  # Asynchronous crossing: synchronizers, Gray pointers and held words.
  set_max_delay 9.6 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous crossing: no hold relation between the clocks.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ASYNCHRONOUS CLEARS
# Sign-off, like OpenSTA by default, times no path through a flop's clear-to-output arc. An
# analysis that does (sta_preset_clear_arcs_enabled) needs the exceptions below, and with them
# scripts/clear_arcs.sh reports every path through a clear in this mode.
# rst_n falling asserts every reset asynchronously and the board holds it low for at least 16 LCLK
# cycles, so nothing that it reaches through a clear needs a bound. Its rise, the release, keeps
# its recovery and removal checks at every clear pin and the bound above.
set_false_path -fall_from [get_ports rst_n]
# spi_cs_n clears the SPI transfer flag, a single level into a two-flop CCLK synchronizer, whose
# delay bounds nothing that the design relies on, so its clear-to-output arc is disabled and the
# pin's 40 ns input delay against spi_sclk does not enter the crossing bound.
set_disable_timing -from RESET_B -to Q [get_cells -of_objects [get_pins {u_core.spi_clocked*/RESET_B}]]
# spi_cs_n high also clears the SPI shift logic and the MISO register. It rises only after the
# last spi_sclk edge of a transfer, no spi_sclk edge comes before it has fallen again (200 ns
# later at least), the MISO driver is off while it is high, and its fall leaves these outputs as
# they are, so their clear-to-output arcs are disabled.
set_disable_timing -from RESET_B -to Q [get_cells -of_objects [get_pins {spi_miso_core*/RESET_B u_core.u_spi_slave.bit_count*/RESET_B u_core.u_spi_slave.byte_index*/RESET_B u_core.u_spi_slave.shift_in*/RESET_B u_core.u_spi_slave.transfer_valid*/RESET_B u_core.u_spi_slave.command_*/RESET_B u_core.u_spi_slave.address*/RESET_B u_core.u_spi_slave.transmit_data*/RESET_B}]]
# In functional mode each reset synchronizer's second flop falls only through its clear by rst_n,
# never at a clock edge (proved by scripts/reset_sync_proof.sh), so no falling edge leaves it
# through the clock-to-output arc.
set_false_path -fall_through [get_pins {u_core.u_reset_ctrl.u_cclk_reset_sync.held*/Q u_core.u_reset_ctrl.u_lclk_reset_sync.held*/Q}]
