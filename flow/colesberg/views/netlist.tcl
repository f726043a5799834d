read_db $::env(VIEWS_ODB)

# PHYSICAL CELLS
# Fill, pad fillers, corners and bond pads are left out. The bond pads have
# no Liberty view, and the antenna diodes stay because they load nets that
# the SPEF annotates.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {COVER CORE_SPACER PAD_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
puts "left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST)
