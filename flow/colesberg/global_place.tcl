source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl
set block [ord::get_db_block]

# MISO REGISTER
# The MISO path has about 7 ns from the spi_sclk pad to the spi_miso pad,
# so its register and the inverter on its clock are moved beside the pad
# before legalization. They are the only cells on a falling edge.
set miso_pad [$block findInst u_pad_spi_miso]
set pad_box [$miso_pad getBBox]
set core [$block getCoreArea]
set miso_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set miso_y [expr {[$core yMin] + [::colesberg::dbu 4.0]}]
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
  set flop [sta::sta_to_db_inst $cell]
  $flop setLocation $miso_x $miso_y
  set clock_driver ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver [$iterm getInst]
    }
  }
  if {$clock_driver ne "" && [string match sg13g2_inv* [[$clock_driver getMaster] getName]]} {
    $clock_driver setLocation [expr {$miso_x - [::colesberg::dbu 12.0]}] $miso_y
  }
  utl::info FLW 120 "Register [$flop getName] placed beside [$miso_pad getName]."
}

# SCAN CHAINS
source $::env(COLESBERG_ROOT)/flow/colesberg/chains.tcl

# SPARE CELLS
# Created once the chains are stitched, so that no spare flop joins one.
source $::env(COLESBERG_ROOT)/flow/colesberg/spares.tcl
