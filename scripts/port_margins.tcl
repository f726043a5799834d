# PORT_MARGINS_OUT is a sign-off run's folder, PORT_MARGINS_CORNER one of its
# corners, PORT_MARGINS_LIBS the corner's Liberty files, PORT_MARGINS_SDC a mode.
set out $::env(PORT_MARGINS_OUT)
set corner $::env(PORT_MARGINS_CORNER)
foreach lib $::env(PORT_MARGINS_LIBS) {
  read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PORT_MARGINS_SDC)
set_propagated_clock [all_clocks]

# WORST PATH OF EACH PORT GROUP
proc worst {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# irq_n is bounded by a maximum delay only.
foreach {name direction ports delays} {
  ingress from {ing_data* ing_fp} {max min}
  egress to {egr_data*} {max min}
  egr_fp to {egr_fp} {max min}
  spi_miso to {spi_miso} {max min}
  irq_n to {irq_n} {max}
  spi_mosi from {spi_mosi} {max min}
  spi_cs_n from {spi_cs_n} {max min}
} {
  foreach delay $delays {
    lassign [worst $delay -$direction [get_ports $ports]] slack start end
    if {$slack eq ""} {
      puts "FAIL port_margins: no $delay path $direction $name at $corner"
      exit 1
    }
    puts [format "PORT %s %s %s %.3f %s -> %s" $corner $name $delay $slack $start $end]
  }
}
