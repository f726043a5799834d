# Sourced by the patch's own edit script: the queries and edits that every
# metal-only patch on the released base takes. No cell is added, removed, moved or
# resized. Each net whose pins change is recorded in ::eco_touched, and each
# existing net that takes a new load in ::eco_tapped.

namespace eval eco {
  variable block [ord::get_db_block]
  variable registers [dict create]
  variable used [dict create]
  variable max_fanout 8

  # REGISTERS BY THEIR RTL NAMES
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
      dict set registers $register $inst
    }
  }

  proc register {name} {
    variable registers
    if {![dict exists $registers $name]} {
      utl::error FLW 300 "No register $name in the base."
    }
    return [dict get $registers $name]
  }

  proc microns {value} {
    return [expr {$value / 1000.0}]
  }

  proc place_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 301 "[$inst getName]/$pin has no net."
    }
    return [$iterm getNet]
  }

  proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
  }

  # The cell that drives a net, and with skip_buffers the first cell ahead of
  # any plain buffers.
  proc driver {net {skip_buffers 0}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {$skip_buffers && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          return [driver [net_of $inst A] 1]
        }
        return $inst
      }
    }
    utl::error FLW 302 "Net [$net getName] has no driving cell."
  }

  proc expect {inst pattern what} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
      utl::error FLW 303 "Expected $what at [$inst getName], found $master."
    }
    return $inst
  }

  # The input of a two-input gate that is not on the given net.
  proc other_input {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $net} {
        lappend found [$iterm getNet]
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 304 "[$inst getName] does not have exactly one input besides [$net getName]."
    }
    return [lindex $found 0]
  }

  # SPARE CELLS
  # A spare is free while every input is on its own tie net and its outputs
  # drive nothing. The nearest free one to a place is taken, and loses the
  # dont_touch that kept it from the flow's repairs.
  proc free {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $pin eq "CLK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          return 0
        }
      } elseif {$net eq "NULL" || ![string match "[$inst getName]_ti*_out" [$net getName]]} {
        return 0
      }
    }
    return 1
  }

  proc spare {kind place {clock ""}} {
    variable block
    variable used
    lassign $place x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp "^spare_\\d+_\\d+_${kind}_\\d+$" $name] || [dict exists $used $name] || ![free $inst]} {
        continue
      }
      if {$clock ne "" && ![string match "*$clock*" [[net_of $inst CLK] getName]]} {
        continue
      }
      lassign [place_of $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 305 "No free spare $kind left."
    }
    dict set used [$best getName] 1
    $best setDoNotTouch 0
    utl::info FLW 306 [format "Spare %s at %.1f %.1f um, %.0f um from the target." [$best getName] \
      {*}[place_of $best] $best_distance]
    return $best
  }

  # Centre of a list of cells.
  proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [place_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }

  # EDITS
  proc touch {net} {
    lappend ::eco_touched [$net getName]
  }

  # Moves a pin onto a net: a spare input off its tie, or a load of the base
  # onto the patch.
  proc connect {inst pin net} {
    variable max_fanout
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    if {[$iterm isInputSignal] && [lsearch -exact $::eco_created [$net getName]] < 0
        && [lsearch -exact $::eco_tapped [$net getName]] < 0} {
      lappend ::eco_tapped [$net getName]
    }
    $iterm connect $net
    touch $net
    if {[fanout $net] > $max_fanout} {
      utl::error FLW 307 "[$net getName] would drive [fanout $net] loads, over the limit of $max_fanout."
    }
  }

  # A new net on a spare's output.
  proc output {inst pin name} {
    variable block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      utl::error FLW 308 "Net $name exists already."
    }
    [$inst findITerm $pin] connect $net
    touch $net
    lappend ::eco_created $name
    return $net
  }
}

set ::eco_touched {}
set ::eco_tapped {}
set ::eco_created {}
