source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc fanout {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [::colesberg::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [::colesberg::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer that drives flops from the cclk pad through buffers only,
# without a clock gate on the way.
proc ungated_cclk_leaf {inst} {
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
    return 0
  }
  set drives_flops 0
  foreach iterm [$output getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
    }
  }
  if {!$drives_flops} {
    return 0
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] eq "u_pad_cclk"} {
      return 1
    }
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# A copy of a leaf buffer on the same parent net, placed at (x, y) and
# driving the given pin: a sink at exactly the level of the leaf's flops.
proc leaf_copy {leaf name x y iterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$leaf findITerm A] getNet]
  [$inst findITerm X] connect $net
  $iterm connect $net
  $inst setLocation [::colesberg::dbu $x] [::colesberg::dbu $y]
  $inst setPlacementStatus PLACED
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a copy of the nearest ungated cclk leaf buffer
# whose parent can take one more load, so that the SRAMs are clocked at
# the level of the registers around them.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [ungated_cclk_leaf $inst]} {
    lappend leaves $inst
  }
}
set copies 0
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_location $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[fanout [[$leaf findITerm A] getNet]] >= 8} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs([::colesberg::microns $x] - $pin_x) + abs([::colesberg::microns $y] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 140 "No cclk leaf can take SRAM clock pin $inst_name/$pin_name."
  }
  lassign [free_spot $pin_x $pin_y] x y
  leaf_copy $best "sram_clock_$copies" $x $y $iterm
  utl::info FLW 141 "$inst_name/$pin_name on a copy of [$best getName], [format %.0f $best_distance] um away."
  incr copies
}

# FORWARDED CLOCK
# egr_clk leaves from the leaf net of the egr_fp register, the output
# register beside it, so that the clock and the data pads start from the
# same point of the tree.
set egr_clk_input [[$block findInst u_pad_egr_clk] findITerm c2p]
set net [[[$block findInst u_pad_egr_fp] findITerm c2p] getNet]
set register ""
for {set depth 0} {$depth < 16 && $register eq ""} {incr depth} {
  set driver [driver_of $net]
  if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set leaf_net [[$register findITerm CLK] getNet]
$egr_clk_input disconnect
if {[fanout $leaf_net] < 8} {
  $egr_clk_input connect $leaf_net
} else {
  lassign [pin_location $egr_clk_input] x y
  lassign [free_spot $x $y] x y
  leaf_copy [driver_of $leaf_net] egr_clk_leaf $x $y $egr_clk_input
}
utl::info FLW 142 "egr_clk taken from [$leaf_net getName], the clock of [$register getName]."

# SINKS ACROSS A MACRO
# No vertical layer below Metal5 crosses a macro, so a tree net whose buffer
# and sink both lie within a macro's width, on either side of it, is routed
# around the macro. In the third routed run such nets took clock-pin slew to
# 306 ps and one FIFO entry's clock 0.9 ns late. Those sinks get a copy of
# their buffer on the same parent net, on their own side of the macro, as
# long as the parent stays within the fanout limit.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}

proc macro_between {x0 y0 x1 y1} {
  foreach box $::colesberg_macro_boxes {
    lassign $box left bottom right top name
    if {min($x0, $x1) > $left && max($x0, $x1) < $right && min($y0, $y1) < $bottom && max($y0, $y1) > $top} {
      return $name
    }
  }
  return ""
}
set ::colesberg_macro_boxes $macro_boxes

set across 0
set skipped 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set sides {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set macro [macro_between $driver_x $driver_y $x $y]
    if {$macro ne ""} {
      dict lappend sides $macro $iterm
    }
  }
  set parent [[$driver findITerm A] getNet]
  dict for {macro iterms} $sides {
    if {[fanout $parent] >= 8} {
      incr skipped [llength $iterms]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [free_spot [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]] x y
    set name "[$driver getName]_across_$across"
    foreach iterm $iterms {
      $iterm disconnect
    }
    leaf_copy $driver $name $x $y [lindex $iterms 0]
    set copy_net [$block findNet ${name}_out]
    foreach iterm [lrange $iterms 1 end] {
      $iterm connect $copy_net
    }
    utl::info FLW 146 "[llength $iterms] sinks of [$net getName] across $macro moved to $name."
    incr across
  }
}
utl::info FLW 147 "$across buffer copies for sinks across a macro, $skipped sinks left where the parent is full."

# SINKS FAR FROM THEIR BUFFER
# The tree builder can leave a register on a leaf net far from its buffer.
# In the release run u_cm_read.ecm_response[58] sat 708 um from its level-6
# buffer, and its clock pin slewed 188 ps at the typical corner (at most
# 150 ps); every sink up to 446 um away met the limit. A register whose
# clock pin lies more than 500 um from its buffer gets a copy of that
# buffer beside it, on the same parent net, as long as the parent stays
# within the fanout limit. Clock gates, buffers and macros stay where the
# tree builder put them.
set far_limit 500.0
set far_moved 0
set far_left 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set driver_x [::colesberg::microns $driver_x]
  set driver_y [::colesberg::microns $driver_y]
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [pin_location $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $iterm
    }
  }
  set parent [[$driver findITerm A] getNet]
  foreach iterm $far {
    set inst [$iterm getInst]
    lassign [pin_location $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {[fanout $parent] >= 8} {
      utl::warn FLW 165 [format "%s is %.0f um from %s, whose parent is full; left there." \
        [$inst getName] $distance [$driver getName]]
      incr far_left
      continue
    }
    set name "[$driver getName]_near_$far_moved"
    $iterm disconnect
    lassign [free_spot $x $y] copy_x copy_y
    leaf_copy $driver $name $copy_x $copy_y $iterm
    utl::info FLW 166 [format "%s was %.0f um from %s; it now has %s beside it." \
      [$inst getName] $distance [$driver getName] $name]
    incr far_moved
  }
}
utl::info FLW 167 "$far_moved buffer copies for sinks more than $far_limit um from their buffer, $far_left left where the parent is full."

