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

# SHARED TIE CELLS
# Synthesis ties the reset pin of every flop without a reset high, and the
# floorplan gives each pin a tie cell of its own: 4,396 in the first 1.3 run,
# 32,000 um2 or 0.57 points of utilization. Flops whose tie cells stand in
# one 30 um square now share one, up to eight pins a cell, which is
# the Liberty fanout limit. Spare cells keep a tie cell on every pin.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_pitch [::colesberg::dbu 30.0]
set groups {}
foreach tie [$block getInsts] {
  if {[$tie getMaster] ne $tie_master || [string match spare_* [$tie getName]]} {
    continue
  }
  set net [[$tie findITerm L_HI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getId] != [$tie getId]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "RESET_B"} {
    continue
  }
  lassign [$tie getLocation] x y
  dict lappend groups "[expr {$x / $tie_pitch}] [expr {$y / $tie_pitch}]" [list $tie [lindex $loads 0]]
}
set removed 0
dict for {key members} $groups {
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set share [lrange $members $first [expr {$first + 7}]]
    set kept_net [[[lindex $share 0 0] findITerm L_HI] getNet]
    foreach member [lrange $share 1 end] {
      lassign $member tie load
      set net [$load getNet]
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
utl::info FLW 121 "$removed reset tie cells removed; their pins share one in their 30 um square."
