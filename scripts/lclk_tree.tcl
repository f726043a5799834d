# INPUTS
# LCLK_TREE_ODB, LCLK_TREE_SDC, LCLK_TREE_SHIFT_SDC, LCLK_TREE_CAPTURE_SDC and LCLK_TREE_SPEF may
# name other inputs; paths count from the project root. A SPEF path may hold
# the word CORNER, which is replaced by the corner's full name
# (slow_1p08V_125C or fast_1p32V_m40C), as the sign-off run names its
# extracted parasitics.
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set odb [input LCLK_TREE_ODB build/flow/results/ihp-sg13g2/colesberg/base/6_final.odb]
set mode_sdc [dict create \
  func [input LCLK_TREE_SDC constraints/colesberg_func.sdc] \
  shift [input LCLK_TREE_SHIFT_SDC constraints/colesberg_shift.sdc] \
  capture [input LCLK_TREE_CAPTURE_SDC constraints/colesberg_capture.sdc]]
set spef [input LCLK_TREE_SPEF ""]

set insertion_limit 3.5
set skew_limit 0.6

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
set corner_sram [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]

# Clock slew limits stand in the SDC text; a commented line does not count.
proc clock_slew_lines {sdc} {
  set found {}
  set stream [open $sdc]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      lappend found [string trim $line]
    }
  }
  close $stream
  return $found
}

# SESSIONS
# Each corner and mode is timed in an openroad session of its own, which
# this script starts on itself, so that no corner's latency leaks into another.
if {![info exists ::env(LCLK_TREE_SESSION)]} {
  set failures {}
  set inputs [list $odb $platform/setRC.tcl {*}[dict values $mode_sdc] {*}[concat {*}[dict values $corner_libs]]]
  foreach corner {slow fast} {
    if {$spef ne ""} {
      lappend inputs [string map [list CORNER [dict get $corner_names $corner]] $spef]
    }
  }
  foreach file $inputs {
    if {![file exists $file]} {
      lappend failures "missing input $file"
    }
  }
  if {[llength $failures] > 0} {
    puts "FAIL lclk_tree: [join $failures {; }]"
    exit 1
  }

  set sessions {}
  foreach corner {slow fast} {
    lappend sessions $corner func
  }
  foreach mode {func shift capture} {
    if {[llength [clock_slew_lines [dict get $mode_sdc $mode]]] == 0} {
      puts "NOTE $mode: [dict get $mode_sdc $mode] sets no set_max_transition -clock_path, so clock tree slew is not judged"
    } elseif {$mode ne "func"} {
      foreach corner {slow fast} {
        lappend sessions $corner $mode
      }
    }
  }

  foreach {corner mode} $sessions {
    set ::env(LCLK_TREE_SESSION) "$corner $mode"
    set status [catch {exec openroad -no_init -exit [info script] 2>@1} output]
    set done 0
    foreach line [split $output "\n"] {
      if {[regexp {^(FIGURE|NOTE) } $line]} {
        puts $line
      } elseif {[regexp {^FAIL (.*)$} $line -> reason]} {
        lappend failures "$corner $mode: $reason"
      } elseif {$line eq "SESSION DONE"} {
        set done 1
      }
    }
    if {!$done} {
      set last [lrange [split $output "\n"] end-5 end]
      lappend failures "$corner $mode: the session stopped early ([join $last { | }])"
    }
  }
  if {[llength $failures] > 0} {
    puts "FAIL lclk_tree: [join $failures {; }]"
    exit 1
  }
  puts "PASS lclk_tree"
  exit 0
}