# FANOUT OF THE TREE
# Liberty's fanout limit of 8 holds for clock nets too, antenna diodes
# aside. The tree builder gave the roots of the two CM write-data gates'
# branches 16 buffers each in the release run. A clock buffer with more
# than 8 loads has its loads split into groups of at most 8 by halving
# along the wider side of their spread; the first group keeps the buffer,
# each other group gets a copy of it on the same parent net, and each
# buffer stands at the centre of its group. The tree keeps its depth.
proc load_groups {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [concat [list $iterm] [pin_location $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [load_groups [lrange $sorted $half end]]]
}

proc group_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set split_nets 0
set split_left 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [load_groups $loads]
  set parent [[$driver findITerm A] getNet]
  if {![string match sg13g2_buf* [[$driver getMaster] getName]] ||
      [fanout $parent] + [llength $groups] - 1 > 8} {
    utl::warn FLW 168 "[$net getName] drives [llength $loads] loads from [$driver getName], which cannot be copied; left as it is."
    incr split_left
    continue
  }
  lassign [free_spot {*}[group_centre [lindex $groups 0]]] x y
  $driver setLocation [::colesberg::dbu $x] [::colesberg::dbu $y]
  $driver setPlacementStatus PLACED
  set index 0
  foreach group [lrange $groups 1 end] {
    set name "[$driver getName]_split_$index"
    foreach iterm $group {
      $iterm disconnect
    }
    lassign [free_spot {*}[group_centre $group]] x y
    leaf_copy $driver $name $x $y [lindex $group 0]
    set copy_net [$block findNet ${name}_out]
    foreach iterm [lrange $group 1 end] {
      $iterm connect $copy_net
    }
    incr index
  }
  utl::info FLW 169 "[$net getName]: [llength $loads] loads split over [$driver getName] and $index copies of it."
  incr split_nets
}
utl::info FLW 170 "$split_nets clock nets split to at most 8 loads, $split_left left over the limit."

