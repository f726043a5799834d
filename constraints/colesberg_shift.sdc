# CLOCKS
create_clock -name cclk -period 40.0 [get_ports cclk]
create_clock -name lclk -period 40.0 [get_ports lclk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# The egress clock pad still forwards lclk while scan shifts.
create_generated_clock -name egr_clk -source [get_ports lclk] -divide_by 1 [get_ports egr_clk]

set_clock_uncertainty -setup 1.2 [get_clocks {cclk lclk egr_clk spi_sclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {cclk lclk egr_clk spi_sclk}]

# MODE
# Scan shift: the scan muxes drive the bus pads, resets come from rst_n and the clock gates are open.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# TESTER PORTS, BY CHAIN CLOCK
# Chains 0 to 9 shift on cclk, 10 to 14 on lclk and 15 on spi_sclk. Chain k
# enters on ing_data[k] and leaves on egr_data[k].
set cclk_inputs {}
set cclk_outputs {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend cclk_inputs "ing_data\[$chain\]"
  lappend cclk_outputs "egr_data\[$chain\]"
}
set lclk_inputs {ing_fp}
set lclk_outputs {egr_fp}
for {set chain 10} {$chain < 32} {incr chain} {
  if {$chain == 15} {
  continue
  }
  lappend lclk_inputs "ing_data\[$chain\]"
  lappend lclk_outputs "egr_data\[$chain\]"
}
set spi_inputs {ing_data[15] spi_mosi spi_cs_n}
set spi_outputs {egr_data[15] spi_miso}

set_input_delay -clock cclk -max 10.0 [get_ports $cclk_inputs]
set_input_delay -clock cclk -min 0.0 [get_ports $cclk_inputs]
set_input_delay -clock lclk -max 10.0 [get_ports $lclk_inputs]
set_input_delay -clock lclk -min 0.0 [get_ports $lclk_inputs]
set_input_delay -clock spi_sclk -max 10.0 [get_ports $spi_inputs]
set_input_delay -clock spi_sclk -min 0.0 [get_ports $spi_inputs]

set_output_delay -clock cclk -max 10.0 [get_ports $cclk_outputs]
set_output_delay -clock cclk -min 0.0 [get_ports $cclk_outputs]
set_output_delay -clock lclk -max 10.0 [get_ports $lclk_outputs]
set_output_delay -clock lclk -min 0.0 [get_ports $lclk_outputs]
set_output_delay -clock spi_sclk -max 10.0 [get_ports $spi_outputs]
set_output_delay -clock spi_sclk -min 0.0 [get_ports $spi_outputs]

# ASYNCHRONOUS PINS
# rst_n reaches every flop directly in test mode and is held by the tester while scan shifts, so only its spread is bounded.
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
# and the status bits; cclk and spi_sclk in the SPI handoff. lclk and
# spi_sclk never meet. Each crossing is bounded to one CCLK period, and its
# hold side is cut because the clocks have no phase relation.
foreach {launch capture} {lclk cclk cclk lclk spi_sclk cclk cclk spi_sclk} {
  # Asynchronous crossing: the shift clocks are separate tester channels, and no chain crosses a domain.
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
