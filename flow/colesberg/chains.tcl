source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl

# Chains are stitched once global placement has spread the flops, so that
# each chain can follow their places. Repair and legalization come after.
set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK AND EDGE
# A flop that a falling edge clocks stays out of every chain: only the MISO
# register is one, and at a chain end its output would also drive the scan
# mux on the east side, a long load on the MISO path.
set falling {}
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
  dict set falling [[sta::sta_to_db_inst $cell] getName] 1
}
set domain_flops {}
set left_out {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $falling $name]} {
    lappend left_out $name
    continue
  }
  set clocks [get_property [sta::find_pin "$name/CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 110 "Scan flop $name has [llength $clocks] clocks."
  }
  dict lappend domain_flops [get_name [lindex $clocks 0]] $inst
}

# SYNCHRONIZERS
# The first stage of a synchronizer (its meta register) is followed in its
# chain by the flop that it feeds, so that its output still reaches only the
# second stage and never the end of a chain.
proc second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 111 "Synchronizer stage [$inst getName] feeds [llength $found] flops."
  }
  return [lindex $found 0]
}

# Units are single flops or first and second stages together, placed at
# their first flop.
proc units_of {flops} {
  set first_stages {}
  set second_stages {}
  foreach inst $flops {
    if {[regexp {\.meta(\\?\[\d+\\?\])?(\$.*)?$} [$inst getName]]} {
      set second [second_stage $inst]
      dict set first_stages $inst $second
      dict set second_stages $second 1
    }
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $second_stages $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $first_stages $inst]} {
      lappend units [list $x $y $inst [dict get $first_stages $inst]]
    } else {
      lappend units [list $x $y $inst]
    }
  }
  return $units
}

# ORDER BY LOCATION
# A domain's units are cut into bands from north to south, one per chain,
# with the same number of flops in each. Within a band the chain starts at
# the unit nearest its scan-in pad and takes the nearest unit each time.
proc order_band {units start_x start_y} {
  set remaining $units
  set ordered {}
  set x $start_x
  set y $start_y
  while {[llength $remaining]} {
    set best -1
    set best_distance 0
    set index 0
    foreach unit $remaining {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend ordered $unit
    lassign $unit x y
  }
  return $ordered
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [expr {[llength $unit] - 2}]
  }
  return $count
}

set chain_clocks $::colesberg::chain_clocks
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  set units [lsort -real -decreasing -index 1 [units_of [dict get $domain_flops $clock]]]
  set total [flop_count $units]
  set band_count [llength $indices]
  set taken 0
  set band 0
  set current {}
  foreach unit $units {
    lappend current $unit
    incr taken [expr {[llength $unit] - 2}]
    set goal [expr {round(double($total) * ($band + 1) / $band_count)}]
    if {$taken >= $goal && $band < $band_count - 1} {
      dict set chains [lindex $indices $band] $current
      set current {}
      incr band
    }
  }
  dict set chains [lindex $indices $band] $current
}

# STITCHING
# Chain k shifts in from the ing_data[k] pad and out through the A1 input
# of the scan mux in front of the egr_data[k] pad.
proc scan_mux {chain} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "g_scan\\\\?\\\[$chain\\\\?\\\]\\.u_scan_mux\\.u_mux\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 112 "No scan mux for chain $chain."
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

# SCAN INPUT GATES
# Chain k's first flop takes ing_data[k] AND scan_en, so that the bus pad,
# timed against lclk in functional mode, reaches no scan input there: with
# scan_en held low the gate's output is constant and the path is gone. The
# gate starts beside the chain's first flop; legalization places it.
# Hooks are sourced inside a procedure, so shared names are global.
set ::colesberg_scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
proc scan_in_gate {chain data_net first_flop} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gate [odb::dbInst_create $block $master "scan_in_gate_$chain"]
  set net [odb::dbNet_create $block "scan_in_$chain"]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $::colesberg_scan_enable
  [$gate findITerm X] connect $net
  lassign [$first_flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $net
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report "chain clock length first last"
set dbu [$block getDbUnitsPerMicron]
foreach chain [lsort -integer [dict keys $chains]] {
  set pad [$block findInst u_pad_ing_data$chain]
  set scan_in [[$pad findITerm p2c] getNet]
  lassign [$pad getLocation] pad_x pad_y
  set ordered [order_band [dict get $chains $chain] $pad_x $pad_y]

  set net [scan_in_gate $chain $scan_in [lindex [lindex $ordered 0] 2]]
  set flops {}
  foreach unit $ordered {
    foreach inst [lrange $unit 2 end] {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [q_net $inst]
      lappend flops [$inst getName]
    }
  }
  set a1 [[scan_mux $chain] findITerm A1]
  $a1 disconnect
  $a1 connect $net

  set clock [lindex $chain_clocks $chain]
  puts $report "$chain $clock [llength $flops] [lindex $flops 0] [lindex $flops end]"
  utl::info FLW 113 "Chain $chain on $clock: [llength $flops] flops."
}
foreach name $left_out {
  puts $report "left out $name (falling edge)"
}
close $report

# The scan muxes' A1 pins were tied low until now.
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_tielo* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
