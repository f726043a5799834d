if {[llength $::env(VIEWS_LIBS)] == 0} {
  error "no Liberty files for $::env(VIEWS_CORNER)"
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3

# MODEL
# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]
# The forwarded clock is a generated clock on the egr_clk port, against
# which the model would time egr_clk itself. Without it, egr_clk gets its
# arcs from lclk, like the egress bus.
delete_generated_clock [get_clocks egr_clk]
write_timing_model -library_name colesberg_chip_$::env(VIEWS_CORNER) -cell_name colesberg_chip \
  $::env(VIEWS_MODEL)
