source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl
# Flow hooks are sourced inside a procedure, and the procedures below
# share these.
global keep_out row_segments row_height site_width core_left core_bottom cluster_width
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [::colesberg::microns [$core xMin]]
set core_right [::colesberg::microns [$core xMax]]
set core_bottom [::colesberg::microns [$core yMin]]
set core_top [::colesberg::microns [$core yMax]]

# SPARE CELLS
# Clusters stand on a 125 um lattice over the core. The SPI area takes
# every lattice point, the centre strip every other one, and the rest of
# the core every fourth, which is one cluster per 250 x 250 um there. The
# SPI registers stand in the centre strip at mid-height, so the SPI area is
# the box of those registers rather than the south edge by its pads. A
# point whose cluster would meet a macro, its halo or a pin channel moves
# to the nearest clear spot within 60 um, or is dropped.
set pitch 125.0
set clearance [expr {$::colesberg::macro_halo + 10.0}]

# Macro boxes, each grown by the clearance, and the pin channel of each
# pair. The centre strip lies between the two macro columns.
set keep_out {}
set strip_left $core_right
set strip_right $core_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [::colesberg::microns [$box xMin]]
  set y0 [::colesberg::microns [$box yMin]]
  set x1 [::colesberg::microns [$box xMax]]
  set y1 [::colesberg::microns [$box yMax]]
  lappend keep_out [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  if {$x0 <= $core_left + 1.0} {
    set strip_left [expr {min($strip_left, $x1)}]
  } else {
    set strip_right [expr {max($strip_right, $x0)}]
  }
}
foreach {column upper upper_orientation lower lower_orientation place} $::colesberg::macro_pairs {
  set upper_box [[::colesberg::find_macro $upper] getBBox]
  set lower_box [[::colesberg::find_macro $lower] getBBox]
  lappend keep_out [list [::colesberg::microns [$upper_box xMin]] [::colesberg::microns [$lower_box yMax]] \
    [::colesberg::microns [$upper_box xMax]] [::colesberg::microns [$upper_box yMin]]]
}

