# SLEW AND CAPACITANCE
# Routed wires are longer than the placement estimate, and some long nets
# now break the slew and capacitance limits (the SRAM inputs' 0.6 ns too).
# Detailed routing and the antenna diodes add more, up to 40% on the worst
# nets of the fourth routed run, so the repair keeps a margin.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# TIMING ON ROUTED WIRES
# The macros block both vertical layers below Metal5, so a net whose ends
# lie on either side of an SRAM runs around it: the third routed run had
# 0.2 pF nets behind single gates on the CM word, 3 ns slower than placed.
# Setup is repaired here on the global routes, and hold again where the
# routes have moved a path below zero. Each buffer costs 5 to 10 s here, and
# a run with a 0.1 ns margin went on for over 40 minutes on endpoints it
# could not mend, so the tree stage keeps the margin and this repair is
# bounded.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.0 -max_iterations 200 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ANTENNAS
# Diodes go in while the wires are still global, with a 30% margin on the
# ratio so that the detailed router's own detours stay within the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
