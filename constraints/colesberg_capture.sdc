# CLOCKS
create_clock -name cclk -period 40.0 [get_ports cclk]
create_clock -name lclk -period 40.0 [get_ports lclk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# The egress clock pad forwards lclk in capture as well.
create_generated_clock -name egr_clk -source [get_ports lclk] -divide_by 1 [get_ports egr_clk]

set_clock_uncertainty -setup 1.2 [get_clocks {cclk lclk egr_clk spi_sclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {cclk lclk egr_clk spi_sclk}]

# MODE
# Scan capture: the scan muxes drive the bus pads, resets come from rst_n and the clock gates are open.
set_case_analysis 1 [get_ports test_mode]
# Scan capture: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# TESTER INPUTS
# With scan_en low every bus pad reaches only the lclk input registers. The
# tester changes its inputs at least 1 ns after the capture edge, as the line
# bus does.
set ingress_ports [get_ports {ing_data[*] ing_fp}]
set_input_delay -clock lclk -max 10.0 $ingress_ports
set_input_delay -clock lclk -min 1.0 $ingress_ports

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 10.0 $spi_inputs
set_input_delay -clock spi_sclk -min 1.0 $spi_inputs

# TESTER OUTPUTS, BY CHAIN CLOCK
# Chain k leaves on egr_data[k] while test_mode is high: chains 0 to 9 on
# cclk, 10 to 14 on lclk and 15 on spi_sclk.
set cclk_outputs {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend cclk_outputs "egr_data\[$chain\]"
}
set lclk_outputs {egr_fp}
for {set chain 10} {$chain < 32} {incr chain} {
  if {$chain == 15} {
    continue
  }
  lappend lclk_outputs "egr_data\[$chain\]"
}
set spi_outputs {egr_data[15] spi_miso}

set_output_delay -clock cclk -max 10.0 [get_ports $cclk_outputs]
set_output_delay -clock cclk -min 0.0 [get_ports $cclk_outputs]
set_output_delay -clock lclk -max 10.0 [get_ports $lclk_outputs]
set_output_delay -clock lclk -min 0.0 [get_ports $lclk_outputs]
set_output_delay -clock spi_sclk -max 10.0 [get_ports $spi_outputs]
set_output_delay -clock spi_sclk -min 0.0 [get_ports $spi_outputs]

# ASYNCHRONOUS PINS
# rst_n reaches every flop directly in test mode and the tester holds it inactive through a capture, so only its spread is bounded.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so the hold side of its bound is cut.
set_false_path -hold -from [get_ports rst_n]
# page_sel enters a two-flop synchronizer. Its input delay only names the
# clock that samples it, and the bound below replaces the setup check.
set_input_delay -clock cclk 0.0 [get_ports page_sel]
# page_sel is asynchronous to cclk, so only its spread is bounded.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports page_sel]
# page_sel is asynchronous, so the hold side of its bound is cut.
set_false_path -hold -from [get_ports page_sel]
# irq_n is a level that the host reads without a clock, so only the delay from its CCLK register is bounded.
set_max_delay 9.6 -to [get_ports irq_n]

# CLOCK CROSSINGS
# cclk and lclk meet in the alignment and output FIFOs, the reset handshakes
# and the status bits; cclk and spi_sclk in the SPI handoff. The bus pads
# reach chain 15's scan input only while scan_en is high, so lclk and
# spi_sclk never meet here. The tester pulses one clock domain per capture,
# never both sides of a crossing, so no crossing launches and captures in the
# same capture. Each crossing is still bounded to one CCLK period, with its
# hold side cut.
foreach {launch capture} {lclk cclk cclk lclk spi_sclk cclk cclk spi_sclk} {
  # Asynchronous crossing: only one side is clocked in a capture.
  set_max_delay 9.6 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous crossing: no hold relation between the clocks.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# With test_mode high every clear comes from rst_n, so spi_cs_n clears nothing
# and reaches no CCLK flop.

# ASYNCHRONOUS CLEARS
# Sign-off, like OpenSTA by default, times no path through a flop's clear-to-output arc. An
# analysis that does (sta_preset_clear_arcs_enabled) needs the exception below, and with it
# scripts/clear_arcs.sh reports every path through a clear in this mode.
# With test_mode high rst_n clears every flop directly. Its fall asserts every reset
# asynchronously and the tester holds it high through shift and capture, so nothing that it
# reaches through a clear needs a bound. Its rise, the release, keeps its recovery and removal
# checks at every clear pin and the bound above.
set_false_path -fall_from [get_ports rst_n]
