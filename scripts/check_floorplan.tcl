# INPUTS
# FLOORPLAN_ODB, FLOORPLAN_SETUP and FLOORPLAN_CONFIG may name another
# database or a copy of the settings. Paths count from the project root.
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set odb [input FLOORPLAN_ODB build/flow/results/ihp-sg13g2/colesberg/base/3_place.odb]
set setup [input FLOORPLAN_SETUP flow/colesberg/setup.tcl]
set config [input FLOORPLAN_CONFIG flow/config.mk]

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "ok   $text"
}

foreach file [list $odb $setup $config] {
  if {![file exists $file]} {
    fail "missing input $file"
    puts "CHECK FLOORPLAN FAIL"
    exit 1
  }
}
source $setup
if {[catch {read_db $odb} why]} {
  fail "cannot read $odb: $why"
  puts "CHECK FLOORPLAN FAIL"
  exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Settings of the flow, as make reads them (export NAME = VALUE).
set settings {}
set stream [open $config]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set site_width 0.48

# ROUTING LAYERS
foreach {name value} [list MAX_ROUTING_LAYER $::colesberg::max_routing_layer MIN_ROUTING_LAYER Metal2] {
  if {![dict exists $settings $name]} {
    fail "$name is not set in $config"
  } elseif {[dict get $settings $name] ne $value} {
    fail "$name is [dict get $settings $name], not $value"
  } else {
    pass "$name $value"
  }
}
set top_layer [[ord::get_db_tech] findLayer $::colesberg::max_routing_layer]
set wires_above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
      incr wires_above
    }
  }
}
if {$wires_above} {
  fail "$wires_above signal wire shapes above $::colesberg::max_routing_layer"
} else {
  pass "no signal wire above $::colesberg::max_routing_layer"
}

# UTILIZATION
# Placed standard cells and macros over the core, fill and decap left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller] &&
            ![string match sg13g2_decap* [$master getName]] &&
            ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
  $utilization $cell_area $macro_area $core_area $::colesberg::core_utilization_target]
if {$utilization > $::colesberg::core_utilization_target} {
  fail $line
} else {
  pass $line
}

# PAD SIDES AND ORDER
set die [$block getDieArea]
set sides {
  west  pads_west_north_to_south  y -1
  east  pads_east_north_to_south  y -1
  north pads_north_west_to_east   x 1
  south pads_south_west_to_east   x 1
}
set listed {}
foreach {side list axis direction} $sides {
  set previous ""
  set ok 1
  foreach name [set ::colesberg::$list] {
    lappend listed $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "pad $name is missing"
      set ok 0
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $side {
      west  { set on_side [expr {$x < $core_left}] }
      east  { set on_side [expr {$x > $core_right}] }
      north { set on_side [expr {$y > $core_top}] }
      south { set on_side [expr {$y < $core_bottom}] }
    }
    set on_side [expr {$on_side && ($side in {west east} ? $y > $core_bottom - 200 && $y < $core_top + 200 : $x > $core_left - 200 && $x < $core_right + 200)}]
    if {!$on_side} {
      fail "pad $name is not on the $side side"
      set ok 0
    }
    set position [set $axis]
    if {$previous ne "" && ($position - $previous) * $direction <= 0} {
      fail "pad $name is out of order on the $side side"
      set ok 0
    }
    set previous $position
  }
  if {$ok} {
    pass "$side side: [llength [set ::colesberg::$list]] pads in order"
  }
}
set pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_IOPad* [$master getName]]} {
    incr pads
    if {[lsearch -exact $listed [$inst getName]] < 0} {
      fail "pad [$inst getName] is on no side's list"
    }
  }
}
if {$pads != 96 || [llength $listed] != 96} {
  fail "$pads pads placed and [llength $listed] listed, not 96"
} else {
  pass "96 pads"
}

