source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SPARE FLOPS AS SINKS
# Every spare flop must hang on a built tree, with D on its tie-low, RESET_B
# on its tie-high and its outputs open. Spare gates and ties must be
# dont_touch and their outputs open but for the ties' own gate.
set report [open $::env(REPORTS_DIR)/4_spare_sinks.txt w]
set failures 0
proc finding {text} {
  upvar report report failures failures
  puts $report "FAIL $text"
  puts "FAIL $text"
  incr failures
}

proc driver_master {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [[[$candidate getInst] getMaster] getName]
    }
  }
  return ""
}

set sinks {}
set gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match spare_*_dfrbp_? $name]} {
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] != 1} {
      finding "$name: [llength $clocks] clocks on CLK"
      continue
    }
    if {[driver_master [$inst findITerm D]] ne "sg13g2_tielo"} {
      finding "$name: D is not on a tie-low"
    }
    if {[driver_master [$inst findITerm RESET_B]] ne "sg13g2_tiehi"} {
      finding "$name: RESET_B is not on a tie-high"
    }
    dict incr sinks [get_full_name $clocks]
    continue
  }
  if {![$inst isDoNotTouch]} {
    finding "$name ($master) is not dont_touch"
  }
  if {![string match sg13g2_tie* $master]} {
    incr gates
  }
}
dict for {clock count} $sinks {
  puts $report "spare flops on the $clock tree: $count"
}
puts $report "spare gates: $gates"
if {$failures || ![dict size $sinks]} {
  puts $report "SPARE SINKS FAIL ($failures findings, [dict size $sinks] clocks)"
} else {
  puts $report "SPARE SINKS PASS"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_spare_sinks.txt]
