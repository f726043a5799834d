source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [::colesberg::microns [$core xMin]]
set core_right [::colesberg::microns [$core xMax]]
set core_bottom [::colesberg::microns [$core yMin]]
set core_top [::colesberg::microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

# The nearest point to (x, y), in microns, that lies in the core and
# outside every macro and its halo.
proc free_spot {x y {depth 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {$::colesberg::macro_halo + 2.0}]
  set core_left [expr {[::colesberg::microns [$core xMin]] + 2.0}]
  set core_right [expr {[::colesberg::microns [$core xMax]] - 20.0}]
  set core_bottom [expr {[::colesberg::microns [$core yMin]] + 2.0}]
  set core_top [expr {[::colesberg::microns [$core yMax]] - 6.0}]
  set x [expr {max($core_left, min($x, $core_right))}]
  set y [expr {max($core_bottom, min($y, $core_top))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[::colesberg::microns [$box xMin]] - $margin - 20.0}]
    set right [expr {[::colesberg::microns [$box xMax]] + $margin}]
    set bottom [expr {[::colesberg::microns [$box yMin]] - $margin - 6.0}]
    set top [expr {[::colesberg::microns [$box yMax]] + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    if {$depth > 4} {
      error "No free spot near ($x, $y)."
    }
    set moves {}
    foreach {distance new_x new_y} [list [expr {$y - $bottom}] $x $bottom \
        [expr {$top - $y}] $x $top [expr {$right - $x}] $right $y \
        [expr {$x - $left}] $left $y] {
      if {$new_x >= $core_left && $new_x <= $core_right &&
          $new_y >= $core_bottom && $new_y <= $core_top} {
        lappend moves [list $distance $new_x $new_y]
      }
    }
    set best [lindex [lsort -real -index 0 $moves] 0]
    return [free_spot [lindex $best 1] [lindex $best 2] [expr {$depth + 1}]]
  }
  return [list $x $y]
}

# A buffer at (x, y) in microns, driven by net input, that drives a new net
# of the given name. The buffer is named after its net with _buffer added,
# since a net and an instance of one name make the extracted SPEF ambiguous.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set spot [free_spot $x $y]
  $inst setLocation [::colesberg::dbu [lindex $spot 0]] [::colesberg::dbu [lindex $spot 1]]
  $inst setPlacementStatus PLACED
  return $output
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [::colesberg::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [::colesberg::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pad_net {pad pin} {
  return [[[[ord::get_db_block] findInst $pad] findITerm $pin] getNet]
}

# Every pin on a net but its driver.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# LCLK TRUNK AND SPINES
# The lclk pad is at mid-west. Its trunk runs east in the channel between
# the ICM and ECM pairs to a split point halfway between the two spines, so
# that both branches are equally long. Each spine head feeds a north and a
# south tap at the middle of the sinks it serves, and the tree builder works
# below the taps.
set lclk_root [pad_net u_pad_lclk p2c]
set egr_clk_input [[$block findInst u_pad_egr_clk] findITerm c2p]
set lclk_sinks {}
foreach iterm [sinks $lclk_root] {
  if {$iterm ne $egr_clk_input} {
    lappend lclk_sinks $iterm
  }
}

# The spines stand at the mean x of the sinks west and east of the middle.
set core_centre [expr {($core_left + $core_right) / 2.0}]
set sides {west {} east {}}
foreach iterm $lclk_sinks {
  lassign [location $iterm] x y
  set side [expr {$x < $core_centre ? "west" : "east"}]
  dict lappend sides $side [list $iterm $x $y]
}
proc mean {items index} {
  set sum 0.0
  foreach item $items {
    set sum [expr {$sum + [lindex $item $index]}]
  }
  return [expr {$sum / [llength $items]}]
}
set west_x [mean [dict get $sides west] 1]
set east_x [mean [dict get $sides east] 1]

# A spine within a macro column would reach its taps only around the macros,
# since no vertical layer below Metal5 crosses them (the third routed run
# took 0.3 ns more to the north-west tap so). Each spine moves towards the
# middle until it stands clear of every macro and its halo.
proc clear_of_macros {x direction} {
  set block [ord::get_db_block]
  set margin [expr {$::colesberg::macro_halo + 10.0}]
  for {set pass 0} {$pass < 12} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set left [expr {[::colesberg::microns [$box xMin]] - $margin}]
      set right [expr {[::colesberg::microns [$box xMax]] + $margin}]
      if {$x > $left && $x < $right} {
        set x [expr {$direction eq "east" ? $right : $left}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return $x
}
set west_x [clear_of_macros $west_x east]
set east_x [clear_of_macros $east_x west]
utl::info FLW 132 [format "lclk spines at x = %.1f and %.1f um." $west_x $east_x]
set split_x [expr {($west_x + $east_x) / 2.0}]
set trunk_y [expr {$core_middle - 1.0}]

set net [trunk_buffer lclk_trunk_root [expr {$core_left + 6.0}] $trunk_y $lclk_root]
set net [trunk_buffer lclk_trunk_1 [expr {($core_left + $split_x) / 2.0}] $trunk_y $net]
set split [trunk_buffer lclk_trunk_split $split_x $trunk_y $net]

set tap_nets {}
foreach side {west east} spine_x [list $west_x $east_x] {
  set net [trunk_buffer lclk_${side}_branch [expr {($split_x + $spine_x) / 2.0}] $trunk_y $split]
  set head [trunk_buffer lclk_${side}_spine $spine_x $trunk_y $net]
  set halves {north {} south {}}
  foreach item [dict get $sides $side] {
    dict lappend halves [expr {[lindex $item 2] >= $core_middle ? "north" : "south"}] $item
  }
  foreach half {north south} {
    set items [dict get $halves $half]
    if {![llength $items]} {
      continue
    }
    set tap [trunk_buffer lclk_${side}_${half} [mean $items 1] [mean $items 2] $head]
    move_sinks [lmap item $items {lindex $item 0}] $tap
    lappend tap_nets [$tap getName]
    utl::info FLW 130 "lclk tap $side $half: [llength $items] sinks."
  }
}

# SPI_SCLK
# The MISO register, on the falling edge beside its pad, hangs on the pad's
# own net. Every other spi_sclk register is moved to a buffer at the pad,
# and the tree builder works below it.
set spi_root [pad_net u_pad_spi_sclk p2c]
set spi_sinks {}
foreach iterm [sinks $spi_root] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend spi_sinks $iterm
  }
}
set spi_pad_box [[$block findInst u_pad_spi_sclk] getBBox]
set spi_x [::colesberg::microns [expr {([$spi_pad_box xMin] + [$spi_pad_box xMax]) / 2}]]
set spi_tree [trunk_buffer spi_sclk_tree_root $spi_x [expr {$core_bottom + 2.0}] $spi_root]
move_sinks $spi_sinks $spi_tree

# SRAM CLOCK PINS
# The SRAMs are taken off cclk for the tree builder, which would otherwise
# give them a macro tree of their own, and go back on the register tree
# once it is built (clock.tcl).
set ::sram_clock_pins {}
set cclk_root [pad_net u_pad_cclk p2c]
foreach iterm [sinks $cclk_root] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 131 "[llength $::sram_clock_pins] SRAM clock pins taken off cclk."

# NETS FOR THE TREE BUILDER
# Only listed nets get a tree: the cclk root, the lclk taps, the spi_sclk
# buffer and every gated clock below them.
set clock_nets [concat [list [$cclk_root getName]] $tap_nets [list [$spi_tree getName]]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets [join $clock_nets " "]]