# GATED BRANCH ROOTS
# A clock gate whose branch has a tree of its own stays where the placer
# put it, beside its enable logic, and drives the root of that tree from
# there. In the clean-checkout run the field gate of the egress reader
# drove 0.21 pF of routed wire that way (1.08 ns at the slow corner), and
# its registers were clocked 1.4 ns after the rest of cclk. Each such gate
# is moved beside the buffers that it drives, where they lie more than
# 100 um away, and a sg13g2_buf_16 beside it drives them. Without that
# buffer the gate still took 1.36 ns in the next run, since the tree root
# had a copy across a macro (see above) and the gate drove both.
# The copies above leave the estimated parasitics stale (EST-0104 at the
# first insert_buffer), so they are estimated again first.
estimate_parasitics -placement
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  set tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lappend loads $iterm
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set tree 1
    }
  }
  if {!$tree} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {abs([::colesberg::microns $old_x] - $centre_x) + abs([::colesberg::microns $old_y] - $centre_y)}]
  if {$distance < 100} {
    continue
  }
  lassign [free_spot $centre_x $centre_y] x y
  $inst setLocation [::colesberg::dbu $x] [::colesberg::dbu $y]
  $inst setPlacementStatus PLACED
  set root_name "[$inst getName]_root"
  lassign [free_spot $x $y] root_x root_y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -location [list $root_x $root_y] \
    -buffer_name $root_name -net_name ${root_name}_in
  set_dont_touch [get_cells $root_name]
  utl::info FLW 148 [format "%s moved from (%.0f, %.0f) to (%.0f, %.0f) um, beside the root of %s, with %s after it." \
    [$inst getName] [::colesberg::microns $old_x] [::colesberg::microns $old_y] $x $y [$net getName] $root_name]
  incr moved
}
utl::info FLW 149 "$moved clock gates moved to the roots of their branches."

# PORT BUDGETS AFTER THE TREE
# With the tree built the constraints are read again, so that the clocks
# are propagated before timing repair.
set ::clock_tree_built 1
read_sdc $::env(COLESBERG_FLOW_SDC)
read_sdc $::env(COLESBERG_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(COLESBERG_ROOT)/flow/colesberg/clock_report.tcl

# LCLK BALANCE
# The FIFO entries sit behind clock gates, one gate and one buffer deeper
# than the capture and output registers. Delay cells in front of each tap's
# ungated registers bring them up to the gated flops.
proc lclk_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[string match lclk_*_north [$net getName]] || [string match lclk_*_south [$net getName]]} {
      return [list [$net getName] $gated]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list "" $gated]
}

proc lclk_arrivals {} {
  set groups {}
  foreach pin [all_registers -clock [get_clocks lclk] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [lclk_group $inst] tap gated
    set key [expr {$gated ? "gated" : $tap}]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $arrival $arrival]
    }
    lassign [dict get $groups $key] early late
    dict set groups $key [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
  }
  return $groups
}

# The pin in front of a tap's ungated registers: the tree builder's own
# root of them where it split off the clock gates, else the tap itself.
proc group_input {tap} {
  set block [ord::get_db_block]
  set registers [$block findNet ${tap}_regs]
  if {$registers ne "NULL"} {
    return [[driver_of $registers] findITerm A]
  }
  return [[$block findInst ${tap}_buffer] findITerm A]
}

proc add_delay_cell {iterm master name} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
    -location [list [::colesberg::microns $x] [::colesberg::microns $y]] \
    -buffer_name $name -net_name ${name}_out
  set_dont_touch [get_cells $name]
}

