source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set report [open $::env(REPORTS_DIR)/3_check_place.txt w]
set failures 0
proc finding {text} {
  upvar report report failures failures
  puts $report "FAIL $text"
  puts "FAIL $text"
  incr failures
}
proc note {text} {
  upvar report report
  puts $report $text
  puts $text
}

# CONSTRAINTS
# Each SDC is read in a session of its own, and any warning it raises (a
# name that matches nothing, above all) fails the check.
set root $::env(COLESBERG_ROOT)
set sdc_files [list func $root/constraints/colesberg_func.sdc \
  shift $root/constraints/colesberg_shift.sdc capture $root/constraints/colesberg_capture.sdc \
  flow $::env(SDC_FILE)]
foreach {mode sdc} $sdc_files {
  set script [file join $::env(OBJECTS_DIR) check_sdc_$mode.tcl]
  set out [open $script w]
  puts $out "source $::env(SCRIPTS_DIR)/util.tcl"
  puts $out "source $::env(SCRIPTS_DIR)/read_liberty.tcl"
  puts $out "read_db $::env(RESULTS_DIR)/3_place.odb"
  puts $out "read_sdc $sdc"
  close $out
  set status [catch {exec openroad -no_init -no_splash -exit $script 2>@1} text]
  set warnings [regexp -all -line -inline {^.*(?:WARNING|ERROR|Error).*$} $text]
  if {$status != 0 && ![llength $warnings]} {
    lappend warnings "openroad stopped reading it"
  }
  foreach line $warnings {
    finding "sdc $mode: $line"
  }
  note "sdc $mode: [llength $warnings] warnings"
}
read_sdc $::env(SDC_FILE)

# ENDPOINTS
# rst_n has no input delay and irq_n no output delay: each is bounded by
# set_max_delay instead. egr_clk carries the forwarded clock.
set unclocked_ports {rst_n irq_n egr_clk}
utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
note $text
set section ""
foreach line [split $text "\n"] {
  if {[regexp {There (?:are|is) \d+ (.*)\.$} $line -> what]} {
    set section $what
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {missing set_(input|output)_delay} $section] && [lsearch -exact $unclocked_ports $name] >= 0} {
    continue
  }
  if {[string match "unconstrained endpoint*" $section] && [lsearch -exact $unclocked_ports $name] >= 0} {
    continue
  }
  finding "check_setup, $section: $name"
}

# MACROS
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  if {![$inst isFixed]} {
    finding "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    finding "macro $name is off the manufacturing grid at ($x, $y)"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {$left < [$other_box xMax] && [$other_box xMin] < $right &&
        $bottom < [$other_box yMax] && [$other_box yMin] < $top} {
      finding "macro $name overlaps [$other getName]"
    }
  }
}
note "macros: [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
note "unconnected supply pins: $unconnected"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    finding "power grid $net: $message"
  } else {
    note "power grid $net: connected"
  }
}

if {$failures} {
  puts $report "CHECK PLACE FAIL ($failures findings)"
} else {
  puts $report "CHECK PLACE PASS"
}
close $report
