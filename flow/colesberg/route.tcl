# Crowding on Metal2 slows detailed routing most, so global routing keeps
# more of its capacity free than of the layers above. The CM read words
# turn into the centre strip around the inner corners of icm1 and ecm0,
# where 0.65, 0.5 and 0.15 left 126 overflows after 30 rounds; these
# values leave none.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1

# SRAM ANTENNA DIODES
# A diode beside each SRAM input that logic drives and beside each gate that
# an SRAM output drives, before the first routes (flow/colesberg/sram_diodes.tcl).
source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl
source $::env(COLESBERG_ROOT)/flow/colesberg/sram_diodes.tcl
::colesberg::place_sram_diodes ANTENNA_SRAM $::env(REPORTS_DIR)/5_1_sram_diodes.rpt
detailed_placement
global_connect
check_placement -verbose
::colesberg::check_sram_diodes $::env(REPORTS_DIR)/5_1_sram_diodes.rpt
