# EGRESS BUS
# With both corners in one session the forwarded clock's latency mixes
# them, so repair would chase egress misses that no single corner has.
# port_timing.tcl judges these ports one corner at a time, and clock.tcl
# sets their data delay from it.
set_false_path -to [get_ports {egr_data[*] egr_fp}]

# SCAN INPUTS
# Chain k shifts in from ing_data[k] on its own clock, with no input delay
# at the tester, so repair sees the hold side of each scan input here.
set cclk_scan_inputs {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend cclk_scan_inputs "ing_data\[$chain\]"
}
# The lclk chains' inputs and ing_fp also have no input delay at the tester,
# against 1.0 ns in functional mode, so their hold side is repaired at 0 ns.
set_input_delay -clock lclk -min 0.0 [get_ports {ing_data[10] ing_data[11] ing_data[12] ing_data[13] ing_data[14] ing_fp}]
set_input_delay -clock cclk -min 0.0 -add_delay [get_ports $cclk_scan_inputs]
set_input_delay -clock spi_sclk -min 0.0 -add_delay [get_ports {ing_data[15]}]
# The bus pads reach cclk and spi_sclk flops only as scan inputs, which
# scan_en holds off in functional mode. Their lclk timing is cut here so
# that repair can give them the hold delay that shift needs.
set_false_path -from [get_clocks lclk] -through [get_ports $cclk_scan_inputs] -to [get_clocks cclk]
set_false_path -from [get_clocks lclk] -through [get_ports {ing_data[15]}] -to [get_clocks spi_sclk]

# SPI INPUTS IN SHIFT MODE
# The tester drives spi_mosi and spi_cs_n against the rising spi_sclk edge
# with no input delay, where the host drives them on the falling edge, so
# repair sees their hold side here as well.
set_input_delay -clock spi_sclk -min 0.0 -add_delay [get_ports {spi_mosi spi_cs_n}]

# Scan capture's port budgets are covered by the functional constraints and the lines above.