# MACROS
proc macro_box {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $name: [llength $found] instances"
    return {}
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  return [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set columns {west {} east {}}
foreach {column upper upper_orientation lower lower_orientation place} $::colesberg::macro_pairs {
  # Pin rule: the upper macro faces down (R0) and the lower one up (MX).
  if {$upper_orientation ne "R0" || $lower_orientation ne "MX"} {
    fail "settings: pair $upper/$lower is $upper_orientation/$lower_orientation, so its pins do not face one channel (R0/MX)"
  }
  set upper_box [macro_box $upper]
  set lower_box [macro_box $lower]
  if {$upper_box eq {} || $lower_box eq {}} {
    continue
  }
  lassign $upper_box upper_inst ux0 uy0 ux1 uy1
  lassign $lower_box lower_inst lx0 ly0 lx1 ly1
  foreach {name inst orientation} [list $upper $upper_inst $upper_orientation $lower $lower_inst $lower_orientation] {
    if {[$inst getOrient] ne $orientation} {
      fail "macro $name is [$inst getOrient], settings say $orientation"
    } else {
      pass "macro $name $orientation"
    }
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
  }
  foreach {name x0 x1} [list $upper $ux0 $ux1 $lower $lx0 $lx1] {
    if {$column eq "west" && $x0 - $core_left >= $site_width} {
      fail "macro $name is [format %.2f [expr {$x0 - $core_left}]] um off the west core edge"
    }
    if {$column eq "east" && $core_right - $x1 >= $site_width} {
      fail "macro $name is [format %.2f [expr {$core_right - $x1}]] um off the east core edge"
    }
  }
  set channel [expr {$uy0 - $ly1}]
  if {abs($channel - $::colesberg::pin_channel) > 0.01} {
    fail "pin channel $upper/$lower is [format %.2f $channel] um, settings say $::colesberg::pin_channel"
  } else {
    pass "pin channel $upper/$lower [format %.1f $channel] um"
  }
  switch $place {
    top          { set placed [expr {abs($uy1 - $core_top) < 0.01}] }
    bottom       { set placed [expr {abs($ly0 - $core_bottom) < 0.01}] }
    above_middle { set placed [expr {$ly0 >= $core_middle && $ly0 - $core_middle < 100}] }
    below_middle { set placed [expr {$uy1 <= $core_middle && $core_middle - $uy1 < 100}] }
  }
  if {!$placed} {
    fail "pair $upper/$lower is not at the $place of the $column column"
  }
  dict lappend columns $column [list $upper $uy1] [list $lower $ly1]
}

# Column order, north to south, as listed.
dict for {column entries} $columns {
  set previous ""
  set names {}
  foreach entry $entries {
    lassign $entry name top
    lappend names $name
    if {$previous ne "" && $top >= $previous} {
      fail "$column column: $name is out of order"
    }
    set previous $top
  }
  pass "$column column north to south: [join $names {, }]"
}

# Centre strip beside each CM pair.
set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros $inst
  }
}
foreach {column upper upper_orientation lower lower_orientation place} $::colesberg::macro_pairs {
  if {![string match *cm* $upper]} {
    continue
  }
  foreach name [list $upper $lower] {
    set box [macro_box $name]
    if {$box eq {}} {
      continue
    }
    lassign $box inst x0 y0 x1 y1
    set strip [expr {$column eq "west" ? $core_right - $x1 : $x0 - $core_left}]
    foreach other $all_macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[um [$other_box yMax]] <= $y0 || [um [$other_box yMin]] >= $y1} {
        continue
      }
      if {$column eq "west" && [um [$other_box xMin]] > $x1} {
        set strip [expr {min($strip, [um [$other_box xMin]] - $x1)}]
      }
      if {$column eq "east" && [um [$other_box xMax]] < $x0} {
        set strip [expr {min($strip, $x0 - [um [$other_box xMax]])}]
      }
    }
    set line "centre strip beside $name [format %.1f $strip] um, at least $::colesberg::centre_strip_min"
    if {$strip < $::colesberg::centre_strip_min} {
      fail $line
    } else {
      pass $line
    }
  }
}

