source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl
load_design 5_3_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(COLESBERG_FLOW_SDC)
read_sdc $::env(COLESBERG_REPAIR_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
# The views' extraction script runs in a session of its own on a copy of
# the database, with the rules, cut resistances and corner scaling of the
# sign-off extraction. Extraction in this session reorders the wires, and
# the detailed router then stopped on 167 of them (DRT-1010).
set cap_scale {slow 1.12 fast 0.88}
proc extract {name} {
  set odb $::env(OBJECTS_DIR)/eco_$name.odb
  write_db $odb
  foreach corner $::env(CORNERS) {
    set spef $::env(OBJECTS_DIR)/eco_${name}_$corner.spef
    exec env VIEWS_ODB=$odb VIEWS_SPEF=$spef VIEWS_CAP_SCALE=[dict get $::cap_scale $corner] \
      VIEWS_TECH_LEF=$::env(TECH_LEF) \
      VIEWS_RCX_RULES=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
      $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(COLESBERG_ROOT)/flow/colesberg/views/extract.tcl \
      > $::env(LOG_DIR)/5_4_eco_extract_${name}_$corner.log 2>@1
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  set report $::env(REPORTS_DIR)/5_4_eco_$label.rpt
  set stream [open $report w]
  puts $stream [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $stream
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -scenes $corner -path_delay $delay -format slack_only >> $report
    }
  }
  puts [exec cat $report]
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_${label}_electrical.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_4_eco_${label}_hold.rpt
}

extract before
report_state before

# NET SIGNATURES
# A net whose pins changed or whose cells moved loses its wires, so that
# the detailed router routes it again; every other wire stays.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}


# PLAIN FILL
# remove_fillers would take the decap cells too, which stay where they are.
proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set decap_before [count_cells sg13g2_decap_*]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# REPAIR
set before [net_signatures]
global_route -start_incremental

# EGRESS DELAY CHAINS
# Legalization can split a port's delay chain around an obstacle beside its
# pad, with alternate cells on either side, so that the chain crosses the gap
# at every cell. In the first 1.3 run egr_data[21] had six cells in two
# groups 240 um apart and missed setup by 0.87 ns. Where a chain spans more
# than 100 um, its cells take the same places in a new order, nearest the
# launching flop first, so that the chain crosses once. The cells are of one
# master, so the swap keeps the placement legal.
proc chain_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}
foreach pad [$block getInsts] {
  if {![string match u_pad_egr_* [$pad getName]] || [$pad findITerm c2p] eq "NULL"} {
    continue
  }
  set chain {}
  set driver [chain_driver [$pad findITerm c2p]]
  while {$driver ne "NULL" && [string match "[$pad getName]_delay_*" [[$driver getInst] getName]]} {
    set chain [linsert $chain 0 [$driver getInst]]
    set driver [chain_driver [[$driver getInst] findITerm A]]
  }
  if {[llength $chain] < 2 || $driver eq "NULL"} {
    continue
  }
  set ys {}
  foreach inst $chain {
    lappend ys [lindex [$inst getLocation] 1]
  }
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= 100000} {
    continue
  }
  lassign [[$driver getInst] getLocation] flop_x flop_y
  set places {}
  foreach inst $chain {
    lassign [$inst getLocation] x y
    lappend places [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $x $y]
  }
  set places [lsort -integer -index 0 $places]
  foreach inst $chain place $places {
    $inst setLocation [lindex $place 1] [lindex $place 2]
  }
  utl::info FLW 161 "[$pad getName]: [llength $chain] delay cells reordered from [[$driver getInst] getName]."
}

repair_timing -hold -hold_margin 0.05 -max_iterations 100 -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose

