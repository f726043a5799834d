# SRAM ANTENNA DIODES
# The SRAM LEFs give each input pin a gate area but none of the metal inside
# the macro, which takes up to about 40% of the antenna limit, and the kit's
# antenna deck counts a driver or a diode only from the metal layer that
# joins it to the gate. A net that reaches an SRAM input on Metal3 or above,
# with its driver joined only higher up, can so break the rule in the GDS
# while check_antennas, which sees only the top's wires, passes it.
#
# Every SRAM input that logic drives therefore gets an sg13g2_antennanp in
# the nearest row beside its pin, and every gate input that an SRAM output
# drives gets one beside its cell. Inputs tied by a tie cell are left out:
# the tie cell's own diffusion joins them on Metal1. The diodes are placed
# at their targets, and the caller legalizes them with detailed_placement.
namespace eval colesberg {

  # A pin counts as served by a diode of its own net whose centre lies
  # within this distance (Manhattan) of the pin's centre. The nearest row
  # lies beyond the 10 um halo, and the twelve or so address and control
  # pins of a port stand within 12 um of each other, so that legalization
  # spreads their diodes over several rows: on the 1.3 tree-stage database
  # the farthest came to 52.3 um from its pin.
  variable diode_radius 60.0

  proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    return $drivers
  }

  proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
  }

  proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Each pin that wants a diode, as a list of {kind iterm}: "input" for an
  # SRAM input driven by logic, "load" for a gate input that an SRAM output
  # drives.
  proc sram_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set io [[$iterm getMTerm] getIoType]
        if {$io eq "INPUT"} {
          set drivers [net_drivers $net]
          if {[llength $drivers] != 1} {
            error "SRAM pin [iterm_name $iterm] has [llength $drivers] drivers on [$net getName]"
          }
          set driver_master [[[lindex $drivers 0] getInst] getMaster]
          if {[string match sg13g2_tie* [$driver_master getName]]} {
            continue
          }
          lappend pins [list input $iterm]
        } elseif {$io eq "OUTPUT"} {
          foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {$load eq $iterm || [[$load_inst getMaster] isBlock] || [is_diode $load_inst]} {
              continue
            }
            if {[[$load getMTerm] getIoType] eq "INPUT"} {
              lappend pins [list load $load]
            }
          }
        }
      }
    }
    return $pins
  }

  proc has_near_diode {iterm} {
    variable diode_radius
    lassign [iterm_centre $iterm] x y
    set radius [dbu $diode_radius]
    foreach other [[$iterm getNet] getITerms] {
      if {![is_diode [$other getInst]]} {
        continue
      }
      lassign [iterm_centre $other] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $radius} {
        return 1
      }
    }
    return 0
  }

  # The row and site nearest to a point (Manhattan) where a diode fits.
  proc nearest_site {x y width} {
    set best {}
    set best_distance 0
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {[$box xMax] - [$box xMin] < $width} {
        continue
      }
      set site [[$row getSite] getWidth]
      set site_x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set site_x [expr {max([$box xMin], min($site_x, [$box xMax] - $width))}]
      set distance [expr {abs($site_x - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $row $site_x]
        set best_distance $distance
      }
    }
    return $best
  }

  # Creates the missing diodes, named PREFIX_N, and returns how many; a
  # report lists each pin and whether it was served already.
  proc place_sram_diodes {prefix report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set stream [open $report w]
    set counts {input 0 load 0 served 0 added 0}
    foreach pin [sram_diode_pins] {
      lassign $pin kind iterm
      dict incr counts $kind
      if {[has_near_diode $iterm]} {
        dict incr counts served
        puts $stream "$kind [iterm_name $iterm] served"
        continue
      }
      lassign [iterm_centre $iterm] x y
      if {$kind eq "load"} {
        # Beside the cell, in its own row.
        set box [[$iterm getInst] getBBox]
        set x [$box xMax]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set place [nearest_site $x $y $width]
      if {$place eq {}} {
        error "no row for a diode beside [iterm_name $iterm]"
      }
      lassign $place row x
      set row_box [$row getBBox]
      set name ${prefix}_[dict get $counts added]
      set diode [odb::dbInst_create $block $master $name]
      $diode setOrient [$row getOrient]
      $diode setLocation $x [$row_box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$iterm getNet]
      dict incr counts added
      puts $stream [format "%s %s added %s at (%.2f, %.2f) um" $kind [iterm_name $iterm] $name \
        [microns $x] [microns [$row_box yMin]]]
    }
    puts $stream [format "SRAM inputs driven by logic: %d; gate inputs driven by an SRAM: %d; served already: %d; diodes added: %d" \
      [dict get $counts input] [dict get $counts load] [dict get $counts served] [dict get $counts added]]
    close $stream
    utl::info FLW 195 [format "SRAM diodes: %d SRAM inputs, %d gates driven by SRAMs, %d served, %d diodes added." \
      [dict get $counts input] [dict get $counts load] [dict get $counts served] [dict get $counts added]]
    return [dict get $counts added]
  }

  # After legalization: every pin is served, or the stage stops.
  proc check_sram_diodes {report} {
    set missing {}
    foreach pin [sram_diode_pins] {
      set iterm [lindex $pin 1]
      if {![has_near_diode $iterm]} {
        lappend missing [iterm_name $iterm]
      }
    }
    set stream [open $report a]
    puts $stream "after legalization: [llength $missing] pins without a diode within $::colesberg::diode_radius um"
    foreach name $missing {
      puts $stream "  missing $name"
    }
    close $stream
    if {[llength $missing]} {
      error "[llength $missing] SRAM pins without a diode beside them, first [lindex $missing 0]; see $report"
    }
  }
}
