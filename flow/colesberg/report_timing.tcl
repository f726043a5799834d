source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}

set report $::env(REPORTS_DIR)/${stage}_timing_classes.txt
set corner slow

# The worst setup path of each class at the slow corner.
proc worst {title args} {
  upvar report report corner corner
  sta::redirect_string_begin
  report_checks -path_delay max -corner $corner -group_path_count 1 \
    -fields {slew cap fanout} -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set stream [open $report a]
  puts $stream "=== $title"
  puts $stream $text
  close $stream
}

set stream [open $report w]
puts $stream "stage $stage, corner $corner"
close $stream

proc flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  return $found
}
set cclk_regs [flops cclk]
set macros [get_cells -hierarchical *u_macro]
set cm_regs [get_cells -hierarchical {*u_cm_read.icm_raw* *u_cm_read.ecm_raw*}]
set ingress_banks [get_cells -hierarchical {*ib?.u_macro}]

worst "reg to reg, cclk" -from $cclk_regs -to $cclk_regs
worst "SRAM read" -through [get_pins -of_objects $macros -filter "direction == output"]
worst "SRAM inputs" -to [get_pins -of_objects $macros -filter "direction == input"]
worst "CM word to the banks and crossbar" -from $cm_regs
worst "ingress bank read enables" -to [get_pins -of_objects $ingress_banks -filter "name =~ B_?EN"]
worst "ingress pads to registers" -from [get_ports {ing_data[*] ing_fp}]
worst "registers to egress pads" -to [get_ports {egr_data[*] egr_fp}]
worst "SPI inputs" -from [get_ports {spi_mosi spi_cs_n}]
worst "SPI output" -to [get_ports spi_miso]
worst "lclk reg to reg" -from [flops lclk] -to [flops lclk]
worst "spi_sclk reg to reg" -from [flops spi_sclk] -to [flops spi_sclk]
foreach launch {cclk lclk spi_sclk} {
  foreach capture {cclk lclk spi_sclk} {
    if {$launch ne $capture} {
      worst "crossing $launch to $capture" -from [flops $launch] -to [flops $capture]
    }
  }
}
worst "asynchronous inputs" -from [get_ports {rst_n page_sel}]
worst "irq_n" -to [get_ports irq_n]

sta::redirect_string_begin
foreach path_delay {max min} {
  report_worst_slack -$path_delay -digits 3
  report_tns -$path_delay -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set stream [open $report a]
puts $stream "=== summary, all corners"
puts $stream $text
close $stream