set balance_cell sg13g2_dlygate4sd1_1
set groups [lclk_arrivals]
set target [expr {[lindex [dict get $groups gated] 1] - 0.05}]
set unit_delay 0.3
for {set round 0} {$round < 3} {incr round} {
  set added 0
  dict for {tap range} $groups {
    if {$tap eq "gated" || $tap eq ""} {
      continue
    }
    set late [lindex $range 1]
    set count [expr {$round == 0 ? 1 : int(floor(($target - $late) / $unit_delay + 0.5))}]
    if {$target - $late < 0.5 * $unit_delay} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      add_delay_cell [group_input $tap] $balance_cell "${tap}_delay_${round}_$index"
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  set before $groups
  set groups [lclk_arrivals]
  if {$round == 0} {
    set steps {}
    dict for {tap range} $groups {
      if {$tap ne "gated" && $tap ne "" && [lindex [dict get $before $tap] 1] < $target} {
        lappend steps [expr {[lindex $range 1] - [lindex [dict get $before $tap] 1]}]
      }
    }
    if {[llength $steps]} {
      set unit_delay [expr {max(0.05, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
    }
  }
}
dict for {group range} $groups {
  utl::info FLW 143 [format "lclk %s: %.3f to %.3f ns" $group {*}$range]
}

# MISO PATH
# The MISO register drives its pad with nothing between them: the c2p pin
# is 25 fF, less than any buffer costs here. Its clock inverter is sized up.
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
  set miso [sta::sta_to_db_inst $cell]
  set q_net [[$miso findITerm Q] getNet]
  set buffers {}
  foreach iterm [$q_net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [[$iterm getInst] getName]
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set q_net [[$miso findITerm Q] getNet]
  $q_net setDoNotTouch 1
  set inverter [driver_of [[$miso findITerm CLK] getNet]]
  if {[string match sg13g2_inv* [[$inverter getMaster] getName]]} {
    $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
  }
}

# EGRESS DATA DELAY
# The egress hold window is judged on a copy of the database, one corner at
# a time, and each port gets the delay cells in front of its pad that bring
# its fast-corner hold slack above the margin, as long as slow-corner setup
# keeps its own.
# Removing the MISO buffer leaves the estimated parasitics stale (EST-0104
# at the next insert_buffer), so they are estimated again first.
estimate_parasitics -placement
set egress_cell sg13g2_dlygate4sd3_1
set hold_margin 0.15
set setup_margin 0.3
proc egress_slacks {} {
  set probe $::env(OBJECTS_DIR)/egress_probe.odb
  write_db $probe
  set slacks {}
  foreach corner {fast slow} {
    set report $::env(OBJECTS_DIR)/egress_probe_$corner.txt
    set ::env(TIMING_ODB) $probe
    set ::env(TIMING_CORNER) $corner
    set ::env(TIMING_REPORT) $report
    set ::env(TIMING_STAGE) egress_probe
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 4 \
      $::env(COLESBERG_ROOT)/flow/colesberg/port_timing.tcl > $::env(OBJECTS_DIR)/egress_probe_$corner.log 2>@1
    set stream [open $report]
    set check ""
    set every 0
    foreach line [split [read $stream] "\n"] {
      if {[string match "=== egress bus, every port*" $line]} {
        set every 1
      } elseif {$every && [regexp {^(min|max)_delay} $line -> check]} {
      } elseif {$every && [regexp {^(egr_\S+) \(output\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> port slack]} {
        dict set slacks $port $corner $check $slack
      }
    }
    close $stream
  }
  unset ::env(TIMING_ODB) ::env(TIMING_REPORT)
  return $slacks
}
proc egress_pad {port} {
  regsub {\[(\d+)\]} $port {\1} name
  return [[ord::get_db_block] findInst u_pad_$name]
}

set unit_fast 0.4
set unit_slow 0.8
for {set round 0} {$round < 4} {incr round} {
  if {[info exists measured]} {
    set slacks $measured
    unset measured
  } else {
    set slacks [egress_slacks]
  }
  set added 0
  dict for {port corners} $slacks {
    set hold [dict get $corners fast min]
    set setup [dict get $corners slow max]
    utl::info FLW 144 [format "%s round %d: hold %.3f ns at fast, setup %.3f ns at slow" $port $round $hold $setup]
    if {$hold >= $hold_margin} {
      continue
    }
    set count [expr {$round == 0 ? 1 : int(ceil(($hold_margin - $hold) / $unit_fast))}]
    set count [expr {min($count, int(floor(($setup - $setup_margin) / $unit_slow)))}]
    set pad [egress_pad $port]
    for {set index 0} {$index < $count} {incr index} {
      add_delay_cell [$pad findITerm c2p] $egress_cell "[$pad getName]_delay_${round}_$index"
      incr added
    }
    dict set slacks $port added $count
  }
  if {!$added} {
    break
  }
  if {$round == 0} {
    set after [egress_slacks]
    set measured $after
    set fast_steps {}
    set slow_steps {}
    dict for {port corners} $slacks {
      if {[dict exists $corners added] && [dict get $corners added] == 1} {
        lappend fast_steps [expr {[dict get $after $port fast min] - [dict get $corners fast min]}]
        lappend slow_steps [expr {[dict get $corners slow max] - [dict get $after $port slow max]}]
      }
    }
    if {[llength $fast_steps]} {
      set unit_fast [expr {max(0.05, [tcl::mathop::+ {*}$fast_steps] / [llength $fast_steps])}]
      set unit_slow [expr {max(0.05, [tcl::mathop::+ {*}$slow_steps] / [llength $slow_steps])}]
      utl::info FLW 145 [format "%s adds %.3f ns at fast and %.3f ns at slow." $egress_cell $unit_fast $unit_slow]
    }
  }
}

# REPAIR
# The spare flops are sinks of the tree but carry no data path. From here
# on repair leaves them as they are.
set_dont_touch [get_cells spare_*_dfrbp_*]
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
source $::env(COLESBERG_ROOT)/flow/colesberg/clock_report.tcl
