kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

# The chip's ports sit on their bond pads on TopMetal2, and a routing top layer
# counts ports, so signal routing on Metal1 to Metal5 is held by the goals on
# the signal wire length of TopMetal1 and TopMetal2 below.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 9.6

# CLOCKS, FUNCTIONAL
[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 9.645
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = "egr_clk"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Any other functional clock, such as one generated inside, takes the larger share.
[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.386]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# CLOCKS, SCAN CAPTURE
# Optional until the capture mode is added, then binding.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# INGRESS BUS
[[timing.port]]
name = ["ing_data*", "ing_fp"]
modes = ["func"]
input_ns = [1.0, 5.8]
against = "pin"

# EGRESS BUS, AGAINST THE FORWARDED CLOCK
[[timing.port]]
name = ["egr_data*", "egr_fp"]
modes = ["func"]
output_ns = [-1.0, 5.1]
against = "pin"

# SPI
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

# TESTER, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# TESTER, SCAN CAPTURE
# The tester changes its inputs at least 1 ns after the capture edge, as the
# line bus does, and samples outputs 10 ns before the next edge.
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
optional = true

# BOARD DRIVERS AND LOADS, IN EVERY MODE
# The 10 pF load is the egress bus's. The SPI and interrupt outputs drive one
# host pin and a short trace on the same card.
[[timing.port]]
name = ["spi_miso", "irq_n"]
load_ff = 8000.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_vt15_delivered"
min = 1344

# OUTLINE, FIXED AT RTL FREEZE
# 2584.8 x 3900 um: the core width for 52% routed utilization, the height set
# by the west and east pad columns.
[[goal]]
figure = "die_area_um2"
max = 10080721

# SIGNAL ROUTING ON METAL1 TO METAL5
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0