# KEEP-OUTS
# No row and no standard cell within a macro's halo.
set halo $::colesberg::macro_halo
set intruders 0
set row_intrusions 0
foreach macro $all_macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo}]
  set y0 [expr {[um [$box yMin]] - $halo}]
  set x1 [expr {[um [$box xMax]] + $halo}]
  set y1 [expr {[um [$box yMax]] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[um [$row_box xMin]] < $x1 - 0.001 && [um [$row_box xMax]] > $x0 + 0.001 &&
        [um [$row_box yMin]] < $y1 - 0.001 && [um [$row_box yMax]] > $y0 + 0.001} {
      incr row_intrusions
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[um [$cell xMin]] < $x1 - 0.001 && [um [$cell xMax]] > $x0 + 0.001 &&
        [um [$cell yMin]] < $y1 - 0.001 && [um [$cell yMax]] > $y0 + 0.001} {
      incr intruders
      if {$intruders <= 10} {
        fail "cell [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$row_intrusions} {
  fail "$row_intrusions rows reach into a macro halo of $halo um"
} else {
  pass "no row within $halo um of a macro"
}
if {$intruders} {
  fail "$intruders cells in macro halos"
} else {
  pass "no cell within $halo um of a macro"
}

# SCAN
# Each flop is traced from its clock pin back through buffers, inverters
# and clock gates to a clock pad. Once the chains are stitched, a scan
# flop's SCD is no longer its own Q.
set clock_pads {u_pad_cclk cclk u_pad_lclk lclk u_pad_spi_sclk spi_sclk}
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::clock_pads [$inst getName]]} {
      return [dict get $::clock_pads [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}
# Loads of a net, followed through buffers, delay cells and the scan-in
# gates in front of each chain.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set scan_in_gate [expr {[string match scan_in_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || $scan_in_gate} {
      set out [[$iterm getInst] findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[loads [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set scan_flops 0
set plain {}
set unclocked {}
set domains {}
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {[string match spare_*_dfrbp_* [$inst getName]]} {
    # Spare flops stay out of the chains, on a clock of their own area.
    if {$master ne "sg13g2_dfrbp_1" || $domain eq ""} {
      fail "spare flop [$inst getName] ($master) is on no chain clock"
    }
    dict incr spares [expr {$domain eq {} ? {no clock} : $domain}]
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    dict incr domains $domain
    if {$domain eq ""} {
      lappend unclocked [$inst getName]
    }
  } elseif {$domain ne ""} {
    lappend plain [$inst getName]
  }
}
foreach name $plain {
  fail "flop $name on a chain clock is not a scan flop"
}
foreach name $unclocked {
  fail "scan flop $name is on no chain clock"
}
dict for {domain count} $domains {
  pass "scan flops on [expr {$domain eq {} ? {no chain clock} : $domain}]: $count"
}
dict for {domain count} $spares {
  pass "spare flops outside the chains on $domain: $count"
}

# Chain k runs from the ing_data[k] pad to the scan mux on egr_data[k],
# within one clock domain.
set starts {}
set stitched 0
for {set chain 0} {$chain < [llength $::colesberg::chain_clocks]} {incr chain} {
  set net [[[$block findInst u_pad_ing_data$chain] findITerm p2c] getNet]
  lappend starts $net
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  fail "no scan chain starts at an ing_data pad"
} else {
  set chains 0
  for {set chain 0} {$chain < [llength $::colesberg::chain_clocks]} {incr chain} {
    set clock [lindex $::colesberg::chain_clocks $chain]
    set net [lindex $starts $chain]
    set length 0
    set crossed 0
    set end_ok 0
    while {1} {
      set next ""
      foreach iterm [loads $net] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          set next [$iterm getInst]
        } elseif {$pin eq "A1" && [regexp "g_scan\\\\?\\\[$chain\\\\?\\\]\\.u_scan_mux" [[$iterm getInst] getName]]} {
          set end_ok 1
        }
      }
      if {$next eq "" || $length > $scan_flops} {
        break
      }
      incr length
      if {[clock_source [$next findITerm CLK]] ne $clock} {
        incr crossed
      }
      set net [[$next findITerm Q] getNet]
    }
    if {$length == 0 || $crossed || !$end_ok} {
      fail "chain $chain: $length flops, $crossed off $clock, ends at its scan mux: $end_ok"
    } else {
      incr chains
      pass "chain $chain: $length flops on $clock"
    }
  }
  if {$chains != [llength $::colesberg::chain_clocks]} {
    fail "$chains of [llength $::colesberg::chain_clocks] chains are whole"
  }
}

if {$failures} {
  puts "CHECK FLOORPLAN FAIL ($failures findings)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
