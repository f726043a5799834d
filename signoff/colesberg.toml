include = "signoff/colesberg.limits.toml"
design = "design.json"
patience = 6

[vars]
results = "build/flow/results/ihp-sg13g2/colesberg/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/colesberg_final.gds"

# CORNERS
# The pads' Liberty comes with each corner of the kit's cells.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/colesberg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colesberg_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/colesberg_capture.sdc"]

# MEMORIES
# The flow and sign-off read the run-time LEF copies that flow/colesberg/sram_lef.py makes,
# with a gate area on every input pin.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/flow/sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lef = "build/flow/sram_lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/flow/sram_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# PADS
# The board's 10 pF (egress bus and egr_clk) and 8 pF (spi_miso and irq_n) lie above the output
# pads' Liberty max_capacitance, though their tables reach 10 pF (tri-state) and 30 pF (30 mA
# output), so the outside pins are held to the tables.
[[timing.macro_pin]]
name = ["u_pad_egr_data*/pad", "u_pad_egr_fp/pad", "u_pad_egr_clk/pad", "u_pad_irq_n/pad", "u_pad_spi_miso/pad"]
reason = "a pad's outside pin drives the board's 10 pF or 8 pF, beyond Liberty's max_capacitance but within its tables"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after global placement; in functional mode scan_en and test_mode are 0"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "synchroniser"
from = ["page_sel"]
reason = "an outside pin, changed only in rows 0 to 3 of a frame"

# spi_sclk runs only during transfers, so the SPI domain cannot release a reset
# through a synchronizer. rst_n holds it while low, and a transfer that was
# clocked while rst_n was low is ignored to its end by the block flag.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spi_miso_core", "u_core.spi_req_*", "u_core.u_spi_slave.*"]
modes = ["func"]
reason = "the SPI shift logic and handoff registers are reset by rst_n directly; the CCLK block flag ignores any transfer in progress when rst_n rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset: asynchronous assertion, released through a synchronizer in each domain"

# Scan capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "with test_mode high rst_n drives every asynchronous reset directly, and the tester holds it inactive through a capture"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.anchor_toggle", "u_core.idle_update", "u_core.spi_req_toggle", "u_core.spi_rsp_toggle", "u_core.u_egress_framer.g_port[*].u_out_fifo.locked", "u_core.u_egress_framer.g_port[*].u_out_fifo.u_write_sync.d", "u_core.u_egress_framer.slip_toggle", "u_core.u_ingress_capture.g_port[*].u_align_fifo.u_write_sync.d", "u_core.u_ingress_capture.g_port[*].u_framer.in_frame", "u_core.u_ingress_capture.lost_toggle", "u_core.u_reset_ctrl.acknowledge", "u_core.u_reset_ctrl.request"]
reason = "toggles, levels and Gray write counts, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.spi_clocked"]
reason = "the SPI domain's transfer flag, a level held while spi_cs_n is high, through a two-flop synchronizer into CCLK"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress_capture.g_port[*].u_align_fifo.g_entry[*].entry_q", "u_core.u_egress_framer.g_port[*].u_out_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read only once the synchronized write count shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.idle_byte"]
reason = "the idle byte is held in CCLK and loaded into LCLK when the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_req_write", "u_core.spi_req_first", "u_core.spi_req_wdata", "u_core.spi_req_addr"]
reason = "the held SPI command, taken in CCLK when the synchronized request toggle changes"

[[crossing]]
scheme = "other"
from = ["u_core.spi_rsp_rdata"]
to = ["u_core.u_spi_slave.transmit_data"]
reason = "the held response: CCLK writes it within about 20 CCLK cycles of a request, and the SPI side loads it at least 700 ns later, at the start of the next byte"

[[crossing]]
scheme = "other"
from = ["u_core.spi_block"]
to = ["u_core.u_spi_slave.transfer_valid"]
reason = "the block flag is sampled without a synchronizer at the first spi_sclk edge of a transfer. It can change at that edge only when spi_cs_n falls before rst_n rises, or less than 50 ns after, and no spi_sclk edge has come yet: the flag then clears 3 to 5 CCLK edges after the release while the shift logic is out of reset. Such a transfer is free to be taken or ignored (interface, section Transfers), and transfer_valid is first used at the command decode eight spi_sclk edges later, long after a metastable sample has resolved"

# FAULTS
# A corrected connection-memory word that never sets CM_CE must fail the bench.
[[fault]]
name = "cm_ce_never_set"
build = '''sed -i "s/count_event\[0\] | count_event\[2\]/1'b0/" rtl/colesberg_regfile.sv && grep -q "{1'b0, irq_event}" rtl/colesberg_regfile.sv'''
fails = "bench"

# POWER GOALS OF RELEASE 1.3
# The workload run at the typical corner, as release 1.2 was measured.
[[goal]]
figure = "power_mw"
max = 164

[[goal]]
figure = "macro_power_mw"
max = 40