# SLEW AND CAPACITANCE
# repair_design judges the nets that it changes on wire-load models here
# (EST-0027), and in the first trial of this stage it left every slew miss
# of the extract in place. It also counts the antenna diodes as fanout,
# which sign-off does not. Each miss is mended by hand instead: where the
# driver's own pin is over its limit, a strong buffer beside the driver
# takes the net; where only a load pin is, a buffer beside that load takes
# it alone. The pads' outside pins are held to their tables by sign-off and
# are left as they are.
set violators_report $::env(REPORTS_DIR)/5_4_eco_violators.rpt
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $violators_report
set violators {}
set stream [open $violators_report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && ![string match u_pad_*/pad $pin]} {
    dict set violators $pin 1
  }
}
close $stream

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  return [list [::colesberg::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [::colesberg::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set repairs {}
foreach pin [dict keys $violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set net_name [get_full_name $net]
  if {[dict exists $violators [get_full_name $driver]]} {
    dict set repairs $net_name [list driver [get_full_name $driver]]
  } elseif {![dict exists $repairs $net_name] || [lindex [dict get $repairs $net_name] 0] ne "driver"} {
    dict lappend repairs $net_name $pin
  }
}

set buffers 0
dict for {net_name pins} $repairs {
  if {[lindex $pins 0] eq "driver"} {
    set name eco_slew_$buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -location [pin_centre [lindex $pins 1]] \
      -buffer_name $name -net_name ${name}_in
    utl::info FLW 163 "$name takes $net_name from its driver."
    incr buffers
    continue
  }
  foreach pin $pins {
    set name eco_slew_$buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location [pin_centre $pin] \
      -buffer_name $name -net_name ${name}_out
    utl::info FLW 163 "$name drives $pin alone."
    incr buffers
  }
}
utl::info FLW 164 "$buffers buffers for [dict size $violators] pins over their slew or capacitance limit."

# SRAM ANTENNA DIODES
# A hold or slew buffer can take an SRAM pin, or a gate that an SRAM drives,
# away from the diode placed beside it before global routing: such a pin gets
# a diode of its own here (flow/colesberg/sram_diodes.tcl).
source $::env(COLESBERG_ROOT)/flow/colesberg/sram_diodes.tcl
::colesberg::place_sram_diodes ANTENNA_SRAM_ECO $::env(REPORTS_DIR)/5_4_eco_sram_diodes.rpt
detailed_placement
global_connect
check_placement -verbose
::colesberg::check_sram_diodes $::env(REPORTS_DIR)/5_4_eco_sram_diodes.rpt

set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 160 "$touched nets lose their wires and are routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt


# ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

# Should the detailed router still read a diagonal step into a wire
# (DRT-1010) and stop, those nets lose their wires and it starts again.
proc route_detailed {} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names {}
    foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {![llength $names]} {
      error $message
    }
    foreach name $names {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::info FLW 162 "Detailed routing stopped on [llength $names] wires with a diagonal step; they are routed again."
  }
  error "detailed routing did not start after $attempt attempts"
}

# ANTENNAS
# Each round of repair routes the repaired nets again, and the new routes
# can break the rule on other nets: in the release run three rounds went
# from 10 nets to 1, 2 and 1, and the last, net19390 at ratio 240 against
# 200, stayed. Each round repairs every net within 20% of its limit, so
# that a net close to it is not left to the next round's routes. Rounds
# stop once one leaves no fewer nets, since the diodes under the pins
# below take what is left.
route_detailed
set violations [check_antennas]
for {set round 0} {$round < 6 && $violations} {incr round} {
  repair_antennas -ratio_margin 20
  route_detailed
  set left [check_antennas]
  if {$left >= $violations} {
    set violations $left
    break
  }
  set violations $left
}

# DIODES UNDER THE PIN
# With Metal1 closed to routing, the router joins a diode placed beside the
# gate through Metal3, so a long Metal2 run that ends on the gate keeps its
# ratio. In the area build u_core.eb1.wr_data[12] ended on a hold buffer
# after 411 um of Metal2 and stayed at 763 against 200 through six rounds
# with six diodes. A gate still in violation gets a diode in the nearest
# site of the rows just above and below, under its pin, which a Metal2
# stub reaches from the pin's via. Decap cells give way to it there: that
# hold buffer stood in the last row under eb1's halo, with decap in the
# three rows below.
proc antenna_pins {report} {
  set pins {}
  set pin ""
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match {*(VIOLATED)*} $line] && $pin ne ""} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# The decap cells in a site, or "taken" if a row is missing or another cell is there.
proc site_decaps {x y width} {
  set block [ord::get_db_block]
  set inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      set inside 1
    }
  }
  if {!$inside} {
    return taken
  }
  set decaps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + 3780} {
      if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        return taken
      }
      lappend decaps $inst
    }
  }
  return $decaps
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set pin_diodes 0
set decaps_removed 0
for {set round 0} {$round < 2 && [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_left.log]} {incr round} {
  global_route -start_incremental
  foreach name [antenna_pins $::env(REPORTS_DIR)/5_4_eco_antennas_left.log] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report names $name, which is not in the design"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {(($pin_x - 720) / 480) * 480}]
    set inst_y [[$inst getBBox] yMin]
    set placed 0
    foreach step {-1 1 -2 2 -3 3} {
      set y [expr {$inst_y + $step * 3780}]
      set decaps [site_decaps $x $y 1440]
      if {$decaps eq "taken"} {
        continue
      }
      foreach decap $decaps {
        odb::dbInst_destroy $decap
        incr decaps_removed
      }
      set diode [odb::dbInst_create $block $diode_master "ANTENNA_PIN_$pin_diodes"]
      foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
          $diode setOrient [$row getOrient]
        }
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$iterm getNet]
      incr pin_diodes
      set placed 1
      utl::info FLW 192 "Diode [$diode getName] under $name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um."
      break
    }
    if {!$placed} {
      utl::warn FLW 193 "No site within three rows of $name for a diode."
    }
  }
  global_connect
  global_route -end_incremental
  route_detailed
}
utl::info FLW 194 "$pin_diodes diodes placed under gate pins, in place of $decaps_removed decap cells."

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {[check_antennas]} {
  error "antenna violations remain after repair; see 5_4_eco_antennas.log"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set decap_after [count_cells sg13g2_decap_*]
set stream [open $::env(REPORTS_DIR)/5_4_eco_decap.rpt w]
puts $stream "decap cells before the ECO stage: $decap_before"
puts $stream "decap cells after the ECO stage:  $decap_after"
close $stream
utl::info FLW 191 "Decap cells: $decap_before before the ECO stage, $decap_after after it."

extract after
report_state after

write_db $::env(RESULTS_DIR)/5_4_eco.odb