# ONE SESSION
lassign $::env(LCLK_TREE_SESSION) corner mode
set sdc [dict get $mode_sdc $mode]
read_db $odb
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
# Only the macros that the layout places get a view.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  }
}
foreach name [dict keys $macro_masters] {
  set lib $sram_lib/${name}_[dict get $corner_sram $corner].lib
  if {![file exists $lib]} {
    puts "FAIL no Liberty for macro $name ($lib)"
    puts "SESSION DONE"
    exit 1
  }
  read_liberty $lib
}
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef [string map [list CORNER [dict get $corner_names $corner]] $spef]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  if {$mode eq "func"} {
    puts "NOTE $corner: no SPEF given, so wires are estimated from placement with the platform's RC (an estimate)"
  }
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# LCLK INSERTION AND SKEW
# Every lclk register is clocked on a rising pin edge in this kit, so its
# latency is the late rising arrival at its clock pin less the time of the
# lclk edge that makes it: the rising edge, or the falling one behind an
# inverter.
if {$mode eq "func"} {
  set lclk [get_clocks -quiet lclk]
  if {$lclk eq ""} {
    puts "FAIL $sdc defines no clock lclk"
    puts "SESSION DONE"
    exit 1
  }
  lassign [$lclk waveform] rise_time fall_time
  set rise_time [expr {$rise_time * 1e9}]
  set fall_time [expr {$fall_time * 1e9}]

  set latency {}
  set unclocked {}
  foreach {edge edge_time} [list rise $rise_time fall $fall_time] {
    foreach pin [all_registers -clock lclk -${edge}_clock lclk -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      dict set latency [get_full_name $pin] [expr {$arrival - $edge_time}]
    }
  }
  if {[llength $unclocked] > 0} {
    puts "FAIL [llength $unclocked] lclk register clock pins have no arrival, first [lindex $unclocked 0]"
  }
  if {[dict size $latency] == 0} {
    puts "FAIL no lclk register found"
    puts "SESSION DONE"
    exit 1
  }

  # A net that the SPEF leaves out is timed with its pin loads alone and
  # looks fast, so every lclk net with a load must be annotated. The ports
  # and the pads' outside pins are the board's.
  if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set bare_nets {}
    foreach line [split [sta::redirect_string_end] "\n"] {
      set name [string trim $line]
      if {![string match " *" $line] || [get_ports -quiet $name] ne ""} {
        continue
      }
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        puts "FAIL unannotated driver $name not found"
        continue
      }
      set net [$driver net]
      if {$net eq "NULL" || [get_name $driver] eq "pad"} {
        continue
      }
      # The loads are counted on the net's own pin list, because
      # get_pins -of_objects takes about 50 ms a net on this netlist.
      set loads 0
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
          incr loads
        }
      }
      $pins finish
      if {$loads == 0} {
        continue
      }
      foreach clock [get_property $driver clocks] {
        if {[get_name $clock] eq "lclk"} {
          dict set bare_nets [get_full_name $net] 1
        }
      }
    }
    if {[dict size $bare_nets] > 0} {
      puts "FAIL [dict size $bare_nets] lclk nets have no parasitics in the SPEF, first [lindex [dict keys $bare_nets] 0]"
    }
  }

  set latest ""
  set earliest ""
  dict for {pin value} $latency {
    if {$latest eq "" || $value > [dict get $latency $latest]} {
      set latest $pin
    }
    if {$earliest eq "" || $value < [dict get $latency $earliest]} {
      set earliest $pin
    }
  }
  set insertion [dict get $latency $latest]
  set skew [expr {$insertion - [dict get $latency $earliest]}]
  puts "FIGURE lclk_registers_$corner [dict size $latency]"
  puts "FIGURE lclk_insertion_${corner}_ns [format %.3f $insertion]"
  puts "FIGURE lclk_skew_${corner}_ns [format %.3f $skew]"
  puts "NOTE $corner: latest lclk register $latest at [format %.3f $insertion] ns"
  puts "NOTE $corner: earliest lclk register $earliest at [format %.3f [dict get $latency $earliest]] ns"
  if {$corner eq "slow" && $insertion > $insertion_limit} {
    puts "FAIL insertion [format %.3f $insertion] ns at $latest is over $insertion_limit ns"
  }
  if {$skew > $skew_limit} {
    puts "FAIL skew [format %.3f $skew] ns ($earliest to $latest) is over $skew_limit ns"
  }
}

# CLOCK TREE SLEW
# Each limit line is run again with its command renamed, so that its value
# and clocks are read as the SDC means them. Pins of every cell on a clock
# network are judged: buffers, gates, muxes, pads on their core side, and
# register and macro clock pins. A pad's outside pin and the ports are the
# board's, not the tree's.
proc record_clock_slew {args} {
  set value ""
  set objects {}
  set clock_path 0
  foreach arg $args {
    if {$arg eq "-clock_path"} {
      set clock_path 1
    } elseif {[string match -* $arg]} {
      continue
    } elseif {$value eq "" && [string is double -strict $arg]} {
      set value $arg
    } else {
      lappend objects {*}$arg
    }
  }
  if {$clock_path} {
    foreach clock $objects {
      lappend ::clock_slew_limits [get_name $clock] $value
    }
  }
}

set limit_lines [clock_slew_lines $sdc]
if {[llength $limit_lines] > 0} {
  set ::clock_slew_limits {}
  foreach line $limit_lines {
    if {[catch {uplevel #0 [regsub {^set_max_transition} $line record_clock_slew]} why]} {
      puts "FAIL cannot read '$line': $why"
    }
  }
  if {[llength $::clock_slew_limits] == 0} {
    puts "FAIL no clock in the limit lines of $sdc"
  }
  set worst_pin ""
  set worst_over -1e9
  set counted 0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [get_name $pin] eq "pad"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "FAIL no slew at clock pin [get_full_name $pin]"
      continue
    }
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $::clock_slew_limits $name]} {
        continue
      }
      incr counted
      set margin [expr {$slew - [dict get $::clock_slew_limits $name]}]
      if {$margin > 0} {
        incr over
      }
      if {$margin > $worst_over} {
        set worst_over $margin
        set worst_pin "[get_full_name $pin] ($name, [format %.3f $slew] ns against [dict get $::clock_slew_limits $name] ns)"
      }
    }
  }
  if {$counted == 0} {
    puts "FAIL no clock tree pin found for the clocks limited in $sdc"
  } else {
    puts "FIGURE clock_tree_pins_${mode}_$corner $counted"
    puts "FIGURE clock_slew_over_${mode}_$corner $over"
    puts "NOTE $corner $mode: worst clock tree slew $worst_pin"
    if {$over > 0} {
      puts "FAIL $over clock tree pins are over their slew limit, worst $worst_pin"
    }
  }
}

puts "SESSION DONE"
