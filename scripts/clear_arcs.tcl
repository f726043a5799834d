# Paths through asynchronous clear and preset pins, timed with OpenSTA's clear and preset arcs
# enabled, in one mode and corner on a sign-off run's layout and extraction.
# CLEAR_ARCS_OUT is the run's folder, CLEAR_ARCS_CORNER a corner, CLEAR_ARCS_LIBS its Liberty
# files, CLEAR_ARCS_SDC the mode's SDC, CLEAR_ARCS_DELAY max or min, CLEAR_ARCS_MODE a label.
set out $::env(CLEAR_ARCS_OUT)
set corner $::env(CLEAR_ARCS_CORNER)
set delay $::env(CLEAR_ARCS_DELAY)
set mode $::env(CLEAR_ARCS_MODE)
foreach lib $::env(CLEAR_ARCS_LIBS) {
  read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(CLEAR_ARCS_SDC)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set pins [get_pins -quiet {*/RESET_B */SET_B}]
if {[llength $pins] == 0} {
  puts "FAIL clear_arcs: no clear or preset pin found"
  exit 1
}

# Every endpoint whose worst path through a clear or preset misses, and the worst path overall.
set misses 0
set worst ""
foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.5 -sort_by_slack] {
  set slack [get_property $path slack]
  set via {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {/(RESET_B|SET_B)$} $name]} {
      lappend via $name
    }
  }
  set line [format "%s %s %s %.3f %s -> %s via %s" $mode $corner $delay $slack \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
              [join $via ","]]
  if {$worst eq ""} {
    set worst $line
  }
  if {$slack < 0} {
    incr misses
    puts "MISS $line"
  } else {
    puts "NEAR $line"
  }
}
puts "CLEAR_ARCS $mode $corner $delay [llength $pins] clear or preset pins, $misses endpoints missed"
if {$worst ne ""} {
  puts "WORST $worst"
}