# The SPI area is the box of the spi_sclk registers, 50 um wider all round.
# A register that placement pulls towards the SPI pads at the south edge is
# left out: in the first 1.3 run the last stage of the MISO shift register
# stood 800 um south of the others, and the box took 11 more clusters. Only
# registers within 300 um of the median in both directions count.
set spi_net [[[$block findInst u_pad_spi_sclk] findITerm p2c] getNet]
set spi_points {}
foreach iterm [$spi_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  lappend spi_points [list [::colesberg::microns $x] [::colesberg::microns $y]]
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set spi_box {}
if {[llength $spi_points]} {
  set median_x [median [lmap point $spi_points {lindex $point 0}]]
  set median_y [median [lmap point $spi_points {lindex $point 1}]]
}
foreach point $spi_points {
  lassign $point x y
  if {abs($x - $median_x) > 300.0 || abs($y - $median_y) > 300.0} {
    utl::info FLW 184 [format "Register at %.1f %.1f um left out of the SPI spare area." $x $y]
    continue
  }
  if {![llength $spi_box]} {
    set spi_box [list $x $y $x $y]
  }
  lassign $spi_box x0 y0 x1 y1
  set spi_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
if {![llength $spi_box]} {
  utl::error FLW 180 "No spi_sclk register found for the SPI spare area."
}
lassign $spi_box x0 y0 x1 y1
set spi_box [list [expr {$x0 - 50.0}] [expr {$y0 - 50.0}] [expr {$x1 + 50.0}] [expr {$y1 + 50.0}]]
utl::info FLW 181 [format "Spare areas: centre strip x %.1f to %.1f um, SPI box %.1f %.1f %.1f %.1f um." \
  $strip_left $strip_right {*}$spi_box]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# CLUSTER CONTENTS
# Three rows, each cell with its own tie cell abutting on its left. The
# flops take a tie-low on D and a tie-high on RESET_B.
set cluster_rows {
  {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
   inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1}
  {and2_0 sg13g2_and2_1 mux2_0 sg13g2_mux2_1 a21oi_0 sg13g2_a21oi_1 buf4_0 sg13g2_buf_4}
  {dfrbp_0 sg13g2_dfrbp_1 dfrbp_1 sg13g2_dfrbp_1}
}
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set tie_width [::colesberg::microns [$tie_low getWidth]]
set cluster_width 0.0
foreach row $cluster_rows {
  set width 0.0
  foreach {name master} $row {
    set cells [expr {$master eq "sg13g2_dfrbp_1" ? 2 : 1}]
    set width [expr {$width + [::colesberg::microns [[[ord::get_db] findMaster $master] getWidth]] \
      + $cells * $tie_width}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# Row segments by their lower edge, for the search of a clear spot.
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [::colesberg::microns [$box xMin]] \
    [::colesberg::microns [$box xMax]] $row]
}
set row_height [::colesberg::microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [::colesberg::microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# The row segment at lower edge y (microns) that holds x0 to x1, or "".
proc row_at {y x0 x1} {
  set key [::colesberg::dbu $y]
  if {![dict exists $::row_segments $key]} {
    return ""
  }
  foreach segment [dict get $::row_segments $key] {
    lassign $segment left right row
    if {$x0 >= $left && $x1 <= $right} {
      return $row
    }
  }
  return ""
}

# A clear spot for a cluster whose lower left corner is near (x, y): three
# whole rows, on the site grid, away from every macro and pin channel.
proc clear_spot {x y} {
  set height [expr {3 * $::row_height}]
  foreach radius {0 15 30 45 60} {
    foreach {dx dy} [list 0 0 $radius 0 -$radius 0 0 $radius 0 -$radius \
      $radius $radius -$radius $radius $radius -$radius -$radius -$radius] {
      set row_index [expr {round(($y + $dy - $::core_bottom) / $::row_height)}]
      set y0 [expr {$::core_bottom + $row_index * $::row_height}]
      set x0 [expr {$::core_left + round(($x + $dx - $::core_left) / $::site_width) * $::site_width}]
      set x1 [expr {$x0 + $::cluster_width}]
      set y1 [expr {$y0 + $height}]
      set blocked 0
      foreach box $::keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set rows {}
      for {set k 0} {$k < 3} {incr k} {
        set row [row_at [expr {$y0 + $k * $::row_height}] $x0 $x1]
        if {$row eq ""} {
          break
        }
        lappend rows $row
      }
      if {[llength $rows] == 3} {
        return [list $x0 $y0 $rows]
      }
    }
  }
  return ""
}

proc place_cell {name master x y row} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [::colesberg::dbu $x] [::colesberg::dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

# A net named as an instance breaks the netlist and the SPEF name map, so
# each tie net takes the suffix _out.
proc tie {inst pin tie_inst tie_pin} {
  set net [odb::dbNet_create [ord::get_db_block] [$tie_inst getName]_out]
  [$tie_inst findITerm $tie_pin] connect $net
  foreach name $pin {
    [$inst findITerm $name] connect $net
  }
}

# Clock of a cluster's flops by area: spi_sclk in the SPI area, cclk in the
# centre strip, lclk in the west and east channels.
set clock_nets [dict create]
foreach {clock pad} {cclk u_pad_cclk lclk u_pad_lclk spi_sclk u_pad_spi_sclk} {
  dict set clock_nets $clock [[[$block findInst $pad] findITerm p2c] getNet]
}

set clusters 0
set untouchable {}
set columns [expr {int(($core_right - $core_left) / $pitch)}]
set lattice_rows [expr {int(($core_top - $core_bottom) / $pitch)}]
for {set row_index 0} {$row_index < $lattice_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $pitch}]
    set y [expr {$core_bottom + ($row_index + 0.5) * $pitch}]
    set in_strip [expr {$x > $strip_left + 2 * $clearance && $x < $strip_right - 2 * $clearance}]
    set in_spi [inside $x $y $spi_box]
    if {$in_spi} {
      set chosen 1
    } elseif {$in_strip} {
      set chosen [expr {($column + $row_index) % 2 == 0}]
    } else {
      set chosen [expr {$column % 2 == 0 && $row_index % 2 == 0}]
    }
    if {!$chosen} {
      continue
    }
    set spot [clear_spot [expr {$x - $cluster_width / 2.0}] [expr {$y - 1.5 * $row_height}]]
    if {$spot eq ""} {
      continue
    }
    lassign $spot x0 y0 rows
    set clock [expr {$in_spi ? "spi_sclk" : ($in_strip ? "cclk" : "lclk")}]
    set prefix spare_${column}_${row_index}

    foreach row_cells $cluster_rows row $rows k {0 1 2} {
      set cell_x $x0
      set cell_y [expr {$y0 + $k * $row_height}]
      foreach {name master_name} $row_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master_name eq "sg13g2_dfrbp_1"} {
          set low [place_cell ${prefix}_${name}_tielo $tie_low $cell_x $cell_y $row]
          set cell_x [expr {$cell_x + $tie_width}]
          set flop [place_cell ${prefix}_$name $master $cell_x $cell_y $row]
          set cell_x [expr {$cell_x + [::colesberg::microns [$master getWidth]]}]
          set high [place_cell ${prefix}_${name}_tiehi $tie_high $cell_x $cell_y $row]
          set cell_x [expr {$cell_x + $tie_width}]
          tie $flop D $low L_LO
          tie $flop RESET_B $high L_HI
          [$flop findITerm CLK] connect [dict get $clock_nets $clock]
          lappend untouchable $low $high
          continue
        }
        set tie_inst [place_cell ${prefix}_${name}_tie $tie_low $cell_x $cell_y $row]
        set cell_x [expr {$cell_x + $tie_width}]
        set gate [place_cell ${prefix}_$name $master $cell_x $cell_y $row]
        set cell_x [expr {$cell_x + [::colesberg::microns [$master getWidth]]}]
        set inputs {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
          }
        }
        tie $gate $inputs $tie_inst L_LO
        lappend untouchable $tie_inst $gate
      }
    }
    utl::info FLW 182 [format "Spare cluster %s at %.1f %.1f um on %s." $prefix $x0 $y0 $clock]
    incr clusters
  }
}
# global_connect passes over dont_touch cells, so the supplies are
# connected first.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
utl::info FLW 183 "$clusters spare clusters."
