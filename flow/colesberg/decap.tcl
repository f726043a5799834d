source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl
set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]

# DECAP
# Decap goes in before detailed routing, so that the router sees its
# Metal1 and the kit's M1.b stays clean. It fills the free row space but
# for the first eight sites of each gap, left for the ECO stage's hold
# buffers and antenna diodes, and for the pin channels of the SRAM pairs,
# which keep every free site for the diodes on the SRAM inputs.
set keep_sites 8
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

global pin_channels
set pin_channels {}
foreach {column upper upper_orientation lower lower_orientation place} $::colesberg::macro_pairs {
  set upper_box [[::colesberg::find_macro $upper] getBBox]
  set lower_box [[::colesberg::find_macro $lower] getBBox]
  lappend pin_channels [list [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
}
proc in_pin_channel {x0 y0 x1 y1} {
  foreach box $::pin_channels {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Occupied stretches of each row, by the row's lower edge.
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set masters {}
foreach name $decap_cells {
  set master [[ord::get_db] findMaster $name]
  dict set masters $name [list $master [expr {[$master getWidth] / $site_width}]]
}

set counts {}
set index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set stretches {}
  if {[dict exists $occupied $y0]} {
    set stretches [lsort -integer -index 0 [dict get $occupied $y0]]
  }
  lappend stretches [list $row_right $row_right]
  set x $row_left
  foreach stretch $stretches {
    lassign $stretch left right
    if {$right <= $row_left || $left >= $row_right} {
      continue
    }
    set gap_end [expr {min($left, $row_right)}]
    set cursor [expr {$x + $keep_sites * $site_width}]
    foreach name $decap_cells {
      lassign [dict get $masters $name] master sites
      set width [expr {$sites * $site_width}]
      while {$cursor + $width <= $gap_end} {
        if {[in_pin_channel $cursor $y0 [expr {$cursor + $width}] $y1]} {
          set cursor [expr {$cursor + $site_width}]
          continue
        }
        set inst [odb::dbInst_create $block $master decap_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $y0
        $inst setPlacementStatus FIRM
        dict incr counts $name
        incr index
        set cursor [expr {$cursor + $width}]
      }
    }
    set x [expr {max($x, $right)}]
  }
}
global_connect

# REPORT
# Capacitance per cell between VDD and VSS at the typical corner, from
# scripts/decap_cap.sh.
set decap_ff {sg13g2_decap_8 35.475 sg13g2_decap_4 17.921}
set total_ff 0.0
set report [open $::env(REPORTS_DIR)/5_2_decap.rpt w]
foreach name $decap_cells {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  set total_ff [expr {$total_ff + $count * [dict get $decap_ff $name]}]
  puts $report [format "%-16s %7d cells %8.2f fF each" $name $count [dict get $decap_ff $name]]
}
puts $report [format "decap total      %7d cells %8.3f nF at typical" $index [expr {$total_ff / 1e6}]]
close $report
utl::info FLW 190 [format "%d decap cells, %.3f nF at typical." $index [expr {$total_ff / 1e6}]]
